strip-place-01: placement at a density of 0.60
===============================================

What was run
------------

``make strip-place strip-timing`` on the RTL of commit 6a15a85, with the flow of that
commit: ``PLACE_DENSITY = 0.60``, the lanes and the classifier held in a region east of
the bank row, timing-driven and routability-driven global placement, and repair_design
only before legal placement. Seven scan chains.

Report lines
------------

From ``3_6_timing.log`` (slow corner, placement parasitics, ideal clock)::

    Corner slow: setup WNS -6.150 ns, TNS -111.56 ns, hold WNS -0.681 ns
    Corner fast: setup WNS 2.226 ns, TNS 0.00 ns, hold WNS -0.283 ns
    -6.150   u_illum      u_illum      u_illum/den_q[10]$_SDFF_PP0_/D
    -4.196   (strip)      u_illum      u_illum/ahead_index_q[3]$_SDFF_PN0_/D
    -2.067   (strip)      u_ring/u_collar  u_ring/u_collar/bist_fail[1]$_SDFF_PN0_/D

From ``3_3_place_gp.log`` and ``3_5_place_dp.log``::

    [INFO GPL-0042] Number of overflowed tiles: 729 (1.55%)
    legalized HPWL        5128010.7 u
    Design area 1349349 um^2 56% utilization.

Diagnosis
---------

The worst path is the denominator's carry chain, 26 gates from ``dot2_c_q`` to ``den_q``.
Most of its nets carry 0.04 to 0.14 pF with slews of 0.4 to 0.8 ns, and four wire
buffers in a row carry the last net. The gates are the smallest sizes, but the loads are
wires, not fan-out. The placement picture shows why: the corrector and its row copy
(``u_illum``) cover the whole bank row, from x = 190 um to 3,100 um (5th to 95th
percentile of its cells), and the row copy alone from 180 um to 2,320 um. Cells of one
stage lie hundreds of microns apart, so every gate drives a long wire. Legalized
wirelength is 5.13 m.

Fix
---

Raise ``PLACE_DENSITY`` to 0.70, so that each unit packs into a smaller area, and add a
setup repair on placement parasitics before legal placement
(``flow/scd_strip/repair_place.tcl``). See strip-place-02.

Before and after
----------------

================  ===========  ===========
figure            0.60 (01)    0.70 (02)
================  ===========  ===========
slow setup WNS    -6.150 ns    +0.420 ns
slow setup TNS    -111.56 ns   0.00 ns
slow hold WNS     -0.681 ns    -0.675 ns
GP tile overflow  1.55%        1.51%
legalized HPWL    5.13 m       2.74 m
utilization       56%          54%
================  ===========  ===========

Hold is repaired after the clock tree. Both runs place the same netlist.
