strip-eco-02: the strip's closing ECO on extracted wires, signed off
====================================================================

What was run
------------

``make strip-eco strip-eco-final strip-views`` with 8 threads on the routed strip of
runs/strip-route-01 (base variant unchanged), with the ECO of commits 16a0ad6 and 2437e3f
(``flow/scd_strip/eco.tcl`` and ``flow/scd_strip/extract.tcl``), merged into main as b384f85.
The ECO stage took 56 minutes, the final stage 3 and the views under one. Then ``signoff run
signoff/scd_strip.toml -j 6 --record`` (20 minutes), with the strip's four pending rows
removed.

The ECO
-------

Before its repair loop the ECO edits the clock tree and the far inputs: clock leaves that run
over a millimetre to their registers get buf_8 repeaters about every 500 um (10 nets, among
them the write-data branches of banks 1 and 3), five west inputs get a buffer beside the pin,
the early port registers' leaf nets get delay stages and the three latest port registers move
one level up their branch. Then it loops: slew and capacitance repair with margin, hold and
setup repair, legal placement of the new and resized cells only, an incremental route of the
changed nets, antenna repair and route until none is left, and an extraction in a session of
its own (in the ECO's session the extraction dropped the router's patches, which left 9,839
minimum-area misses in a trial of 16a0ad6)::

    Before the ECO: 16 clock pins over 0.150 ns at the slow corner; port registers within -0.527 ns of the mean 2.320 ns
    After the clock edits: 0 clock pins over 0.150 ns at the slow corner; port registers within 0.360 ns of the mean 2.334 ns
    ECO round 1: 2 slew and 0 capacitance misses, setup -0.437 ns, hold -0.003 ns, 0 antenna nets  (20 diodes)
    ECO round 2: 0 slew and 0 capacitance misses, setup 0.154 ns, hold 0.050 ns, 0 antenna nets   (7 diodes)

The round-1 setup miss was scan_en into scan-enable pins, which the flow's constraints leave
free and the functional sign-off mode holds at 0.

Sign-off
--------

::

    SIGNOFF PASS scd_strip: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    PASS  slack        45 of 45 (setup slack 0.959 ns, hold slack 0.036 ns over 45,428 endpoints)
    PASS  clocks       15 of 15
    PASS  electrical   28 of 28
    PASS  antenna      1 of 1
    PASS  routing      6 of 6
    PASS  drc          3 of 3 (the kit's main rules; extra rules left out over 10,000 cells; density not checked)
    PASS  lvs          10 of 10
    PASS  gatesim      12 of 12
    PASS  mutants      2 of 2 (28 of 30, 16 of 20 with the bench of 173e137)

Figures written to ``runs/signoff.csv``: 42.06 mW in the workload window, 926,060 um2 of
cells, 3,605,200 um of wire. The timing view's clock-tree paths at the slow corner are 1.273
to 3.937 ns (1.273 to 3.685 before); the abstract is the same file as before the ECO.

Weaknesses
----------

- The ECO judges setup in the flow's mode, with scan_en free, so it repairs scan-enable paths
  that the functional mode never times.
- About 330 buffers join the clock tree and about 90 repair buffers the logic; the clock power
  was not compared with the ECO of strip-eco-01.
- Cells resized in place keep their wires, and the router cleans them up in the next round.
- The own current-density check is run on this database separately (runs/index.rst).
