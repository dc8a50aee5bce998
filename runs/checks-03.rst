checks-03: the project's own checks and gate-level runs on the strip of strip-close-01 and the top of top-eco-06
===============================================================================================================

What was run
------------

At commit e74e24a, after the whole sign-off runs of both levels (their ``ir`` current files and
exported netlists and SPEF are what the checks read): ``make check-current``, ``make
check-trunk``, ``make check-handoff``, ``make check-flat``, ``make gatesim`` and ``make
tap-currents``; ``make check-current-strip``, ``make gatesim-scan-strip`` and ``make
gatesim-xcheck-strip`` had run on the strip alone at commit 59a7385.

Results
-------

::

    PASS: current density strip: worst 77.1% of the limit (VDD Metal1)
    FAIL: current density top: worst 101.2% of the limit (VDD Metal1)
       VDD  Metal1  worst 0.3543 mA/um  limit 0.3500 (101.2%, 70.9% of derated)  OVER  (453.13, 2876.58) to (453.39, 2876.58), 0.44 um wide
       VSS  Metal1  worst 0.3443 mA/um  limit 0.3500 ( 98.4%, 68.9% of derated)  ok    (2981.21, 2706.48) to (2981.47, 2706.48), 0.44 um wide
       VDD  TopMetal1 of scd_strip pins worst 1.7925 mA/um (34.1%, 23.9% of derated)
    PASS: tap currents: worst tap at 71.1% of its layer's bar across its width
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles (u_strip0/hs_max_out[0] to u_strip1/hn_max_in[0]: 1 + 0 + 1), limit 4, 408 paths
    == flat timing: corner view   setup WNS    setup TNS  failing   hold WNS     hold TNS  failing    reg setup  failing     reg hold  failing
    == flat timing: slow   flat      -0.040       -0.096        4      0.102        0.000        0       -0.040        4        0.102        0
    == flat timing: slow   top       -0.040       -0.096        4      0.191        0.000        0       -0.040        4        0.191        0
    == flat timing: fast   flat       3.766        0.000        0      0.049        0.000        0        4.900        0        0.049        0
    == flat timing: fast   top        3.749        0.000        0      0.050        0.000        0        4.921        0        0.050        0
    == flat timing: typ    flat       2.754        0.000        0      0.087        0.000        0        3.142        0        0.087        0
    == flat timing: typ    top        2.883        0.000        0      0.119        0.000        0        3.214        0        0.119        0
    FAIL: flat timing: 1 problems   (slow: flat setup slack between registers -0.040 ns)
    gatesim: scan strip     pass    77 s   (8 chains of 912 and fewer, 7,292 scan flops)
    gatesim: scan top       pass   163 s
    gatesim: mbist          pass   239 s   IDCODE 0x15cd0001, BYPASS, trst_n and the memory test of all 18 macros over the TAP
    gatesim: xcheck strip   pass    25 s
    gatesim: xcheck top     pass   120 s
    GATESIM PASS: 5 checks

Reading
-------

- Current density: the strip passes as on runs/strip-eco-03 (same grid). The top fails on
  two Metal1 rails in the north band; it read 68.6% on runs/top-eco-03, when the top's run
  counted each strip at 42.06 mW instead of its measured 95.18 mW. Pending row
  ``scd-current-density``.
- Flat timing: the only miss is the top's own sun-table read (pending row
  ``scd:slack:setup/*``). At every corner the flat hold figure is the strip's own worst hold;
  the comparison with the views is in the integration notes, section Distance from flat
  timing.
- Gate-level: every simulation passes on the final netlists of both levels, including the
  top's, which stopped at its first clock edge on runs/top-eco-03 before the strip's reset
  mark.
