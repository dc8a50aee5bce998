strip-place-02: placement at a density of 0.70
===============================================

What was run
------------

The flow stages ``do-floorplan do-place`` on the synthesized netlist of strip-place-01
(RTL of commit 6a15a85, seven scan chains), with ``PLACE_DENSITY = 0.70`` and the setup
repair of ``flow/scd_strip/repair_place.tcl`` after repair_design. Everything else as in
strip-place-01. Then ``flow/scd_strip/report_place.tcl``.

Report lines
------------

::

    repair_timing -repair_tns 100 -match_cell_footprint -setup -skip_last_gasp -verbose
    [INFO RSZ-0098] No setup violations found
    Corner slow: setup WNS 0.420 ns, TNS 0.00 ns, hold WNS -0.675 ns
    Corner fast: setup WNS 3.268 ns, TNS 0.00 ns, hold WNS -0.280 ns
    0.420    (strip)      u_illum      u_illum/dot1_num_q[5]$_SDFF_PP0_/D
    [INFO GPL-0042] Number of overflowed tiles: 711 (1.51%)
    legalized HPWL        2744230.8 u
    Design area 1315597 um^2 54% utilization.

Diagnosis
---------

At 0.70 the row copy packs into x = 265 um to 2,045 um, the reciprocal into 2,256 um to
2,510 um, and the rest of the corrector lies between the reciprocal and the east region.
Legalized wirelength halves. The denominator chain, which missed by 6.15 ns, now has
positive slack, and the worst endpoints are the port paths into the dot product. The
setup repair found nothing to do. Routing overflow of global placement did not grow.

Fix
---

Keep ``PLACE_DENSITY = 0.70`` and the setup repair at placement.

Before and after
----------------

See strip-place-01: WNS -6.150 ns to +0.420 ns, TNS -111.56 ns to 0.00 ns, overflow
1.55% to 1.51%.
