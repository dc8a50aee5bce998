top-eco-07: the top from its floorplan on the grid fix of a67f511
=================================================================

What was run
------------

``make top-final`` with eight threads in a fresh clone at commit a67f511 (the sun tables' grid
halo 1 um inside their placement halo in y, so the VSS rail below the tables gets its via
stacks), on the strip views of runs/strip-close-01. Synthesis was kept in content but ran
again in the clone's own build; every stage from the floorplan on ran again. ``make views`` in
the clone; the build was then moved into the main checkout, where ``make top-final`` at
commit f33e544 kept every stage (inputs unchanged), and the views were committed (f2d84de).

A whole sign-off run in the clone was stopped before its end: the clone had no strip
sign-off report, so its power and IR runs counted each strip at 0 W (IR 0.34%, block power
22.2 mW); its figures are not used. The recorded run below ran in the main checkout.

Stages
------

::

    top-place      155 s
    top-cts         51 s
    top-grt         64 s
    top-route      511 s
    top-eco       2350 s   detailed route of the cleared top 2,172 s, 0 violations
    top-antennas    89 s   125 nets; 157 diodes; the repair stopped (DRT-1231 on
                           u_sun_seq/u_table0/u_macro/A_DIN[3]), the ECO's route kept
    top-final       87 s

The ECO's lines::

    Before the ECO, corner slow: setup WNS -0.837 ns, TNS -6.18 ns, hold WNS -0.204 ns
    After the balance, corner slow: setup WNS -0.560 ns, TNS -1.18 ns, hold WNS -0.224 ns
    Led 177 nets round the strips with 179 corner buffers (sg13g2_buf_8)
    Buffered 123 sun-table outputs beside their pins
    [INFO RSZ-0032] Inserted 49 hold buffers.
    After the repairs, new wires estimated, corner slow: setup WNS -0.024 ns, TNS -0.04 ns, hold WNS 0.115 ns
    After the repairs, new wires estimated, corner fast: setup WNS 3.549 ns, TNS 0.00 ns, hold WNS 0.101 ns
    After the repairs, new wires estimated: 0 slew, capacitance and fanout violations

A trial: diodes before the full route
-------------------------------------

On the ECO database of runs/top-eco-06 (wires cleared, before its global route), in a scratch
folder with six threads: the flow's global route and its hook's repair reproduced byte for
byte, then one ``sg13g2_antennanp`` beside every gate pin whose cumulative ratio on some metal
layer reached 80 (40% of 200) when judged without the driver's diffusion: 4,647 pins on 3,787
nets, which covered 107 of that run's 115 violating pins. The diodes were legalized with
every other cell locked (largest move 50.2 um), the global route updated incrementally and
the hook's repair run again (8 jumpers), then the flow's detailed route:

::

    iteration    0       1      2     3     4    5   6 (guides tiles)  7 (guides tiles)  8
    violations   17,281  7,514  7,334 748   249  62  59 (20 min)       59 (17 min)       stopped at 60 min

60 of the 62 violations of iteration 5 lay in one 100 x 100 um window at the west end of the
north band (x 100 to 200, y 2,600 to 2,700 um), already the top's most crowded spot, where 71
of 302 instances were trial diodes. The route did not end, so the rule's effect on the
antenna count was not measured. A narrower rule (fewer pins, or none in that window) is the
next try.

Sign-off
--------

``signoff run signoff/scd.toml -j 12 --record`` at commit f2d84de in the main checkout, on
the strip of runs/strip-close-01 (its report: PASS), 18 minutes::

    SIGNOFF OPEN scd (not signed off): 28 passed; open: antenna, slack, electrical;
        not applicable: frozen, faults, record
    ir drop/VSS | 0.932 % (at most 1), 11.2 mV at clkbuf_4_11__f_clk_west_regs (63.6, 2260.05)
    ir drop/VDD | 0.922 % (at most 1), 11.1 mV at clkbuf_3_1_0_clk_east (4646.64, 601.527)
    slack setup/func/slow_1p08V_125C | -0.11005 ns (at least 0), u_axi_regs/command_data[1]$_DFFE_PP_/Q
        to u_dem_loader/g_entry[7].u_gate/u_gate/GATE; 4 of 6417 endpoints miss, by 0.2967 ns in all
    slack hold/func/fast_1p32V_m40C | 0.10469 ns (at least 0)
    slack hold/func/slow_1p08V_125C | 0.16246 ns (at least 0)
    clocks port_skew/func/slow_1p08V_125C/clk | 0.18575 ns (at most 0.5)
    clocks slew/func/typ_1p20V_25C | 106.93 ps (at most 150); 0 of 2421 pins over
    electrical slew/func/slow_1p08V_125C: 3 pins over; worst u_sun_seq/u_table0/u_macro/A_DIN[33] 0.6586 ns (at most 0.5952)
    antenna nets | 125 nets break an antenna rule
    power total | 402.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lvs top/scd | compared 312592 instances, 18186 nets and 565 ports
    routing opens | 0 of 17959 signal nets open

DRC (the kit's main rules), LVS, routing, IR, power, clocks, the bench, coverage, mutants and
all 22 gate-level runs pass. Against runs/top-eco-06: IR passes (VSS 1.088% to 0.932%, the
worst point now in the west column; the rail under the tables has its via stacks), slew
misses fall from 16 pins to 3 (all sun-table data pins), hold improves (+0.050 to +0.105 ns
fast), setup is worse (-0.040 to -0.110 ns: two DEM loader clock-gate enables from an aclk
register through four hold-delay cells now lead the sun-table reads), and antenna nets rise
from 113 to 125. The top is not signed off; its three open items are rows in ``tb/pending``.
