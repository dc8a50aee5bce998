top-eco3-02: the 1.3 top's ECO route, incremental and with the corner buffers spread
======================================================================================

What was run
------------

The build folder of the work before survived, so ``make eco3-top-route TOP_CORES=8`` kept every
stage of the 1.3 top up to its detailed route (inputs unchanged, runs/top-eco3-01). The ECO
stage had not ended: its fresh route of every net had stood at 264 violations after 14
iterations and 3.5 hours, on a loaded machine, when that work ended. This run judged that stall
and tried two ways round it, each with ``make eco3-top-eco TOP_CORES=8``, while the 2.0 top's
detailed route ran beside it on eight threads (runs/top-l2-03).

Where the fresh route stalled
-----------------------------

The fresh route's report after its tenth iteration (``5_route_drc.rpt-10.rpt``, 304 markers:
264 shorts and 40 spacing) put 261 of them within x = 0 to 200 um, y = 2,600 to 2,800 um, and
204 in a knot of about 30 um around (145, 2,645) um: where the west column beside strip 0 meets
the north band, at strip 0's north-west corner (strip 0 spans x = 150.24 to 4,584.48 um and
ends at y = 2,646.00 um). The nets in the knot are register-file, DEM-loader, memory-test and
sequencer nets, a DEM-loader clock net and the VSS strap at x = 95 um. The base route had a
knot there too (27 violations for several iterations, cleared in its late ones).

The first lines of that report::

    violation type: Short
        srcs: net:VSS net:net17235
        bbox = (95.9000, 2335.8950) - (96.1000, 2336.1850) on Layer Metal4
    violation type: Short
        srcs: net:net19435 net:lead_26_net20791
        bbox = (87.2600, 2632.2500) - (87.4100, 2632.5700) on Layer Metal2

The ECO's corner buffers (``flow/scd/lead_crossings.tcl``, which lead the nets that pass round
the strips through the rows) all go to one point a corner: of the 164 on the ECO'd top, 142
stood in x = 0 to 200 um, y = 2,550 to 2,750 um, about the north-west corner point (75, 2,666)
um. A 60 by 70 um window over the knot held 84 cells in the base route and 98 after the ECO,
13 of them new 8x buffers.

Try 1 to 3: the changed nets routed alone (commit 7bd10f1, not kept)
--------------------------------------------------------------------

The ECO's session noted each instance's place and master and started the incremental global
route before its first edit, cleared the wires of the nets whose pins changed or whose cells
moved or changed (2,043 nets), ended the incremental global route, and cleared the clock trunk's
rule nets, as the closing round does (``flow/scd/close.tcl``).

- Try 1 stopped in setup repair with GRT-0703 (no segment at a pin position) when the repair
  removed a buffer and merged two nets' global routes. Tries 2 and 3 repaired setup without
  buffer removal; the ECO's figures stayed those of runs/top-eco3-01 (setup +0.108 ns, hold
  +0.169 ns at the slow corner on estimated new wires).
- Try 2 ran the detailed route in the ECO's session: 53,184 violations after the first pass
  (Metal2 27,979 shorts and 4,655 spacing, Metal3 8,325 shorts), against 29,579 for the fresh
  route of every net. Stopped.
  The router's own table after that first pass (tries 2 and 3 alike)::

    [INFO DRT-0199]   Number of violations = 53184.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        0      0   4655      0    543      0    667      0    225      0    269
    Recheck              1      0   1546      0   1284      0    714      0    887      0      0
    Short                0      2  27979    220   8325     37   3350     20   1928     77    335

- Try 3 ran it in a session of its own from the written database (4,515 nets without wires,
  those on resized cells included): the same 53,184, then 31,200, 29,312, 22,884 and 18,828
  after the fifth pass, 12 to 33 minutes a pass. Stopped, since at that pace it would not end
  within the work's time.

So on this top the router does not keep the wires of the unchanged nets apart from those it
routes again, as top-eco-01 found (9,802 shorts kept there). The ECO went back to the route of
every net.

Try 4: the corner buffers spread (commit 040b228)
-------------------------------------------------

``LEAD_SPREAD = 12 20 14`` puts each corner's buffers on a grid of 12 columns 20 um apart and
rows 14 um apart, from the corner point into the north band, in the order in which they are
made, one a point. On the ECO'd top the 171 corner buffers then stood over x = 50 to 300 um,
y = 2,650 to 2,800 um; the window over the knot held 91 cells, 7 of them 8x buffers. The ECO's
figures: setup +0.114 ns, hold +0.169 ns at the slow corner, hold +0.100 ns at the fast (new
wires estimated); 5 slew, capacitance and fanout items left.

The ECO's global route (5% of Metal2 held back) and its detailed route of every net followed.
Violations after each iteration, against the fresh route before the spread (runs/top-eco3-01)::

    try 4   29,764  18,454  16,576  3,895  1,782  1,208    945    700    433    425    239
    before  29,579  17,395  16,336  3,505  1,659  1,327  1,107    957    517    400    304
            275     269     264     264 ...

The route was still running at the end of this work, on a machine that also carried the 2.0
top's routes and two CI runs. After ten iterations it stood no better than the route before the
spread (425 against 400), and after eleven at 239 against 304, below the 264 at which the route
before the spread stalled; whether it ends, and where its last violations lie, is not known yet.

Its report after the tenth iteration (``5_route_drc.rpt-10.rpt``, read in the next work from
the surviving build folder; 239 markers: 168 shorts and 71 spacing; Metal2 127, Metal3 56,
Metal4 38, Metal5 18) puts them in two knots, counted in 25 um squares:

- the west column at x = 50 to 125 um, y = 2,325 to 2,450 um: about 140 markers; 69 of all the
  markers name VSS or VDD. The column there is the densest part of the top's rows: 0.78 of the
  row area in x = 0 to 141 um, y = 2,300 to 2,460 um after the ECO (908 cells, 150 of them
  antenna diodes and 104 tie cells), against 0.76 in the base route (896 cells), so the ECO
  added 12 cells there;
- strip 0's north-west corner at x = 100 to 150 um, y = 2,625 to 2,675 um: 85 markers, where
  the knot before the spread lay.

The spread moved the corner buffers out of the corner, but the nets that they drive still pass
down the west column, and the column's densest stretch now holds most of the markers. The
global route's congestion reports of its own iterations in that run (``congestion-5.rpt``,
``congestion-10.rpt``; it ended with no overflow) name the same stretch: one unit over in
gcells at x = 0 to 7 um, y = 2,347 to 2,376 um, on tag-queue, memory-test, DEM-loader clock and
corner-buffer nets.

Next
----

If the ECO's route is stamped when the work resumes, ``make eco3-top-close TOP_CORES=8`` goes on
to the antenna stage and the closing round; otherwise the ECO runs again (about 3.5 hours to
the end of its route, judged against the trajectory above). Then ``make eco3-top-final``,
``make eco3-views`` (the top's views into ``views_eco3``), the 1.3 sign-offs of both levels with
``--record``, ``make checks-eco3``, ``gatesim-eco3``, ``gatesim-selftest-eco3``,
``tap-currents-eco3``, ``eco3-pictures`` and the README's 1.3 table. If the route stalls in the
knot again, the next place to look is the corner's own demand: the crossing nets' wires pass
the corner wherever their buffers stand, so the column's share of Metal2 there, or the corner
buffers' count (nets led round two corners get two), is what is left.
