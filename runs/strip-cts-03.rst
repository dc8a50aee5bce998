strip-cts-03: one tree for banks, gates and registers
=====================================================

What was run
------------

``make strip-cts`` with the tree of strip-cts-02 and ``-no_insertion_delay``, then a global
route in a scratch session on ``4_cts.odb`` (the project's layer adjustments, global-route
parasitics, slow corner) to judge hold before the route stage. A run of the route stage on
the tree of strip-cts-02 was stopped in its hold repair, which had stalled.

Report lines
------------

The stalled repair at global route, on the tree of strip-cts-02::

    [INFO RSZ-0046] Found 325 endpoints with hold violations.
         290 |       0 |     219 |            0 |    +0.3% |  -0.506 |  -0.581 | u_illum/dot1_num_q[10]$_SDFF_PP0_/SCD

and the path behind it, with the gated launch 1.1 ns ahead of the free capture::

    1.862 ^ u_illum/u_thresh_gate/u_gate/GCLK (sg13g2_slgcp_1)
    2.542 ^ u_illum/line_thresh_q[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.019 ^ delaybuf_86_clk/X ... 2.184 ^ delaybuf_97_clk/X (twelve delay buffers)
    3.676 ^ cfg_thresh_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.416   slack (VIOLATED)

With ``-no_insertion_delay``::

    [INFO CTS-0098] Clock net "clk"
    [INFO CTS-0099]  Sinks 3763
    [INFO CTS-0102]  Path depth 8 - 9
    regs 7292 min 2.284 p10 2.381 median 2.719 p90 3.351 max 4.671   (ns, placement parasitics)
    worst slack max -0.08   worst slack min -0.06   tns max -0.40      (global-route parasitics)

Diagnosis
---------

The tree builder balances the free registers against the banks' internal clock delay from
their Liberty view. It put the 75 clock gates on the banks' tree, so the free registers got
twelve delay buffers and the gated registers none. Scan paths from a gated register into a
free one then needed over a nanosecond of hold delay, which the repair could not place.
Left out of the balancing, every sink hangs on one tree, the delay buffers go, and the
gated branches come later than the free ones instead. The remaining setup misses at global
route are ``scan_en`` into scan-enable pins in the flow mode, and the hold misses are a
few scan paths.

Before and after
----------------

==================================  ==============  ==============
figure                              strip-cts-02    strip-cts-03
==================================  ==============  ==============
median register clock arrival       3.757 ns        2.719 ns
register clock arrival spread       3.51 to 4.39    2.28 to 4.67
hold WNS at global route            -0.416 ns       -0.06 ns
setup WNS at global route           not read        -0.08 ns
==================================  ==============  ==============

The gated branches still arrive up to 2 ns after the free ones, which costs hold buffers and
clock power. Moving each gate's clock pin up its branch, as is done for the banks, would
balance them; it has not been tried.
