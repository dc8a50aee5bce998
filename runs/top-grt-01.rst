top-grt-01: global routing overflows under the sun tables
==========================================================

What was run
------------

``make top-grt`` after the clock tree of top-cts-01, first with the strip's layer reductions
(``flow/common/fastroute.tcl``: 0.65 on Metal2, 0.5 on Metal3, 0.15 above), then global
routing alone in a scratch session on the same clock tree database with lighter reductions,
and ``make top-grt`` again on the routed strip's views. Detailed routing was not started,
because global routing never ended without overflow.

Report lines
------------

With the strip's reductions, at the 5th to 20th overflow iteration::

    congestion-15.rpt: 12,023 gcells, 26,814 overflow units

    violation type: Vertical congestion
        srcs: net:u_tag_fifo/net16001 ...
        comment: capacity:0 usage:1 overflow:1
        bbox = (750.0, 2300.0) ...

With 0.2, 0.1 and 0.05, on the same database::

    Metal2          540501        105648   19.55%   0 /  2 /  739
    Metal3          721142        210756   29.23%   3 /  0 /  313
    Metal4          634938         90778   14.30%   0 /  5 / 1077
    Metal5          794378        122766   15.45%   4 /  0 /  645
    TopMetal1        87342         11173   12.79%   0 /  3 /  714
    Total          2778301        541121   19.48%   7 / 10 / 3488
    [ERROR GRT-0116] Global routing finished with congestion.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk

Diagnosis
---------

Overall usage is under 20%; the overflow lies almost all in the north band between x = 150
and 1,750 um. The two sun tables fill that stretch from 2,721 um to the core's top, and
they block Metal1 to Metal4. What is left is 75 um of height between their pin edge and
strip 0, 12 rows of it, and Metal5 over the tables, of which the tables' grid straps take a
fifth; vertical tracks over the tables exist only on TopMetal1. Yet 270 nets join the west
column to the north band east of x = 400 um (the broadcast buses, the tag FIFO's data, the
memory test's results), and the sequencer's table interface lives in the same rows. When
the rows under the tables are full, the router pushes nets over the tables, where they
overflow the few vertical tracks, or straight across strip 0 (capacity 0).

Two placement faults added to it and were fixed (top-place-03): the rows under the tables
were filled to about 80%, and 68 repair buffers sat on hand-off nets in the north band,
whose wires then crossed strip 0 (the column of overflow at x = 3,500 um).

Fix
---

- ``flow/scd/fastroute.tcl``: the top's own reductions, 0.2, 0.1 and 0.05. The top's logic is
  sparse outside the north band, so the detailed router needs little room held back there.
- Placement changes of top-place-03.

Not fixed: the band's west end lacks horizontal room by design. Moving the sun tables and the
sequencer to the north band's east end, beyond the loader, register file and memory test,
would leave the band's full height open between the west column and the logic that feeds it;
that is a change of the floorplan in the specification. While the overflow stands, global
routing also drops the trunk's non-default rule.

Before and after
----------------

=====================================  =========  ===========  ===========  ==============
run (clock tree database)              Metal2     Metal3       above        overflow
=====================================  =========  ===========  ===========  ==============
strip reductions (strip CTS views)     0.65       0.50         0.15         26,800 (it. 20)
scratch (same database)                0.40       0.15         0.10         7,280
scratch (same database)                0.20       0.10         0.05         3,488
top-place-03 flow, routed strip views  0.20       0.10         0.05         9,721 (it. 5)
=====================================  =========  ===========  ===========  ==============

The last run has 1,718 hold buffers against 928 in the first, after the routed strip's views
widened its insertion delay to 1.27 to 3.68 ns.
