repair-02: layouts of the repair, the 2.0 strip's sign-off in shift, and two global routes that overflow
======================================================================================================

What was run
------------

The build folder kept this work's earlier stages (the 2.0 strip through its route, the 1.0 strip
through its route, the 1.3 top through its global route). On a machine of 15 cores:

- ``make l2-strip-views`` (nice 19, eight threads in its settings): the 2.0 strip's closing ECO
  (5,839 s), closing round (1,821 s), last-fix stage (1,748 s), final stage (289 s) and views in
  shift (141 s). The views differ from those of a1c6b1d (written in func) by scan_en's setup and
  hold arcs and by under 1 ps on other arcs; the abstract is the same byte for byte. They are
  committed in ``views_l2/`` (aa5c36a).
- ``signoff run signoff/scd_strip_l2.toml -j 3 --record`` at 6022cb4 (3,345 s to its last check; a first
  try at aa5c36a was stopped once its ``rebuilt`` check had failed on ``build/l2/views``, a folder
  that only ``make l2-views`` fills after the top; the configuration now holds the committed
  views equal to the strip's own results).
- ``make eco3-top-close TOP_CORES=8``: the 1.3 top's detailed route and the start of its ECO
  (runs/top-eco3-01 has the route).
- ``make l2-top-final TOP_CORES=8`` (nice 19): the 2.0 top on the repaired RTL, through
  synthesis, floorplan, placement and clock tree, to its global route, which failed.
- Two scratch global routes, in sessions of their own outside the stages, to judge a setting
  before a stage is changed. Their commands are now ``scripts/grt_trial.tcl`` (2.0: the clock
  tree database with ``flow/l2/top_grt.tcl`` first; 1.3: the ECO's database); the committed
  script itself was not run.
- ``make eco3-strip-views`` (four threads): the 1.0 strip's closing ECO (9,854 s on the loaded
  machine), closing round (4,066 s) and final stage (308 s), then the 1.1 strip's ECO.

The 2.0 strip with the repair's constraints
-------------------------------------------

The strip's inputs changed only in the constraints' shift mode, and the rebuilt strip came out
with the figures of its sign-off before the repair (a1c6b1d): setup +0.052328 ns, hold
+0.050917 ns, cell area 893,149 um2, wire length 4,050,800 um, port skew in func 0.368 ns, static
drop VDD 1.07 mV and VSS 0.866 mV. The sign-off at 6022cb4 passed 29 checks and failed one::

    FAIL  clocks       14 of 15 items passed
      fail port_skew/shift/slow_1p08V_125C/clk: 1.5493 ns (at most 1.2),
           u_ring/g_bank[3].wdata_q[10]$_DFF_P_/CLK at 4.222, mean 2.672;
           17 of 6949 port registers over
      (typical: 1.0004 ns, at most 1.2, the same register at 2.723, mean 1.722)
    SIGNOFF FAIL scd_strip_l2 (not signed off): 29 passed; failed: clocks

With no case on ``scan_en`` in shift, the select of every scan flop and the test enable of every
clock gate lie on a path from that port, so the check that holds a port's registers near their
mean arrival (3% of the 40 ns shift period here, since the strip holds macros) now covers all
6,949 flops, where in func it covers 421. The 17 over it are write-data registers of bank 3,
at the end of the tree's latest branches; in func they are on no port path, and the strip's
closing stages balance only port registers. ``scan_en``'s own paths meet the budget: the worst
setup slack from it in shift is +8.67 ns at the slow corner (a row-copy clock gate's test enable)
and the worst hold slack +0.209 ns at the fast corner (bank 3's write data). Timed endpoints went
from 43,124 to 50,149. The miss is listed in ``tb/pending`` with its figure and cause (27216c2), and a whole run
at eaa4967, not recorded, then ended in SIGNOFF OPEN: 30 checks pass, clocks open; a strip
layout whose tree keeps every scan flop within 1.2 ns of the mean at the slow corner is not made
yet.

The 2.0 top on the repaired RTL: global route
----------------------------------------------

Synthesis to clock tree passed; the global route ended with congestion::

    Metal2 0 / 2 / 4796   Metal3 1 / 1 / 255   Metal4 0 / 1 / 3572   Metal5 1 / 0 / 13
    Total overflow 8636; 20,505 nets

Every unit of overflow sits in a gcell of capacity 0, and 8,368 of the 8,633 report entries are
99 nets routed north to south over strip 0 (y = 2,022 to 2,646 um), about 87 gcells each. Their
pins lie in the west column beside strip 0 (x < 150 um) or between that column and the north
band: strip 0's and strip 1's west-edge inputs with their diodes, DEM-loader nets, and the tag
queue's repeater chains from the north band down to the ingress (the tag enters at y = 1,364 to
1,394 um on the west edge and leaves at 1,438 to 1,468 on the east; the queue stands in the
north band). The column is full at that latitude, and the router moved whole nets over the strip
instead. The placement of the column matches the 1.3 top's (cell area 53 to 65% of the rows
from y = 2,000 to 2,600 um in both), and so does the supply grid there (the same special shapes),
but the 1.3 top overflowed by 50 units in its first try. A scratch global route of the 2.0 clock
tree database with the 1.3 top's setting (10% of Metal2 held back in place of 20%) ended with
2,142 units and 26 nets over strip 0. Why the 2.0 top needs more vertical room in that column
than the 1.3 top was not found; no stage setting was changed.

The 1.3 top's ECO: global route
-------------------------------

The detailed route of the 1.3 top ended with 0 violations (runs/top-eco3-01). Its ECO stage, as
the 1.0 top's, repairs timing on the routed database and then routes the whole top again from a
new global route. That global route ended with 11 units of overflow (Metal2 4, Metal3 2, Metal4
5): a row of gcells across the west column at y = 2,412 to 2,419 um, each one track over its
capacity, and an ``aclk`` net of the ECO's clock balance (two delay cells at x = 91 and 124 um)
pushed into the gcell on strip 0's edge. The stage stopped there. A scratch global route of the
ECO's database with 5% of Metal2 held back in place of 10% ended with no overflow (Metal2 18.80%
used). That setting is not in the stage yet; the detailed route in that column already took the
longest (11,979 s for the base route), and a full second route of the top at that pace is about
as long again.

The 1.3 strip's sign-off
------------------------

``signoff run signoff/scd_strip_eco3.toml -j 6 --record`` at e4b787c, on the 1.2 strip rebuilt
here and its views in shift. Among its checks, ``clocks`` failed on the same item as the 2.0
strip's::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.4351 ns (at most 1.2),
         u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.17, mean 2.735;
         17 of 7324 port registers over

``frozen`` stopped with "frozen.start is the final layout itself" (the 1.3 strip's database is a
byte-for-byte copy of the 1.2 strip's, checked with ``cmp``), and with it the ECO goals, which
read its figures; both are since left out of ``signoff/scd_strip_eco3.toml``. ``gatesim``,
``size`` and ``equiv`` stopped on a missing input::

    error synth/build: files.synth: there is no file
          build/eco2/scd_strip/results/ihp-sg13g2/scd_strip/base/1_2_yosys.v

That file is the 1.2 strip's synthesis, which ``make eco2-synth`` writes and which the rebuild
of the strip's layout does not need; ``make eco3`` (and so ``make signoff-eco3``) now makes it
first. ``scan_en``'s own paths in shift: setup +8.95 ns at the slow corner, hold +0.321 ns at the
fast corner. The port skew miss is listed in ``tb/pending``. The run ended in SIGNOFF FAIL with 25 checks
passed (failed: gatesim, size, equiv, frozen, clocks, goals) and wrote its figures to
``signoff.csv``. A run of ``--only gatesim`` with the synthesis made was started at the end of
this work; its result was not read.

Picture: ``scd_eco3_route.png`` (``make eco3-route-picture``), the 1.3 top's detailed route
before its ECO; the west column beside strip 0 is the dense band on the left.

State at the end of this work
-----------------------------

- 2.0 strip: rebuilt, views in shift committed, sign-off failed on the shift port skew (listed).
- 2.0 top: global route fails (8,636 units).
- 1.3 top: routed (0 violations); its ECO's global route failed (11 units); the ECO runs again with
  5% of Metal2 held back for that route (its global route's result not read at the end of this
  work).
- 1.2 strip: rebuilt, func views equal to ``views_eco2``; the 1.3 strip's views in shift committed,
  its sign-off failed on the shift port skew (listed), on ``[frozen]`` against itself (left out
  since) and on the missing 1.2 synthesis (made since).
- Releases 1.0 to 1.2: not signed off again since the constraints' change.

The 1.2 strip rebuilt
---------------------

``make eco3-strip-views`` rebuilt the 1.2 strip in the empty build folder from the committed
1.0 stages, the 1.1 ECO (3,134 s) and the 1.2 patch (248 s), with the constraints that now time
``scan_en`` in shift. Its func views (``make eco2-strip-views``) came out byte for byte equal to
the committed ``views_eco2/scd_strip.lef`` and ``scd_strip_*.lib`` (compared with ``cmp``); the
rebuilt databases and GDS were not compared with the 1.2 build's, which this machine no longer has. The 1.3 strip's
views, written from it in shift, are committed in ``views_eco3/`` (e4b787c).

The 1.3 strip's sign-off again, on a new machine
------------------------------------------------

On an empty build folder, ``make eco2-strip-views`` (four threads) rebuilt the 1.0 strip, its
closing ECO and round, the 1.1 ECO and the 1.2 patch; the 1.2 views came out byte for byte
``views_eco2``'s, and ``make eco3-strip-views`` then wrote views in shift byte for byte
``views_eco3``'s (``cmp``). With ``make eco2-synth`` made first, ``signoff run
signoff/scd_strip_eco3.toml -j 6 --record`` at fce004d ran every check in 1,284 s::

    OPEN  clocks       14 of 15 items passed, 545 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4351 ns (at most 1.2),
                 u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.17, mean 2.735;
                 17 of 7324 port registers over [open: ...]
    SIGNOFF OPEN scd_strip_eco3 (not signed off): 29 passed; open: clocks;
        not applicable: frozen, levels, faults, record

gatesim, size and equiv, which had stopped on the missing synthesis, now pass. Setup slack
+0.01036 ns and hold +0.049329 ns, the 1.2 strip's figures.

The 2.0 strip was rebuilt on the same machine from an empty build folder (``make
l2-strip-views``: route 7,352 s, closing ECO 3,786 s, closing round 1,167 s, last fix 1,005 s),
its views byte for byte ``views_l2``'s. ``signoff run signoff/scd_strip_l2.toml -j 6 --record``
at 10a3ad0 ended in SIGNOFF OPEN with 29 checks passed and clocks open on the listed port skew
in shift (1.5493 ns); setup +0.052328 ns, hold +0.050917 ns, 57.122 mW, as before.
