release-04: releases 1.0 to 1.2 signed off again under the constraints that time scan_en in shift
=================================================================================================

Why
---

Since a112c09 the shift mode holds no case on ``scan_en`` at either level, so the switch
between shift and capture is timed at every scan flop's select. Releases 1.0, 1.1 and 1.2
share those constraints, and their whole sign-offs had not been run and recorded since.
``make signoff`` at 806909c, from a clean checkout, failed at the strip's sign-off on three
items that ``tb/pending`` did not list:

- ``scd_strip:clocks:port_skew/shift/slow_1p08V_125C/clk``: 1.435 ns against 1.2, worst
  ``u_ring/g_bank[3].wdata_q[13]`` at 4.145 ns, mean 2.71 ns, 17 of 7,292 port registers over;
- ``scd_strip:record:exceptions``: 2, recorded as 3;
- ``scd_strip:record:timed_endpoints``: 52,795, recorded as 45,428.

The two record figures had been recorded before a112c09 (whole run at e109982), when a case on
``scan_en`` left the shift paths untimed; the 1.1 and 1.2 records (strip 3 and 45,575, top 14
and 20,274) are as old. The port-skew item is the miss that the 1.3 and 2.0 strips list: with
no case on ``scan_en``, every scan flop is a port register in shift, and the memory banks'
write-data registers stand on the strip tree's latest branches.

Build (this machine, from an empty build folder)
------------------------------------------------

All three releases were built at the pinned thread counts (strip four, top eight) at 806909c
and 5e7d001, whose stage inputs are equal. So that the top could start before the strip's
views existed, the strip's committed abstract and timing views were first copied into the
strip's closing results folder, where ``make strip-views`` writes them; ``make strip-views``
later wrote the same four files byte for byte (``cmp`` with ``views/``), and every top stage
was then kept as "inputs unchanged". Stage times, about twice those of runs/release-03::

    strip-synth 60 s, strip-floorplan 42 s, strip-place 1571 s, strip-cts 161 s,
    strip-route 7730 s (0 violations after 3 iterations), strip-final 325 s, strip-eco 9376 s,
    strip-close 4472 s, strip-eco-final 320 s, strip-views 127 s
    top-synth 18 s, top-floorplan 19 s, top-place 465 s, top-cts 147 s, top-grt 201 s,
    top-route 1537 s, top-eco 5727 s, top-eco-fix 3 s, top-antennas 2259 s, top-close 398 s,
    top-final 170 s
    eco1-synth 46 s, eco1-strip 3215 s, eco1-strip-final 298 s, eco1-strip-views 118 s,
    eco1-top 943 s, eco1-top-final 175 s
    eco2-synth 39 s, eco2-top-synth 13 s, eco2-strip 216 s, eco2-strip-final 321 s,
    eco2-strip-views 131 s, eco2-top 184 s, eco2-top-final 164 s

The strip's ECO stage read exactly as runs/strip-eco-03 (round 1: 20 slew misses, setup
0.030, hold -0.110 ns; round 2: 9 slew misses, setup 0.039, hold 0.050 ns, 0 antenna nets).
Every level's ``rebuilt`` check below passes: the views that the build writes equal the
committed ones (``views``, ``views_eco1``, ``views_eco2``).

Release 1.0: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` at 5e7d001
----------------------------------------------------------------------

Strip (1,938 s)::

    OPEN  clocks       14 of 15 items passed
            fail port_skew/shift/slow_1p08V_125C/clk: 1.435 ns (at most 1.2),
                 u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.145, mean 2.71;
                 17 of 7292 port registers over [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.013084 hold_slack_ns=0.049463 timed_endpoints=52795
             exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN scd_strip (not signed off): 29 passed; open: clocks; not applicable: frozen,
             levels, faults, record

The port skew is the figure of the customer's run at 806909c, digit for digit; in shift the
typical and fast corners pass (0.924 and 0.626 ns), and func and mbist pass at every corner
(0.424 ns slow against 0.5). Setup in shift +7.61 ns slow, hold in shift +0.049 ns fast (the
strip's worst hold). The pending row now names this run.

Top (1,877 s; the strip read through its views)::

    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    OPEN  levels       0 of 1 items passed
            fail scd_strip: build/signoff/scd_strip/report.json says OPEN [open: listed at the
                 block's level]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN scd (not signed off): 30 passed; open: levels; not applicable: frozen, faults,
             record

Setup +0.25557 ns (u_sun_seq/u_table0/u_macro to rdata[45], func slow), hold +0.09154 ns in
func fast, as recorded before; the worst hold is now ``scan_en`` to
``u_sun_seq/u_table0/rdata[41]``'s scan enable in shift at the fast corner, +0.070666 ns.
Port skew in shift at the top: clk 0.325 ns slow. The strip's and top's rows of
``runs/signoff.csv`` changed only in these figures:

======================  ========  ======
figure                  before    now
======================  ========  ======
scd_strip exceptions    3         2
scd_strip timed ends    45,428    52,795
scd exceptions          14        13
scd hold_slack_ns       0.09154   0.070666
scd timed ends          20,226    22,576
======================  ========  ======

Release 1.1: ``make signoff-eco1 SIGNOFF_FLAGS="--record -j 6"``
---------------------------------------------------------------

First at 5e7d001, whose ``tb/pending`` had no row for the 1.1 strip::

    FAIL  clocks       14 of 15 items passed
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4351 ns (at most 1.2),
                 u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.17, mean 2.735;
                 17 of 7324 port registers over
    SIGNOFF FAIL scd_strip_eco1 (not signed off): 30 passed; failed: clocks; not applicable:
             levels, faults, record

make stopped there, before the top. 4cdd86d lists the 1.1 and 1.2 strips' port skew in shift
in ``tb/pending`` with that figure, and the whole target ran again:

At 4cdd86d::

    OPEN  clocks       14 of 15 items passed (the same port skew, now listed)
    SIGNOFF OPEN scd_strip_eco1 (not signed off): 30 passed; open: clocks; not applicable:
             levels, faults, record
    OPEN  levels       0 of 1 items passed (scd_strip: ... says OPEN [open: listed at the
             block's level])
    SIGNOFF OPEN scd_eco1 (not signed off): 31 passed; open: levels; not applicable: faults,
             record

Recorded: the 1.1 strip's exceptions 2 (was 3) and timed endpoints 52,974 (was 45,575); the
1.1 top's exceptions 13 (was 14), timed endpoints 22,640 (was 20,274) and hold +0.049521 ns
(was +0.094998; the hold now includes ``scan_en`` in shift). Both ``rebuilt`` checks and the
top's slack (60 of 60) pass.

Release 1.2: ``make signoff-eco2 SIGNOFF_FLAGS="--record -j 6"`` at 4cdd86d
---------------------------------------------------------------------------

::

    OPEN  clocks       14 of 15 items passed
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4351 ns (at most 1.2),
                 u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.17, mean 2.735;
                 17 of 7324 port registers over [open: ...]
    SIGNOFF OPEN scd_strip_eco2 (not signed off): 30 passed; open: clocks; not applicable:
             levels, faults, record
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN scd_eco2 (not signed off): 31 passed; open: levels; not applicable: faults,
             record

The 1.2 strip reads the figure of the 1.1 strip (the patch moves no clock cell or wire) and of
the 1.3 strip's run on the same database. Recorded: the 1.2 strip's exceptions 2 (was 3) and
timed endpoints 52,974 (was 45,575); the 1.2 top's exceptions 13 (was 14), timed endpoints
22,640 (was 20,274) and hold +0.04952 ns (was +0.094998). Both ``rebuilt`` checks and the
top's slack (60 of 60) pass.

Record check, unrecorded
------------------------

A second run of each level, not recorded, read the record check against the rows written
above (``signoff run signoff/NAME.toml --only constrained,exceptions,record -j 3 --out
build/signoff/NAME.chk``, release 1.0 at b3d6b8d and 1.1 and 1.2 at 473b0aa, neither of which
changes these releases' inputs):

::

    scd_strip        PASS record 4 of 4   timed_endpoints=52795 exceptions=2
    scd              PASS record 5 of 5   timed_endpoints=22576 exceptions=13
    scd_strip_eco1   PASS record 4 of 4   timed_endpoints=52974 exceptions=2
    scd_eco1         PASS record 5 of 5   timed_endpoints=22640 exceptions=13
    scd_strip_eco2   PASS record 4 of 4   timed_endpoints=52974 exceptions=2
    scd_eco2         PASS record 5 of 5   timed_endpoints=22640 exceptions=13

Exceptions and constrained passed in each run.

Not run
-------

``signoff run --release`` on these databases; release 1.3 and 2.0, whose strips already list
the same miss. The port skew itself is not mended: that needs a strip clock tree that keeps
every scan flop within 1.2 ns of the mean at the slow corner, a new strip layout or a clock ECO
on each release's strip.
