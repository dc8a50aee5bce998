strip-place-06: placement of commit c5e1072
============================================

What was run
------------

``make strip-place strip-timing`` and ``make strip-picture`` on the RTL of commit
c5e1072 (the lanes' bank requests decoded by constant index), with the flow of
strip-place-02: ``PLACE_DENSITY = 0.70``, the east region for the lanes and the
classifier, timing-driven and routability-driven global placement, repair_design and a
setup repair before legal placement, eight scan chains. The picture is
``runs/scd_strip_place.png``.

Report lines
------------

::

    Corner slow: setup WNS 0.382 ns, TNS 0.00 ns, hold WNS -0.688 ns
    Corner fast: setup WNS 2.765 ns, TNS 0.00 ns, hold WNS -0.286 ns
    0.382    (strip)      (strip)      hn_max_in_q[24]$_DFF_P_/SCE
    0.769    u_horizon    u_horizon/g_lane[1].u_lane  u_horizon/g_lane[1].u_lane/max_value[4]$_SDFFE_PN0P_/D
    [INFO GPL-0042] Number of overflowed tiles: 591 (1.26%)
    legalized HPWL        3282963.1 u
    Design area 1417668 um^2 59% utilization.
    Gate check_setup: pass
    Gate sdc_names: pass

Diagnosis
---------

Every endpoint meets setup at the slow corner. The first endpoints below +0.77 ns are
scan enables, which the flow leaves free so that shift paths get repaired. The worst
data endpoint is a lane's running maximum at +0.769 ns. Hold misses (-0.688 ns at the
slow corner, ideal clock) are for the repair after the clock tree. In the picture the
row copy fills the rows under the two west banks, the reciprocal and the rest of the
corrector lie under the east banks, and the lanes and the classifier stay in the east
region.

Fix
---

None needed at placement.

Before and after
----------------

Against strip-place-01: WNS -6.150 ns to +0.382 ns, TNS -111.56 ns to 0.00 ns, overflow
1.55% to 1.26%, utilization 56% to 59% (the re-pipelined RTL has about 1,000 more flops).
