top-eco3-04: the 1.3 top laid out to the end, and its sign-off
===============================================================

What was run
------------

The machine had been replaced, so the build folder was empty and every stage of both levels
ran again from the committed files. The 1.3 top's stages ran with ``make eco3-top-*
TOP_CORES=8`` on the RTL of commit 61d438f (the free DEM rows repair included) and the flow of
c77268c (the closing round's timing repair, ``TOP_CLOSE_TIMING=1``), beside the 2.0 top's and
both strips' chains; the closing round then ran again with the edits of 00a9be5, then
``make eco3-top-final``, ``make eco3-views`` (84a7b19: the 1.2 strip's extraction copied for
the views' mode constraints), and the top's whole sign-off, ``signoff run signoff/scd_eco3.toml
--record``, twice (the first at 00a9be5 with ``-j 5``, the second at 84a7b19 with ``-j 6``). The
1.3 strip's whole sign-off ran at ac82791 (``signoff run signoff/scd_strip_eco3.toml -j 2``, not
recorded).

Stages and their times
----------------------

::

    top-synth       10 s
    top-floorplan   13 s
    top-place      287 s
    top-cts        121 s    slow setup +0.007 ns, fast hold +0.050 ns (stage report)
    top-grt        385 s    0 overflow, 3,639,628 um
    top-route    1,940 s    0 violations after 15 iterations
    top-eco      3,123 s    ECO route stopped at its 15th iteration with 20 violations
    top-eco-fix  1,517 s    0 violations
    top-antennas 2,351 s    126 antenna nets, then 3, 1 and 1 after three rounds
    top-close    3,608 s    first round (flow of c77268c)
    top-close    1,618 s    second round (flow of 00a9be5), on the same input
    top-final      131 s

The base route's violations by iteration: 24,982, 12,721, 11,787, 2,110, 501, 193, 116, 62,
29, 27, 6, 5, 5, 1, 0. It was far quicker than the route of runs/top-eco3-01 (8,263 s) on the
same settings; the RTL differs only by the free DEM rows repair.

The ECO
-------

On the base route's extraction, setup was -1.397 ns (TNS -40.31 ns) and hold -0.310 ns at the
slow corner. After its balance of the clock (-1.111 ns), 147 and 42 corner buffers, 162
buffers, 221 hold buffers and 327 drivers sized to 4x, its estimate was setup -0.125 ns and hold
+0.136 ns slow and +0.100 ns fast. Its global route ended with no overflow (3,709,447 um), and
its route of every net stopped at its set 15th iteration with 20 violations (28,841, 15,859,
15,247, 2,574, 1,218, 664, 407, 353, 283, 254, 119, 73, 38, 34, 20), in the west column near
x = 100 to 150 um, y = 2,300 um (13 Metal2 shorts). The fix stage cleared the 18 nets named and
14 trunk nets and routed them again: 522, 189, 157, 104, 51, 48, 2, 2, 2, 2, then 1 for nine
iterations, then 0.

A probe of the ECO route's own extraction (a scratch script, not committed, with the committed
``flow/scd/extract.tcl`` and ``constraints/scd.sdc``) read, in func, setup -0.202 ns at the slow
corner (TNS -1.226 ns: ``out_tag`` bits 12, 26 and 28 from the tag queue's read pointer through
its read select, and the sweep counter) and hold -0.028 ns at the fast corner (``scan_out[32]``,
``out_data[17]``, ``out_tag[22]``, output hold); in shift, setup +8.408 ns slow. That is why the
closing round repairs timing on the extraction (c77268c).

The closing round
-----------------

The first round (flow of c77268c) sized 15 drivers, added 20 buffers, repaired setup with
``scan_en`` held at 0 (final +0.100 ns on its estimate: 2 buffers, 9 resized, 4 pin swaps) and
hold (23 endpoints, 6 hold buffers), routed 144 nets and repaired antennas in two rounds. Its
own extraction read::

    After the round, extracted, corner slow: setup WNS -0.213 ns, hold WNS 0.069 ns
    After the round, extracted, corner fast: setup WNS 3.388 ns, hold WNS 0.040 ns
    After the round, extracted: 4 pins over 0.70 ns of slew, 6 over the limit

The round's own setup figure is in the flow's constraints, which time ``scan_en`` at the
functional period into the tag queue's clock gate; sign-off times it only in shift. A sign-off
run on that database (``--only lock,design,parasitics,corners,slack,clocks,electrical,sdc,
constrained,exceptions``, not recorded) passed slack (60 of 60 items, setup +0.0296 ns, hold
+0.0538 ns), clocks, sdc, constrained and exceptions, and failed electrical::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst scan_out[26] 1.377 ns (at most 0.8),
      close_buffer_721715/A 1.353 ns (at most 0.8)
    (scan_out[26], close_buffer_721715/A, u_strip0/scan_out[7], scan_out[25] 1.143,
     scan_out[27] 0.938, scan_out[24] 0.810)

Two causes, read in the database. The top's scan outputs 24 to 27 are driven by 8x port buffers
that the flow's repair put in the west column, 3.0 to 3.4 mm of route from their ports on the
north edge; the round skipped nets with a port. And the round's buffer for
``u_strip0/scan_out[7]`` was put at strip 0's origin (150.2, 2,022.3 um), 428 um from the pin
at (150.6, 2,450.3 um), since the round placed each buffer at its driver's origin. 00a9be5
gives such a port net a chain of 8x buffers along its path, one every 1.2 mm or less (one
buffer halfway was tried first and still read 0.93 to 0.97 ns at the port on estimated wires,
so it was stopped before its route), puts a block's buffer at its pin, and counts output ports
in the round's slew list. The second round, on the same input::

    Net scan_out[26]: 3291 um from sg13g2_buf_8 wire13500/X to the port, 2 buffers: ...
    Net scan_out[25]: 3337 um ..., 2 buffers; scan_out[27]: 3027 um, 2; scan_out[24]: 3364 um, 2;
    scan_out[30]: 1950 um, 1
    Net net4092: close_buffer_15 after scd_strip u_strip0/scan_out[7], beside it, for 2 loads
    Closing edits: 15 drivers sized, 29 buffers
    setup repair final +0.100 ns (2 buffers, 9 resized, 4 pin swaps); 6 hold buffers
    Nets to route again: 158; route 2,930, 575, 494, 79, 23, 14, 14, 2, 2, 0
    Closing antenna round 1: 5 nets before, 0 after
    After the round, extracted, corner slow: setup WNS -0.244 ns, hold WNS 0.076 ns
    After the round, extracted, corner fast: setup WNS 3.376 ns, hold WNS 0.037 ns
    After the round, extracted: 1 pins over 0.70 ns of slew, 0 over the limit
      0.711 ns scan_out[16]

Sign-off
--------

The 1.3 strip (the 1.2 strip's layout, views in shift)::

    OPEN  clocks       14 of 15 items passed
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4351 ns (at most 1.2),
            u_ring/g_bank[3].wdata_q[13]$_DFF_P_/CLK at 4.17, mean 2.735; 17 of 7324 port registers over
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN scd_strip_eco3 (not signed off): 30 passed; open: clocks; not applicable: frozen, levels, faults

The top's first whole run failed ``crossings``: 18 bits ``u_mbist.fail_q`` (clk) to
``u_tap.fail_copy_q`` (tck) were unlisted, since the configuration's memory-test result entry
still named the 1.2 register ``u_mbist.fail``, which matched nothing. 84a7b19 names
``u_mbist.fail_q`` in the 1.3 and 2.0 configurations; ``--only crossings`` then passed 11 of 11,
and the second whole run, recorded in ``signoff.csv``::

    PASS  parasitics, electrical (28), slack (60), corners, crossings (11), bench (17), grid,
          clocks (33), constrained, exceptions, sdc, gatesim (24), routing, power (5), macros (11),
          rtl, ir, lvs (11), drc (3), mutants, goals (3), lock, rebuilt (4), size, design,
          structure, equiv, antenna, placement, coverage
    OPEN  levels       0 of 1 items passed
            fail scd_strip: build/signoff/scd_strip_eco3/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN scd_eco3 (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

Its items, as the report gives them::

    slack setup/func/slow      +0.030093 ns  u_tag_fifo/read_pointer_q[1] to u_egress/out_tag[21]
    slack hold/func/fast       +0.053874 ns  u_tag_fifo/g_entry[20].entry_q[10] to u_sun_seq/sun_sweep[13] (SCD)
    slack output_hold/fast     +0.11586 ns   s_axi_rvalid
    slack setup/shift/slow     +19.423 ns    scan_en to u_strip1/scan_en
    slack output_setup/shift   +8.3724 ns    tdo
    hold in shift, fast        +0.053849 ns
    port skew func slow        aclk 0.10451, clk 0.21577, tck 0.27918 ns (at most 0.5, 0.5, 3)
    port skew shift slow       aclk 0.25666, clk 0.59424, tck 0.27918 ns (at most 1.2, 1.2, 3)
    clock slew                 102.82 ps (at most 150)
    slew                       worst scan_out[16] 0.7391 ns (at most 0.8)
    capacitance, fanout        16.76 fF (at most 64), 7 (at most 8)
    ir drop                    VSS 0.90858 % (10.9 mV at clk_trunk_buffer, west column),
                               VDD 0.82567 % (9.91 mV at clkbuf_leaf_20_clk_east)
    power                      406.8 mW on test=workload, typical corner (1.2: 404.5)
    mutants                    29 of 30, 19 of 20
    lvs                        293,562 instances, 22,270 nets, 565 ports compared; 0 opens, 0 shorts
    drc                        590 KLayout rules, no marker
    coverage                   lines 99.85%, branches 99.30%

Figures: cell area 428,766 um2 (1.2: 347,855), 22,659 placed cells, 3,074 registers, wire
3,289,264 um, 173,018 vias, 27,279 timed endpoints.

Supply current density after the first sign-off
------------------------------------------------

``make checks-eco3`` on that sign-off's drop files (``build/signoff/scd_eco3/ir``)::

    PASS: current density strip: worst 77.3% of the limit (VDD Metal1)
    VSS  Metal1  worst 0.3812 mA/um  limit 0.3500 (108.9%, 76.2% of derated)  OVER
         (1105.88, 2804.76) to (1106.14, 2804.76), 0.44 um wide
    VDD  Metal1  worst 0.3034 mA/um  limit 0.3500 ( 86.7%, 60.7% of derated)  ok  (53.24, 1493.10)
    FAIL: current density top: worst 108.9% of the limit (VSS Metal1)

``make tap-currents-eco3`` passed (worst tap at 73.3% of its layer's bar across its width);
the checks after ``check-current`` (trunk, hand-off depth, flat timing) did not run, since make
stopped at the failure.

The drop files show where the current goes. Along the VSS rail at y = 2,804.76 um the rail's
segments carry a few microamperes, but the segment into one cell's pin carries that cell's
whole current: 0.1342 mA into the pin of ``clkbuf_3_4__f_u_tag_fifo/entry_clock[4]`` (a buf_16
at (1,106.40, 2,800.98 um), flipped, so its VSS is that rail), and 0.1312 mA into each of two
other buf_16 clock buffers at x = 1,052.6 and 1,064.1 um (85% of the bar). These are the
tag queue's gated-clock trees: the tree builder gave each entry's gated clock a tree of four
levels of buf_16 in one spot of the north band, and this leaf drives five loads. 4d2b28a sized
that one buffer to buf_8 in the closing round (``TOP_CLOSE_RESIZE``), which ran again on the
same input (2,217 s; the same edits, 160 nets routed again, 0 violations, 4 antenna nets
repaired in one round; its own extraction read setup -0.244 ns in the flow's constraints, hold
+0.073 ns slow and +0.037 ns fast, 0 pins over the slew limit).

Its whole sign-off at 8b16293, recorded, ended as the first: SIGNOFF OPEN with 30 checks, open on
``levels`` (setup +0.030094 ns, hold +0.053849 ns, clock slew 109.84 ps). But the current density
got worse, not better::

    VSS  Metal1  worst 0.4162 mA/um  limit 0.3500 (118.9%, 83.2% of derated)  OVER
         (1105.88, 2804.76) to (1106.14, 2804.76), 0.44 um wide
    FAIL: current density top: worst 118.9% of the limit (VSS Metal1)
    PASS: clock trunk; PASS: hand-off depth (2 cycles, 408 paths); PASS: flat timing;
    PASS: tap currents (73.3%)

The reading above was wrong. The drop analysis's own power list (``ir/VSS.tcl``) gives each of
the tag queue's gated-clock buffers almost no power in the workload, since those clocks tick
once a line; the largest power of any cell of the top's own logic is 0.095 mA
(``clk_trunk_buffer``). In the current file the 0.1465 mA of that segment enters the rail at the
node (1,105.88, 2,804.76 um), which no other listed segment or via meets, and spreads east into
rail pieces of 0.054 and 0.081 mA that end at cells' pins; no cell within 30 um draws that much.
Which part of the layout feeds that node was not found. 4e65a30 drops the resize, and the closing
round ran a third time with the edits of 00a9be5. The resize setting itself, then unused, was
taken out of the flow afterwards, which leaves ``flow/scd/close.tcl`` and ``flow/scd/targets.mk``
as they were at 84a7b19, when they built the same layout.

The third round (2,022 s) made the same edits as the second round of 00a9be5 and routed the same
158 nets (2,930, 575, 494, 79, 23, 14, 14, 2, 2, 0), and ``make eco3-views`` wrote timing views
byte for byte those of 84a7b19, so the layout is that of the first sign-off at 84a7b19. Its whole
sign-off, recorded at bb552ac, is the one that the README gives:

::

    OPEN  levels       0 of 1 items passed
            fail scd_strip: build/signoff/scd_strip_eco3/report.json says OPEN [open: listed at the block's level]
    figures: ... cell_area_um2=4.2877e+05 wire_length_um=3.2893e+06 power_mw=406.78 period_ns=8.333
      setup_slack_ns=0.030093 hold_slack_ns=0.053849 timed_endpoints=27279 exceptions=13
    SIGNOFF OPEN scd_eco3 (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

Every figure equals that of the 84a7b19 run listed above. ``make -k checks-eco3`` and ``make
tap-currents-eco3`` on its drop files::

    PASS: current density strip: worst 77.3% of the limit (VDD Metal1)
    FAIL: current density top: worst 108.9% of the limit (VSS Metal1)
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles, limit 4, 408 paths
    == flat timing: slow flat  setup 0.030  hold 0.076;  fast flat  setup 3.574  hold 0.049
    PASS: flat timing: setup and hold between registers met flat at every corner
    PASS: tap currents: worst tap at 73.3% of its layer's bar across its width

``make gatesim-eco3`` (scan trace and shift of 36 chains at both levels, MBIST over all 18
macros with IDCODE 0x25CD_0001, four-state checks of both levels: GATESIM PASS, 5 checks) and
``make gatesim-selftest-eco3`` (14 expectations met) ran on the layout of 84a7b19, which the
third closing round reproduced (views byte for byte equal), and passed again on the layout with
the resize (``make gatesim-eco3`` only).

Not run or not read
-------------------

- The supply current density of the top misses the bar (108.9% of it, one VSS Metal1 segment
  in the north band), and its cause is not found; the miss stands in ``tb/pending``.
- The strip's port skew in shift (1.4351 ns against 1.2) stays open, so the top's ``levels``
  check is open and release 1.3 is not signed off. No strip clock ECO was tried.
- The setup margin at the top is thin: +0.0301 ns at the slow corner, against +0.2508 ns in 1.2.
- The stricter antenna deck (``make check-strict-antenna-eco3``) was not run on the 1.3 GDS.
- ``--release`` runs of either level were not made, nor the release chain of ``make
  signoff-eco3`` from a fresh clone.
- The probe of the ECO route's extraction used a scratch script that is not in the tree.
- The 1.3 strip's sign-off was not recorded again; its figures are those recorded at fce004d.
