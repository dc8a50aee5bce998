checks-04: the project's own checks and gate-level runs on the top of top-eco-07
===============================================================================

What was run
------------

At commit f2d84de's databases (runs/top-eco-07 with the strip of runs/strip-close-01), after
that top's recorded sign-off run (whose ``ir`` current files, netlists and SPEF the checks
read): ``make check-current``, ``make check-trunk``, ``make check-handoff``, ``make
tap-currents``, ``make check-flat``, ``make gatesim`` and ``make gatesim-selftest``, the scripts
as at commit 6a5627c.

Results
-------

::

    PASS: current density strip: worst 77.1% of the limit (VDD Metal1)
    FAIL: current density top: worst 101.3% of the limit (VDD Metal1)
       VDD  Metal1  worst 0.3545 mA/um  limit 0.3500 (101.3%, 70.9% of derated)  OVER  (453.13, 2876.58) to (453.39, 2876.58), 0.44 um wide
       VSS  Metal1  worst 0.2631 mA/um  limit 0.3500 ( 75.2%, 52.6% of derated)  ok    (4642.88, 2139.48) to (4643.14, 2139.48), 0.44 um wide
    PASS: tap currents: worst tap at 71.1% of its layer's bar across its width
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles, limit 4, 408 paths
    == flat timing: slow   flat      -0.110       -0.297        4      0.102        0.000        0       -0.110        4        0.102        0
    == flat timing: slow   top       -0.110       -0.297        4      0.162        0.000        0       -0.110        4        0.162        0
    == flat timing: fast   flat       3.780        0.000        0      0.049        0.000        0        4.900        0        0.049        0
    == flat timing: fast   top        3.749        0.000        0      0.105        0.000        0        4.919        0        0.105        0
    == flat timing: typ    flat       2.674        0.000        0      0.087        0.000        0        3.142        0        0.087        0
    == flat timing: typ    top        2.815        0.000        0      0.168        0.000        0        3.191        0        0.168        0
    FAIL: flat timing (slow: flat setup slack between registers -0.110 ns)
    gatesim: scan strip     pass    51 s
    gatesim: scan top       pass   120 s
    gatesim: mbist          pass   155 s
    gatesim: xcheck strip   pass    22 s
    gatesim: xcheck top     pass    93 s
    GATESIM PASS: 5 checks
    selftest: 11 expectations met, 0 missed   (a cut scan chain fails and is found; a stuck bit
                                              planted in one macro fails MBIST in that macro alone)

(Columns of the flat-timing lines: setup WNS, TNS and failing endpoints, hold WNS, TNS and
failing endpoints, then the same between registers.)

Reading
-------

- The VSS Metal1 rail under the sun tables (98.4% of the bar on runs/top-eco-06) is down to
  75.2% with its via stacks; the VDD rail at the north-west tap is unchanged at 101.3% (cause
  in runs/top-eco-06; pending row ``scd-current-density``).
- Flat timing fails only on the top's own setup miss (pending row ``scd:slack:setup/*``).
- Every gate-level run passes on the final netlists of both levels.
