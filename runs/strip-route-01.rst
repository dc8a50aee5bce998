strip-route-01: the strip routed and streamed
=============================================

What was run
------------

``make strip-route strip-final strip-views`` on commit 2657714 with 8 threads, from the tree
of strip-cts-03: global route with the project's layer adjustments, the flow's repair at
global route, antenna repair, detailed route, fill without decap cells, the final report
with extracted parasitics, the GDS, and the abstract and the three timing views, one
session a corner.

Report lines
------------

::

    [INFO GRT-0096] Final congestion report:
    Total          1703444        498860           29.29%             0 /  0 /  0
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.114 |  ...
    [INFO RSZ-0046] Found 30 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO GRT-0012] Found 114 antenna violations.   (then 47, then 0)
    [INFO DRT-0199]   Number of violations = 18111.  (iteration 0, 6 minutes)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    == strip-route: done in 2619 s
    finish report_worst_slack   worst slack max 0.08
    Startpoint: scan_en (input port clocked by clk)   ... -0.04 slack (VIOLATED)   Corner: fast
    Startpoint: u_ring/g_bank[2].u_sram/u_macro  Endpoint: u_ring/g_bank[2].u_sram/rdata[21]$_DFF_P_  1.16 slack (MET)
    Design area 1520289 um^2 56% utilization.
    Timing Repair Buffer  8083  89001.76    Clock buffer  1609  72581.44

Diagnosis
---------

Global routing left no overflow, with Metal2 at 39% and Metal3 at 52% of their derated
capacity, and the detailed router reached zero violations. The flow's figures are those of
its own mode, which leaves ``scan_en`` free: the worst setup path (+0.08 ns) and the only
hold miss (-0.04 ns at the fast corner) both start at ``scan_en``, which every sign-off mode
holds constant. The worst functional path is now a bank's read data, at +1.16 ns. Cells,
tree and repair buffers bring the strip from 52% at placement to 56%.

Not run here: the sign-off command's checks, which follow in their own record.
