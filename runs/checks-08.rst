checks-08: the project's own checks and gate-level runs on release 1.2
======================================================================

What was run
------------

On the databases of runs/strip-eco2-01 and runs/top-eco2-01, after both levels' recorded
sign-off runs at commit dd57f30 (whose current files, netlists and SPEF the checks read), with
the scripts of commit c721771: ``make checks-eco2`` (current density of both levels, clock
trunk, hand-off depth on the patched RTL, flat timing at every corner; 7 min),
``make tap-currents-eco2``, ``make gatesim-eco2`` (chain lengths traced from each 1.2 netlist
and held to the 1.1 lengths, MBIST and TAP expecting IDCODE 0x25CD_0001 and ``ID``
0x5CD0_0204; 9 min), ``make gatesim-selftest-eco2`` (8 min) and
``make check-strict-antenna-eco2`` on the 1.2 top's GDS (27 min). Also run, on the 1.1
databases: ``make gatesim-selftest-eco1`` (8 min, with the gate-level benches as they were
before the identification plusargs were added).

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
    scan_chains: lengths expected from the trace, chain 32 given as 710, chain 33 given as 702,
      chain 34 given as 702, chain 35 given as 240: 0=912 1=912 2=914 3=920 4=926 5=917 6=914 7=909 ...
    SCAN PASS: 36 chains, 37326 bits checked
    MBIST PASS: IDCODE, BYPASS, trst_n and the memory test of all 18 macros over the TAP
    GATESIM MBIST PASS
    GATESIM XCHECK strip PASS
    GATESIM XCHECK top PASS
    GATESIM PASS: 5 checks
    selftest: 14 expectations met, 0 missed          (gatesim-selftest-eco2)
    STRICT ANTENNA PASS: 4 gates marked, worst ratio 200.90 (at most 220)
    selftest: 14 expectations met, 0 missed          (gatesim-selftest-eco1, 1.1 databases)

The clock trunk check is the test of design review M2 at the top: the patch routed no net of
the trunk again.

Against release 1.1
-------------------

======================================  =================  =================
Figure                                  1.1 (checks-07)    1.2
======================================  =================  =================
Current density, strip (of the bar)     77.3%              77.3%
Current density, top (of the bar)       88.3%              88.3%
Worst tap (of the bar)                  73.0%              73.0%
Flat setup, slow, inside a strip        +0.043 ns          +0.043 ns
Flat hold, fast                         +0.049 ns          +0.049 ns
Top through the strip views, setup      +0.251 ns          +0.251 ns
Stricter antenna deck, worst gate       200.90             200.90
Chains (flops)                          as 1.2             912, 912, 914, 920, 926, 917,
                                                           914, 909; 710, 702, 702, 240
======================================  =================  =================

Bad inputs
----------

- The 1.2 gate-level targets pointed at the 1.1 databases: ``make gatesim-mbist-eco2`` fails
  (``FAIL: after the TAP reset: IDCODE read 0x15cd0001, expected 0x25cd0001`` and ``FAIL: ID
  reads 0x5cd00104, expected 0x5cd002 in bits 31 to 8``), while the scan, four-state, current
  density, flat timing, tap and stricter antenna checks pass there, as they should.
- The 1.2 bench on the 1.1 RTL (the eco1 copy with the 1.2 model and bench): every run fails on
  the ``ID`` value, the TAP runs on the IDCODE, the saturation run with ``saturated pixel on a
  shadowed post has class d, expected 5`` (1,485 failures), and the reads behind a waiting
  response on the 1.1 ``ID``. Copies of the 1.2 RTL with each wrong gate of design review M4:
  the ``ID`` gate after the load enable and ``rdata[9:8]`` loaded every cycle fail the waiting
  response's check; bit 29 held through Shift-DR fails (``IDCODE read 0xe5cd0001``); bit 29
  tied high on every Capture-DR passes the bench, since BYPASS and MBIST shift that bit out
  before it reaches ``tdo``, so only the top's equivalence check covers that case.
- ``scripts/def_nets_diff.py`` on the routing session's own database, which had dropped the
  held nets' wires: ``53330 nets, 4 changed, 53328 differences besides the changed nets' new
  wires``, exit 1. ``scripts/def_nets_diff_test.sh`` (in ``make test``) fails it on a moved
  neighbour and on an unrouted changed net.

The cause of the 1.1 strip stage's ``write_sdc`` error
------------------------------------------------------

The OpenSTA interpreter that runs a stage's script reads it piece by piece while it runs. A
script rewritten in place during a run (same file, longer text) is read on from the old
position. With 13 bytes more before the stage's last line, the read after ``write_sdc`` returns
``/5_route.sdc``, which Tcl runs as a command: the error of the 1.1 stage. Reproduced on the 1.1
strip database by a ten-line copy of the stage's end through the same ``make run``: with no
edit and with a new file written beside it (an editor's save), ``write_sdc`` passes; with 13
bytes added to a comment in place while the session waits, it stops with ``invalid command
name "/5_route.sdc"``. Checked as well: no procedure that the stage sources redefines a command
or global that ``write_sdc`` uses, and ``write_sdc`` after the stage's routing, extraction and
reports passed four times in one session. The 1.2 stages write their constraints
(``orfs_write_sdc`` in ``flow/common/metal_close.tcl``); no stage script was edited while the
1.2 stages of runs/strip-eco2-01 and runs/top-eco2-01 ran.
