top-eco3-01: the 1.3 top laid out anew, from synthesis to global route
======================================================================

What was run
------------

``make eco3-top-route`` (``flow/eco3/layout.mk``): the 1.0 top stages with the 1.3 RTL of
``build/eco3``, the 1.2 strip's committed views (``views_eco2/``), release 2.0's hooks that
place the 1.1 spare clusters before global placement and hold their outputs free in the
detailed routes, eight threads (``TOP_CORES``). The machine also ran the 2.0 strip's route and
the 1.0 strip's rebuild meanwhile, so the stage times below are not those of a quiet machine.

Synthesis and placement
-----------------------

The top's own logic synthesizes to 7,393 cells (1.2: 5,920), the tag queue's 614 added flops
and its 23-way read select most of it. Placement put the 144 spare cells in their 16 clusters
and stitched the top's chains at 922, 922 and 922 flops on ``clk`` (scan_in 32 to 34) and 241
on ``aclk`` (scan_in 35), against 700, 700, 698 and 240 in 1.0. ``signoff run
signoff/scd_eco3.toml --early`` on the placed top of the first try passed its 4 checks
(exceptions, constrained, sdc; placement not applicable), with the note that the strip's
Liberty of 1.3 did not exist yet, so paths into the strips were not judged.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Change
     - Overflow
     - Where
   * - 1
     - e5e0e86
     - none (the 1.0 top's settings)
     - 50 (Metal2 20, Metal3 2, Metal4 22, TopMetal1 6)
     - all within x < 200 um, y = 2,200 to 2,500 um: the west column beside strip 0, gcells one
       track over a capacity of 25 to 28, and a few on an ``aclk`` clock net at the strip's
       edge (capacity 0)
   * - 2
     - b4dce87
     - soft partial blockage at 40% over the west column beside strip 0
     - 155 (Metal2 102, Metal3 28, Metal4 24, TopMetal1 1)
     - x = 0 to 300 um, y = 2,000 to 2,300 um; 85 of the entries are two nets routed over strip
       0 where the capacity is 0 (``net17019`` to strip 0's ``px_data[27]``, and a sequencer net
       from y = 2,574 to 1,886 um)

In try 1 the west column beside strip 0 held the DEM loader (493 cells) and the register file
(386 cells) at 60 to 78% of its rows. The cap of try 2 brought that to 22 to 34%, but the cells
moved into the north band and the wires between them and the column's lower half grew: about
470 nets with a pin in the column cross the latitude of the channel between strips 0 and 1
(y = 2,007 um), against roughly 550 vertical tracks over the column's 140 um on Metal2, Metal4
and TopMetal1 after the layer adjustments. Try 3 keeps the 1.0 placement settings and holds
back 10% of Metal2 in global routing instead of 20% (``flow/eco3/fastroute.tcl``), about one
and a half vertical tracks more per 7.2 um gcell, since the overflow of try 1 was a track over
capacity in each gcell.

Try 3 (commit 917d8a2) ended its global route with no overflow on any layer (Metal2 19.17% used
of 589,818 after the adjustment, Metal3 24.87%, Metal4 10.55%), and the antenna repair after it
with 0 nets (161, 38, 6, 2 and 0 violations over its rounds). At the clock tree the top read
setup +0.002 ns at the slow corner and hold +0.050 ns at the fast corner (the flow's own
parasitics). Its placement by unit is ``scd_eco3_place.png`` (``make eco3-top-picture``): the
tag queue (red) in the north band east of the DEM loader (green) and the register file.

Detailed route of try 3
-----------------------

``make eco3-top-close TOP_CORES=8`` (commit 8ce1da9; every stage through the global route kept,
inputs unchanged) ran the detailed route again from the start, on a machine loaded at 10 to 18
threads by the 1.2 strip's rebuild and the 2.0 strip's closing stages. Its violations over the
iterations: 26,143, 14,008, 12,606, 2,676, 843, 461, 367, 309, 222, 204, 100, 49, 29, 27, 27,
27, then 5, 1, 1 and 0. The stage took 11,979 s (the 1.0 top's route, 674 s). The violations
that stayed longest all lay in the west column beside strip 0: at iteration 10 all 100 within
x < 200 um and y = 2,000 to 2,800 um (55 shorts, 45 spacing), and at iteration 15 a knot of
shorts on Metal3 to Metal5 around (149, 2,647) um among register-file, DEM-loader and memory-test
nets and the north clock trunk, and shorts against the VDD and VSS straps at x = 94 to 96 and
134 um. The router cleared them in its late iterations; no setting was changed.

Rebuild and ECO on a new machine
--------------------------------

The build folder was empty at the start of the next work, so ``make eco3-top-route
TOP_CORES=8`` rebuilt the top from synthesis on the same inputs. Placement took 366 s, the clock
tree 130 s, the global route 170 s, and the detailed route passed through the same violation
counts (26,143, 14,008, 12,606, 2,676, 843, 461, ... 27, 27, 27, 5, 5, 5, 1, 1, 0) in 8,263 s,
on a machine loaded at 7 to 14 threads.

``make eco3-top-close TOP_CORES=8`` then ran the ECO stage (``flow/scd/eco.tcl`` on the routed
top's own extraction, then a global and detailed route of the whole top). Its report at the slow
corner::

    Before the ECO, corner slow: setup WNS -1.189 ns, TNS -30.03 ns, hold WNS -0.190 ns
    After the balance, corner slow: setup WNS -0.739 ns, TNS -10.78 ns, hold WNS -0.164 ns
    After the repairs, new wires estimated, corner slow: setup WNS 0.108 ns, TNS 0.00 ns, hold WNS 0.169 ns
    After the repairs, new wires estimated, corner fast: setup WNS 3.719 ns, TNS 0.00 ns, hold WNS 0.100 ns

401 slew, capacitance and fanout violations before it and 5 after. Its global route, with 5% of
Metal2 held back (``flow/eco3/eco_fastroute.tcl``), ended with no overflow (Metal2 18.82% used of
633,082). Its detailed route started with 29,579 violations after the first pass.
