top-eco-02: the top's ECO with the branch balance and an incremental route (not kept)
======================================================================================

What was run
------------

``make top-final`` with the flow of commit 19f10ba: the tree stage with the balance procedures
in ``flow/scd/clock_balance.tcl``, then a closing ECO that joins aclk's root clone to the root's
input (removing the three long-wire buffers that had fed it alone), balances the branches again
on the extracted wires, repairs with a hold margin of 0.1 ns and routes only the changed nets,
one session a try. The tree and global route of this run were made once more after a change
that the tree stage does not call; the detailed route of the run before was kept by hand
(stage stamp written without a rerun). ``signoff run signoff/scd.toml --only
slack,clocks,electrical,antenna,levels,lvs -j 8`` judged the result, on the strip of
strip-eco-02, whose abstract is the same file.

The ECO
-------

::

    Branch clk_west_buffer: 581 sinks, mean arrival 4.340 ns ... clk_trunk_buffer 4.331, aclk_root_buffer 4.359
    Delayed clk_north_buffer by 2 cells, clk_east_buffer by 3 cells (to 4.324 ns against 4.359)
    After the repairs, new wires estimated, corner slow: setup WNS 0.004 ns, TNS 0.00 ns, hold WNS 0.235 ns
    top-eco: route session 1: route again: 330 nets cleared      (a sun table's input pins without access)
    Antenna check after 0 repair rounds: 173 nets over the rule

A first attempt with antenna rounds stopped in its fourth route session on a connectivity
error (DRT-0206) after the first round's diodes had left the sun table's pins without access;
the run above skipped the antenna rounds.

Sign-off items
--------------

::

    PASS  clocks       33 of 34 (port skew within budget on clk and aclk; the row scd:clocks:port_skew/* matched nothing)
    PASS  levels       the strip's run says PASS
    FAIL  slack        hold and output hold met; setup -2.3758 ns, u_tag_fifo/read_pointer_q[0] to u_egress/out_tag[22], 25 endpoints
    FAIL  lvs          7 opens: clk_trunk in 4 pieces (u_strip0/clk, strip_antenna_100/A ...), clk_root in 2
    OPEN  electrical   271 slew pins (worst u_ingress/wire17728/A 6.54 ns), 40 capacitance pins (wire17729/X 964 fF), clone fanout 32
    OPEN  antenna      173 nets

Diagnosis
---------

The branch balance did what it was for: port skew and hold pass at every corner. The route did
not hold: the incremental route of the trunk's non-default-rule nets left them open, and the
repairs' long-wire buffers, placed over the strips where there are no rows, were legalized up
to 1.8 mm away, so their new wires ran far longer than the repair assumed (6.5 ns of slew and
2.4 ns of setup on the tag path). The joined clone still drives its 32 registers directly
(fanout 32). The ECO stage went back to the fresh route of top-eco-01 (commit 7e99963); this
run's scripts are kept in the record of commit 19f10ba.

Next
----

Keep repair buffers out of the strips' shadow (a placement blockage over each strip during
the ECO's repair), route the trunk's nets with the rest rather than incrementally, split the
clone's 32 registers into a tree of their own, and take the balance into the tree stage with
clock wire estimates on the trunk's rule.
