top-place-01: scan on the top and the scan enable's tree
=========================================================

What was run
------------

``make top-place top-timing top-check top-early`` with the top's own scan added to the
flow: ``flow/scd/scan_flops.tcl`` swaps every clk and aclk flop for its scan twin in the
floorplan step (the 83 tck flops of the TAP stay plain), and ``flow/scd/scan_stitch.tcl``
stitches three clk chains and one aclk chain by location after global placement, after
the port registers have moved beside their pins. The strip was read through views that
the top flow wrote from the strip's placed database. The first run was on the RTL with 32
scan ports and seven chains a strip. The second was on the RTL of commit c5e1072, with 36
scan ports and eight chains a strip, and strip views from the strip's placed database of
that RTL (``3_place.odb``, SHA-1 29f423bec8f9).

Report lines
------------

First run, from ``3_6_timing.log`` (slow corner, placement parasitics, ideal clocks)::

    Corner slow: setup WNS -2.454 ns, TNS -70.88 ns, hold WNS -0.446 ns
    -2.454   (port)          u_ingress   u_ingress/sol_tag[0]$_DFF_P_/SCE
    -0.223   u_reset_pipe    (port)      s_axi_wready

The worst path, ``scan_en`` to the tag register's scan enable::

    0.294    0.355    5.288 ^ u_ingress/wire10154/X (sg13g2_buf_8)
    4.008    2.108    7.396 ^ u_ingress/wire10153/A (sg13g2_buf_16)
    2.790    1.464    9.739 ^ u_ingress/sol_tag[0]$_DFF_P_/SCE (sg13g2_sdfrbpq_2)

Diagnosis
---------

Global placement put the 32 tag registers (``u_ingress/sol_tag``) in the east column
beside the tag FIFO, and its timing-driven buffering built the scan enable's branch for
them there. The port-register step then moved them beside the ``in_tag`` pins on the west
edge. Their enable branch still started at a buffer at x = 4,356 um, and repair could only
add wire buffers across the die (x = 4,348 um, then 2,080 um, then the registers at 30
um), with slews of 4.0 and 2.8 ns. Any register that the port step moves keeps such a
stale branch.

Fix
---

After stitching, ``scan_stitch.tcl`` takes the placement's buffers off ``scan_en`` (402 to
427 of them), keeps the port's input buffer, and hangs every scan enable pin on that
buffer's net. repair_design then builds the enable's tree again on the final places. The
chains' scan outputs, which the RTL ties low, get an output buffer beside their pin.

The early sign-off also failed the aclk chain's port budget: the constraints gave
``scan_in[35]`` and ``scan_out[35]`` a quarter of the clk period (2.083 ns), where the
budget is a quarter of their own clock's period (4.167 ns in func and mbist). The
constraints now take a quarter of the aclk period for that chain. With the old constraint
the run gives::

    FAIL  sdc          27 of 31 items passed, 20 s
        fail input_delay/func: scan_in[35]: [0, 2.083] ns as written at slow_1p08V_125C (min at most 0, max at least 4.1665)

Before and after
----------------

=========================  ============  ===========
Figure (slow corner)       first run     second run
=========================  ============  ===========
setup WNS                  -2.454 ns     -0.231 ns
setup TNS                  -70.88 ns     -0.41 ns
failing setup endpoints    34            2
hold WNS (ideal clocks)    -0.446 ns     -0.371 ns
fast corner setup WNS      -0.176 ns     +0.238 ns
=========================  ============  ===========

Second run: 12,246 standard cells (241,760 um2, of which 2,432 flops and 2,640 buffers),
cells and macros 86.7% of the core, standard cells 18.6% of the rows, global placement
overflow 0.099. ``signoff run signoff/scd.toml --early`` on ``3_place.odb`` gives SIGNOFF
PARTIAL with lock, constrained, exceptions and sdc passed (21 s). The floorplan check
passes 43 of 43.

Open
----

The two failing endpoints are ``s_axi_awready`` and ``s_axi_wready``. Each is the AND of
an aclk register and ``u_reset_pipe/clk_running``, a clk register. A clk launch at 8.333
ns is captured by aclk at 16.667 ns, and the 7.5 ns output budget leaves 0.58 ns after
uncertainty. The flop's clock-to-output (0.37 ns), two gates and the port buffer take 0.64
ns with no wire at all, so placement cannot close them. Closing them needs the ready
gating to come from an aclk register. The hold misses are the sun tables' A_DIN and
A_ADDR hold (43 endpoints), which the clock tree and hold repair must cover. The tree,
routing, parasitics and every check beyond the early run's were not run.
