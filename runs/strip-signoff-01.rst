strip-signoff-01: whole sign-off of the ECO'd strip, recorded
==============================================================

What was run
------------

``signoff run signoff/scd_strip.toml -j 5 --record`` on the strip of runs/strip-eco-01 (the
databases of commit 060dbcc's ECO; the strip's flow and RTL are unchanged since), with the
configuration of commit 0d720a4: the kit's main DRC rules, the extra rules left out as the
release bars leave them out over 10,000 cells. The run took 29 minutes on 5 cores and wrote
the strip's figures to ``runs/signoff.csv``. A run of the same configuration without
``--record`` ended the same way before it.

Verdict
-------

::

    SIGNOFF FAIL scd_strip (not signed off): 25 passed; failed: record; open: antenna, clocks,
    electrical; not applicable: frozen, rebuilt, levels, goals, faults

The one failed item was the pending row ``scd*:record``, under which nothing failed once the
record was written. With the row narrowed to the top, the same run again (``-j 5 --record``,
commit fe7ecb8's configuration, 28 minutes) ended::

    SIGNOFF OPEN scd_strip (not signed off): 25 passed; open: antenna, clocks, electrical;
    not applicable: frozen, rebuilt, levels, goals, faults, record

with the same figures, written to ``runs/signoff.csv`` in place of the first ones. Every item
that fails is a pending row.

Report lines
------------

::

    PASS  drc          3 of 3 items passed, 1513 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1104 s
    PASS  gatesim      12 of 12 items passed, 1485 s
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed: 28 of 30 caught (1 proved equivalent), 15 of 20 (3)
    OPEN  antenna      3 nets, ratios 329.67, 419.62 and 422.94 against 200 (u_illum/u_copy/g_entry[31], [49], [38])
    OPEN  electrical   slew 36 pins over 0.8 ns at the slow corner, worst u_ring/g_bank[1].u_wdata_gate/u_gate/GATE 1.487 ns
    OPEN  clocks       port skew 0.5484 ns (at most 0.5), 148 of 525 port registers; clock slew 390.59 ps (at most 150) on 14 pins at the typical corner

Figures: 36,035 cells at synthesis, setup slack 0.978 ns, hold slack 0.017 ns over 45,428
endpoints, 40.49 mW in the workload window.

Mutant survivors
----------------

The strip's draw leaves seven survivors that are not yet argued or killed: 5 and 98
(rtl/scd_dem_ring.v, the fill hit and the test write path), 28 (rtl/scd_lane.v, the capture
write enable), 92 (rtl/scd_illum.v, the prefetch arm's reset), 96 and 109
(rtl/scd_horizon.v, the wait counter and the sweep busy) and 111 (rtl/scd_row_copy.v, a row
entry's gate enable). They are listed in the open items.

Next
----

The strip's closing ECO with its slew repair on extracted wires, antenna repair repeated until
clean and port registers brought within the skew budget; then the whole run again.

RTL after freeze
----------------

The top's gate-level run of runs/top-route-01 stops on the DEM ring's bank assertion at the
first clk edge of a two-state start. Commit 0d75ebf made the ring's and the horizon's checks
wait for a reset that the strip has seen, behind ```ifndef SYNTHESIS``, which kept the
synthesized netlist unchanged; this run's first attempt failed the design check on it
(``rtl/tool_switches``: one tool reads other code than another), and commit 0d720a4 took the
RTL back. Any added line changes the strip's netlist, since Yosys names cells by source line,
so the fix waits for the strip's next pass from synthesis; it is an open item.
