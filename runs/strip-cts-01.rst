strip-cts-01: the strip's first clock tree
==========================================

What was run
------------

``make strip-cts`` on commit 012dfbd, from the placement of strip-place-07, with buffers
100 um apart (``CTS_BUF_DISTANCE``), clusters of 8 and the repair in the project's
post-tree script. It was stopped once global routing had started, because the tree was far
deeper than the strip needs.

Report lines
------------

::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3770
    [INFO CTS-0102]  Path depth 18 - 19
    regs 7292 min 4.370 p10 4.529 median 4.684 p90 4.831 max 5.302  (ns, slow corner)
    banks 4.658 4.782 4.482 4.798                                  (ns)
    worst slack max 0.23    worst slack min 0.05
    u_ring/g_bank[3].u_sram/rdata[46]$_DFF_P_/D   slack 0.23

The arrival figures come from a session that read ``4_cts.odb`` with the slow Liberty, the
strip's functional constraints, propagated clocks and placement parasitics.

Diagnosis
---------

The clock enters at the strip's west edge and its registers spread over 4.4 mm. With a
buffer every 100 um the tree was 18 to 19 stages deep, and the registers saw 4.7 ns of
insertion delay at the slow corner. The top would have to delay its own registers as much
to meet the strips at their ports. The banks sat at the registers' latency, not ahead of
them as the clock structure of the specification asks, and the worst path was a bank's
read data into its wrapper register.

Fix
---

Buffers 300 um apart, and a step after the tree that moves each bank's clock pin up its
branch to about 0.5 ns before its wrapper's registers (strip-cts-02).
