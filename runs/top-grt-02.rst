top-grt-02: the sun tables at the north band's east end (trial)
================================================================

What was run
------------

``make top-grt`` and then ``make top-route`` on the flow of top-grt-01 with one floorplan
change, kept on a separate branch because it departs from the specification's floorplan:
the two sun tables stand at the east end of the north band, flush with the strips' east
edge (x = 2,984.80 and 3,800.00 um), and the register file's pins start at the band's west
end. Everything else, the routed strip's views included, is as in the last run of
top-grt-01. ``scripts/check_top_floorplan.tcl`` was not run; it holds the tables to the
west half and would fail.

Report lines
------------

::

    Branch aclk_root_buffer: 220 sinks, mean arrival 1.115 ns
    Sun tables clocked at 4.006 ns, 0.527 ns ahead of the sequencer's 371 registers
    [INFO RSZ-0032] Inserted 461 hold buffers.
    Corner slow after the tree: setup WNS -0.349 ns, TNS -1.35 ns, hold WNS 0.055 ns
    Corner fast after the tree: setup WNS 2.839 ns, TNS 0.00 ns, hold WNS 0.049 ns

    Metal2          540502         91498           16.93%             0 /  0 /  0
    Metal3          721142        173703           24.09%             0 /  0 /  0
    Metal4          634886         67177           10.58%             0 /  0 /  0
    Metal5          793834         52224            6.58%             0 /  0 /  0
    TopMetal1        87343          4916            5.63%             0 /  0 /  0
    Total          2777707        389518           14.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3170829 um

    final | 4 | 0 | 0 | 0 | 0 | -0.0% | 0.040 | -6.2 | 0.0 | 0 | u_egress/out_tag\[4\]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 61 hold buffers.
    [INFO GRT-0015] Inserted 76 diodes.
    [INFO ANT-0002] Found 0 net violations.

Diagnosis
---------

With the tables out of the west end, the traffic between the west column and the loader,
register file and memory test has the band's full height, and the tables' own wires stay at
the east end with the sequencer. Global routing ends after two overflow iterations with
none left, and it keeps the trunk's non-default rule. The loader now sits nearer the west
column, so the path from strip 3's ``dem_ready`` that missed by 1.82 ns in top-cts-01 is no
longer the worst, and hold repair needs 461 buffers instead of 1,718.

Before and after
----------------

================================  ==================  ==================
figure                            tables west (7)     tables east
================================  ==================  ==================
setup WNS after the tree (slow)   -1.816 ns           -0.349 ns
setup TNS after the tree (slow)   -56.98 ns           -1.35 ns
hold buffers after the tree       1,718               461
global route overflow             9,721 (it. 5)       0
setup WNS after global route      not reached         +0.040 ns
hold WNS after global route       not reached         +0.050 ns (margin)
antenna violations after repair   not reached         0 (77 diodes)
global route wirelength           4.57 m (0.4, 0.15)  3.17 m
================================  ==================  ==================

Timing after global routing is on global-route parasitics at both corners. The specification
places the tables at the west end; taking this floorplan needs the specification's
floorplan, the register file's pin placement and the floorplan check changed with it.
