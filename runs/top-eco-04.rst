top-eco-04: the top from synthesis on the strip of strip-eco-03 (not ended)
===========================================================================

What was run
------------

``make top-final`` with eight threads (``TOP_CORES``), at commit 566df17's flow and later
commits that touch no top stage, on the strip views that ``make strip-views`` wrote for
runs/strip-eco-03. The top's flow files are those whose ECO was tried on copies in the
previous session (hold repair on estimated wires for new clock nets, the aclk copy's branch
ahead of the root's delay cells, far clock loads repeated, a post-route antenna stage); this is
their first run end to end.

The run had not ended when this record was written: its post-route antenna stage was still
in its first detailed route, so there is no final database, no GDS and no sign-off run of this
top. The figures below are the flow's own lines.

Stages
------

::

    top-place  218 s   (global placement 173 s)
    top-cts     62 s   903 hold buffers
    top-grt     78 s   antenna repair after global route: 198 -> 37 -> 5 -> 2 -> 0 nets
    top-route 1087 s   detailed route 1,076 s, 0 violations
    top-eco            detailed route of the cleared top 4,068 s, 0 violations after 17 iterations

The ECO's lines, slow corner unless named::

    After the balance, corner slow: setup WNS -0.292 ns, TNS -2.70 ns, hold WNS -0.208 ns
    After the balance, corner fast: setup WNS 3.459 ns, TNS 0.00 ns, hold WNS -0.376 ns
    After the balance: 439 slew, capacitance and fanout violations
    Led 178 nets round the strips with 180 corner buffers (sg13g2_buf_8)
    Buffered 119 sun-table outputs beside their pins
    Inserted 53 hold buffers
    After the repairs, new wires estimated, corner slow: setup WNS -0.021 ns, TNS -0.02 ns, hold WNS 0.117 ns
    After the repairs, new wires estimated, corner fast: setup WNS 3.371 ns, TNS 0.00 ns, hold WNS 0.101 ns
    After the repairs, new wires estimated: 1 slew, capacitance and fanout violations
    Cleared the wires of 17315 nets

Against runs/top-eco-03 on the old strip views, at the same point of the ECO: setup -0.140 ns
then (the ``dem_ready`` path) against -0.021 ns now, and 114 slew, capacitance and fanout
violations then (the hand-off pins) against 1 now. These are estimates on placement wires
before the ECO's route; only the sign-off run judges them.

After the ECO's detailed route the router's antenna check found 125 nets. The antenna stage
(``flow/scd/route_antennas.tcl``) put in its diodes and began its detailed route; it fell to 90
violations within its first four iterations, and then took about half an hour more to reach
88 in its fifth, on a few workers (about 2.6 cores busy of 8), as the flow's own post-route
repair had stalled on the top before (runs/top-eco-03). Whether it ends, and the antenna count
after it, are not known.

Not done
--------

- The top's final stage, GDS, views and whole sign-off run on these databases.
- ``make checks`` (flat timing, hand-off depth, trunk widths, top current density) and
  ``make gatesim`` on the final top.
