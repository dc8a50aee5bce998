top-eco3-03: the ECO routes of the 1.3 and 2.0 tops, stopped at a set iteration
=============================================================================

What was run
------------

The build folder survived again, so ``make eco3-top-close TOP_CORES=8`` and ``make
l2-top-close TOP_CORES=8`` kept every stage of both tops up to their base routes and ran their
ECO stages again (the ECO's own script had changed since 1.3's try 4, runs/top-eco3-02), side by
side on eight threads each, on a machine that carried nothing else. Both ECOs repaired as
before, and their detailed routes of every net ran for 2 hours 53 minutes until they were
stopped.

The routes of every net after the ECO
-------------------------------------

Violations after each iteration, from the router's own log (``5_2_route.tmp.log``)::

    1.3   29,764  18,454  16,576  3,895  1,782  1,208    945    700    433    425
             239     216     181    141     95     94     86     86     71     70
              68
    2.0   36,761  24,187  22,249  6,639  3,568  2,439  1,874  1,609  1,142    935
             453     382     289    278    229    196

The 1.3 route went through try 4's counts exactly (same inputs, eight threads) and on below
the 264 at which the route before the spread had stalled, but from the fifteenth iteration on
it gained about two violations an iteration, at 8 to 16 minutes an iteration. The 2.0 route was
at 196 after sixteen.

Where they stood
----------------

The 1.3 route's report after its fifteenth iteration (``5_route_drc.rpt-15.rpt``, 94 markers:
68 shorts and 26 spacing; Metal2 44, Metal3 21, Metal4 16, Metal5 13) puts 69 of them in the
west column at x = 50 to 150 um, y = 2,325 to 2,450 um, and 24 at strip 0's north-west corner
(x = 100 to 175 um, y = 2,600 to 2,700 um).
In the column, 41 lie at x = 93 to 97 um, beside VSS shapes of Metal2, Metal3 and Metal4 at
y = 2,366, 2,373, 2,381, 2,389, 2,396, 2,404, 2,411 and 2,419 um, 7.56 um apart, which is every
second row: read as the via stacks by which the VSS strap at x = 95 um (runs/top-eco3-02) meets
the VSS rails, across the column's busiest tracks (the grid itself was not drawn here). 30 of the
94 markers name VSS. The signal nets in them are register-file, DEM-loader and
threshold nets and corner-buffer nets (``lead_*``).

The 2.0 route's report after its tenth iteration (453 markers) puts them in the same places:
206 at strip 0's north-west corner (x = 125 to 175 um, y = 2,600 to 2,700 um) and 241 in the
west column (x = 0 to 150 um, y = 2,100 to 2,475 um).

Why the routes were stopped
---------------------------

At that pace neither route would end within the working session, and a route that does not
end writes no database, so each session would start it again from the ECO. The stage now stops
the ECO's detailed route after a set number of iterations (``TOP_ECO_DRT_END_ITER``: 15 for
1.3, where its count was 95, and 12 for 2.0, where it was 382), writes the database with the
violations left, and a stage of its own (``top-eco-fix``, ``flow/scd/route_fix.tcl``) clears
the wires of the signal nets that the route's last report names and routes them again alone
on that database, keeping every other wire, as the antenna stage does; it fails if any
violation is left. Its report reader stops on a line that it does not understand; run on a
report with a line ``bogus line`` after a marker's type, it stopped with "route_fix: line not
understood".

The stopped routes and the fix stage
------------------------------------

``make eco3-top-eco TOP_CORES=8`` with the stop at 15 iterations went through the same counts
and ended at 94 violations (the router's last pass, a "guides tiles" iteration, took 95 to 94;
stage 8,099 s, its route 7,784 s). ``make eco3-top-eco-fix TOP_CORES=8`` then read 94
violations on 63 nets and cleared 61 signal and clock nets and the 14 nets of the clock trunk's
rule. Its first try stopped before routing: it looked the nets up with their brackets
unescaped (``bist_addr[1]``), which the database does not hold; it now tries the name as the
report writes it first. The second stopped with DRT-1231 at
``u_sun_seq/u_table1/u_macro/A_CLK`` after the router's first pass (1,145 violations at 90%
of that pass, the trunk routed whole again among them), as the antenna stage's tries have
(runs/top-eco-05 to top-eco-08); the stage now takes the antenna stage's retry
(``flow/scd/drt_retry.sh``), which clears the named pin's net too, and that try was running
at the end of this work (1,683, 739, 671, 503 and 429 violations after its first five
iterations). ``make l2-top-eco TOP_CORES=8`` with the stop at 12 iterations ended at 289
violations (stage 9,113 s); its fix stage was not started.

The router's own lines at the end of the stopped routes (``5_2_route.log``) and the first
marker of 1.3's last report (``5_route_drc.rpt``)::

    1.3  [INFO DRT-0199]   Number of violations = 95.
         [INFO DRT-0195] Start 15th guides tiles iteration.
         [INFO DRT-0199]   Number of violations = 94.
    2.0  [INFO DRT-0199]   Number of violations = 382.
         [INFO DRT-0199]   Number of violations = 289.

    violation type: Short
        srcs: net:u_axi_regs/net14634 net:lead_106_net20871
        bbox = (68.0850, 2372.1200) - (68.2600, 2372.2350) on Layer Metal2

No new layout picture: neither top's ECO route ended, and the stopped databases were not
drawn.

Next
----

See the README's 1.3 and 2.0 status for what the stopped routes and the fix stage gave.
