checks-06: the project's own checks and gate-level runs on the top of top-close-01
=================================================================================

What was run
------------

On the databases of runs/top-close-01 (the top after its closing round) with the strip of
runs/strip-close-01, after both levels' recorded sign-off runs at commit a91480c (whose ``ir``
current files, netlists and SPEF the checks read): ``make checks`` (current density of both
levels, clock trunk, hand-off depth, flat timing), ``make tap-currents``, ``make gatesim`` and
``make gatesim-selftest``, the scripts as at commit a91480c.

Results
-------

::

    PASS: current density strip: worst 77.1% of the limit (VDD Metal1)
    PASS: current density top: worst 88.1% of the limit (VDD Metal1)
       VDD  Metal1  worst 0.3082 mA/um  limit 0.3500 ( 88.1%, 61.6% of derated)  ok  (612.59, 2899.26) to (614.41, 2899.26), 0.44 um wide
       VSS  Metal1  worst 0.2637 mA/um  limit 0.3500 ( 75.3%, 52.7% of derated)  ok  (4642.88, 2139.48) to (4643.14, 2139.48), 0.44 um wide
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles (u_strip0/hs_max_out[0] to u_strip1/hn_max_in[0]: 1 + 0 + 1), limit 4, 408 paths
    == flat timing: slow   flat       0.069        0.000        0      0.102        0.000        0        0.069        0        0.102        0
    == flat timing: slow   top        0.256        0.000        0      0.230        0.000        0        0.256        0        0.230        0
    == flat timing: fast   flat       3.735        0.000        0      0.049        0.000        0        4.897        0        0.049        0
    == flat timing: fast   top        3.721        0.000        0      0.092        0.000        0        4.897        0        0.092        0
    == flat timing: typ    flat       2.687        0.000        0      0.087        0.000        0        3.142        0        0.087        0
    == flat timing: typ    top        2.809        0.000        0      0.163        0.000        0        3.267        0        0.163        0
    PASS: flat timing: setup and hold between registers met flat at every corner
    PASS: tap currents: worst tap at 72.8% of its layer's bar across its width
       VDD  tap 4 TopMetal2 ( 1411.94,    26.50)  24 um    78.25 mA  x1.25:   97.81 mA   4.075 mA/um  ( 72.8% of 5.60)
       VSS  tap 2 TopMetal2 ( 3287.24,  2944.58)  24 um    74.57 mA  x1.25:   93.21 mA   3.884 mA/um  ( 69.4% of 5.60)
    gatesim: scan strip     pass    44 s
    gatesim: scan top       pass   113 s
    gatesim: mbist          pass   119 s
    gatesim: xcheck strip   pass    12 s
    gatesim: xcheck top     pass    74 s
    GATESIM PASS: 5 checks
    selftest: 11 expectations met, 0 missed

(Columns of the flat-timing lines: setup WNS, TNS and failing endpoints, hold WNS, TNS and
failing endpoints, then the same between registers.)

Reading
-------

- Every figure equals runs/checks-05's on pass b of runs/top-eco-08, within 3 ps of timing: the
  closing round changed 16 nets in the top's logic and none of the grid.
- Flat timing meets at every corner. The slow corner's worst flat setup (+0.069 ns) is a path
  inside strip 0, which the strip's views leave out by design; the worst that the block sees
  through the views is its own (+0.256 ns, a sun-table read). The flat hold figures equal the
  strip's own worst hold in its sign-off.
- Every gate-level run passes on the final netlists of both levels, and the self-test's
  broken inputs (a cut scan chain, crossed chains, a stuck bit planted in one macro, an unknown
  reset) each fail as expected.
