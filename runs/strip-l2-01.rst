strip-l2-01: the release 2.0 strip from synthesis to routing
=============================================================

What was run
------------

``make l2-strip-cts`` and then ``make l2-strip-route`` in the main checkout, four threads
(``NUM_CORES=4``), with an empty ``build/`` at the start, on the flow of commits 5b708a4 to
10ebc6f. The derivative's RTL is release 1.2's with ``eco/l2/rtl.patch`` (``make l2-rtl``).
The route stage was stopped five times and started again, each time with a change; the
table below gives each try and what it showed.

Synthesis, floorplan and placement
----------------------------------

- Synthesis (29 s): the hand-off width check passed on the netlist (``handoff_width: pass,
  hand-off ports of 2 lanes (32 maximum bits and 2 valid bits each way)``). Yosys's cell
  area is 1,193,341 um2 with the four banks, 28.5% of it in sequential cells; 75 clock gates.
- Floorplan (20 s) and placement (827 s): 6,949 flops on 8 scan chains, 869 in chains 0 to 6
  and 866 in chain 7 (``reports/.../base/scan_chains.txt``); 135 spare cells in 15 clusters
  and 274 input pin diodes, the farthest 31 um from its pin; design area 51% of the core after
  placement. Setup at placement +0.037 ns at the slow corner.
- The same three stages ran in the CI of commit 982f7b3 (fresh clone, empty HOME): the
  strip's floorplan check (``make l2-strip-check``) and its early sign-off (``sdc`` 29 of 29,
  ``constrained`` 26 of 26, ``exceptions`` 3 of 3) pass.

Clock tree
----------

The clock tree stage (126 s) builds the 1.0 tree and balance, repairs setup, then pads the
scan hops into the banks' write-data registers (``flow/l2/strip_post_cts.tcl``): 380 delay
cells on 174 scan data pins in four rounds (174, 121, 78, 7). Those registers hang six buffers
below their clock gate; on this tree the gate's output reaches them about 0.6 ns after the
registers that feed them, for example at the fast corner on placement wires::

    dem_data_q[54] clock pin            1.35 ns
    u_ring/g_bank[3].wdata_q[54] clock  2.31 ns (gate 1.70, then six buffer levels)
    hold slack                          -0.54 ns

Route tries
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Try
     - Change
     - Result
   * - 1
     - the stage as committed at c1082d4
     - the resizer's hold repair on the global routes took 1,317 endpoints from -128.6 ns to
       -0.63 ns in about 1,000 passes, then stayed at -0.627 ns past 1,230 passes, its worst
       endpoint a scan hop into ``u_illum/sun_q[30]`` at -0.217 ns throughout; stopped
   * - 2
     - the flow's repair wrapped with ``-max_passes 1000 -max_iterations 1000`` and the scan
       hops padded after it (2d1f418)
     - stopped at pass 690 (-4.3 ns, the same worst endpoint) to take the next change
   * - 3
     - routing obstructions on Via1 and Metal2 over the spare outputs' bounding boxes taken out
       (a335662), after the stand-in top (top-l2-01) showed them breaking the detailed route
     - the same course as try 1, past 1,230 passes at -0.647 ns with the worst endpoint a scan
       hop into ``u_illum/first_post_q[3]`` at -0.133 ns: the options did not end the hold
       repair; stopped
   * - 4, 5
     - the scan data pins held out of each hold repair by a hold false path, taken out as soon
       as the repair returns, and padded after it (248d867, ``flow/l2/scan_repair.tcl``)
     - stopped after 1 and 7 minutes to put the wrapper in a file of its own and to take the
       next change
   * - 6
     - the detailed route holds other nets' Metal2 off the spare outputs' own Metal1 shapes
       (10ebc6f), as on the stand-in top
     - hold repair on 704 functional endpoints (-35.4 ns) ended in 710 iterations with 66
       hold buffers at +0.051 ns; setup after repair +0.007 ns. Padding the scan hops on the
       global route's parasitics took about 4 s a delay cell (insert_buffer with those
       parasitics): 666 delay cells in two rounds (584, 82) in about 50 minutes. The
       incremental global route after them ended without congestion. The detailed route,
       holding other nets' Metal2 off 75 spare output pins, took 35 minutes on four threads:
       19,159, 3,315, 2,636, 44, 13, 2, 2 and 0 violations. The flow's antenna check then
       found 13 nets, and its repair's detailed route was running when the session stopped

Not yet run on this strip: the end of the route stage (its antenna repair), the final stage,
the closing ECO, the closing round and the views; these and the strip's sign-off follow in
strip-l2-02. Where the route stage has not written its stamp, ``make l2-strip-route`` runs it
again from the clock tree's database.

Report excerpts
---------------

From the route stage's log of try 6 (``make l2-strip-route``)::

    [INFO RSZ-0046] Found 704 endpoints with hold violations.
        final |       0 |      66 |            0 |    +0.4% |   0.051 |   0.000 | u_illum/sun_q[27]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 66 hold buffers.
    Scan hold round 1: 584 scan data pins padded
    Scan hold round 2: 82 scan data pins padded
    Scan hold: 666 delay cells before scan data pins under 0.05 ns of hold slack
    hold_spare_outputs: Metal2 held off 75 spare output pins (240 shapes)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:18:03, elapsed time = 00:35:44, memory = 2667.24 (MB), peak = 2947.50 (MB)
    [INFO GRT-0012] Found 13 antenna violations.

From try 1 (stopped)::

    [INFO RSZ-0046] Found 1317 endpoints with hold violations.
         1230 |       0 |      53 |            0 |    +0.9% |  -0.217 |  -0.627 | u_illum/sun_q[30]$_DFF_P_/SCD

The placed strip by unit (``make l2-work-pictures``): ``scd_strip_l2_place.png``. The row copy
(blue) holds the strip's west half under the banks, the corrector (red) the middle, and the
lanes (orange) and classifier (pink) the east end beyond the bank row.

Known weaknesses
----------------

- The gated branches (the banks' write data, the sun vector, the row copy's entries) come
  0.5 to 1 ns after the free registers that feed them, which costs the hold repair its time
  and the strip its delay cells. The 1.0 balance moves only the banks' clock pins.
- Padding the scan hops is slow on the global route's parasitics.
