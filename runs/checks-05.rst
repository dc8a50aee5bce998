checks-05: the project's own checks and gate-level runs on the top of top-eco-08
===============================================================================

What was run
------------

On the databases of runs/top-eco-08, pass b (commit 2105521), with the strip of
runs/strip-close-01, after that top's recorded sign-off run (whose ``ir`` current files,
netlists and SPEF the checks read): ``make checks`` (current density of both levels, clock
trunk, hand-off depth, flat timing), ``make tap-currents``, ``make gatesim`` and ``make
gatesim-selftest``, the scripts as at commit 2105521.

Results
-------

::

    PASS: current density strip: worst 77.1% of the limit (VDD Metal1)
    PASS: current density top: worst 88.1% of the limit (VDD Metal1)
       VDD  Metal1  worst 0.3082 mA/um  limit 0.3500 ( 88.1%, 61.6% of derated)  ok  (612.59, 2899.26) to (614.41, 2899.26), 0.44 um wide
       VSS  Metal1  worst 0.2637 mA/um  limit 0.3500 ( 75.3%, 52.7% of derated)  ok  (4642.88, 2139.48) to (4643.14, 2139.48), 0.44 um wide
    PASS: tap currents: worst tap at 72.8% of its layer's bar across its width
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles, limit 4, 408 paths
    == flat timing: slow   flat       0.069        0.000        0      0.102        0.000        0        0.069        0        0.102        0
    == flat timing: slow   top        0.256        0.000        0      0.232        0.000        0        0.256        0        0.232        0
    == flat timing: fast   flat       3.735        0.000        0      0.049        0.000        0        4.899        0        0.049        0
    == flat timing: fast   top        3.721        0.000        0      0.092        0.000        0        4.899        0        0.092        0
    == flat timing: typ    flat       2.687        0.000        0      0.087        0.000        0        3.142        0        0.087        0
    == flat timing: typ    top        2.809        0.000        0      0.163        0.000        0        3.270        0        0.163        0
    PASS: flat timing: setup and hold between registers met flat at every corner
    gatesim: scan strip     pass    51 s
    gatesim: scan top       pass   144 s
    gatesim: mbist          pass   135 s
    gatesim: xcheck strip   pass    14 s
    gatesim: xcheck top     pass    88 s
    GATESIM PASS: 5 checks

(Columns of the flat-timing lines: setup WNS, TNS and failing endpoints, hold WNS, TNS and
failing endpoints, then the same between registers.)

Reading
-------

- The VDD Metal1 rail at the north-west tap, 101.3% of the bar on runs/top-eco-07, reads
  88.1% with the grid's tap stems and the band's strap stopped under the north taps; the
  worst VDD segment is now at (612.59, 2899.26), beside the same tap. The static solve of
  runs/top-eco-06's grid with these changes had read 86.8%.
- Flat timing meets at every corner. The slow corner's worst flat setup (+0.069 ns) is a path
  inside strip 0 (u_strip0/u_illum), which the strip's views leave out by design; the worst
  that the block sees through the views is its own (+0.256 ns, a sun-table read). The flat
  hold figures equal the strip's own worst hold in its sign-off.
- Every gate-level run passes on the final netlists of both levels.
- ``make gatesim-selftest`` on the same netlists: 11 expectations met, 0 missed (a cut scan
  chain fails and is found, crossed chains are found, a stuck bit planted in one macro fails
  MBIST in that macro alone, an unknown reset fails the four-state check).
