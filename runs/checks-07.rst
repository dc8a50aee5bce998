checks-07: the project's own checks and gate-level runs on release 1.1
======================================================================

What was run
------------

On the databases of runs/strip-eco1-01 and runs/top-eco1-01, after both levels' recorded
sign-off runs at commit 2618426 (whose current files, netlists and SPEF the checks read):
``make checks-eco1`` (current density of both levels, clock trunk, hand-off depth on the
patched RTL, flat timing at every corner), ``make tap-currents-eco1``, ``make gatesim-eco1``
(chain lengths traced from each 1.1 netlist) and ``make check-strict-antenna-eco1`` on the
1.1 top's GDS. The scripts are those of commit 2618426. ``make gatesim-selftest-eco1`` was not
run; the selftest ran on the 1.0 databases through the same targets (11 of 11, and 14 of 14
with the traced chain lengths) when the 1.1 targets were written.

Results
-------

::

    PASS: current density strip: worst 77.3% of the limit (VDD Metal1)
    PASS: current density top: worst 88.3% of the limit (VDD Metal1)
       VDD  Metal1  worst 0.3091 mA/um  limit 0.3500 ( 88.3%, 61.8% of derated)  ok  (612.59, 2899.26) to (614.41, 2899.26), 0.44 um wide
       VSS  Metal1  worst 0.2640 mA/um  limit 0.3500 ( 75.4%, 52.8% of derated)  ok  (4642.88, 2139.48) to (4643.14, 2139.48), 0.44 um wide
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles (u_strip0/hs_max_out[0] to u_strip1/hn_max_in[0]: 1 + 0 + 1), limit 4, 408 paths
    == flat timing: slow   flat       0.043        0.000        0      0.102        0.000        0        0.043        0        0.102        0
    == flat timing: slow   top        0.251        0.000        0      0.236        0.000        0        0.251        0        0.236        0
    == flat timing: fast   flat       3.742        0.000        0      0.049        0.000        0        4.893        0        0.049        0
    == flat timing: fast   top        3.722        0.000        0      0.095        0.000        0        4.900        0        0.095        0
    == flat timing: typ    flat       2.707        0.000        0      0.088        0.000        0        3.128        0        0.088        0
    == flat timing: typ    top        2.836        0.000        0      0.167        0.000        0        3.272        0        0.167        0
    PASS: flat timing: setup and hold between registers met flat at every corner
    PASS: tap currents: worst tap at 73.0% of its layer's bar across its width
    scan_chains: lengths expected from the trace: 0=912 1=912 2=914 3=920 4=926 5=917 6=914 7=909
    SCAN PASS: 36 chains, 37326 bits checked
    GATESIM SCAN strip PASS
    GATESIM SCAN top PASS
    GATESIM MBIST PASS
    GATESIM XCHECK strip PASS
    GATESIM PASS: 5 checks
    STRICT ANTENNA PASS: 4 gates marked, worst ratio 200.90 (at most 220)

The strip's VSS Metal1 reads 63.7% of the bar (44.6% of the derated limit), the 1.0 strip
62.5%. The top's chains are 710, 702, 702 and 240 flops long, the strips' as in
runs/strip-eco1-01.

Against release 1.0
-------------------

======================================  =================  =================
Figure                                  1.0 (checks-06)    1.1
======================================  =================  =================
Current density, strip (of the bar)     77.1%              77.3%
Current density, top (of the bar)       88.1%              88.3%
Worst tap (of the bar)                  72.8%              73.0%
Flat setup, slow, inside a strip        +0.069 ns          +0.043 ns
Flat hold, fast                         +0.049 ns          +0.049 ns
Top through the strip views, setup      +0.256 ns          +0.251 ns
Stricter antenna deck, worst gate       344.09             200.90
======================================  =================  =================

The stricter deck is a project check (``scripts/strict_antennas.sh``), since the sign-off's
antenna check reads each strip through its abstract. On the 1.0 top's GDS (``make
check-strict-antenna``, 1,540 s) it fails, which is its run on a bad input::

    gate 1: ratio 344.09 cumulative Metal1 to Metal4, first over the limit on Metal3, 2 gate polygons, FAIL (over 220)
    STRICT ANTENNA FAIL: 1 of 5 gates fail, worst ratio 344.09

On the top of the first 1.1 run, whose strip had diodes on every input but ``clk`` (410), it
passed with the same four gates as below.

The flat setup path is the same in both, from ``u_illum/sun_q[17]`` to
``u_illum/dot1_y_low_q[17]`` inside strip 0, the first dot-product stage's multiplier. In 1.1
its gates switch 2 to 9 ps slower each (``_12849_`` by 9 ps), beside the saturated bit's new
repeaters and stage flop in that stage, and the path is 26 ps slower. It is not a port path,
so the strip's own sign-off, whose worst path is an input against its budget, does not show
it. The stricter deck's gate at 344.09, inside strip 0 behind a west input pin, is gone with
the input diodes; the four gates left stand under the 220 that the sign-off's closing notes
allow, as in 1.0, and the deck took 1,521 s.
