current-density-02: the release 1.3 top's Metal1 rail current and the band's rail segments
=========================================================================================

Why
---

The project's current-density check misses its bar at the release 1.3 top: 108.9% on the
0.26 um VSS Metal1 piece (1105.88, 2804.76) to (1106.14, 2804.76) in the north band, on the
drop files of the top's whole sign-off recorded at bb552ac (runs/top-eco3-04, ``tb/pending``
row eco3-top-current-density). runs/current-density-01 split a rail current of the 1.0 top
by source; this run puts the same questions to the 1.3 top itself and tries grid changes on
copies of its database.

The 1.3 top was laid out again at b3d6b8d (``make eco3-top-place``, ``-cts``, ``-grt`` and
``-route`` with TOP_CORES=8; stage times 423, 162, 574 and 4,265 s; 0 violations after the
detailed route). Its routed database (``5_route.odb``, before the ECO stages) was judged by the
sign-off's own power and drop analysis, ``signoff run ... --only power,ir -j 4``, from a
scratch copy of ``signoff/scd_eco3.toml`` in the build folder whose database is that
``5_route.odb`` (and whose strip files are the 1.2 strip's, which the 1.3 strip copies byte
for byte): power 406.34 mW, both drop items passed (worst VSS 10.9 mV, VDD 9.77 mV). The
project's check (``scripts/current_density.py``, as ``make checks-eco3`` runs it) on those
drop files:

::

    VDD  Metal1  worst 0.3043 mA/um  ( 86.9%)  (537.40, 2831.22) to (537.66, 2831.22)
    VSS  Metal1  worst 0.3511 mA/um  (100.3%)  (1105.88, 2804.76) to (1106.14, 2804.76)  OVER

So the miss is already in the routed layout, on the same piece, before the ECO and closing
stages. On the placed database (``3_place.odb``) with the 1.0 top's power by instance name,
the check reads 66.8% at worst, and the rail at y = 2804.76 um carries about 0.044 mA there.

What was run, and what it shows
-------------------------------

1. Who feeds the piece (``scripts/drop_split.py`` on the routed run's ``ir/VSS.tcl``): with
   only the four strips drawing power the piece carries 0.1041 of its 0.1236 mA (84.2%); with
   only the tag queue's cells and clock buffers, 0.0022 mA (1.7%). The two cells whose pins
   meet at the piece, the tag queue's clock buffers ``clkbuf_1_1_0_u_tag_fifo/entry_clock[12]``
   (row above) and ``clkbuf_3_4__f_u_tag_fifo/entry_clock[4]`` (row below), both buf_16 and
   abutting at x = 1106.40 um, draw 1.6 nW each in the workload (leakage only).

2. Where the current runs. In the current file the 0.1236 mA passes from the upper buffer's
   pin node at its last finger (x = 1105.88 um) along 0.84 um of rail to the lower buffer's pin
   node (1106.72, 2804.265); the listed rail pieces inside either buffer carry 0.004 to 0.013
   mA. So the drop analysis joins each cell's supply pin to the rail under the whole cell, and
   the rail's east-west current runs through those joins and shows in full on the short bare
   pieces between two cells. With the upper buffer taken out of a copy of the database
   (``scripts/grid_experiments/remove_cells.tcl``), the bare rail from 1099.09 to 1106.66 um
   carries 0.1133 mA. With all 601 cells in x 1,000 to 1,200 um, y 2,790 to 2,820 um taken
   out, the bare rail between the VSS stacks at x 1052.84 and 1132.64 um carries 0.0306 mA,
   24.8% of the bar. The stacks' Via1 arrays there carry 0.004 and 0.014 mA.

   The current on the band's Metal1 rails is the strips' supply current: the rails are the
   band's only east-to-west conductors between the TopMetal1 straps, which carry the strips'
   current north to south and stand at different voltages along x (the north VSS tap at
   1,372 um makes the steepest slope near it). A rail piece between two stacks of its supply
   carries that difference; the wide, dense cells of the tag queue (buf_16 clock buffers, scan
   flops) leave little bare rail there, so in the drop analysis's model the same difference
   drives about four times the bare rail's current through the few bare pieces.

3. Grid changes on copies of the routed database (``scripts/grid_experiments``; each copy
   judged by the sign-off's own drop scripts rerun on it, ``drop_rerun.sh``, and the project's
   check):

   .. list-table::
      :header-rows: 1

      * - Change
        - Worst Metal1 in the north band
        - Whole top
      * - none (the routed 1.3 top)
        - VSS 100.3%, VDD 86.9%
        - 100.3%, over
      * - a 2 um Metal5 strip over every band rail, joined at the stacks (``metal5_links.tcl``)
        - VSS 83.6% (same piece)
        - 86.8%
      * - the same over every fourth rail
        - VSS 94.6% (same piece)
        - 94.6%
      * - rails cut at cell-free columns of 1.44 um every 79.8 um, 3.5 um east of each VDD
          strap, where both sides keep a stack (``rail_cuts.tcl``)
        - VSS 90.8% at (1928.54, 2706.48), two clock-leaf buf_16 draining to one stack; VDD
          85.3%
        - 90.8%
      * - the same columns a quarter pitch east of each VDD strap (19.95 um, the columns of
          ``flow/eco3/band_cuts.tcl``)
        - VDD 74.4% at (771.32, 2695.14), VSS 63.0%
        - 86.8% (VDD, west column, as without the cuts); VSS 73.8%
      * - the 3.5 um columns over all of the top's rows
        - as above
        - VSS 114.4% in the west column, whose cells then drain to one stack

   The next worst piece outside the band, VDD Metal1 at (53.24, 1493.10) in the west column
   (86.8% to 86.9% in every row of the table), carries none of the strips' current
   (``drop_split.py --keep 'u_strip?'``: 0.0000 of 0.1069 mA): it is its own cells' current
   into the via stack beside it, so the band's cause does not stand there.

   On the 1.0 top's final database with its sign-off drop scripts, release 2.0's twin straps
   over the north band (``band_twins.tcl``, ``flow/l2/top_band_straps.tcl``) raise the worst
   VDD Metal1 piece from 88.1% to 98.6%, at (642.24, 2899.26), beside a twin: a twin gives the
   rails one more stack at a different voltage. In the cut experiments the cells over the
   columns (5,966 and 6,032) were taken out of the copy, so those figures leave out their
   power and placement; the drop stayed at 9.77 mV VDD and 11.0 mV VSS.

What was changed
----------------

``flow/eco3/band_cuts.tcl`` (release 1.3's top only): the north band's rows stop at a
cell-free column of three sites once a strap pitch, a quarter pitch east of each VDD strap, and
each band rail is split there where both sides keep a via stack of its supply. Applied to the
1.3 floorplan database it split 130 band rows into 2,924 pieces and made 2,644 rail cuts; 208
rails stay whole at a column for want of a stack on one side (beside the north taps, where the
band's TopMetal1 straps stop, and at the rows' ends). Every band rail piece then holds a stack
of its supply (a check script on that database: 2,772 pieces, none without).

Where in the flow:

1. First as a hook after the grid generator (473b0aa). The placed top then read 32.2% of the
   bar at worst with the 1.0 power by name (the band's rails 17.7% VDD, 19.3% VSS, against
   66.8% before the cuts), but the timing-driven global placement had moved the tag queue west
   (centroid x 1,152 to 914 um) and spread 503 of its cells out of the band into the west
   column, whose vertical tracks carry the nets down to the strips; global routing ended with
   9,819 overflows (Metal2 6,563, Metal4 2,695), nets of the west column detouring over strip
   0, where the same flow without the columns had none.
2. With a placement density of 0.55 in place of 0.50: the tag queue's centroid at x 774 um
   and 729 of its cells in the west column. Not routed.
3. With a placement region holding the tag queue in the band: global placement did not
   converge (overflow about 0.54 after 3,000 iterations, wire length twenty times the usual);
   stopped.
4. Now: before detailed placement (``PRE_DETAIL_PLACE_TCL``), after global placement and its
   repair, so that global placement is the flow's own and the legalizer moves only the cells
   over the columns into the rows beside them. The placed top's tag queue has the centroid
   (1,152, 2,780 um) and the spread of the placement without the columns, none of it in the
   west column. With the 1.0 power by name (the sign-off's drop scripts of the 1.0 top rerun
   on this ``3_place.odb``) the worst Metal1 piece reads 32.4% of the bar (VDD, east column),
   the band's rails 20.2% VDD and 18.8% VSS, where the placement without the columns read
   66.8% in the band by the same means.
5. Global routing of that placement ended with 12 overflows (Metal2 7, Metal4 4, TopMetal1
   1), all in 13 gcells of the west column at y 2,297 to 2,318 um, the stretch where the 1.3
   top's first global route overflowed by 50 (``flow/eco3/fastroute.tcl``); the band had
   none. ``flow/eco3/grt.tcl`` (the 1.3 top's hook before global routing, an input of that
   stage alone through ``TOP_GRT_INPUTS``) was first written as a region adjustment that held
   back nothing of Metal2, Metal4 and TopMetal1 in the west column from y 2,275 to 2,340 um;
   that changed every layer's capacity (TopMetal1 from 87,644 to 808,476 units) and the global
   route ended with about 22,000 overflows. It now sets the layers' own adjustments in the
   global route's session instead (Metal2 5%, Metal4 and TopMetal1 nothing held back), and the
   global route of the placement with the columns ended with 0 overflows, 3,597,228 um of wire
   (3,639,628 um before the columns). The flow's own report after global routing reads a worst
   slack of -0.50 ns; it times scan_en at the functional period, which the sign-off's
   constraints do not, so it is not the sign-off's figure.

6. Detailed route (``make eco3-top-close TOP_CORES=8`` at 0e5b3ac, from an empty build
   folder; the placement, 2,924 row pieces and 2,644 rail cuts, and the global route,
   0 overflows and 3,597,228 um, came out as in items 4 and 5): 0 violations after 13
   iterations, 4,374 s. ``signoff run --only power,ir`` on its ``5_route.odb``, with a scratch
   configuration that reads the 1.2 strip's committed views and gives each strip its recorded
   sign-off power (``power.macro_mw`` 95.5202 mW, scd_strip_eco3 in ``runs/signoff.csv``),
   since no strip is built here yet: 406.33 mW, IR passes. The project's current-density
   script on its drop files passes at 96.9% of the bar at worst::

       VDD Metal1  0.3392 mA/um  96.9%  (54.17, 1485.54) to (54.44, 1485.54), west column
       VSS Metal1  0.3355 mA/um  95.9%  (1922.84, 2714.04) to (1923.10, 2714.04), north band
       next: VDD 77.7% (4602.5, 1447.74) and VSS 75.1% (4643.5, 1912.68), east column;
       band rails otherwise at most 60.1% VDD and 59.2% VSS
       vias at most 10.9% (Via1 to Via4), 66.3% (TopVia2); Metal5 48.8%, TopMetal1 39.5%

   The piece that read 100.3% at (1105.88, 2804.76) on the unmended route is no longer among
   the worst. ``drop_split.py`` on the two worst pieces shows that each carries one cell's or
   two cells' current alone: the west piece 0.1194 mA, 0.1020 of it (85.4%) from
   ``clk_trunk_buffer`` (buf_16, 0.122 mW, whose rail ends 1.2 um west of the via stack at x
   54.93); the band piece 0.1181 mA, all of it (100.0%) from the two leaf-level clock buffers
   ``clkbuf_4_8__f_clk_north_regs`` and ``clkbuf_4_9__f_clk_north_regs`` (buf_16, 0.070 and
   0.072 mW), which abut in rows that share that VSS rail, 7 to 19 um west of its stack at
   x 1930.64. A buf_16 clock buffer at that power gives one rail 83% of the bar where all its
   current drains one way. ``signoff run --only parasitics,slack`` with the same scratch
   configuration: setup -1.304 ns at the slow corner (``u_tag_fifo/read_pointer_q[1]`` to
   ``u_egress/out_tag[2]``, 71 endpoints, TNS -31.33 ns) and hold -0.347 ns (shift, slow),
   before the ECO stage's repairs; runs/top-eco3-04 read -1.397 ns and -0.310 ns on the base
   route of the layout before the cuts. Picture of this route: ``scd_eco3_cuts_route.png``,
   written by ``make eco3-route-picture NUM_CORES=2`` (which names it ``scd_eco3_route.png``)
   and renamed so that the picture of the route before the cuts, which runs/repair-02 cites,
   stays as it was. This is the route before the ECO stages; the sign-off
   of the finished layout is the figure that counts.

7. The same run's ECO stage (``make eco3-top-eco``, 6,534 s): setup -1.304 ns and hold
   -0.347 ns on the route's extraction before it, -0.005 ns and +0.100 ns estimated after its
   repairs (192 corner buffers, 229 hold buffers); its detailed route ended its 15 iterations
   with 1 violation, which ``make eco3-top-eco-fix`` routed to 0 (1,071 s). The same scratch
   power and drop run on the ECO's routed database (``5_2_route_eco.odb``): 406.97 mW, IR
   passes; current density 97.8% of the bar at worst, on the same VDD piece beside the clock
   trunk buffer in the west column; VSS 75.2% (east column), the band's piece beside the two
   leaf clock buffers 73.6%. The antenna, closing and final stages were still to run.

Not run
-------

The new 1.3 top layout to its end, its sign-off and ``make checks-eco3`` on it: see the
README for where the run stands. In the build of 0e5b3ac the top's stages through
``eco3-top-eco-fix`` are done and stamped; its antenna stage (133 antenna nets after the ECO's
route) was running when this work ended, and its closing and final stages, views and sign-off
have not run. The 1.0 strip, from which the 1.2 strip (and so the 1.3 strip) is made, was
rebuilt in the same build through ``strip-eco`` (8,742 s); its closing stage was running, and
the 1.1 and 1.2 strip stages have not run. Release 2.0's top, which has the same band and the twin
straps, is not changed.
