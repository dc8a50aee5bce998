top-place-02: the top on the resized strip
==========================================

What was run
------------

``make top-place top-timing top-check top-picture`` on commit 28b3a5c (the write ready of
the register file gated by an aclk flop) with strip views written from strip-place-07.
The die follows the strip's abstract and is now 4,684.80 x 2,971.08 um (1.577:1). The ten
supply taps moved with the straps, and their points in the top's sign-off configuration
were updated from the floorplan log (``Supply pin ... centre``).

Report lines
------------

::

    Corner slow: setup WNS -0.298 ns, TNS -15.92 ns, hold WNS -0.375 ns
    Corner fast: setup WNS 2.395 ns, TNS 0.00 ns, hold WNS -0.155 ns
    -0.298   (port)   u_egress   u_egress/out_data[80]$_DFF_P_/SCE
    Design area 11606088 um^2 87% utilization.
    Top floorplan check: 43 passed, 0 failed

Diagnosis
---------

All 109 failing endpoints are scan-enable pins of the egress registers in the east
column, reached from the ``scan_en`` pin on the north edge. The flow leaves ``scan_en``
free and times it at the functional period, so that shift paths get hold repair. The
sign-off modes hold it at 0 in ``func`` and ``mbist`` and time it at 40 ns in ``shift``,
so these paths are not functional misses. Every other endpoint meets setup; the two AXI
ready ports that missed in top-place-01 now start on an aclk flop and are off the list.

Fix
---

The next run should buffer ``scan_en`` towards the east column, or give it an input delay
for the shift clock only. Not done in this run.

Before and after
----------------

================  ==========================  ==========================
figure            top-place-01 (second run)   top-place-02
================  ==========================  ==========================
die               4,435.20 x 2,819.88 um      4,684.80 x 2,971.08 um
slow setup WNS    -0.231 ns (AXI ready)       -0.298 ns (scan enables)
slow setup TNS    -0.41 ns                    -15.92 ns
slow hold WNS     -0.371 ns                   -0.375 ns
================  ==========================  ==========================
