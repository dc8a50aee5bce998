strip-cts-02: a shallower tree with the banks clocked ahead
===========================================================

What was run
------------

``make strip-cts`` on commit 9fc2dd0, from the placement of strip-place-07: buffers 300 um
apart, and ``flow/scd_strip/post_cts.tcl`` moving each bank's ``A_CLK`` before the setup
and hold repair at the slow and fast corners.

Report lines
------------

::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3770
    [INFO CTS-0102]  Path depth 8 - 9
    Bank u_ring/g_bank[0].u_sram/u_macro: registers 3.735 ns, clock pin 3.860 ns, moved to u_ring/delaynet_55_clk at 3.283 ns
    Bank u_ring/g_bank[1].u_sram/u_macro: registers 3.797 ns, clock pin 3.882 ns, moved to u_ring/delaynet_55_clk at 3.284 ns
    Bank u_ring/g_bank[2].u_sram/u_macro: registers 3.878 ns, clock pin 3.686 ns, moved to u_ring/delaynet_56_clk at 3.386 ns
    Bank u_ring/g_bank[3].u_sram/u_macro: registers 3.746 ns, clock pin 3.806 ns, moved to u_ring/g_bank\[3\].u_sram/delaynet_38_clk at 3.228 ns
    [INFO RSZ-0032] Inserted 1881 hold buffers.
    regs 7292 min 3.509 p10 3.661 median 3.757 p90 3.931 max 4.389  (ns, slow corner)
    worst slack max 0.81    worst slack min 0.06
    clk period_min = 7.53 fmax = 132.88

Diagnosis
---------

Half the stages took a nanosecond off the insertion delay. Most of what remains is the run
from the west-edge pin to the strip's east end and the tree builder's balancing of the gated
branches. With the banks 0.3 to 0.5 ns ahead of their wrappers, the read paths gained the
0.58 ns that the table shows, and the banks' input hold needed fewer delay cells.

Before and after
----------------

====================================  ==============  ==============
figure (slow corner, after repair)    strip-cts-01    strip-cts-02
====================================  ==============  ==============
tree depth, registers                 18 to 19        8 to 9
median register clock arrival         4.684 ns        3.757 ns
bank clock ahead of its registers     -0.24 to +0.23  +0.30 to +0.48
setup WNS                             +0.23 ns        +0.81 ns
hold WNS                              +0.05 ns        +0.06 ns
hold buffers                          2,076           1,881
====================================  ==============  ==============
