strip-eco-01: closing ECO on the routed strip
=============================================

What was run
------------

``make strip-eco strip-eco-final strip-views`` on commit 2657714's routed strip with the ECO
script of commit 5ad0a2e (``flow/scd_strip/eco.tcl``), then ``signoff run
signoff/scd_strip.toml`` on the result. The whole sign-off run of the first routed strip
(strip-route-01, stopped once its database had been superseded) had failed on three items.

Report lines
------------

The first routed strip::

    fail slew/func/slow_1p08V_125C: 126 pins over; worst u_illum/u_copy/g_entry[3].u_gate/u_gate/GATE 2.122 ns (at most 0.8)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_horizon/current_clk/X 16 (at most 8)
    fail output_hold/func/fast_1p32V_m40C: -0.027783 ns (at least 0), u_horizon/south_max_out[24]$_DFF_P_/Q to hn_max_out[24]; 20 of 180 endpoints miss

The ECO::

    Clock net clknet_0_u_horizon\/current_clk: 16 loads, 8 moved to eco_split_1
    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    Cleared the wires of 1917 nets
    [INFO DRT-0199]   Number of violations = 5932.   ...   = 0.
    [INFO DRT-0199]   Number of violations = 702.    ...   = 0.   (after the antenna repair)
    [INFO ANT-0002] Found 3 net violations.

Sign-off of the ECO'd strip::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   22 of 28 items passed
            fail slew/func/slow_1p08V_125C: 36 pins over; worst u_ring/g_bank[1].u_wdata_gate/u_gate/GATE 1.487 ns (at most 0.8)
    FAIL  antenna      0 of 1 items passed
            fail nets: 3 nets break an antenna rule: ... g_entry[31].u_gate/u_gate/GATE (ratio 329.67, at most 200.00) ...
    FAIL  clocks       10 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.5484 ns (at most 0.5), u_classify/cl_data[17]$_DFF_P_/CLK at 1.847, mean 2.396; 148 of 525 port registers over
            fail slew/func/typ_1p20V_25C: 390.59 ps (at most 150), u_ring/g_bank[3].wdata_q[24]$_DFF_P_/CLK; 14 of 7292 pins over

The whole run's gate-level runs failed on the bench's own reset checks at the first clock
edge of a random start; with the bench of commit ce1e316, which judges from each clock's
second edge, ``signoff run signoff/scd_strip.toml --only gatesim`` passes 12 of 12. The
DRC decks had not ended when this record was written. The routed strip is drawn in
``scd_strip_final.png``.

Diagnosis
---------

The slew misses were enable nets of the clock gates, run from decode logic several hundred
microns away on the smallest drivers, and the scan-enable tree. The flow's repairs judged
them on estimated wires; the extracted ones are longer. The ECO's repair fixed the output
hold and the fanout, and cut the slew misses from 126 to 36 pins, but the buffers it placed
were sized on estimated wires again, and its single antenna round left three gate nets.

The clock misses come from the tree itself. The gated branches reach their registers up to
2 ns after the free ones (strip-cts-03), so the port registers spread by more than the
0.5 ns that the port budget allows, and the branch behind bank 3's write-data gate has a
slow leaf at the typical corner.

Next
----

A second ECO round on the extracted wires for the remaining slew pins, antenna repair
repeated until clean, and a tree that takes each clock gate's pin from its branch ahead of
the free registers, as is done for the banks, which would bring the port registers inside
the skew budget.
