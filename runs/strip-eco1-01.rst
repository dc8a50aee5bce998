strip-eco1-01: the strip's release 1.1 ECO on the closed 1.0 strip
==================================================================

What was run
------------

``make eco1-views`` with four threads for the strip (``NUM_CORES=4``) in the main checkout,
on the closed strip of runs/strip-close-01 (release 1.0). The stage ``make eco1-strip``
(``flow/scd_strip/eco1.tcl``) took 1,534 s; the final stage (fill, final reports and GDS)
180 s and the views, each corner in a session of its own, 76 s. The stage's scripts are
those of commit 2618426; ``make eco1-top-final`` at 8fff8f0 keeps every 1.1 stage (each
``inputs unchanged``).

The stage reads a copy of the 1.0 strip's final database, times it on each corner's own
extraction, takes out the fill and notes every cell's place and size. It then adds, with
every 1.0 cell left where it is:

- the saturation test on the 36 band nets of the pick stage's inputs (the registered strip
  input): nine NAND4, three NOR3 and an OR3 beside the pick stage;
- the saturated bit's 17 stage flops, each beside its stage's cold flop, with the name that
  synthesis of the patched RTL gives it and a tie cell on its reset pin, on the cold flop's
  clock leaf where it had room, or else on the leaf under the same gate and at the same depth
  nearest in arrival, or on one new leaf buffer (``u_illum/dot2_sat_q_eco1_leaf``, a 4x
  buffer that drives only new flops); each is stitched into the chain after its cold flop;
- three gates between the 1.0 class logic and the class register's D pins of bits 24 to 26
  (an OR2 on bits 24 and 26, a NOR2B on bit 25), which force code 5;
- a diode beside each of the 274 input pins that the top drives;
- 15 spare clusters (``flow/scd_strip/spares.tcl``), each with an inverter, a buffer, a
  NAND2, a NOR2, a mux2, a scan flop and three tie cells, the flop clocked from a leaf with
  room and stitched into its nearest chain.

The new cells are legalized with every 1.0 cell locked, the new nets' slew is repaired with
every 1.0 cell marked so that it keeps its size, hold is repaired without margin (a margin
would delay 1.0 input paths whose setup holds the strip's least slack against the port
budget), and new paths under 0.06 ns of hold get a delay cell. The touched nets are routed
again between ``global_route -start_incremental`` and ``-end_incremental``, antennas are
repaired on them, and the result is timed on each corner's own extraction again.

The stage's lines::

    1.0 strip: setup 0.068 ns, hold 0.014 ns, 0 slew and 0 capacitance misses
    add_leaf_buffer: u_illum/dot2_sat_q_eco1_leaf (sg13g2_buf_4) fed from clknet_7_31_0_clk, now 5 loads
    add_input_diodes: 274 diodes, the farthest 37.5 um from its pin
    Every 1.0 cell is where it was, at its size
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 7 buffers in 3 nets.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Delay cells added on new paths under 0.06 ns of hold slack: 3
    Nets of new cells over the fanout limit: 0
    Cleared the wires of 398 nets
    [INFO DRT-0199]   Number of violations = 0.
    Close round 1: antenna repair 1 on 3 nets
    [INFO ANT-0002] Found 0 net violations.
    ECO round 1: setup 0.043 ns, hold 0.008 ns, 0 slew and 0 capacitance misses
    write_eco_report: 410 cells, 32 stitches, 0 fill cells taken out

The two resized instances are new repeaters of the saturated bit's long net from the pick
stage to the dot-product stage, about 2 mm, which the cold bit's net crosses too. The slack
figures of the stage are OpenROAD's, without the sign-off's derates; the sign-off's are below.
The stage needed no second round.

New flops and their clocks
--------------------------

Arrival at the slow corner, in ns, against the cold flop beside it:

======================================  ====================  ======  =======  =====  ======
Flop                                    Clock leaf            Loads   Arrival  Cold   Diff.
======================================  ====================  ======  =======  =====  ======
``u_illum/pick_sat_q``                  clknet_leaf_55_clk    5       2.510    2.512  -0.001
``u_illum/dot1_sat_q``                  clknet_leaf_447_clk   8       2.390    2.393  -0.003
``u_illum/dot2_sat_q``                  new leaf buffer       3       2.374    2.418  -0.044
``u_illum/dot3_sat_q``                  new leaf buffer       3       2.374    2.370  +0.004
``u_illum/den_sat_q``                   new leaf buffer       3       2.374    2.428  -0.054
``u_illum/recip_sat_q[0]``              clknet_leaf_202_clk   8       2.285    2.272  +0.013
``u_illum/recip_sat_q[1]``              clknet_leaf_202_clk   8       2.285    2.263  +0.022
``u_illum/recip_sat_q[2]``              clknet_leaf_182_clk   8       2.274    2.240  +0.033
``u_illum/recip_sat_q[3]``              clknet_leaf_182_clk   8       2.274    2.257  +0.017
``u_illum/recip_sat_q[4]``              clknet_leaf_182_clk   8       2.274    2.258  +0.016
``u_illum/recip_sat_q[5]``              clknet_leaf_181_clk   8       2.281    2.248  +0.033
``u_illum/factor1_sat_q``               clknet_leaf_338_clk   8       2.253    2.263  -0.010
``u_illum/factor2_sat_q``               clknet_leaf_338_clk   8       2.253    2.258  -0.006
``u_illum/band1_sat_q``                 clknet_leaf_181_clk   8       2.281    2.259  +0.022
``u_illum/band_sat``                    clknet_leaf_181_clk   8       2.281    2.265  +0.016
``u_classify/test1_sat_q``              clknet_leaf_258_clk   8       2.287    2.288  -0.001
``u_classify/test2_sat_q``              clknet_leaf_330_clk   7       2.282    2.276  +0.006
======================================  ====================  ======  =======  =====  ======

Loads count the leaf's register pins with the new flop, at most the kit's 8. Every flop lies
within 0.054 ns of its cold flop; the saturated bit's paths run from one new flop to the next
and hold more than 5 ns of setup slack, so these differences cost no 1.0 path. The full report
of every added cell is ``reports/ihp-sg13g2/scd_strip/eco/eco1_cells.txt`` in the build.

Chains
------

The 17 stage flops and the 15 spare flops lengthen six of the eight chains:

=====  =======  =======
Chain  1.0      1.1
=====  =======  =======
0      912      912
1      912      912
2      912      914
3      912      920
4      912      926
5      912      917
6      912      914
7      908      909
=====  =======  =======

Tries before this run
---------------------

Each of these ran the stage on the same 1.0 database and was stopped or failed; every one
kept every 1.0 cell where it was.

- The first full run (commit f7c5ca7) routed clean, then stopped on ``write_sdc`` after the
  routing rounds with ``invalid command name "/5_route.sdc"``; the same write before routing
  passed. The ECO adds no constraint, so the stage keeps the copied 1.0 constraints.
- Its sign-off (not recorded) could not read the netlist: the saturation test's OR3 and its
  output net had the same name (``u_illum/eco1_sat_any``), which the sign-off's Verilog
  reader refuses. The net is now ``u_illum/eco1_sat_next``.
- On that layout, with the net renamed in a copy, the sign-off's equivalence, frozen,
  structure, crossings, rtl, power, ir, clocks and electrical checks passed and slack failed:
  setup -0.021 ns at ``hs_max_in[60]`` (three endpoints, all ``hs_max_in``). The diode of
  that input stood 39 um from its pin and raised the pin's load from 7.2 to 19.6 fF. The
  hand-off inputs from the neighbouring strips (``hn_*``, ``hs_*``) now get no diode: the
  neighbour's output buffers drive them, not the top's logic, or a tie cell at the block's
  edges (274 diodes instead of 410). The worst hold there was +0.039 ns, on the spare flops'
  scan hops, against 1.0's +0.049 ns; new paths are now padded to 0.06 ns in the stage's own
  timing. The new flops then sat on the delayed port-register branches, up to 0.327 ns after
  their cold flops; the leaf search now keeps to the cold flop's gate and depth and the
  nearest arrival.
- A run stopped on ``insert_buffer``: the new cell takes its load's hierarchy and a number
  after the given name, so the returned cell is used instead of a lookup by name. The same
  lookup stands in the 1.0 closing round's slew repair, which never took that branch.
- A run padded 1.0 paths as well, since the check of a new net compared the timer's net name
  with the database's, whose bus brackets are escaped. It was stopped before routing; the
  comparison now uses database names on both sides.

Sign-off
--------

``signoff run signoff/scd_strip_eco1.toml --record`` (12 threads, at commit 2618426, whose
stage inputs are those of this run) ends in SIGNOFF PASS with 31 checks, among them frozen,
equiv (against the synthesis of the patched RTL), rtl, bench (10 runs, the saturation run
among them), gatesim, coverage, mutants, slack, clocks, electrical, ir, drc (the kit's main
rules), lvs, routing, antenna, rebuilt (``views_eco1/``) and goals::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals: cells_added 199 (at most 225), cells_moved 0 (at most 0), cells_removed 0
          (at most 0), nets_rerouted 659 (at most 900)
    SIGNOFF PASS scd_strip_eco1: 31 passed; not applicable: levels, faults, record

The ECO's figures (sign-off's frozen check, against the 1.0 strip): ``cells_added`` 199 (target
225), ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``nets_rerouted`` 659
(target 900). The count leaves the 274 diodes out as physical cells. The 33 clock-tree changes
that ``except`` allows are the 17 stage flops, the 15 spare flops and the new leaf buffer.

Margins against release 1.0 (whole sign-off runs, ``runs/signoff.csv``):

==============================  ================  ================  =========================
Figure                          1.0               1.1               Change and reason
==============================  ================  ================  =========================
Setup, slow corner              +0.0131 ns        +0.0104 ns        -2.7 ps, see below
Hold, fast corner               +0.0495 ns        +0.0493 ns        -0.1 ps
Worst macro-pin slew            0.5907 ns         0.5926 ns         +1.9 ps, see below
Port skew                       0.424 ns          0.425 ns          +0.001 ns (limit 0.5)
Clock slew                      114.0 ps          121.9 ps          the clk input, see below
Static IR drop, worst rail      0.0713% (0.855    0.0733% (0.880    +0.025 mV (share 0.6%)
                                mV)               mV)
Power at the workload           95.18 mW          95.51 mW          +0.33 mW, the saturated
                                                                    pixels of the 1.1 workload
                                                                    and the new cells
==============================  ================  ================  =========================

The setup path is the same in both, the input ``hs_max_in[59]`` against its budget, with the
same data path and capture clock; both its capture clock and the register whose arrival the
input's budget follows come 24 to 26 ps later in 1.1. The strip's ``clk`` pin switches in
0.235 ns instead of 0.215 ns (the clock slew figure), since the ECO's detailed route, which
also routes neighbours of the changed nets to clear its violations, routed the ``clk`` input
net again with more wire; every register's clock moves with it, and the budget's reference
moved 2.7 ps more than this register's capture. The worst macro-pin slew, against the bank's own
0.5952 ns, is at ``u_ring/g_bank[1].u_sram/u_macro/A_ADDR[1]`` in 1.1, with 2.6 ps left
instead of 4.5. That net's pins did not change; the wires that the ECO's route laid or moved
around it are the likely cause, which was not traced further. The current density of the strip is in runs/checks-07.

Release 1.0 after the work
--------------------------

``make signoff SIGNOFF_FLAGS="-j 6"`` at commit e5bc676, in the main checkout, kept every 1.0
stage of both levels (each ``inputs unchanged``), wrote the 1.0 views again and ran both 1.0
sign-offs whole, not recorded: ``SIGNOFF PASS scd_strip: 31 passed`` and ``SIGNOFF PASS scd:
32 passed``, with the record check comparing their figures with the recorded 1.0 rows of
``runs/signoff.csv``. The 1.0 configurations changed only in where their databases are named
(moved from the layout files into ``signoff/scd_strip.toml`` and ``signoff/scd.toml``).

Release bars
------------

``signoff run signoff/scd_strip_eco1.toml --release`` (4 threads, at 8fff8f0 on the same
databases, out of the record) ends in ``SIGNOFF PASS scd_strip_eco1: 32 passed``, the record
check within 2% of the recorded 1.1 row.

What was not run
----------------

The stage's own timing is OpenROAD's; every figure that counts is the sign-off's. The
stricter antenna deck is run on the top's GDS, which holds the strip (runs/top-eco1-01).
