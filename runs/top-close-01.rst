top-close-01: the top's closing round on its own extraction
===========================================================

What was run
------------

``make top-final`` with eight threads in the main checkout at commit a1ed0eb, on the strip
views of runs/strip-close-01. The top's stages up to its route were kept (inputs unchanged).
The ECO ran again, since the comments and an equivalent rewrite of commits 20d3d1f and
d342614 changed its input text, and it reproduced pass b of runs/top-eco-08: the closing round
below read the same 23 pins over its target with the same slews as on a copy of pass b's
routed top. The antenna stage then ran with its retry as a script
(``flow/scd/drt_retry.sh``), and the new closing round (``make top-close``,
``flow/scd/close.tcl``) ran after it. ``make views`` followed, the block's timing views were
copied to ``views/``, and the whole top sign-off ran with ten threads.

The round
---------

The ECO repairs slew on the wires of the route before it and then routes every net again, so
the nets that it leaves alone are judged on wires that they no longer have: each of
runs/top-eco-08's three passes left one or two other nets over the limit. The round reads the
extraction of the antenna stage's route (each corner's own wires, extracted in a session of
its own), gives a strong driver to every net whose slew at the slow corner exceeds 0.70 ns
(7/8 of the 0.8 ns limit): a 1x to 4x buffer or inverter is sized to 8x, any other driver gets
an 8x buffer beside its pin that takes every load. The new and resized cells are legalized
with every other cell locked; the wires of the nets whose pins changed or whose cells moved
are cleared and routed between ``global_route -start_incremental`` and ``-end_incremental``,
with the clock trunk's rule nets cleared as the antenna stage clears them; antennas on them are
repaired until the router's check finds none, the rows are filled and the result is extracted
again.

Before the passes into the flow, the round was run on a copy of pass b's routed top in a
scratch folder with four threads, with the same lines as below.

Stages::

    top-eco        3245 s   (detailed route into the router's stubborn-tile iterations,
                             0 violations)
    top-antennas   1160 s   (try 1 stopped on DRT-1231 at u_sun_seq/u_table0/u_macro/A_CLK;
                             try 2: 122 nets to 4 to 0)
    top-close       168 s
    top-final        87 s

The round's lines::

    Before the round: 23 pins over 0.70 ns of slew, 4 over the limit
      0.868 ns u_axi_regs/place12307/A
      0.868 ns u_axi_regs/_1623_/Y
      0.816 ns u_dem_loader/g_entry[3].u_gate/u_gate/GATE
      0.816 ns u_dem_loader/_1252_/Y
      0.782 ns u_sun_seq/place15012/A
      ...
    Net u_axi_regs/_0352_: close_buffer_1 after sg13g2_o21ai_1 u_axi_regs/_1623_/Y, beside it, for 1 loads
    Net u_dem_loader/entry_select[3]: close_buffer_2 after sg13g2_nor2_1 u_dem_loader/_1252_/Y, beside it, for 1 loads
    Net thresholds[10]: close_buffer_3 after sg13g2_sdfrbpq_2 u_axi_regs/thr_ndsi_q[10]$_SDFFE_PN0P_/Q, beside it, for 5 loads
    Net sun_rdata[99]: close_buffer_4 after sg13g2_sdfrbpq_2 u_sun_seq/u_table1/rdata[35]$_DFF_P_/Q, beside it, for 2 loads
    Net net15248: driver place15249 sized from sg13g2_buf_4 to sg13g2_buf_8
    Net u_sun_seq/_0357_: close_buffer_5 after sg13g2_nand2_2 u_sun_seq/_1345_/Y, beside it, for 1 loads
    Net sun_base[3]: close_buffer_6 after sg13g2_sdfrbpq_2 u_sun_seq/sun_base[3]$_SDFFE_PP0P_/Q, beside it, for 3 loads
    Net u_sun_seq/net12700: driver u_sun_seq/place12701 sized from sg13g2_buf_2 to sg13g2_buf_8
    Closing edits: 2 drivers sized, 6 buffers
    Legalized with 18697 cells locked          (8 cells moved, at most 18.7 um)
    Nets to route again: 16
    [INFO DRT-0199]   Number of violations = 398.   (then 16, 5, 0; 1.5 minutes)
    Antenna nets after the closing route: 0
    After the round, extracted, corner slow: setup WNS -0.074 ns, hold WNS 0.230 ns
    After the round, extracted, corner fast: setup WNS 3.497 ns, hold WNS 0.092 ns
    After the round, extracted: 0 pins over 0.70 ns of slew, 0 over the limit

The round's own setup figure (-0.074 ns) is a path from the scan_en port, which the round's
session times with scan_en free; it read the same before the round, and the sign-off, which
holds scan_en by case analysis in each mode, reads +0.256 ns (below).

The block's timing views moved little: the largest change is on the arcs of scan_in[10]
(0.25 ns at the slow corner, 0.06 ns at the fast), whose register's net the round touched; the
others moved by under 16 ps.

Sign-off
--------

First whole run, at commit 6473036 (ten threads, recorded)::

    SIGNOFF FAIL scd (not signed off): 29 passed; failed: gatesim, levels; not applicable:
        frozen, faults, record
    electrical slew/func/slow_1p08V_125C | 0 pins over; worst
        u_ingress/line_index[2]$_SDFFE_PP0P_/SCE 0.6995 ns (at most 0.8)
    slack setup/func/slow_1p08V_125C | 0.25557 ns, u_sun_seq/u_table0/u_macro/A_DOUT[45] to
        u_sun_seq/u_table0/rdata[45]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.09154 ns; hold/func/slow_1p08V_125C | 0.22955 ns
    ir drop/VSS | 0.95992 % (at most 1), 11.5 mV at strip_antenna_298 (139.92, 2336.04)
    ir drop/VDD | 0.83467 % (at most 1), 10 mV at clkbuf_3_1_0_clk_east (4646.64, 601.527)
    antenna nets | 0 nets break an antenna rule
    routing opens | 0 of 18079 signal nets open; rules 0 violations
    lvs top/scd | compared 311728 instances, 18306 nets and 565 ports
    clocks port_skew/func/slow_1p08V_125C/clk | 0.22811 ns (at most 0.5)
    clocks slew/func/typ_1p20V_25C | 87.375 ps (at most 150)
    power total | 403 mW on the run test=workload
    gatesim final/test=workload | fails from seed3: %Error: scd_horizon.v:389: Assertion failed
        in scd_tb.dut.u_u_strip1.u_horizon: 'assert' failed.      (and the other 10 tests)
    levels scd_strip: build/signoff/scd_strip.release/report.json says PASS, but changed since:
        rtl/scd_dem_ring.v, rtl/scd_horizon.v

Slew, the one open item of runs/top-eco-08, passes: the worst pin is at 0.6995 ns, under the
round's own 0.70 ns target, and the four pins of pass b are gone. Every other figure equals
pass b's.

The gate-level failure and its cause
------------------------------------

All eleven final-netlist runs stopped at 21 ns, the third clk edge, with the initial-value
draw seed3, on the hand-off check in strip 1's horizon unit; pass b's netlist had passed the
same runs. The check waits for a reset mark that only the reset writes, but the reset reaches
the strip through three plain registers (two in the top, one in the strip), whose own random
start values can give the strip a cycle of reset and then one of release before the real
reset arrives: the mark was set in the first, and the check judged the half-reset strip in the
second. The closing round's cells changed the netlist's order and with it the draw. Runs of
the sign-off's own gate-level bench with the initial-value seeds 1 to 40 (reset_tap) stopped
the same way with seeds 3 and 10 on this netlist and with seed 17 on pass b's, so the
weakness was there before; an RTL build of the bench with seeds 1 to 60 stopped on the top's
ready check (``scd.v``) at the first edge with 4 seeds, where clk_running and the check's flags
start at random values.

A first fix (commit 568ec89) made every reset mark count four reset cycles in a row and gave
the top's check such a mark, with synthesis reading the marks' earlier form so that the
netlists stayed as they were (the counting form, read by synthesis, had changed the strip's
mapped netlist through the optimizer's order: digest c53b26c9 became 38e25432). The strip's
sign-off run refused it at once (``design``, ``rtl/tool_switches``: 2 places where one tool
reads other code than another, assertions aside: the two ``ifdef SYNTHESIS``), and was
stopped.

Fix (commit a91480c, an RTL change with this run as its reason): each check in the strips
also waits until rst_n has been high for four cycles, and the top's ready check until its
synchronized reset has been high for eight, by ``$past`` terms inside the assertion itself,
which synthesis leaves out with the assertions. The random start gives the strip at most two
released cycles before the real reset, so no check judges a half-reset strip; on the first
edge the top's check now needs eight random start values at 1 to judge. The netlist digests
stay as they were (strip c53b26c9, top 2499448e) and no layout stage ran again. An RTL build of
the bench then passed reset_tap with initial-value seeds 1 to 80, ``scripts/handoff_delay.sh``
(which now finds the assertion by its condition) still stops its delayed run on the hand-off
check, and ``--only design`` passes on both levels. The levels failure came from the strip's
RTL edit during the run; the strip's whole sign-off is run again on the new RTL.

Whole sign-off runs on the new RTL
----------------------------------

At commit a91480c, recorded, each with ten threads: the strip first (the top's ``levels``
check reads its report), then the top, on the same databases (the strip of
runs/strip-close-01 and the top above).

The strip (9.5 minutes)::

    SIGNOFF PASS scd_strip: 30 passed; not applicable: frozen, levels, faults, record
    slack setup/func/slow_1p08V_125C | 0.013084 ns, hs_max_in[59] to hs_max_in_q[59]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.049463 ns
    electrical slew/func/slow_1p08V_125C | 0 pins over; worst
        u_ring/g_bank[1].u_sram/u_macro/A_ADDR[1] 0.5907 ns (at most 0.5952)
    clocks port_skew/func/slow_1p08V_125C/clk | 0.42421 ns (at most 0.5)
    gatesim final/test=workload | passes from seed1, seed2, seed3, ones   (and the other 5)
    mutants all | 28 of 30 caught; control | 16 of 20 caught (the same survivors as before)

The top (14 minutes)::

    SIGNOFF PASS scd: 31 passed; not applicable: frozen, faults, record
    slack setup/func/slow_1p08V_125C | 0.25557 ns, u_sun_seq/u_table0/u_macro/A_DOUT[45] to
        u_sun_seq/u_table0/rdata[45]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.09154 ns; hold/func/slow_1p08V_125C | 0.22955 ns
    electrical slew/func/slow_1p08V_125C | 0 pins over; worst
        u_ingress/line_index[2]$_SDFFE_PP0P_/SCE 0.6995 ns (at most 0.8)
    ir drop/VSS | 0.95992 % (at most 1), 11.5 mV at strip_antenna_298 (139.92, 2336.04)
    ir drop/VDD | 0.83467 % (at most 1), 10 mV at clkbuf_3_1_0_clk_east (4646.64, 601.527)
    gatesim final/test=workload | passes from seed1, seed2, seed3, ones   (and the other 10)
    levels scd_strip | build/signoff/scd_strip/report.json says PASS
    clocks port_skew/func/slow_1p08V_125C/clk | 0.22811 ns (at most 0.5); clock slew 87.375 ps
    coverage lines 99.843 %, branches 99.094 %; mutants 29 of 30 and 18 of 20 caught
    lvs top/scd | compared 311728 instances, 18306 nets and 565 ports
    power total | 403 mW on the run test=workload

Both levels are signed off on one consistent set of databases: the top reads the views of the
strip that passed. Against runs/top-eco-08 pass b, the top's only change is the slew (worst
0.868 ns over the limit to 0.6995 ns under it); setup, hold, IR, clocks and power read the same.

Icarus and the four-state check
-------------------------------

CI on commit c749fcf failed one step of ``make test``: the RTL four-state check
(``scripts/xcheck.sh``, Icarus Verilog 13) does not know ``$past`` ("rtl/scd.v:657: Error:
System task/function $past() is not defined by any module"). Commit e109982 leaves those
assertions out of Icarus (```ifndef __ICARUS__`` around each assertion, assertions alone, which
the sign-off's design check allows); the four-state check passes again, the netlist digests
are unchanged and the delayed hand-off still stops its run. Both whole sign-off runs were made
again at e109982 with twelve threads, recorded, on the same databases::

    SIGNOFF PASS scd_strip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS scd: 31 passed; not applicable: frozen, faults, record

with every figure as at a91480c (setup +0.25557 ns, hold +0.09154 ns, power 402.97 mW for the
top; setup +0.013084 ns, hold +0.049463 ns, power 95.181 mW for the strip).

The stricter antenna deck
-------------------------

The kit's ``antenna.drc`` with the changes of ``signoff help closing``, on this run's GDS
(20 minutes): 10 gate markers, 5 gates, the same as on pass b of runs/top-eco-08: four at
cumulative ratios of 200.05 to 200.9 (under the 220 that may stand) and one at 344.1 at
(155.66, 2297.23), a gate of strip 0's own input logic on a net that the top drives. It
stands in ``tb/pending`` (row scd-strict-antenna), not repaired; the sign-off's antenna
check does not see it, since the strip's abstract carries no gate areas.

Known weaknesses
----------------

- ``flow/scd/close.tcl`` repeats three pieces of other stages (the duplicates tool lists
  them): the estimate of changed nets of ``flow/scd/eco.tcl``, the antenna repair loop of
  ``flow/scd/route_antennas.tcl``, and the locked legalization of the strip's closing round.
  Folding the first two into ``flow/scd/route_procs.tcl`` would run the top again from its
  ECO, and the strip's files would run the strip again from its ECO, so they were left.
- The round's target (0.70 ns) has no margin left on the worst pin after it
  (``u_ingress/line_index[2]$_SDFFE_PP0P_/SCE`` at 0.6995 ns, a net the round did not touch);
  the limit itself has 0.10 ns.
- The round's session times setup with scan_en free and reads -0.074 ns on a scan-enable
  path that the sign-off holds by case analysis; it does not repair setup.
- The RTL checks' guard (four ``$past`` terms of rst_n, and its ```ifndef __ICARUS__``) is
  written out in each of the seven strip assertions rather than once. A shared form would be
  another RTL edit, with both whole sign-off runs and the release run to make again, so it was
  left as signed off.
