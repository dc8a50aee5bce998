Runs
====

``signoff.csv`` holds the figures of each recorded whole sign-off run, written by
``signoff run ... --record``. Figures are at the slow corner. Before the clock tree, timing rests on placement
parasitics and ideal clocks, and overflow is that of global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area
     - Record
   * - scd, first scan run
     - RTL with 32 scan ports, top scan added in the working tree
     - placement
     - -2.454
     - -70.88
     - -0.446
     - 0.098
     - not run
     - 10.35 mm2, 86.7% of the core
     - ``top-place-01.rst``
   * - scd, scan enable rebuilt
     - c5e1072 with the top's scan and enable rebuild in the working tree
     - placement
     - -0.231
     - -0.41
     - -0.371
     - 0.099
     - not run
     - 10.35 mm2, 86.7% of the core
     - ``top-place-01.rst``
   * - scd_strip, density 0.60
     - 6a15a85
     - placement
     - -6.150
     - -111.56
     - -0.681
     - 1.55% tiles
     - not run
     - 1,349,349 um2, 56%
     - ``strip-place-01.rst``
   * - scd_strip, density 0.70
     - 6a15a85 RTL, PLACE_DENSITY 0.70 and setup repair in the working tree
     - placement
     - +0.420
     - 0.00
     - -0.675
     - 1.51% tiles
     - not run
     - 1,315,597 um2, 54%
     - ``strip-place-02.rst``
   * - scd_strip, west region at 0.60
     - as strip-place-02 with a corrector region
     - global placement, diverged
     - none
     - none
     - none
     - none
     - not run
     - none
     - ``strip-place-03.rst``
   * - scd_strip, re-pipelined corrector
     - f9a9388 with the flow of strip-place-02
     - placement (timing before legal placement)
     - +0.554
     - 0.00
     - not kept
     - 1.79% tiles
     - not run
     - 1,417,349 um2, 59%
     - ``strip-place-04.rst``
   * - scd_strip, west region at 0.50
     - as strip-place-04 with a corrector region
     - global placement, stopped
     - none
     - none
     - none
     - 0.93 (placer)
     - not run
     - none
     - ``strip-place-05.rst``
   * - scd_strip, lanes decoded by constant index
     - c5e1072 with the flow of strip-place-02
     - placement
     - +0.382
     - 0.00
     - -0.688
     - 1.26% tiles
     - not run
     - 1,417,668 um2, 59%
     - ``strip-place-06.rst``
   * - scd_strip, outline for 52%
     - 28b3a5c
     - placement
     - +0.990
     - 0.00
     - -0.673
     - 1.54% tiles
     - not run
     - 1,413,566 um2, 52%
     - ``strip-place-07.rst``
   * - scd, on the resized strip
     - 28b3a5c
     - placement
     - -0.298 (scan enables only)
     - -15.92
     - -0.375
     - 0.195 (placer)
     - not run
     - 11,606,088 um2, 87% of the core with the strips
     - ``top-place-02.rst``
   * - scd_strip, first tree (buffers 100 um apart)
     - 012dfbd
     - clock tree, route stopped
     - +0.23
     - 0.00
     - +0.05
     - none at global route
     - not run
     - not read
     - ``strip-cts-01.rst``
   * - scd_strip, tree 300 um, banks ahead
     - 9fc2dd0
     - clock tree, route stopped in hold repair
     - +0.81
     - 0.00
     - -0.506 at global route
     - 0 (global route)
     - not run
     - +0.3% in hold repair
     - ``strip-cts-02.rst``
   * - scd_strip, one tree without the banks' delay
     - 2657714
     - GDS and views
     - +0.08 (scan enable), +1.16 functional
     - 0.00
     - -0.04 (fast, scan enable)
     - 0 (global route)
     - 0 (router)
     - 1,520,289 um2, 56%
     - ``strip-route-01.rst``
   * - scd_strip, closing ECO
     - 060dbcc on the route of 2657714
     - GDS, views and a whole sign-off run
     - met in every mode (45 of 45 slack items)
     - 0.00
     - met at slow and fast
     - 0 (global route)
     - 0 (router); sign-off FAIL on clocks, electrical, antenna and the bench start
     - 56%
     - ``strip-eco-01.rst``
   * - scd, slew limit, rows under the tables thinned, hand-off nets guarded
     - b8b25b2 on the routed strip's views
     - placement
     - -1.611 (ideal clocks)
     - -41.26
     - -0.541
     - not run
     - not run
     - not read
     - ``top-place-03.rst``
   * - scd, clock tree on the routed strip's views
     - c1e41ad
     - clock tree, global route stopped
     - -1.816
     - -56.98
     - +0.050
     - 9,721 (global route, iteration 5, stopped)
     - not run
     - not read
     - ``top-cts-01.rst``, ``top-grt-01.rst``
   * - scd, sun tables at the band's east end (trial)
     - 9b2e1e9
     - detailed route, stopped in its antenna reroute
     - +0.040 (global route)
     - 0.00
     - +0.050
     - 0
     - 0 before the antenna reroute
     - not read
     - ``top-grt-02.rst``
   * - project checks, first runs
     - 1e1b8d4 on strip-route-01 and the top's clock tree
     - checks
     - -2.055 (flat, estimate)
     - -83.63
     - -0.019
     - none
     - not run
     - none
     - ``checks-01.rst``
   * - scd and scd_strip, gate-level simulations
     - 1b8e5e2 on the strip's final netlist and the top after its tree
     - gate-level simulation
     - not judged (zero delay)
     - none
     - none
     - none
     - not run
     - none
     - ``gatesim-01.rst``
   * - scd, routed on the ECO'd strip's views
     - 7fd7c17
     - GDS and a whole sign-off run (drc and lvs not ended at this record)
     - -0.865 (28 endpoints)
     - not read
     - -0.059 slow, -0.009 fast
     - 0 (global route)
     - 0 (router); 142 antenna nets
     - 11,689,500 um2, 88% of the core with the strips
     - ``top-route-01.rst``
   * - scd_strip, whole sign-off recorded
     - databases of strip-eco-01, configuration of fe7ecb8
     - whole sign-off run, OPEN (antenna, clocks, electrical), recorded
     - +0.978 (sign-off)
     - 0.00
     - +0.017
     - 0
     - 0 (kit's main DRC rules); 3 antenna nets
     - 920,630 um2 of cells, 2,765,600 um2 die
     - ``strip-signoff-01.rst``
   * - scd, closing ECO with a fresh route
     - 1a21895
     - GDS and a whole sign-off run, FAIL (three stale rows, the strip's verdict) and OPEN
     - -1.226 (24 endpoints)
     - not read
     - -0.025 slow, -0.042 fast
     - 0 (global route)
     - 0 (kit's main DRC rules); 131 antenna nets
     - 331,170 um2 of the top's cells, 13.92 mm2 die
     - ``top-eco-01.rst``
   * - scd_strip, closing ECO on extracted wires
     - b384f85 (ECO of 16a0ad6 and 2437e3f)
     - whole sign-off run, SIGNOFF PASS, recorded
     - +0.959 (sign-off)
     - 0.00
     - +0.036
     - 0
     - 0 (kit's main DRC rules); 0 antenna nets
     - 926,060 um2 of cells, 2,765,600 um2 die
     - ``strip-eco-02.rst``
   * - scd, ECO with branch balance and incremental route
     - 19f10ba, on the strip of strip-eco-02
     - GDS; sign-off items slack, clocks, electrical, antenna, levels, lvs; not kept
     - -2.376 (25 endpoints)
     - -24.25
     - met
     - 0 (global route)
     - 0 (router); LVS 7 opens on the clock trunk; 173 antenna nets
     - not read
     - ``top-eco-02.rst``
   * - scd, ECO on the signed-off strip, crossings led through the rows
     - 37e9282, on the strip of strip-eco-02
     - GDS and a whole sign-off run, SIGNOFF OPEN, recorded (commit 25b73d6)
     - -0.328 (17 endpoints)
     - -1.22 (sign-off, all endpoints)
     - +0.008 slow, -0.064 fast
     - 0 (global route)
     - 0 (kit's main DRC rules), LVS passes; 149 antenna nets
     - 338,030 um2 of the top's cells, 13.92 mm2 die
     - ``top-eco-03.rst``
   * - project checks, flat timing on each corner's wires
     - f4a2c58 on the databases of strip-eco-02 and top-eco-03
     - checks
     - -0.719 (flat, 46 endpoints)
     - -14.30
     - +0.008 slow, +0.027 fast
     - none
     - not run
     - none
     - ``checks-02.rst``
   * - scd_strip, second pass from synthesis with the closure fixes
     - 519520a to 91ac54d, tries in turn
     - global route, not cleared
     - -0.438 after the tree (hn_max_in_q[7], a hand-off input at its 24% share), placement parasitics
     - not read
     - not read
     - not cleared in three rounds of extra iterations
     - not run
     - not read
     - ``strip-pass-03.rst``
   * - scd_strip, pass from synthesis with the row copy in a region (try b)
     - 5d6e07c
     - routed (route stage, four threads)
     - +0.001 after the route stage's repair, global-route parasitics
     - 0.00
     - -0.066 (1 endpoint, scan data), global-route parasitics
     - 0 (global route, 32.57% used)
     - 0 (router); antennas repaired to none
     - cells grew 1.4% in hold repair; not read further
     - ``strip-pass-04.rst``
   * - scd_strip, closing ECO of that pass and whole sign-off
     - 5d6e07c layout, run at the commit of the strip's views after 55939e5
     - GDS, views and a whole sign-off run, SIGNOFF FAIL, recorded
     - -0.345 (4 endpoints, sign-off)
     - -0.50 (sign-off)
     - +0.035
     - 0
     - 0 (kit's main DRC rules), LVS passes, 0 antenna nets; slew on 3 macro pins, port skew 0.513 ns
     - 935,764 um2 of cells, 2.77 mm2 die
     - ``strip-eco-03.rst``
   * - scd, from synthesis on the strip of strip-eco-03
     - 566df17 flow, eight threads
     - ECO's detailed route (0 violations); post-route antenna stage not ended, no sign-off
     - -0.021 (ECO, estimated wires)
     - -0.02 (ECO, estimated wires)
     - +0.117 slow, +0.101 fast (ECO, estimated wires)
     - 0 (global route)
     - 0 (router); 125 antenna nets before the antenna stage
     - not read
     - ``top-eco-04.rst``
   * - scd, post-route antenna stage on the top of top-eco-04, three tries
     - 6c8660c, 494bb70, 788a6ab
     - ECO's detailed route again (0 violations); each antenna repair stopped (DRT-1231)
     - as top-eco-04
     - as top-eco-04
     - as top-eco-04
     - 0 (global route)
     - 125 antenna nets, not repaired
     - not read
     - ``top-eco-05.rst``
   * - scd_strip, closing round on each corner's extraction and whole sign-off
     - 6c8660c flow on the layout of strip-eco-03, sign-off at 59a7385
     - GDS, views and a whole sign-off run, SIGNOFF PASS, recorded
     - +0.013 (input hs_max_in[59], sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 (kit's main DRC rules), LVS passes, 0 antenna nets; worst macro-pin slew 0.5907 ns against 0.5952
     - 939,170 um2 of cells, 2.77 mm2 die
     - ``strip-close-01.rst``
   * - scd, from synthesis on the strip of strip-close-01, and whole sign-off
     - def44f9 to 494bb70 flow, eight threads; sign-off at 788a6ab, recorded at e74e24a
     - GDS, views and a whole sign-off run, SIGNOFF FAIL, recorded
     - -0.040 (4 endpoints, sun-table reads, sign-off)
     - -0.096 (sign-off)
     - +0.050 fast, +0.191 slow (sign-off)
     - 0 (global route)
     - 0 (kit's main DRC rules), LVS passes; 113 antenna nets; slew on 16 pins; IR VSS 1.088%
     - 341,069 um2 of top cells, 13.92 mm2 die
     - ``top-eco-06.rst``, ``checks-03.rst``
   * - scd, from the floorplan on the grid fix of a67f511, and whole sign-off
     - a67f511 flow, eight threads; sign-off at f2d84de, recorded at 6a5627c
     - GDS, views and a whole sign-off run, SIGNOFF OPEN, recorded
     - -0.110 (4 endpoints, loader clock-gate enables and sun-table reads, sign-off)
     - -0.297 (sign-off)
     - +0.105 fast, +0.162 slow (sign-off)
     - 0 (global route)
     - 0 (kit's main DRC rules), LVS passes, IR passes (VSS 0.932%); 125 antenna nets; slew on 3 pins
     - 13.92 mm2 die
     - ``top-eco-07.rst``
   * - scd, pass a: tap stems, tables clocked 0.8 ns early, table input buffers, spare hold
       buffers out, antenna stage with retries
     - 6bc3d5d flow from the floorplan, eight threads; sign-off at b9e1961 (not committed)
     - GDS, views and a whole sign-off run, SIGNOFF FAIL (trunk nets left open by the antenna
       stage's router)
     - +0.197 (sign-off)
     - 0.000 (sign-off)
     - +0.072 fast (sign-off)
     - 0 (global route)
     - 0 (kit's main DRC rules); LVS and routing fail on 3 open trunk nets; 0 antenna nets;
       slew on 1 net
     - 13.92 mm2 die
     - ``top-eco-08.rst``
   * - scd, pass b: long-net drivers sized, trunk nets routed whole in the antenna stage
     - 2105521 flow from the ECO, eight threads; sign-off at 2105521, recorded, and again at
       2daf212, recorded
     - GDS, views and whole sign-off runs: SIGNOFF FAIL on two stale pending rows, then
       SIGNOFF OPEN on slew alone (30 checks pass)
     - +0.256 (table read, sign-off)
     - 0.000 (sign-off)
     - +0.092 fast, +0.232 slow (sign-off)
     - 0 (global route)
     - 0 (kit's main DRC rules), LVS, routing and IR pass (VSS 0.960%); 0 antenna nets; slew
       on 2 nets
     - 13.92 mm2 die
     - ``top-eco-08.rst``
   * - scd, pass c (tried, not kept): ECO slew margin 35%
     - e6981ad in a clone, from pass b's route, eight threads
     - GDS, views and a sign-off run stopped after its timing groups
     - not read (slack group passes)
     - not read
     - not read
     - 0 (global route)
     - not run; 0 antenna nets; slew on 1 net (0.886 ns)
     - 13.92 mm2 die
     - ``top-eco-08.rst``
   * - scd: closing round on the routed top's own extraction (8x drivers on the nets over
       0.70 ns, only those routed again)
     - a1ed0eb flow from the ECO (which reproduced pass b of top-eco-08), eight threads;
       sign-off at 6473036, recorded, and at a91480c, recorded, after the simulation checks'
       start-up change, and again at e109982 (the Icarus guard); the strip signed
       off again at a91480c and e109982
     - GDS, views and whole sign-off runs: SIGNOFF FAIL on the gate-level runs (a start-up
       weakness of the checks), then SIGNOFF PASS (31 checks); the strip SIGNOFF PASS (30)
     - +0.256 (table read, sign-off)
     - 0.000 (sign-off)
     - +0.092 fast, +0.230 slow (sign-off)
     - 0 (global route)
     - 0 (kit's main DRC rules), LVS, routing and IR pass (VSS 0.960%); 0 antenna nets; slew
       passes (worst 0.6995 ns)
     - 13.92 mm2 die
     - ``top-close-01.rst``
   * - scd_strip, one tree for banks, gates and registers (no insertion delay)
     - c221b2c
     - clock tree, then a scratch global route
     - -0.08 (global-route parasitics)
     - -0.40
     - -0.06 (global-route parasitics)
     - not read
     - not run
     - not read
     - ``strip-cts-03.rst``
   * - scd and scd_strip, own checks and gate-level runs on the final databases
     - 6a5627c on top-eco-07 and strip-close-01
     - checks and gate-level simulation
     - -0.110 (flat, slow)
     - -0.297 (flat)
     - +0.049 (flat, fast)
     - none
     - not run
     - none
     - ``checks-04.rst``
   * - scd and scd_strip, own checks and gate-level runs on the final databases
     - 2105521 on top-eco-08 (pass b) and strip-close-01
     - checks and gate-level simulation, all pass
     - +0.069 (flat, slow, inside strip 0)
     - 0.000 (flat)
     - +0.049 (flat, fast)
     - none
     - not run
     - none
     - ``checks-05.rst``
   * - scd and scd_strip, own checks and gate-level runs on the final databases
     - a91480c on top-close-01 and strip-close-01
     - checks and gate-level simulation, all pass
     - +0.069 (flat, slow, inside strip 0)
     - 0.000 (flat)
     - +0.049 (flat, fast)
     - none
     - not run
     - none
     - ``checks-06.rst``
   * - scd and scd_strip, release bars and the clean-checkout make signoff
     - c08546d (release bars, main checkout); a fresh clone with an empty build/ at d342614,
       c749fcf and e109982 (make signoff)
     - release bars: strip SIGNOFF PASS (31), top SIGNOFF PASS (32); make signoff: both
       SIGNOFF PASS, recorded, the same figures as top-close-01
     - +0.256 (sign-off)
     - 0.000 (sign-off)
     - +0.092 fast (sign-off)
     - 0 (global route)
     - as top-close-01 (byte-equal DEF, netlist and views)
     - 13.92 mm2 die
     - ``release-02.rst``
   * - scd and scd_strip, sign-off under the release bars
     - e74e24a on top-eco-06 and strip-close-01
     - sign-off (not recorded): strip SIGNOFF PASS, top SIGNOFF FAIL
     - as strip-close-01 and top-eco-06
     - as those runs
     - as those runs
     - none
     - as those runs
     - none
     - ``release-01.rst``
   * - scd_strip_eco1, first ECO runs (diodes on every input but clk), not recorded
     - f7c5ca7 to e5bc676 on strip-close-01's database
     - sign-off: netlist refused (a cell and a net of one name); on a copy with the net renamed,
       slack failed at hs_max_in[60] and every other check run passed
     - -0.0206
     - -0.037
     - +0.0386
     - none
     - not run
     - 197 cells added, 0 moved, 801 nets rerouted
     - ``strip-eco1-01.rst``
   * - scd_eco1, first top ECO run on the first 1.1 strip's views, not recorded
     - f7c5ca7
     - sign-off (partial): all run checks passed; hold fell to +0.079 behind 16x spare leaf
       buffers
     - +0.2508
     - 0.000
     - +0.0789
     - none
     - not run
     - 157 cells added, 0 moved, 229 nets rerouted
     - ``top-eco1-01.rst``
   * - scd_strip_eco1, the release 1.1 ECO on the closed 1.0 strip
     - 2618426 on strip-close-01's database
     - sign-off: SIGNOFF PASS, 31 checks, recorded
     - +0.0104
     - 0.000
     - +0.0493
     - none
     - 0 (DRC main rules)
     - 944,344 um2 of cells; 199 cells added, 0 moved, 659 nets rerouted
     - ``strip-eco1-01.rst``
   * - scd_eco1, the release 1.1 ECO on the signed-off 1.0 top with the 1.1 strip
     - 2618426 on top-close-01's database
     - sign-off: SIGNOFF PASS, 32 checks, recorded
     - +0.2508
     - 0.000
     - +0.0950
     - none
     - 0 (DRC main rules)
     - 347,855 um2 of cells; 158 cells added, 0 moved, 229 nets rerouted
     - ``top-eco1-01.rst``
   * - scd and scd_strip, own checks and gate-level runs on release 1.1
     - 2618426 on top-eco1-01 and strip-eco1-01
     - checks, gate-level simulation and the stricter antenna deck, all pass
     - +0.043 (flat, slow, inside strip 0)
     - 0.000 (flat)
     - +0.049 (flat, fast)
     - none
     - not run
     - none
     - ``checks-07.rst``
   * - scd and scd_strip, release 1.0 signed off again after the 1.1 work
     - e5bc676 (1.0's scripts and databases unchanged; only the configurations' layout moved)
     - make signoff: both SIGNOFF PASS (strip 31 checks, top 32), not recorded
     - as strip-close-01 and top-close-01
     - as those runs
     - as those runs
     - none
     - as those runs
     - as those runs
     - ``strip-eco1-01.rst``
   * - scd_strip_eco1 and scd_eco1 under the release bars, not recorded
     - 8fff8f0 on strip-eco1-01 and top-eco1-01
     - signoff run --release: strip SIGNOFF PASS (32), top SIGNOFF PASS (33)
     - as those runs
     - as those runs
     - as those runs
     - none
     - 0 (DRC main rules)
     - as those runs
     - ``strip-eco1-01.rst``, ``top-eco1-01.rst``
   * - scd_strip_eco2, first patch sessions, not signed off
     - 157cc77 and working trees before dd57f30, on strip-eco1-01's database
     - the patch stage: the routing session stopped on a patch read as a layer and on a
       deprecated router option; one kept held nets unrouted (hold -0.357 ns in the stage)
     - +0.043 (stage, OpenROAD)
     - not timed
     - -0.357 (unrouted held nets)
     - none
     - 0 router violations
     - none
     - ``strip-eco2-01.rst``
   * - scd_eco2, first patch runs (ID bit 9 from spare_north_1), not signed off
     - 157cc77 and working trees before dd57f30, on top-eco1-01's database
     - the patch stage: the routing session left one Metal2 spacing violation at spare_north_1's
       spare flop, then a short at its buffer's output
     - not timed
     - not timed
     - not timed
     - none
     - 1 and 2 router violations
     - none
     - ``top-eco2-01.rst``
   * - scd_strip_eco2, the release 1.2 metal-only patch on the 1.1 strip
     - dd57f30 on strip-eco1-01's database
     - sign-off: SIGNOFF PASS, 31 checks, recorded
     - +0.0104
     - 0.000
     - +0.0493
     - none
     - 0 (DRC main rules)
     - 944,344 um2 of cells; 0 cells added, removed, moved or resized, 4 nets rerouted
     - ``strip-eco2-01.rst``
   * - scd_eco2, the release 1.2 metal-only patch on the 1.1 top with the 1.2 strip
     - dd57f30 on top-eco1-01's database
     - sign-off: SIGNOFF PASS, 32 checks, recorded
     - +0.2508
     - 0.000
     - +0.0950
     - none
     - 0 (DRC main rules)
     - 347,855 um2 of cells; 0 cells added, removed, moved or resized, 14 nets rerouted
     - ``top-eco2-01.rst``
   * - scd and scd_strip, own checks and gate-level runs on release 1.2
     - c721771 on top-eco2-01 and strip-eco2-01
     - checks, gate-level simulation, selftest and the stricter antenna deck, all pass
     - +0.043 (flat, slow, inside strip 0)
     - 0.000 (flat)
     - +0.049 (flat, fast)
     - none
     - not run
     - none
     - ``checks-08.rst``
   * - scd and scd_strip, release 1.2 routing session's guards under faults
     - 94b7e28 and 493257a on strip-eco2-01 and top-eco2-01
     - make metal-route-selftest-eco2: 5 of 5 cases at both levels, the control's routes equal
       to the stage's; fails (3 of 5) with the guards taken out of a scratch copy
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
     - ``checks-09.rst``
   * - the release chain from a clean checkout, step 1
     - 21f8c03, an empty build folder
     - make signoff: both levels built through their final stages and views, the DEFs,
       netlists and views byte for byte the 1.0 build's; the strip's sign-off ran out of disk
       space (power and IR could not build their bench) and does not count
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
     - ``release-03.rst``
   * - the release chain from a clean checkout, step 2: releases 1.0, 1.1 and 1.2
     - 8bfe548, the clone of step 1 fast-forwarded
     - make signoff, make signoff-eco1, make signoff-eco2: SIGNOFF PASS at both levels of
       every release (1.0 strip 31, top 32; 1.1 strip 32, top 33; 1.2 strip 32, top 33), not
       recorded; every figure equal to the main checkout's runs
     - +0.2556, +0.2508, +0.2508 (top); +0.0131, +0.0104, +0.0104 (strip)
     - 0.000
     - +0.0915, +0.0950, +0.0950 (top); +0.0495, +0.0493, +0.0493 (strip)
     - none
     - 0 (DRC main rules)
     - as the releases' recorded runs
     - ``release-03.rst``
   * - scd_strip_eco2 and scd_eco2 under the release bars, not recorded
     - c721771 on strip-eco2-01 and top-eco2-01
     - signoff run --release: strip SIGNOFF PASS (32), top SIGNOFF PASS (33)
     - as those runs
     - as those runs
     - as those runs
     - none
     - 0 (DRC main rules)
     - as those runs
     - ``strip-eco2-01.rst``, ``top-eco2-01.rst``
   * - releases 1.0 and 1.1 signed off again after the 1.2 work, not recorded
     - 1b5daf1 (every 1.0 and 1.1 stage kept)
     - make signoff-eco1 and make signoff: all four SIGNOFF PASS (31 to 33 checks)
     - as the recorded runs
     - as the recorded runs
     - as the recorded runs
     - none
     - as the recorded runs
     - as the recorded runs
     - ``strip-eco2-01.rst``
   * - scd_strip_l2 (release 2.0 strip), placement and clock tree
     - 5b708a4 to c1082d4, make l2-strip-cts
     - clock tree, scan hops into the banks' write data padded (380 cells)
     - +0.037 (placement)
     - not read
     - -0.54 on placement wires before the route's repair
     - none (global placement converged)
     - not run
     - 51% of the core after placement
     - ``strip-l2-01.rst``
   * - scd_strip_l2, route tries 1 to 6
     - c1082d4 to 10ebc6f, make l2-strip-route
     - global route and its repairs; tries 1 to 5 stopped
     - +0.007 after the repair (try 6)
     - 0.0
     - +0.051 on functional endpoints after the repair (try 6)
     - not read
     - not yet run
     - as placed
     - ``strip-l2-01.rst``
   * - scd_strip_l2, route try 7, closing ECO, closing round, last fixes
     - 5881da4 to a1c6b1d, make l2-strip-route, l2-strip-views (l2-strip-fix at a1c6b1d)
     - views; sign-off (see ``signoff.csv``)
     - -0.035 at sign-off of the closing round's result; after the last fixes see
       ``signoff.csv``
     - 0.0 after the last fixes
     - +0.051 (fast) at sign-off of the closing round's result
     - 0 (global route)
     - 0 router violations after each route
     - 0.893 mm2 of cells (sign-off)
     - ``strip-l2-02.rst``
   * - scd_l2 on the signed-off strip's views, stopped in its ECO
     - a1c6b1d to abf91f5, make l2-top-final (TOP_CORES=8)
     - detailed route (synthesis to route stamped); the ECO stopped by the end of the work
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``strip-l2-02.rst`` (picture ``scd_l2_route.png``)
   * - scd_l2 on stand-in strip views, not for release
     - 8f0174a to 10ebc6f, make l2-top-route with TOP_CORES=6
     - detailed route
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 router violations with the spare outputs held during the route; 124 to 132 with
       bounding-box obstructions
     - not read
     - ``top-l2-01.rst``
   * - scd and scd_strip, release 1.3 and the repaired 2.0 at RTL: repair runs, structural
       check, sign-off bench, coverage and mutants
     - e5e0e86, make repair-tests, make check-async-samples, signoff run --only
       lock,design,bench,coverage and --only mutants
     - RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,393 cells of the top's own logic at synthesis (1.2: 5,920)
     - ``repair-01.rst``
   * - scd release 1.3, laid out anew on the repaired RTL, global route tries 1 to 3
     - e5e0e86, b4dce87 and 917d8a2, make eco3-top-route (TOP_CORES=8)
     - global route (try 3; detailed route running at the end of the work)
     - +0.002 at the clock tree (flow's parasitics)
     - 0.0 at the clock tree
     - +0.050 (fast) at the clock tree
     - 50, 155, 0
     - not run
     - 7,393 cells of the top's own logic at synthesis
     - ``top-eco3-01.rst`` (picture ``scd_eco3_place.png``)
   * - scd_strip_l2 rebuilt from an empty build folder for its sign-off with the repair
     - a112c09 and later (the strip's inputs unchanged since), make l2-strip-views; signoff run
       at 6022cb4
     - views in shift; SIGNOFF FAIL on one item (port skew in shift, 1.549 ns against 1.2 at the
       slow corner, 17 of 6,949 flops), listed in tb/pending
     - +0.0523 (as at a1c6b1d)
     - 0.0
     - +0.0509 (fast)
     - 0 (global route)
     - 0 (DRC main rules)
     - 0.893 mm2 of cells, as at a1c6b1d
     - ``repair-02.rst``
   * - scd release 2.0 on the repaired RTL
     - 6022cb4, make l2-top-final (TOP_CORES=8, nice 19)
     - global route failed (clock tree stamped)
     - not read
     - not read
     - not read
     - 8,636 (99 nets over strip 0); 2,142 in a scratch route with 10% of Metal2 held back
     - not run
     - not read
     - ``repair-02.rst``
   * - scd release 1.3, detailed route and ECO
     - 8ce1da9, make eco3-top-close (TOP_CORES=8)
     - detailed route (0 violations, 11,979 s); the ECO's global route failed
     - not read
     - not read
     - not read
     - 0 at the route; 11 at the ECO's global route (0 in a scratch route with 5% of Metal2
       held back)
     - 0 router violations
     - not read
     - ``top-eco3-01.rst``, ``repair-02.rst``
   * - scd_strip release 1.2 rebuilt, and the 1.3 strip's sign-off on it
     - make eco3-strip-views (1.0 strip ECO and closing round, 1.1 ECO, 1.2 patch, views in
       shift); signoff run at e4b787c
     - final; func views byte for byte views_eco2's; sign-off SIGNOFF FAIL, 25 checks pass
       (port skew in shift 1.4351 ns against 1.2, listed; frozen, goals, gatesim, size and equiv
       stopped with errors on the configuration, mended since)
     - as 1.2
     - as 1.2
     - as 1.2
     - as 1.2
     - as 1.2
     - as 1.2
     - ``repair-02.rst``
   * - scd release 2.0 on the repaired RTL, global route trials
     - 157a251, make l2-top-cts (TOP_CORES=8) and scratch builds and routes
     - clock tree; global route trials only
     - not read
     - not read
     - not read
     - 8,785 as built (20% of Metal2 held back), 8,570 without the band's twin straps, 26 with no
       Metal2 held back; at density 0.60: 1,691 (20%), 73 (10%), 0 (5%)
     - not run
     - not read
     - ``top-l2-02.rst``
   * - scd release 1.3 rebuilt from an empty build folder, and its ECO
     - a6a4c57, make eco3-top-route, make eco3-top-close (TOP_CORES=8)
     - detailed route (0 violations, 8,263 s); ECO repaired and globally routed, its detailed
       route running at the end of this work
     - ECO estimate +0.108 (before it -1.189 on the routed extraction)
     - 0.00 (-30.03 before)
     - +0.169 (-0.190 before)
     - 0 at the route and at the ECO's global route (5% of Metal2 held back)
     - 0 router violations at the base route
     - not read
     - ``top-eco3-01.rst``
   * - scd_strip release 1.3, whole sign-off on the 1.2 strip rebuilt from an empty build folder
     - fce004d, make eco2-strip-views, make eco2-synth, make eco3-strip-views, signoff run --record
     - SIGNOFF OPEN, 29 checks pass, clocks open (port skew in shift 1.4351 ns against 1.2, listed)
     - +0.01036
     - 0
     - +0.049329
     - as 1.2
     - 0 (drc passes)
     - 0.944 mm2 of cells
     - ``repair-02.rst``
   * - scd_strip release 2.0 rebuilt from an empty build folder, whole sign-off
     - 10a3ad0, make l2-strip-views, signoff run --record
     - SIGNOFF OPEN, 29 checks pass, clocks open (port skew in shift 1.5493 ns against 1.2, listed)
     - +0.052328
     - 0
     - +0.050917
     - 0 (global route)
     - 0 (drc passes)
     - as at a1c6b1d
     - ``repair-02.rst``
   * - scd release 1.3, the ECO's route: changed nets alone, then corner buffers spread
     - 7bd10f1 (tries 1 to 3) and 040b228 (try 4), make eco3-top-eco (TOP_CORES=8)
     - tries 1 to 3 stopped (GRT-0703; 53,184 violations after the first pass, 18,828 after the
       fifth); try 4's route of every net at 433, 425 and 239 after 9, 10 and 11 iterations
       (517, 400 and 304 before the spread), running at the end of this work
     - ECO estimate +0.114 (try 4)
     - 0.00
     - +0.169
     - 0 at the ECO's global route
     - see the record
     - not read
     - ``top-eco3-02.rst``
   * - scd release 2.0 on the repaired RTL, detailed route
     - 7bd10f1, make l2-top-route (TOP_CORES=8); the ECO at 454ba15 and 28180c7, make l2-top-eco
     - detailed route (0 violations, stage 13,597 s); the ECO's route running at the end of this
       work
     - ECO estimate +0.103 with scan_en held at 0 (-2.441 before it on the routed extraction,
       worst paths into the strips' scan_en)
     - 0.00 with scan_en held at 0 (-39.75 before)
     - +0.198 (-0.452 before)
     - 0 at the route (5% of Metal2 held back); the ECO's: 12 with 5%, 0 with none held back
     - 0 router violations; 185 antenna nets left to the antenna stage
     - not read
     - ``top-l2-03.rst``
   * - scd_strip release 2.0, the shift port-skew miss read on the closed strip
     - the 2.0 strip of 6022cb4 (build of make l2-strip-views), a diagnosis session, no stage run
     - closed strip, read only
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``strip-skew-01.rst``
   * - scd releases 1.3 and 2.0, the ECO routes of every net run again, stopped after 2.9 hours
     - 950f69e, make eco3-top-close and make l2-top-close (TOP_CORES=8), stopped by hand
     - ECO route at 68 violations after 21 iterations (1.3) and 196 after 16 (2.0)
     - not read
     - not read
     - not read
     - 0 at the ECO's global routes
     - 68 (1.3), 196 (2.0), router's count
     - not read
     - ``top-eco3-03.rst``
   * - scd releases 1.3 and 2.0, the ECO routes stopped at a set iteration, and the fix stage
     - cba6a32 and 3a047d2, make eco3-top-eco, eco3-top-eco-fix and l2-top-eco (TOP_CORES=8)
     - 1.3 ECO stage ended at 94 violations (8,099 s); its fix stage's tries stopped (name lookup,
       then DRT-1231), the retry at 429 after five iterations at the end of this work; 2.0 ECO
       stage ended at 289 (9,113 s)
     - not read
     - not read
     - not read
     - 0 at the ECO's global routes
     - 94 (1.3), 289 (2.0), router's count
     - not read
     - ``top-eco3-03.rst``
   * - scd RTL, the free DEM rows repair (release 1.3 and 2.0)
     - 61d438f, make repair-tests; signoff run --only lock,design,bench,coverage of both tops
     - RTL: 7 of 7 repair runs fail on both unrepaired copies and pass on both repaired ones;
       make check-async-samples failed on both repaired copies until ac82791
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``repair-03.rst``
   * - scd release 1.3 laid out to the end, from an empty build folder
     - 61d438f to 4e65a30, make eco3-views (TOP_CORES=8); whole sign-off recorded at bb552ac
     - SIGNOFF OPEN, 30 checks pass, levels open (the strip's listed port-skew miss in shift);
       current density at the top 108.9% of the bar (project's own check), missed
     - +0.0301
     - 0.0
     - +0.0538 (fast)
     - 0 (global route)
     - 0 (router; DRC main rules)
     - 0.429 mm2 of cells, 22,659 placed
     - ``top-eco3-04.rst``
   * - scd and scd_strip releases 1.0 to 1.2 signed off again under the constraints that time
       scan_en in shift, from an empty build folder
     - make signoff recorded at 5e7d001; make signoff-eco1 and make signoff-eco2 recorded at
       4cdd86d
     - SIGNOFF OPEN at every level: each strip open on its listed port skew in shift (1.0 1.435
       ns, 1.1 and 1.2 1.4351 ns against 1.2), each top open on levels alone
     - +0.2556 (1.0 top)
     - 0.0
     - +0.0707 (1.0 top, fast, scan_en in shift)
     - 0 (global route)
     - 0 (router; DRC main rules)
     - 0.345 mm2 of cells (1.0 top)
     - ``release-04.rst``
   * - scd release 1.0: the north band's Metal1 rail current split by source
     - drop files of make signoff at 5e7d001; scripts/drop_split.py
     - the worst VDD Metal1 piece (88.1% of the bar) carries 0.1024 of its 0.1085 mA from the
       strips' supply, 0.0061 mA from the top's own cells
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``current-density-01.rst``
   * - scd release 1.3: the north band's Metal1 rail current on the 1.3 top, and rail segments
     - b3d6b8d (top laid out again to its detailed route); signoff --only power,ir on
       5_route.odb; grid experiments on copies (scripts/grid_experiments)
     - routed, before the ECO stages: the worst VSS Metal1 piece 100.3% of the bar, 84% of its
       current from the strips; with the band's rails cut into one-stack segments (copy) the
       band's worst 74.4%
     - not read
     - not read
     - not read
     - not read
     - 0 (router, before the ECO)
     - not read
     - ``current-density-02.rst``
   * - scd release 1.3: the top laid out again with the north band's rail cuts, from an empty
       build folder
     - 0e5b3ac, make eco3-top-close TOP_CORES=8 (stopped in its antenna stage); scratch
       signoff --only power,ir and parasitics,slack on 5_route.odb, power,ir on the ECO's
       routed database; strips at their recorded power
     - ECO fix stage; current density 96.9% of the bar at route, 97.8% after the ECO (VDD
       Metal1 beside the clock trunk buffer); not signed off
     - -1.304 (route, before the ECO's repairs)
     - -31.33
     - -0.347 (shift, slow)
     - 0 (global route)
     - 0 (router, after the fix stage)
     - not read
     - ``current-density-02.rst`` (items 6 and 7)
