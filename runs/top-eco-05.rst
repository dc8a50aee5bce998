top-eco-05: the top's post-route antenna stage, three tries (none ended)
=======================================================================

What was run
------------

``make top-eco`` with eight threads on the routed top of runs/top-eco-04 (built on the strip
views of runs/strip-eco-03), at commit 6c8660c, where the post-route antenna repair of
``flow/scd/route_antennas.tcl`` moved from the flow's hook after detailed routing (the
detailed route's own session) into a session of its own on the routed database. The ECO
(repairs, then the full global and detailed routes) ran as in runs/top-eco-04 and gave the
same lines; its detailed route ended with no violation, and the routed database was kept
(``5_2_route.odb``, copied aside for the trials below).

The antenna check after the ECO's detailed route::

    [INFO ANT-0002] Found 125 net violations.
    [INFO ANT-0001] Found 127 pin violations.

By layer (from the check's report): Metal4 89, Metal3 42, Metal2 9, Metal5 1 violated ratios;
most gates are the inputs of the placement's long-wire buffers (``place*``) on the top's
broadcast nets (configuration, DEM data and slots) and four are sun-table data pins. Their
nets span 208 to over 1,000 um (median 495 um); 2,881 nets of the top span 300 um or more, so
a diode at every gate of every long net would have taken thousands of diodes.

The three tries
---------------

1. The repair in the detailed route's own session (the flow's post-route hook,
   runs/top-eco-04): the router still held every net's guides and routed the whole top again;
   4,090 violations in its first pass, 88 after five iterations and over an hour, stopped by
   hand.
2. ``repair_antennas`` and ``detailed_route`` in a session of their own on the routed
   database (commit 6c8660c; the same repair on the top of runs/top-eco-03, in a plain
   session, took 149 nets to none in two rounds and 6.5 minutes): the repair placed 160
   diodes and moved 14 cells, and the router's first pass (2,342 violations) stopped with::

       [ERROR DRT-1231] Pin u_sun_seq/u_table0/u_macro/A_DIN[3] does not have access point

   The same stop came in a plain session without the flow's setup (``read_db`` only).
3. The stage's own diodes (one at each gate that the check names, 127, legalized with every
   other cell locked, a macro pin's diode 6 um off the macro's edge), the named nets' wires
   cleared and routed again between ``global_route -start_incremental`` and
   ``-end_incremental``: the same stop on the same pin after a first pass at 3,564
   violations.

The pin that stops the router is on a net that none of the tries touched (a hold buffer's
net to the sun table's data pin 3, on the macro's south edge, 730 um from the one sun-table
pin that breaks the rule). The top's closing ECO had already met the same stop (its comment
names DRT-1010 and DRT-1231) when it first tried an incremental route of the edited top, and
routes the whole top again for that reason. An incremental detailed route of the top is
therefore not available with this router, and every post-route repair of the top costs a
full detailed route (about 70 minutes on eight threads).

What changed in the flow
------------------------

- The antenna repair is a stage of its own (``make top-antennas``, commit 494bb70), so a
  change to it does not route the top again.
- When the repair stops, the stage keeps the ECO's route unrepaired and prints so, and the
  sign-off's antenna check judges that route (commit 788a6ab). The sign-off's antenna item
  stays open on the top.
