strip-place-04: re-pipelined corrector at a density of 0.70
============================================================

What was run
------------

``make strip-place`` on the RTL of commit f9a9388 (the denominator clamp, the row-copy
read and write, the reciprocal and the memory-test compare each in their own stage;
eight scan chains), with the flow of strip-place-02.

Report lines
------------

From the placement log::

    Scan flops: 7292, enables on scan_en
    Stitching 7292 scan flops into 8 chains
    worst slack max 0.554
    tns max 0.00
    [INFO RSZ-0098] No setup violations found
    [INFO GPL-0042] Number of overflowed tiles: 843 (1.79%)
    legalized HPWL        3364860.4 u
    Design area 1417349 um^2 59% utilization.

Diagnosis
---------

Slack is +0.554 ns at the slow corner after repair_design, ahead of legal placement. The
new stages add about 1,000 flops and 100,000 um2 of cells, so utilization rises from 54%
to 59%. The timing report after legal placement was not kept, since a later commit
changed the strip's RTL before it ran; strip-place-06 places that commit.

Fix
---

None needed at placement.

Before and after
----------------

WNS +0.554 ns before legal placement, against +0.420 ns after legal placement in
strip-place-02 (other RTL).
