strip-place-07: the strip outline sized for 52%
================================================

What was run
------------

``make strip-place strip-timing strip-picture`` on commit 28b3a5c (the strip's
RTL is that of c5e1072) with the flow of strip-place-06 and the new outline of that commit. The
re-pipelined strip had filled 58.7% of the first outline, which was derived from the
netlist before the corrector was re-pipelined, and the floorplan check failed on it. The
core is now 4,424.64 x 616.14 um (163 rows), sized for 52% of the cells and banks that
strip-place-06 placed, and shaped so that the block of four strips stays near 1.6:1.

Report lines
------------

::

    Corner slow: setup WNS 0.990 ns, TNS 0.00 ns, hold WNS -0.673 ns
    Corner fast: setup WNS 3.165 ns, TNS 0.00 ns, hold WNS -0.280 ns
    0.990    u_ring/g_bank[1].u_sram  u_ring/g_bank[1].u_sram  u_ring/g_bank[1].u_sram/rdata[43]$_DFF_P_/D
    [INFO GPL-0042] Number of overflowed tiles: 813 (1.54%)
    Design area 1413566 um^2 52% utilization.

Diagnosis
---------

Every endpoint meets setup at the slow corner, and the worst are now the SRAM read paths
into their wrapper registers, which no placement can shorten. The wider rows give the
corrector's stages shorter wires. Hold misses are for the repair after the clock tree.

Fix
---

None needed at placement. The top takes the new strip size from its abstract.

Before and after
----------------

================  ==================  ==================
figure            strip-place-06      strip-place-07
================  ==================  ==================
core              4,175.04 x 578.34   4,424.64 x 616.14
utilization       59%                 52%
slow setup WNS    +0.382 ns           +0.990 ns
slow hold WNS     -0.688 ns           -0.673 ns
GP tile overflow  1.26%               1.54%
================  ==================  ==================
