top-eco1-01: the top's release 1.1 ECO on the signed-off 1.0 top
================================================================

What was run
------------

``make eco1-views`` in the main checkout, after runs/strip-eco1-01, with eight threads for
the top (``TOP_CORES=8``). The stage ``make eco1-top`` (``flow/scd/eco1.tcl``) took 495 s and
the final stage, which merges the 1.1 strip's GDS, 96 s. The top's RTL and its 1.0 stages are
unchanged; the stage starts from a copy of the final database of runs/top-close-01 and reads
the 1.1 strip's timing views.

The stage times the 1.0 top on each corner's own extraction, takes out the fill, notes every
cell, and adds 16 spare clusters (``flow/scd/spares.tcl``: six in the north band, five in each
column; the south band has no rows) with every 1.0 cell left where it is. Each cluster holds
an inverter, a buffer, a NAND2, a NOR2, a mux2, a scan flop and three tie cells. A spare flop
takes a clock leaf with room where one lies within 150 um (five clusters); the other eleven
each get a 4x leaf buffer fed from the net above the nearest full leaf. Each spare flop is
stitched into its nearest chain. Nets over the closing round's 0.70 ns slew target get an 8x
buffer beside their driver, hold is repaired with buffers, the changed nets are routed again
with the clock trunk's rule nets (the DRT-1231 retry of the 1.0 stages stands ready), antennas
are repaired on them, and a second round repairs on the extracted wires.

The stage's lines::

    1.0 top: setup -0.074 ns, hold 0.092 ns, 0 slew and 0 capacitance misses
    add_leaf_buffer: spare_west_3_clock_buffer (sg13g2_buf_4) fed from clknet_4_9__leaf_clk_west_regs, now 6 loads
    (and ten more leaf buffers)
    Every 1.0 cell is where it was, at its size
    Net cfg_thresh[37]: eco1_slew_buffer_1 after u_sun_seq/cfg_thresh[37]$_SDFFE_PN0P_/Q, for 5 loads
    Net dem_slot[2]: eco1_slew_buffer_2 after u_dem_loader/dem_slot[2]$_DFFE_PP_/Q, for 5 loads
    Cleared the wires of 47 nets
    Antenna round 1 of the first route: 1 nets before, 0 after
    First route, extracted, corner fast: setup WNS 3.495 ns, hold WNS -0.003 ns
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Antenna nets after the second route: 0
    1.1 top, extracted: setup -0.080 ns, hold 0.095 ns, 0 slew and 0 capacitance misses
    write_eco_report: 155 cells, 16 stitches, 0 fill cells taken out

The stage's setup figure is OpenROAD's, which times the scan enable at the functional clock
(-0.074 ns on the 1.0 top as well); the sign-off holds ``scan_en`` by case analysis. The two
slew buffers sit on nets that drive strip inputs: the 1.1 strip's views carry its input
diodes on those pins, and the two nets rose over the 0.70 ns target.

Chains
------

The spare flops lengthen three of the top's own chains; the strips' chains pass through the
top as before with the lengths of runs/strip-eco1-01.

=====  =====  =====
Chain  1.0    1.1
=====  =====  =====
32     700    710
33     700    702
34     698    702
35     240    240
=====  =====  =====

A first run
-----------

The stage was first run in a scratch folder on the 1.0 strip's views, then by ``make
eco1-views`` on the views of the first 1.1 strip (runs/strip-eco1-01, its tries). That run
copied the tree's 16x leaf buffer for each spare leaf, and its sign-off (all checks but those
that need the strip's own run, not recorded) passed with setup +0.2508 ns. Each such buffer's
input loaded the net above it, and the 1.0 registers on that net's other leaves came later: the
sign-off's hold at ``u_ingress/px_data[55]`` fell from +0.092 to +0.079 ns at the fast corner.
The leaf buffers are now 4x, which serves the one spare flop of each such leaf.

Sign-off
--------

``signoff run signoff/scd_eco1.toml --record`` (12 threads, at commit 2618426, after the
strip's recorded run) ends in SIGNOFF PASS with 32 checks; its levels check reads the 1.1
strip's run, which passed on the same GDS and RTL::

    PASS  frozen       6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS scd_eco1: 32 passed; not applicable: faults, record

The ECO's figures: ``cells_added`` 158 (target 192: 144 cluster cells, 11 leaf buffers, the
two slew buffers and one hold buffer), ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``nets_rerouted`` 229 (target 300).

Margins against release 1.0 (whole sign-off runs, ``runs/signoff.csv``):

=========================  ===============  ===============  ==================================
Figure                     1.0              1.1              Change and reason
=========================  ===============  ===============  ==================================
Setup, slow corner         +0.2556 ns       +0.2508 ns       -4.8 ps, see below
Hold, fast corner          +0.0915 ns       +0.0950 ns       +3.5 ps
Worst slew                 0.6995 ns        0.695 ns         against 0.8 ns
Port skew                  0.228 ns         0.231 ns         +3 ps (limit 0.5)
Clock slew                 87.4 ps          85.6 ps
IR drop, VSS               0.960%           0.962%           +0.02 mV, with each strip at its
                                                             1.1 power (95.51 mW)
IR drop, VDD               0.835%           0.840%
Power at the workload      402.97 mW        404.46 mW        the four strips' +0.33 mW each
=========================  ===============  ===============  ==================================

The setup path is the same table read in both, ``u_sun_seq/u_table0/u_macro`` to
``rdata[45]``, with the same clocks; the long repeated wire from the table to the register in
the north band is 4.4 ps slower, beside the wires that the ECO laid for the north band's spare
clusters and routed again around them. The stricter antenna deck on this GDS and the project's
own checks are in runs/checks-07.

Release bars
------------

``signoff run signoff/scd_eco1.toml --release`` (14 threads, at 8fff8f0 on the same databases,
out of the record) ends in ``SIGNOFF PASS scd_eco1: 33 passed``, DRC and LVS among them.
