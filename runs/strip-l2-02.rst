strip-l2-02: the release 2.0 strip from its route to its views and sign-off
===========================================================================

What was run
------------

``make l2-strip-route`` and then ``make l2-strip-views`` in the main checkout at commit
5881da4, on the placement and clock tree of strip-l2-01 (their stages kept: inputs unchanged).
The route, the closing ECO and the closing round ran at eight threads (their settings); the
final stage and the views at four. Beside them ran the 1.0 rebuild (``make views`` at
nice 10, four threads) and, for a while, a local CI in a fresh clone.

Route (try 7)
-------------

The route stage's inputs had changed since try 6 of strip-l2-01 (the thread count and the
scan repair file, whose new procedure ``pad_scan_hold_on_placement`` the stage does not call),
so it ran again from the clock tree's database: 8,982 s in all.

- Global route and its repairs (5,081 s): the same figures as try 6. The resizer's hold repair
  on the functional endpoints: 704 endpoints, 66 hold buffers, +0.051 ns; setup after it
  +0.007 ns. The scan hops were padded on the global route's parasitics: 666 delay cells in two
  rounds (584, 82), the repair and the padding together 4,693 s. No overflow on any layer
  (Metal2 40%, Metal3 52% used).
- Detailed route (1,334 s on eight threads, against 35 minutes on four in try 6), holding other
  nets' Metal2 off 75 spare output pins: 19,159, 3,315, 2,636, 44, 13, 2, 2 and 0 violations.
- The flow's antenna repair: 13 nets, 20 diodes in its first round; then four rounds with one
  net each, a diode each time, each round a detailed route of 7 to 8 minutes; the last check
  found 0 nets.
- The final stage's report (the flow's mode, ``scan_en`` free): worst setup -0.89 ns from
  ``scan_en`` into a row copy entry's clock gate, which every sign-off mode holds constant; the
  worst path between registers +0.10 ns. 126 slew misses, on the row copy's gate enables.

Closing ECO
-----------

``flow/l2/strip_eco.tcl`` (the 1.0 ECO with the scan hops padded after each hold repair and the
spare outputs held during its routes), 3,371 s. Before it, on the flow's extraction: setup
-0.64 ns, hold -0.07 ns; 25 clock pins over 0.150 ns of slew at the slow corner; port
registers within -0.633 ns of the mean 2.546 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Round
     - Changes
     - After the round's route and extraction
   * - 1
     - 2 port registers moved up their branch; 39 buffers and 28 resized cells for slew; 30
       hold buffers; 102 scan delay cells; 328 nets routed again (0 violations), antenna
       repair on 4 nets and then 1
     - 30 slew misses, setup -0.127 ns, hold -0.079 ns, 0 antenna nets
   * - 2
     - 7 buffers and 7 resized cells; 28 hold buffers; 42 scan delay cells; 76 nets routed
       again, antenna repair on 1 net
     - 6 slew misses (0.81 ns against 0.80 on row copy gate enables), setup -0.131 ns, hold
       +0.030 ns
   * - 3
     - 2 resized cells, 1 scan delay cell; setup repair: 2 buffers removed (-0.029 to +0.040 ns
       at ``cfg_thresh_q[40]``)
     - setup +0.04 ns, hold +0.03 ns, no slew, capacitance or fanout miss

The ECO's reads of the flow's and its own extraction warn that the net
``clone_1_u_illum/u_thresh_gate/u_gate`` (a cloned clock gate's output) is not found, so that
net's wires are not in the ECO's timing. Sign-off extracts the layout itself.

Closing round
-------------

``flow/l2/strip_close.tcl`` (the 1.0 round on each corner's own extraction, with the scan hops
padded and the spare outputs held), 1,150 s. It took 3 row copy entries' clock gates up their
branch and, in its first round, resized 7 cells for setup, added 71 hold buffers and 18 scan
delay cells; its second round changed nothing that moved its figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Point
     - Setup (ns)
     - Hold (ns)
     - Worst setup endpoint in the round's own timing
   * - before the round
     - -0.242
     - -0.038
     - ``u_illum/dot1_x_high_q[17]``, then ``dem_ready`` at -0.21
   * - after round 1
     - -0.212
     - -0.010
     - ``dem_ready`` (output port)
   * - after round 2
     - -0.212
     - -0.010
     - ``dem_ready``

Sign-off of the round's result (not recorded)
---------------------------------------------

``signoff run signoff/scd_strip_l2.toml -j 4 --out build/signoff/scd_strip_l2.pre``, on the
final stage of the round's result with its views copied to ``build/l2/views`` and
``views_l2/``: SIGNOFF FAIL, 29 passed, failed ``slack`` and ``record`` (no row yet, since the
run was not recorded). The one miss::

    fail setup/func/slow_1p08V_125C: -0.034718 ns (at least 0), cfg_thresh[7] to cfg_thresh_q[7]$_DFF_P_/D; 1 of 14263 endpoints miss, by 0.03472 ns in all
    fail setup/mbist/slow_1p08V_125C: -0.034718 ns (at least 0), cfg_thresh[7] to cfg_thresh_q[7]$_DFF_P_/D; 1 of 14262 endpoints miss, by 0.03472 ns in all

Its figures: ``power_mw=57.123`` (goal at most 77; 1.2: 95.52), ``setup_slack_ns=-0.034718``,
``hold_slack_ns=0.050917``, ``synth_cells=33506``, ``cell_area_um2=8.9318e+05``,
``wire_length_um=4.0511e+06``; static drop 1.07 mV (0.09%) on VDD at ``clkbuf_7_16_0_clk``
and 0.866 mV (0.07%) on VSS at ``clkbuf_7_9_0_clk``. Sign-off passed ``dem_ready`` at
+0.022 ns, where the round had read -0.21 ns.

The cause of the difference: the port budgets count from a reference register, the one whose
clock arrival is nearest the mean (``at_mean_arrival`` in the constraints). The round reads the
constraints before its extraction, so it chose that register on unextracted wires. Sign-off's
reference, ``u_classify/limit_q[2]`` at 2.752 ns at the slow corner, came 0.09 ns after the
round's mean (2.665 ns). An input budget then ends 0.09 ns earlier at sign-off and an output
budget 0.09 ns later.

Last fixes
----------

A new stage, ``make l2-strip-fix`` (``flow/l2/strip_fix.tcl``), between the closing round and
the final stage. It reads the constraints after each corner's own extraction, as sign-off does;
its first timing equalled sign-off's (setup -0.035 ns at ``cfg_thresh_q[7]``, hold +0.051 ns).
Then, at a margin of 0.05 ns:

- ``dem_ready`` (+0.022 ns): its register stands at its pin, but the register's output net
  also feeds a scan hop and a load in the bank row about 1 mm away, and the flow's repair had
  put the pin behind three ``sg13g2_buf_16`` whose nets carry those wires (0.25 and 0.38 pF).
  The buffer that drives the pin is now fed from the register's net, past the three; one buffer
  that then drove nothing was removed.
- the resizer's setup repair sized up one cell on the ``cfg_thresh[7]`` path: -0.035 to
  +0.052 ns on the changed cells' estimated wires.
- the changed cells legalized with every other cell locked, the changed nets routed alone with
  the spare outputs held, one antenna net repaired.

The first version of the stage, before the constraints were read after the extraction, made
only the ``dem_ready`` change; it was run once and replaced.

Its run: 1,044 s (two extractions, two detailed routes of the changed nets, 0 violations
after each, 0 antenna nets at the end). Then ``make l2-strip-views`` ran the final stage
(275 s) and wrote the views (107 s); they were copied to ``build/l2/views`` and committed in
``views_l2/`` (the ``[[rebuilt]]`` entries of both 2.0 configurations hold them).

Sign-off
--------

``signoff run signoff/scd_strip_l2.toml --record -j 8`` at commit a1c6b1d, 1,300 s or so, the
row in ``signoff.csv``::

    SIGNOFF PASS scd_strip_l2: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... synth_cells=33506 die_area_um2=2.7656e+06 core_area_um2=2.7262e+06 cell_area_um2=8.9315e+05
      wire_length_um=4.0508e+06 power_mw=57.125 period_ns=8.333 setup_slack_ns=0.052328 hold_slack_ns=0.050917
      timed_endpoints=43124 exceptions=3 excepted_endpoints=0

.. list-table:: Against release 1.2's strip (runs/strip-eco2-01)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0
     - 1.2
   * - Setup, slow (ns)
     - +0.0523
     - +0.0104
   * - Hold, fast (ns)
     - +0.0509
     - +0.0493
   * - Worst slew, slow (ns, limit 0.8)
     - 0.736 (``u_illum/_15754_/A2``)
     - not compared here
   * - Port skew, slow (ns, limit 0.5)
     - 0.368 (``u_illum/u_copy/g_entry[47].entry_q[11]``)
     - 0.425
   * - Power at the workload (mW, goal at most 77)
     - 57.13
     - 95.52
   * - Static drop (VDD, VSS)
     - 1.07 mV (0.089%) at ``clkbuf_7_16_0_clk``; 0.866 mV (0.072%) at ``clkbuf_7_9_0_clk``
     - 0.0733% worst
   * - Cells placed, cell area
     - 50,077; 0.893 mm2 (54.8% of the core)
     - as runs/strip-eco2-01
   * - Mutants (with the 2.0 extra benches)
     - 29 of 30, 16 of 20
     - 28 of 30, 16 of 20

Setup, hold and port skew have more margin than 1.2's. The worst slew was not compared with
1.2's here.

Current density (``make check-current-strip-l2`` on this sign-off's IR files)::

    VDD  Metal1  worst 0.3125 mA/um  limit 0.3500 ( 89.3%, 62.5% of derated)  (945.56, 400.68) to (945.82, 400.68), 0.44 um wide
    VSS  Metal1  worst 0.1986 mA/um  limit 0.3500 ( 56.7%, 39.7% of derated)
    PASS: current density strip: worst 89.3% of the limit (VDD Metal1)

The check passes (under 70% of the derated limit, the bar), but 62.5% of the derated limit is
89.3% of the bar, over the 2.0 goal of 80% and over 1.2's 77.3%. The segment is a VDD rail
shared by two ``sg13g2_buf_16`` of the clock tree stacked in adjacent rows at x = 946.08 um
(``clkbuf_7_32_0_clk`` and ``clkbuf_7_33_0_clk``), with a gated branch's ``sg13g2_buf_16``
12 um to the west and a leaf buffer 19 um to the east. No attempt at this goal has been made on
the strip yet; a fix belongs to the clock tree's placement (the strip's grid stays 1.0's).

Checks on the signed-off strip
------------------------------

- Spare outputs (``scripts/spare_access.tcl`` on ``close/6_final.odb``, the strip half of
  ``make check-spare-access-l2``)::

      spare access: 0 of 75 spare output pins under a net of the gate's own inputs
      PASS: spare access: 75 spare output pins, none under another net's Metal1, Via1 or Metal2 than its own inputs' nets

- Scan (``make gatesim-scan-strip-l2``): the trace finds 6,949 scan flops on 8 chains, 869 in
  chains 0 to 6 and 866 in chain 7, as expected, and every chain shifts its bits out in order
  (``GATESIM SCAN strip PASS``).

- Four-state reset check (``make gatesim-xcheck-strip-l2``, Icarus): ``XCHECK PASS``,
  ``GATESIM XCHECK strip PASS``.

The miss stands in ``tb/pending`` (row l2-strip-current-density).

Picture of the signed-off strip (``make l2-route-pictures``): ``scd_strip_l2_final.png``; the
banks along the north edge, the row copy, corrector, lanes and classifier below and east.

Not yet run on this strip: the other gate-level checks of ``make gatesim-l2`` and
``make checks-l2``, which need the top; the top on these views had passed its detailed route
and started its ECO when this work stopped.
