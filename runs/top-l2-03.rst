top-l2-03: the 2.0 top's detailed route, antennas left to the antenna stage
===========================================================================

What was run
------------

``make l2-top-route TOP_CORES=8`` at commit 7bd10f1, with the build folder of the work before
(the 2.0 top's stages up to its clock tree were made again, since the list of its inputs grew by
one file; they were not compared with the earlier build). The step after the 2.0 top's global route now only counts
the antenna violations (``flow/l2/grt_antenna_check.tcl``) and repairs none: the 1.0 top's
repair there had stopped the stage on congestion in its own incremental route (GRT-0232,
runs/top-l2-02). The antenna stage after the ECO repairs them on the detailed routes. The
1.3 top's ECO ran beside this route on eight threads all along (runs/top-eco3-02), so the
machine carried 16 threads on its 15 cores.

Global route
------------

No overflow on any layer (Metal2 17.65% used of 610,081 with 5% held back, Metal3 23.37%,
Metal4 10.97%, total wire length 3,340,922 um), in 131 s. ``Antenna nets after the global route,
left to the antenna stage: 185``.

Detailed route
--------------

Violations after each iteration::

    32,067  18,747  17,352  4,978  2,228  1,508  1,165  1,004  809  620
       351     275     267    198    181    177    142    404   68   45
        43      43      11      7      7      7      7      1    1    1  1  1  0

against the 1.3 top's 26,143, 14,008, 12,606, 2,676, 843 and so on to 0 at its twentieth
(runs/top-eco3-01). From iteration 27 on, the one violation left is a Metal3 short between
``net4024`` and ``u_dem_loader/net18404`` at (150.62, 2,646.74) um, at strip 0's north-west
corner (strip 0 spans x = 150.24 to 4,584.48 um and ends at y = 2,646.00 um), the same corner
where the 1.3 ECO's route stalled.

The router cleared it in its 32nd iteration: 0 violations. The stage took 13,597 s, the detailed
route 3 h 46 min of it (``Elapsed time: 3:46:32``, CPU 312%), on the loaded machine. The picture
``scd_l2_route.png`` (``make l2-route-pictures``) shows the routed top.

The ECO, first figures
----------------------

``make l2-top-eco TOP_CORES=8`` (commit 040b228, the corner buffers spread on a grid as on the
1.3 top, runs/top-eco3-02) started at the end of this work, at nice 10. Its session on the routed
top's own extraction reported::

    Before the ECO, corner slow: setup WNS -2.441 ns, TNS -39.75 ns, hold WNS -0.452 ns
    Before the ECO, corner fast: setup WNS 2.437 ns, TNS 0.00 ns, hold WNS -0.265 ns
    Before the ECO: 614 slew, capacitance and fanout violations
    After the balance, corner slow: setup WNS -2.728 ns, TNS -24.97 ns, hold WNS -0.513 ns
    After the repairs, new wires estimated, corner slow: setup WNS -3.467 ns, TNS -12.09 ns, hold WNS 0.198 ns
    After the repairs, new wires estimated, corner fast: setup WNS 1.648 ns, TNS 0.00 ns, hold WNS 0.100 ns
    After the repairs, new wires estimated: 11 slew, capacitance and fanout violations

The setup repair's worst endpoint was the scan enable of the strips from its first pass to its
last (``u_strip2/scan_en``, then ``u_strip3/scan_en``, 4 endpoints left). The flow's constraints
leave ``scan_en`` free at the functional clock's period (``constraints/scd.sdc``, mode ``flow``),
and the 2.0 top reads the strip's views written in shift (``views_l2``), which carry the scan
enable's arcs; the 1.3 top's flow reads the 1.2 strip's functional views, which carry none. So the
ECO's setup figure and its repair here chase a path that the sign-off times only in shift, where
it has the tester's period; the functional paths' own slack after that repair was not read.

That first try was stopped. Commit 454ba15 (``ECO_SCAN_EN_CASE = 1`` for the 2.0 top,
``flow/scd/eco.tcl``) holds ``scan_en`` at 0 for the setup repair alone, as the sign-off's
functional mode does, and reports the misses both ways. The second try, on the same routed top::

    Before the setup repair, scan_en held at 0, corner slow: setup WNS -0.989 ns, TNS -14.19 ns, hold WNS -0.554 ns
    After the setup repair, scan_en held at 0, corner slow: setup WNS 0.103 ns, TNS 0.00 ns, hold WNS -0.554 ns
    Sized 257 weak drivers of nets spanning 600 um or more to 4x
    Legalized 744 new cells with 20100 cells locked
    After the repairs, new wires estimated, corner slow: setup WNS -3.416 ns, TNS -11.96 ns, hold WNS 0.198 ns
    After the repairs, new wires estimated, scan_en held at 0, corner slow: setup WNS 0.103 ns, TNS 0.00 ns, hold WNS 0.198 ns
    After the repairs, new wires estimated, scan_en held at 0, corner fast: setup WNS 3.582 ns, TNS 0.00 ns, hold WNS 0.100 ns
    After the repairs, new wires estimated, scan_en held at 0: 11 slew, capacitance and fanout violations

So the functional paths meet setup with 0.103 ns and hold with 0.100 ns on estimated new wires,
as on the 1.3 top; the -3.416 ns is the strips' scan enable timed at the functional period,
which the sign-off does not ask (in shift it has the tester's period; not yet judged on this
top). Eleven slew, capacitance and fanout items are left for the closing round (1.3: 5).

The second try's global route, with 5% of Metal2 held back, ended one unit over in each of 12
gcells of a row across the west column beside strip 0, at y = 2,196 to 2,210 um (Metal2 7,
Metal4 5; GRT-0116), as the 1.3 ECO's first global route had done with 10%. The router's report::

    Metal2          610081        112572           18.45%             0 /  1 /  7
    Metal4          612468         66200           10.81%             0 /  1 /  5
    Total          2810097        411011           14.63%             0 /  2 / 12
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

 Commit 28180c7 gives
the 2.0 ECO's global route its own setting with none of Metal2 held back
(``flow/l2/eco_fastroute.tcl``). The third try repeated the ECO's figures above line for line;
its global route ended with no overflow (``Metal2 659037 115127 17.47% 0 / 0 / 0``) and its antenna repair
with 0 violations (1 before). Its detailed route of every net (36,761, 24,187 and 22,249
violations after its first three iterations) was running at the end of this work. The last comment line of ``flow/l2/fastroute.tcl``, which says that the ECO's route takes
its setting, is no longer true; the file was left as it is, since it is an input of every 2.0 top
stage and an edit would make the top again from synthesis.

Next
----

The ECO's route (``make l2-top-close TOP_CORES=8`` continues from it if its stamp was written;
otherwise the ECO runs again), the antenna stage, which meets the 185 nets that the global route stage
left, the closing round, ``make l2-top-final`` and the top's sign-off.
