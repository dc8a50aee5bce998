top-eco-01: the top's closing ECO with a fresh route, whole sign-off recorded
=============================================================================

What was run
------------

``make top-final`` from the tree stage with the flow of commit 1a21895 (the tree's repair
without gate cloning, test_mode's slew repaired with its case analysis lifted, the closing ECO
of ``flow/scd/eco.tcl`` with a fresh global and detailed route), on the strip views of
runs/strip-eco-01, then ``signoff run signoff/scd.toml -j 8 --record`` (27 minutes).

The ECO
-------

The routed top, extracted in a session of its own with the kit's RCX rules and cut
resistances and the capacitance scaled 1.12 for the slow corner::

    Before the ECO, corner slow: setup WNS -0.678 ns, TNS -13.48 ns, hold WNS -0.165 ns
    Before the ECO: 549 slew, capacitance and fanout violations
    [INFO RSZ-0038] Inserted 69 buffers in 166 nets.
    [INFO RSZ-0032] Inserted 174 hold buffers.
    After the repairs, new wires estimated, corner slow: setup WNS 0.009 ns, TNS 0.00 ns, hold WNS 0.053 ns

An incremental detailed route of the edited top, in the same session, first stopped on wires
that the extraction had reordered (DRT-1010; the extraction now runs in its own session), then
on two sun-table input pins without access (DRT-1231), and once it ran after clearing those
nets it kept 9,802 shorts through its last iteration. This run cleared every wire and routed
again in full (0 router violations after 23 minutes). The fresh route undid much of the
repair: the flow's final report read setup -0.89 ns and 185 slew items.

Sign-off
--------

::

    SIGNOFF FAIL scd (not signed off): 23 passed; failed: lvs, slack, levels, record; open: gatesim,
    antenna, clocks, electrical; not applicable: frozen, rebuilt, faults

    PASS  drc          3 of 3 items passed (the kit's main rules; the extra rules left out over 10,000 cells)
    FAIL  lvs          11 of 12: nothing fails under the row scd:lvs:inside/scd_strip (the strip's LVS passes)
    FAIL  slack        setup -1.2256 ns (u_tag_fifo/read_pointer_q[1] to u_egress/out_tag[9], 24 endpoints);
                       hold -0.0248 ns slow, -0.0421 ns fast (in_data to u_ingress/s1_data_q);
                       nothing fails under the row scd:slack:output_hold/*
    FAIL  levels       the strip's report said FAIL (its run failed on the row scd*:record alone)
    OPEN  clocks       port skew aclk 2.70 ns (32 sun_low registers on a clone of aclk's root
                       buffer, fanout 32), clk 0.569 ns (112 of 380 port registers)
    OPEN  electrical   317 slew pins (worst u_egress/wire17944/A 2.99 ns), capacitance on 32 sun-table
                       outputs (A_DOUT[44] 87.7 fF against 64), fanout 32 on the clone
    OPEN  antenna      131 nets (worst cfg_thresh[25] on Metal4, 253 against 200)
    OPEN  gatesim      0 of 22: the strip's bank assertion at the first clk edge, every seed

LVS, routing, IR drop, power, structure, crossings, bench, coverage and mutants pass. The four
FAIL items are pending rows that no longer match and the strip's verdict; the rows are
corrected for the next run.

Diagnosis
---------

- The setup miss is clock skew, not logic: the tag FIFO's register in the north band was
  clocked at 4.45 ns and the east column's output register at 2.87 ns. Measured on the routed
  top, the branches' mean arrivals were 4.28 ns (west), 3.82 (north), 3.18 (east) and 4.30
  (strips, with the views' insertion delay), where the tree's balance on placement estimates
  had put all near 4.23: the east spine runs on the trunk's wide wires, faster than estimated.
  Balancing again on the extracted wires (``balance_branches`` of
  ``flow/scd/clock_balance.tcl``, three delay cells on the east branch and one on the north)
  moved the setup slack of this database from -0.89 to -0.02 ns in a trial session.
- The aclk clone was made by the tree builder's clock-net repair on a long-wire buffer of the
  port's net, ahead of the delay cells; the tree stage now joins each clone to its original's
  input before the balance (a trial of the tree stage joined it and balanced the 243 aclk
  sinks).
- The fresh route loses the repair's wire-level fixes. A trial that routed the edited
  database incrementally, one session a try (two tries cleared three sun-table input nets that
  the router named), ended with 0 violations in about 20 minutes.

Next
----

The ECO with the branch balance on extracted wires and the incremental route a session a try
(commit after 1a21895), and the whole sign-off again.
