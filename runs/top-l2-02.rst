top-l2-02: the 2.0 top's global route on the repaired RTL, diagnosed
=====================================================================

What was run
------------

The machine was new and its build folder empty. ``make l2-top-cts TOP_CORES=8`` rebuilt the
2.0 top on the repaired RTL from synthesis to its clock tree in 10 minutes, now on the committed
2.0 strip views (``views_l2``, 157a251). The database is the one whose global route failed in
runs/repair-02 (8,636 units over, 99 nets pushed over strip 0). Every trial below ran in a
session of its own outside the stages, with ``scripts/grt_trial.tcl`` (the stage's pre-route hook
``flow/l2/top_grt.tcl`` first, then the layer settings named), or as a scratch build of the top
in a work folder of its own. No stage setting was changed. The 1.3 top's clock tree database
(runs/top-eco3-01) served for comparison.

Global route trials
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database and change
     - Overflow
   * - t1
     - 2.0, the stage's settings (20% of Metal2 held back)
     - 8,785 (Metal2 4,558, Metal4 4,046)
   * - t2
     - 2.0, all 106 twin straps of the north band and their 2,531 via stacks taken out
       (12,973 shapes)
     - 8,570
   * - t3
     - 2.0, the twins west of x = 400 um taken out
     - 8,268
   * - t4
     - 1.3, the 1.0 top's settings (20%)
     - 64
   * - t5
     - 2.0, 5% of Metal2 held back
     - 522 (346 entries in gcells of capacity 0)
   * - t8
     - 2.0, 5%, 100 congestion iterations in place of 30
     - 315
   * - t9
     - 2.0, Metal2 not held back at all
     - 26

The twin straps were the one difference between the two tops' supply grids: without them the
2.0 top has the 1.3 top's routing resources exactly (Metal2 541,262 after the adjustment in both),
and its overflow stays (t2), so they are not the cause. Even with no Metal2 held back (t9) the
west column beside strip 0 stays over capacity, and the detailed route of the 1.3 top, which had
10% held back and no overflow, already took 11,979 s there (runs/top-eco3-01). A layer setting
does not mend it.

Demand in the west column
-------------------------

The overflow of t5 lies wholly within x < 300 um and y = 2,000 to 2,400 um, the lower half of
the column beside strip 0, where strip 0's west pins are (y = 2,030 to 2,471 um). Its nets run
north to south inside the column, for example a 265 um wire from a repeater at (122, 2,094) to
strip 0's ``dem_slot[2]``, and the router took them over the strip.

The two tops hold nearly the same logic: cell counts per unit agree within 5% (tag queue 3,543
and 3,508, DEM loader 3,366 and 3,457, register file 1,714 and 1,686), and so do the cells,
pins and nets in the column (4,854 and 4,962 cell pins in x < 300 um, y = 2,000 to 2,400 um). The
difference is in how the placer split units across the column. The nets that cross the latitude
y = 2,300 um with a pin in the column, each followed through its repeaters to the units at both
ends:

.. list-table::
   :header-rows: 1

   * - Ends
     - 2.0
     - 1.3
   * - all
     - 508
     - 438
   * - DEM loader to itself
     - 85
     - 38
   * - register file to itself
     - 77
     - 39 (and 26 to itself and the sequencer)
   * - sequencer to the four strips
     - 68
     - 69
   * - DEM loader to strip 0
     - 38
     - 13
   * - ingress to tag queue
     - 32
     - 32
   * - scan ports (north edge, x = 2,371 to 2,512 um) to and from the strips
     - 54
     - 52

The 2.0 placement put more of the DEM loader's and the register file's own nets across the
column's latitude (162 against 77, or 103 with the register file's nets that also reach the sequencer), which is about the 15% more crossing nets that the column
cannot carry. The 32 nets from the ingress to the tag queue are the repair's: the queue grew from
4 tags to 23 and stands in the north band, and the tags come in on the west edge at y = 1,364 to
1,394 um. The 2.0 top before the repair routed (``runs/scd_l2_route.png``).

Two scratch builds judged the tag queue's place. A fence for the queue over the west column
beside strips 2 and 3 made the detailed placement fail on 874 other cells (DPL-0036): the global
placer left them over the strips, and a fence takes no other cells. Moving the queue's cells
there after global placement (its order kept) moved the crossing to the queue's read side (32
nets from the queue to the egress, 510 crossing nets in all) and left setup at -6.72 ns after
placement, since the pop and the read data then cross the whole die within a cycle. The queue
stays in the band.

Keeping the units together
--------------------------

Three scratch builds of the top from its floorplan, each judged by the crossing count and then
by global route:

.. list-table::
   :header-rows: 1

   * - Build
     - Crossing nets at y = 2,300 um
     - Global route
   * - the register file held to the north band's west part by a fence (x = 9.6 to 1,400 um)
     - not reached
     - not reached: global placement diverged (overflow rising past 0.78 at iteration 4,810),
       stopped
   * - placement density 0.60 in place of 0.50
     - 455 (DEM loader to itself 37, register file to itself 73)
     - 1,691 units with 20% of Metal2 held back; 73 with 10% and 0 with 5% (scratch routes of
       its clock tree database)
   * - placement density 0.70
     - not reached
     - not reached: detailed placement failed on one cell (DPL-0036)

At 0.60 the placer kept the DEM loader together. The flow's setup report after the clock tree
read -1.67 ns against -1.71 at 0.50 (the ECO repairs timing later, on extracted wires). The
2.0 top now takes that density (``flow/l2/top_settings.mk``) and holds back 5% of Metal2 in its
global routes, the ECO's included (``flow/l2/fastroute.tcl``).

The global route stage with them
--------------------------------

``make l2-top-close TOP_CORES=8`` at 3aa09e9 rebuilt the top with both settings. The placement
came out as in the scratch build (460 crossing nets at placement in both), and the stage's global
route ended with no overflow (Metal2 17.65% used of 610,081). The antenna repair after it
(``flow/scd/repair_antennas.tcl``, a ratio margin of 20) then failed in its own incremental
route::

    [INFO GRT-0012] Found 185 antenna violations.
    [INFO GRT-0302] Inserted 158 jumpers for 142 nets.
    [INFO GRT-0012] Found 52 antenna violations.
    [INFO GRT-0015] Inserted 66 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 1.3 top's repair, with 10% held back, ended its rounds at 161, 38, 6, 2 and 0 violations
(runs/top-eco3-01). Three scratch routes of the 2.0 clock tree database with the 2.0 settings,
each followed by a repair in the same session, judged whether the jumpers were the cause:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - as the stage (ratio margin 20, jumpers and diodes)
     - 163 violations, 138 jumpers for 122 nets, 48 violations, 60 diodes; NDR of ``clk_trunk``
       disabled, then GRT-0232
   * - diodes only, ratio margin 20
     - 163 violations, 234 diodes; NDR of ``clk_trunk`` disabled, then GRT-0232
   * - diodes only, ratio margin 40
     - the same as with 20

With diodes only the incremental route stops in the same way, so the repair's kind is not the
cause: once the diodes are legalized and their nets routed again, the west column has no room
left at 5%. The column needs less demand still.

Next
----

The register file still puts 73 of its own nets across y = 2,300 um at density 0.60, and the
sequencer's 68 nets to the four strips cross there in both tops. The next placement to judge
keeps the register file in the north band without a fence (the fence made global placement
diverge), for example by moving its cells that lie in the column after global placement and
legalizing, then the crossing count, the global route and the antenna repair's incremental
route, all before a detailed route is started.

Picture: ``scd_l2_place.png``, the 2.0 top placed at density 0.60 by unit (the top's picture
target on the 2.0 work folder, at 468dc2a).
