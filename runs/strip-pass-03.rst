strip-pass-03: the strip from synthesis with the closure fixes, up to global route
===================================================================================

What was run
------------

``make strip-route`` with 8 threads from synthesis, on the RTL of commit 519520a (the
hand-off assertion and the reset mark that holds the strips' checks at a two-state start),
the port budgets by group of commit 5ee84ee, the hand-off pin buffers and the output
registers beside their pins (``flow/scd_strip/pin_cells.tcl``), and, in turn, the changes
below. Each try was judged at placement, after the tree or in global routing, and stopped
there. No try of this pass reached detailed routing while this record was written, so the
signed-off strip is still that of runs/strip-eco-02 (commit b384f85), and the top's views
come from it.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Try
     - Change
     - Result
   * - 1
     - Hand-off pin buffers held with ``dont_touch``
     - The placement repair stopped: ``[ERROR RSZ-3006] Failed to insert buffer before loads
       for net net8629`` (``Load pin 'output8630/A' is dont_touch``). The buffers are now
       placed and sized but not held (commit a2d75e5).
   * - 2
     - TopMetal1 straps 2.0 um wide every 39.9 um per rail, for the current-density miss
     - 1,001 ``PDN-0110`` warnings: the banks' Metal5 straps got no TopVia1 under a 2.0 um
       strap. From 2.2 um there were none; 2.4 um was used (commit bb575f6).
   * - 3
     - Each clock gate taken ahead of its registers by its own delay, through a buffer per
       four gates (commit 5ee84ee); a trial on the last tree moved the gated registers' mean
       arrival from 3.19 to 2.68 ns against the free registers' 2.48 ns
     - The tree stage's hold repair found 1,168 input hold misses of up to 0.66 ns and put in
       611 delay cells. The cause: the port budgets count from a register whose arrival lay at
       the mean when the constraints were read, and that register sat behind a gate that the
       leads took 0.7 ns earlier. With the constraints read again after the leads (commit
       906bf24), 1,049 misses remained on scan and write data (worst -0.54 ns) and over 1,100
       delay cells went in. Global routing then ran extra iterations for over 45 minutes.
   * - 4
     - The grid of runs/strip-eco-02 with the placement of try 3
     - Global routing stalled in the same way, so the grid alone was not the cause.
   * - 5
     - Clock-gate leads taken out again (commit 0c21c21)
     - The tree stage's hold repair still put in 596 delay cells (1,624 endpoints, worst
       -0.81 ns, scan data from free registers into the banks' gated write-data registers), and
       global routing stalled again.
   * - 6
     - Only setup repaired after the tree; hold waits for global route, as the last tree's 30
       hold misses did (strip-route-01)
     - Global routing with the 39.9 um grid ran three rounds of extra iterations without
       clearing one- to three-track horizontal overflows over the row copy
       (``congestion-15.rpt``: ``capacity:22 usage:24 overflow:2`` and the like, about 2,400
       gcells).
   * - 7
     - The grid of runs/strip-eco-02 again, and a 40% Metal3 reserve in the strip's global route
       (commit 91ac54d)
     - The first round of 30 extra iterations ended with overflow and the router disabled the
       clock nets' non-default rule over the row copy, as in try 6.
   * - 8
     - The 40% Metal3 reserve set just before global routing (``PRE_GLOBAL_ROUTE_TCL``; the
       floorplan stores the reserve in the database, so try 7's ``FASTROUTE_TCL`` at the route
       stage changed nothing: Metal3 still showed a 52.16% reduction), with
       ``-allow_congestion`` after 10 extra iterations
     - Metal3 capacity rose to 408,592 (41.92% reduction), but the router kept starting new
       rounds of extra iterations, 160 in all over 50 minutes, and had not handed over when
       the session stopped.
   * - 9
     - Try 8 without the pin cells, to see whether they cause the overflow
     - The placement repair fixed 1,061 slew misses with 956 buffers, as it did with them
       (1,133 misses, 990 buffers), and its global route failed its first round of extra
       iterations in the same way (``GRT-0273`` on the row copy's clock nets), so the pin cells
       are not the cause.

Findings
--------

The placement picture of try 7 (``scd_strip_place_pass03.png``, drawn with ``make
strip-picture STRIP_PICTURE=runs/scd_strip_place_pass03.png`` from its ``3_place.odb``) set
beside that of strip-place-07 (``scd_strip_place.png``) shows the likely cause. Before, the
row copy stood as one block west of the corrector's own logic. Now the corrector's cells
(``u_illum``) are spread through the row copy (``u_illum/u_copy``) over the west two thirds of
the strip, so their nets cross the densest gcells. The timing-driven global placement saw
-2.18 ns at placement with the new input shares, where strip-place-07 met setup, and weights
the input paths from the west pins through the corrector accordingly. This has not been
confirmed by a placement with the old shares.

What the tries share, apart from the pin cells, is the RTL of 519520a (assertion signals only,
which synthesis removes), the port budgets by group (the timing-driven placement's own repair
grew the area by 7.22% before legal placement) and the tree without the stage's hold repair.
The route of runs/strip-eco-02 already needed 28 extra iterations in the same gcells, so the
strip has little routing margin there, and which of these tipped it has not been isolated.

The row copy's 3,072 registers fill the strip's densest gcells, where the last layout needed
28 extra iterations to clear its global route. Every change of this pass that adds cells or
stacks there, or moves its clock edges, tipped it over: the hold delay cells of tries 3 to 5
and the doubled via stacks of the 39.9 um grid (twice the pads on Metal3 and Metal5 in every
row). The grid change is therefore withdrawn, and the current-density miss beside the tree's
seventh-level ``sg13g2_buf_16`` cluster (twelve buffers of about 60 uA each between x 1,943
and 1,992 um) stays open.

The clock-gate leads work as intended on the tree's arrivals, but a balanced tree takes its
hold margin from every scan hop between gated and free registers, and the repair's delay
cells land in the row copy. Placing the scan chains by clock gate, so that a chain seldom
crosses between a gate's registers and free ones, would remove most of those hops; it has not
been tried.
