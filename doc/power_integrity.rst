=========================================================
Snow and Cloud Discriminator Power Integrity
=========================================================

The snow and cloud discriminator is fed at 1.2 V through ten TopMetal2
taps, five per rail, on the north and south edges of the block. Each tap
crosses its own TopMetal1 bar and continues as a TopMetal2 stem along its
strap. The top level ``scd`` carries the supply over TopMetal1 bars and
TopMetal2 straps to the TopMetal1 supply pins of its four strips, and each
strip spreads it over Metal5 and Metal1 to its cells and banks. The two
levels are analysed apart, each against its own share of the drop, and
their drops are added.

Release 1.0 is the design and flow of commit e109982. Its top is that of
runs/top-close-01 and its strip that of runs/strip-close-01, and both
levels end in SIGNOFF PASS at commits a91480c and e109982. Release 1.1, the
current release, is an ECO on the 1.0 layout: its top is that of
runs/top-eco1-01 and its strip that of runs/strip-eco1-01, and both levels
end in SIGNOFF PASS at commit 2618426. The ECO changed no part of either
grid. The table gives both releases; the sections below give release
1.0's figures, which release 1.1's differ from by the amounts in the
table.

Release 1.2 is a metal-only ECO on the 1.1 layout (runs/strip-eco2-01 and
runs/top-eco2-01, both levels SIGNOFF PASS at commit dd57f30). It changes
no part of either grid and routes 4 signal nets in the strip and 14 at the
top. Every figure of the table reads as release 1.1's: the top's static
drop at the workload is 11.54 mV (0.962%) on VSS and 10.08 mV (0.840%) on
VDD, the strip's 0.880 mV (0.073%) and 0.796 mV (0.066%), the block draws
404.47 mW and a strip 95.52 mW, and the current density of the top, of a
strip and of the worst tap is 88.3%, 77.3% and 73.0% of the bar
(runs/checks-08).

Release 1.3 lays the top out anew on the 1.2 strip. On the layout of
runs/top-eco3-04 the top's drop at the workload is 10.9 mV (0.909%) on VSS
and 9.9 mV (0.826%) on VDD and the block draws 406.8 mW, but the top's
current density misses the bar: 108.9% on one VSS Metal1 rail piece in the
north band. The band's Metal1 rails are its only east-to-west conductors
between TopMetal1 straps that carry the strips' supply current at voltages
that differ along x, so a rail piece between two via stacks of its supply
carries part of the strips' current (84% of that piece's current on the
routed 1.3 top, runs/current-density-02). Release 1.3's flow therefore cuts
the band's rows and rails into segments of one strap pitch, each joined to
the grid by one via stack of each supply; the figures of the new layout are
not yet measured.

.. list-table:: Signed-off figures per rail, releases 1.0 and 1.1
   :header-rows: 1
   :widths: 17 6 15 17 17 14 14

   * - Figure
     - Rail
     - Limit
     - Release 1.0
     - Release 1.0 run and commit
     - Release 1.1
     - Release 1.1 run and commit
   * - Static drop of the top alone, at the workload
     - VDD
     - 12 mV (1.0%, the top's share)
     - 10.02 mV (0.835%)
     - runs/top-close-01, sign-off at a91480c and e109982
     - 10.08 mV (0.840%)
     - runs/top-eco1-01, sign-off at 2618426
   * - Static drop of the top alone, at the workload
     - VSS
     - 12 mV (1.0%, the top's share)
     - 11.52 mV (0.960%)
     - runs/top-close-01, sign-off at a91480c and e109982
     - 11.54 mV (0.962%)
     - runs/top-eco1-01, sign-off at 2618426
   * - Static drop of the top alone, at 1.25 times
     - VDD
     - 15 mV (1.25%)
     - 12.52 mV (1.04%)
     - runs/top-close-01, sign-off at a91480c and e109982
     - 12.60 mV (1.05%)
     - runs/top-eco1-01, sign-off at 2618426
   * - Static drop of the top alone, at 1.25 times
     - VSS
     - 15 mV (1.25%)
     - 14.40 mV (1.20%)
     - runs/top-close-01, sign-off at a91480c and e109982
     - 14.43 mV (1.20%)
     - runs/top-eco1-01, sign-off at 2618426
   * - Static drop of a strip alone, at the workload
     - VDD
     - 7.2 mV (0.6%, a strip's share)
     - 0.793 mV (0.066%)
     - runs/strip-close-01, sign-off at 59a7385, a91480c and e109982
     - 0.796 mV (0.066%)
     - runs/strip-eco1-01, sign-off at 2618426
   * - Static drop of a strip alone, at the workload
     - VSS
     - 7.2 mV (0.6%, a strip's share)
     - 0.855 mV (0.071%)
     - runs/strip-close-01, sign-off at 59a7385, a91480c and e109982
     - 0.880 mV (0.073%)
     - runs/strip-eco1-01, sign-off at 2618426
   * - Static drop of a strip alone, at 1.25 times
     - VDD
     - 9 mV (0.75%)
     - 0.99 mV (0.083%)
     - runs/strip-close-01, sign-off at 59a7385, a91480c and e109982
     - 1.00 mV (0.083%)
     - runs/strip-eco1-01, sign-off at 2618426
   * - Static drop of a strip alone, at 1.25 times
     - VSS
     - 9 mV (0.75%)
     - 1.07 mV (0.089%)
     - runs/strip-close-01, sign-off at 59a7385, a91480c and e109982
     - 1.10 mV (0.092%)
     - runs/strip-eco1-01, sign-off at 2618426
   * - Static drop added down the hierarchy, at the workload
     - VDD
     - 19.2 mV (1.6%, both shares)
     - 10.81 mV (0.901%)
     - runs/top-close-01 and runs/strip-close-01 added, sign-off at a91480c
       and e109982
     - 10.88 mV (0.907%)
     - runs/top-eco1-01 and runs/strip-eco1-01 added, sign-off at 2618426
   * - Static drop added down the hierarchy, at the workload
     - VSS
     - 19.2 mV (1.6%, both shares)
     - 12.37 mV (1.031%)
     - runs/top-close-01 and runs/strip-close-01 added, sign-off at a91480c
       and e109982
     - 12.42 mV (1.035%)
     - runs/top-eco1-01 and runs/strip-eco1-01 added, sign-off at 2618426
   * - Static drop added down the hierarchy, at 1.25 times
     - VDD
     - 24 mV (2% of 1.2 V)
     - 13.51 mV (1.13%)
     - runs/top-close-01 and runs/strip-close-01 added, sign-off at a91480c
       and e109982
     - 13.60 mV (1.13%)
     - runs/top-eco1-01 and runs/strip-eco1-01 added, sign-off at 2618426
   * - Static drop added down the hierarchy, at 1.25 times
     - VSS
     - 24 mV (2% of 1.2 V)
     - 15.47 mV (1.29%)
     - runs/top-close-01 and runs/strip-close-01 added, sign-off at a91480c
       and e109982
     - 15.53 mV (1.29%)
     - runs/top-eco1-01 and runs/strip-eco1-01 added, sign-off at 2618426
   * - Worst current density of the top, at 1.25 times
     - VDD
     - under 70% of the derated limit (the bar)
     - 61.6% of the derated limit on Metal1 (88.1% of the bar)
     - runs/checks-06 on runs/top-close-01, at a91480c
     - 61.8% of the derated limit on Metal1 (88.3% of the bar)
     - runs/checks-07, at 2618426
   * - Worst current density of the top, at 1.25 times
     - VSS
     - under 70% of the derated limit (the bar)
     - 52.7% of the derated limit on Metal1 (75.3% of the bar)
     - runs/checks-06 on runs/top-close-01, at a91480c
     - 52.8% of the derated limit on Metal1 (75.4% of the bar)
     - runs/checks-07, at 2618426
   * - Worst current density of a strip, at 1.25 times
     - VDD
     - under 70% of the derated limit (the bar)
     - 54.0% of the derated limit on Metal1 (77.1% of the bar)
     - runs/checks-06 on runs/strip-close-01, at a91480c
     - 54.1% of the derated limit on Metal1 (77.3% of the bar)
     - runs/checks-07, at 2618426
   * - Worst current density of a strip, at 1.25 times
     - VSS
     - under 70% of the derated limit (the bar)
     - 43.8% of the derated limit on Metal1 (62.5% of the bar)
     - runs/strip-close-01, check at 23ff7e6 and again at 2105521
     - 44.6% of the derated limit on Metal1 (63.7% of the bar)
     - runs/checks-07, at 2618426
   * - Worst tap current, at 1.25 times
     - VDD
     - 5.6 mA/um across the tap's 24 um of TopMetal2 (the bar)
     - 97.81 mA, 4.075 mA/um (72.8% of the bar)
     - runs/checks-06 on runs/top-close-01, at a91480c
     - 98.18 mA, 4.091 mA/um (73.0% of the bar)
     - runs/checks-07, at 2618426
   * - Worst tap current, at 1.25 times
     - VSS
     - 5.6 mA/um across the tap's 24 um of TopMetal2 (the bar)
     - 93.21 mA, 3.884 mA/um (69.4% of the bar)
     - runs/checks-06 on runs/top-close-01, at a91480c
     - 93.54 mA, 3.898 mA/um (69.6% of the bar)
     - runs/checks-07, at 2618426
   * - Clock-trunk width
     - none
     - twice the layer's minimum width (0.40 um on Metal2 and Metal3)
     - Every piece outside pin access is at least twice minimum width on
       all 6 trunk nets to the 4 strips.
     - runs/checks-06 on runs/top-close-01, at a91480c
     - Every piece outside pin access is at least twice minimum width on all 6 trunk nets to the 4 strips.
     - runs/checks-07, at 2618426
   * - Block power
     - both
     - none set (grid and taps sized for 300 mW at the workload)
     - 402.97 mW at the workload, 503.72 mW at 1.25 times (419.8 mA a rail)
     - runs/top-close-01, sign-off at a91480c and e109982
     - 404.46 mW at the workload, 505.58 mW at 1.25 times (421.3 mA a rail)
     - runs/top-eco1-01, sign-off at 2618426

Every figure of both releases that has a limit passes. The added drop is under the
requirement's 2%, each level is within its own share (section `Static IR
drop`_), and every current density is under the bar (section `Supply
current density`_).

The top of runs/top-close-01 is pass b of runs/top-eco-08 (commit 2105521)
after a closing round that routed 16 nets and the clock trunk again and
changed none of the grid. Its sign-off reads the power and drop of pass b, and
runs/checks-06 reads pass b's worst current densities and tap currents, so
the per-layer and per-tap tables below keep pass b's figures for release
1.0. You can find the figures of the earlier runs, and the grid changes
that led to release 1.0, in runs/power-history.rst.


Workload and window
===================

The peak workload is the testbench's sustained run (``+test=workload``),
a full-swath scene of 24 lines at full rate over steep terrain, with three
DEM rows reloaded from line 1 at the highest rate that the ring takes, so a
row reload is under way during every sweep. The power window is the
busiest interval, the sweep of pixel row 1, which starts with line 9. In
it every lane of every strip steps on each cycle of its strip's sweep and
reads a post, the pixel pipeline takes a beat on every cycle, and the
register file takes the next row's DEM writes until the loader queue is
full.

The bench prints the window as ``FIGURE sweep_start_ns`` (20 ns after line
9 starts) and ``FIGURE sweep_end_ns`` (500 ``clk`` periods later), and
``signoff/scd.toml`` names them in its ``[power]`` table. In the recorded
runs the window is 870,656 to 874,803 ns of the 935,100 ns run, 4,147 ns or
498 ``clk`` cycles. The strip is measured in the same run of the top's
bench, as ``dut.u_strip0``, and its own power run uses the same window.


Power in the window
===================

Sign-off computes power at the typical corner (1.2 V, 25 C) from the final
netlist with its extracted wires and the window's activity. All figures
that follow are at 1.25 times this power, as the requirement sets them.
Sign-off's own IR check measures at the workload's power, so its limits
are the requirement's 2% divided by 1.25.

.. list-table:: Power by level, release 1.0 (one strip from runs/strip-close-01 and the block from runs/top-close-01, sign-off at a91480c and e109982, the top's rows split as in the power report of runs/top-eco-08 pass b at commit 2105521)
   :header-rows: 1
   :widths: 34 16 16 34

   * - Level
     - Workload
     - 1.25 times
     - Current per rail at 1.25 times
   * - One strip
     - 95.18 mW
     - 118.98 mW
     - 99.1 mA
   * - Four strips, as the top counts them
     - 380.72 mW
     - 475.90 mW
     - 396.6 mA
   * - Sun-table SRAMs
     - 0.02 mW
     - 0.03 mW
     - 0.02 mA
   * - Top's own logic
     - 22.23 mW
     - 27.78 mW
     - 23.2 mA
   * - Block
     - 402.97 mW
     - 503.72 mW
     - 419.8 mA

On runs/strip-close-01 the strip splits into 76.21 mW internal, 18.96 mW
switching and 0.015 mW leakage power. Its clock network takes 22.86 mW and
its four banks 30.68 mW.

The top's rows count each strip at the 95.18 mW of runs/strip-close-01, the
strip's recorded sign-off power. The power report of pass b of
runs/top-eco-08 gives the top's own logic and sun tables 16.20 mW internal,
6.04 mW switching and 0.006 mW leakage power, and the top's clock network
10.57 mW of it. The grid and taps were sized for 300 mW at the workload (the
specification, section IR-drop budget), and the block draws 134% of that
estimate.


Static IR drop
==============

Each level is judged with its own share of the drop, since the drops of the
levels add: 1.0% of 1.2 V for the top, from the taps to the strips' supply
pins, and 0.6% for a strip, from its pins to its cells, both at the
workload's power. The top is fed at the ten taps. A strip is fed with ideal
supplies over all its TopMetal1 supply pins (56 VDD and 57 VSS pin shapes).

.. list-table:: Worst static drop, release 1.0 (sign-off's IR check, top of runs/top-close-01 at a91480c and e109982, strip of runs/strip-close-01 at 59a7385, a91480c and e109982)
   :header-rows: 1
   :widths: 10 8 16 16 16 34

   * - Level
     - Rail
     - Workload
     - 1.25 times
     - Share limit
     - Worst instance and place (um)
   * - Top
     - VDD
     - 10.02 mV (0.835%)
     - 12.52 mV (1.04%)
     - 1.0%
     - ``clkbuf_3_1_0_clk_east`` (4,646.64, 601.527), east column
   * - Top
     - VSS
     - 11.52 mV (0.960%)
     - 14.40 mV (1.20%)
     - 1.0%
     - ``strip_antenna_298`` (139.92, 2,336.04), west column
   * - Strip
     - VDD
     - 0.793 mV (0.066%)
     - 0.99 mV (0.083%)
     - 0.6%
     - ``clkbuf_7_21_0_clk`` (2,244.72, 129.027)
   * - Strip
     - VSS
     - 0.855 mV (0.071%)
     - 1.07 mV (0.089%)
     - 0.6%
     - ``clkbuf_7_25_0_clk`` (2,226.48, 208.289)

Both items pass at both levels. The top's VSS worst point is one of its
antenna diodes. The strip's figures come with the sweep window in its power
run (95.18 mW).

Added down the hierarchy, the worst drop of the top and that of the strip
give 10.81 mV on VDD and 12.37 mV on VSS at the workload's power, 13.51 mV
(1.13% of 1.2 V) and 15.47 mV (1.29%) at 1.25 times, against the
requirement's 24 mV (2%). The sum is pessimistic, because the top's worst
points are its own cells in the east and west columns (a clock buffer and
an antenna diode), which see no strip's drop. The top's drop at the strips'
supply pins was not read.

The top's margins to its 1.0% share are 0.040% of 1.2 V on VSS and 0.165%
on VDD.


Supply current density
======================

Current density is judged by ``make check-current-strip`` and ``make
check-current-top`` (``scripts/supply_shapes.tcl`` and
``scripts/current_density.py``) from the current files of sign-off's IR
check, each current scaled by 1.25. The derated limit is half of the
technology LEF's DC limit, and every grid wire and via must stay under 70%
of it. A metal segment is judged across the width of the widest grid shape
that holds it. A segment that runs from one wire into an abutting one (a
tap, its stem and its strap) is judged by the narrowest of its pieces, each
piece taking the widest wire that covers it. A via array stands in the
current files as a few resistors, and each cut is given the worst resistor's
share. At the top the strips' TopMetal1 supply pins are judged as wires of
the top's grid and listed apart.

.. list-table:: Strip, worst segment per layer, release 1.0 (runs/strip-close-01, check at commit 23ff7e6 and again at 2105521)
   :header-rows: 1
   :widths: 12 10 14 14 50

   * - Layer
     - Rail
     - Worst
     - Of the derated limit
     - Place (um)
   * - Metal1
     - VDD
     - 0.2698 mA/um
     - 54.0%
     - rail segment (2,218.65 to 2,221.77, 128.52), 0.44 um wide
   * - Metal1
     - VSS
     - 0.2188 mA/um
     - 43.8%
     - rail segment (2,184.87 to 2,185.13, 139.86), 0.44 um wide
   * - Via1 to Via4
     - VSS
     - 0.0103 mA/cut
     - 5.2%
     - 10-cut arrays of the stack at (2,259.20, 132.30)
   * - Via1 to Via4
     - VDD
     - 0.0093 mA/cut
     - 4.7%
     - 10-cut arrays of the stack at (2,299.10, 128.52)
   * - Metal5
     - VDD
     - 0.0638 mA/um
     - 6.4%
     - strap (2,050.97 to 2,059.70, 522.14), 2 um wide
   * - Metal5
     - VSS
     - 0.0394 mA/um
     - 3.9%
     - strap (1,610.73 to 1,620.80, 532.14), 2 um wide
   * - TopVia1
     - VDD
     - 0.0446 mA/cut
     - 6.4%
     - 4-cut array at (224.30, 442.14)
   * - TopVia1
     - VSS
     - 0.0322 mA/cut
     - 4.6%
     - 4-cut array at (264.20, 532.14)
   * - TopMetal1
     - both
     - 0.0000 mA/um
     - 0.0%
     - supply pins

The check reads the current files of the strip's sign-off run at commit
59a7385. It passes, and its worst segment, on a VDD Metal1 rail, is at
77.1% of the 70% bar. On the current files of the strip's sign-off at
commit a91480c, runs/checks-06 reads the same worst segment.

The strip's TopMetal1 carries nothing in this analysis and its Metal5 at
most 6.4% of the derated limit, because every TopMetal1 pin is an ideal
source and the current goes down the via stacks. The strip's TopMetal1 is
judged at the top, where it carries the current.

.. list-table:: Top, worst segment per layer, release 1.0 (runs/top-eco-08 pass b, check at commit 2105521, with the worst Metal1 segments read again on runs/top-close-01 by runs/checks-06 at a91480c)
   :header-rows: 1
   :widths: 14 8 14 14 50

   * - Layer
     - Rail
     - Worst
     - Of the derated limit
     - Place (um)
   * - Metal1
     - VDD
     - 0.3082 mA/um
     - 61.6%
     - rail segment (612.59 to 614.41, 2,899.26), 0.44 um wide, in the
       north band east of the west VDD tap of the north edge
   * - Metal1
     - VSS
     - 0.2637 mA/um
     - 52.7%
     - rail segment (4,642.88 to 4,643.14, 2,139.48), 0.44 um wide, in the
       east column
   * - Via1 to Via4
     - VDD
     - 0.0142 mA/cut
     - 7.1%
     - 24-cut Via4 array at (3,805.77, 2,836.60). Via1 to Via3 reach at
       most 0.0121 mA/cut (6.1%), 10-cut arrays at (534.14, 2,891.70).
   * - Via1 to Via4
     - VSS
     - 0.0134 mA/cut
     - 6.7%
     - 24-cut Via4 array at (3,758.26, 2,826.60). Via1 to Via3 reach at
       most 0.0129 mA/cut (6.4%), 10-cut arrays at (4,643.84, 2,139.48).
   * - Metal5
     - VSS
     - 0.3370 mA/um
     - 33.7%
     - strap (3,758.26 to 3,766.04, 2,826.60), 2 um wide
   * - Metal5
     - VDD
     - 0.2226 mA/um
     - 22.3%
     - sun-table strap (4,125.14 to 4,131.73, 2,896.60), 2 um wide
   * - TopVia1
     - VSS
     - 0.2718 mA/cut
     - 38.8%
     - 4-cut array at (3,207.44, 2,906.60), over the sun tables
   * - TopVia1
     - VDD
     - 0.2277 mA/cut
     - 32.5%
     - 4-cut array at (4,284.74, 2,896.60)
   * - TopMetal1
     - VDD
     - 1.6583 mA/um
     - 22.1%
     - south bar (1,335.08 to 1,401.16, 47.86), 24 um wide, beside a tap
   * - TopMetal1
     - VSS
     - 1.7354 mA/um
     - 23.1%
     - north bar (3,210.38 to 3,276.46, 2,936.94), 24 um wide
   * - TopMetal1 of the strips' pins
     - VDD
     - 2.0556 mA/um
     - 27.4%
     - pin of ``u_strip3`` from (1,410.96, 365.47) to
       (1,411.94, 372.33), 4 um wide
   * - TopMetal1 of the strips' pins
     - VSS
     - 1.3934 mA/um
     - 18.6%
     - pin of ``u_strip3`` from (4,323.66, 365.26) to
       (4,324.64, 372.12), 4 um wide
   * - TopVia2
     - VDD
     - 2.2994 mA/cut
     - 46.0%
     - 144-cut array of the south tap at (3,247.34, 41.00)
   * - TopVia2
     - VSS
     - 1.7955 mA/cut
     - 35.9%
     - 144-cut array of the north tap at (3,287.24, 2,930.08)
   * - TopMetal2
     - VDD
     - 2.1109 mA/um
     - 26.4%
     - (1,411.94, 55.00 to 65.00), 8 um wide, under the south VDD tap at
       x = 1,411.94 um
   * - TopMetal2
     - VSS
     - 1.6453 mA/um
     - 20.6%
     - strap (3,367.04, 2,905.00 to 2,915.00), 8 um wide

``make check-current-top`` passes on this top. Its worst segment, a VDD
Metal1 rail in the north band, is at 61.6% of the derated limit (88.1% of
the 70% bar), and the worst VSS Metal1 rail, in the east column, at 52.7%
(75.3% of the bar). Every other layer stays at or under 46.0%, the TopVia2
array of the south VDD tap at x = 3,247.34 um, and the strips' TopMetal1
supply pins at 27.4% on VDD and 18.6% on VSS (39.2% and 26.5% of the bar).
The table's check reads the current files of the top's sign-off run of pass
b at commit 2105521. runs/checks-06 reads the current files of the sign-off
of runs/top-close-01 at commit a91480c and finds the same two Metal1
segments at the same densities.


Supply taps
===========

Each tap is a 24 um TopMetal2 shape from the die edge across its own
TopMetal1 bar, joined to the bar by a full TopVia2 array of 144 cuts
(``flow/scd/pdn.tcl``, ``flow/scd/pdn_pins.tcl``), and a TopMetal2 stem
continues from it along its strap. The north band's TopMetal1 strap is
stopped under each north tap. Sign-off feeds each rail at the centres
listed under ``[power]`` in ``signoff/scd.layout.toml``. ``make
tap-currents`` (``scripts/tap_currents.py``) sums the current that leaves
each tap in the top's current files and checks that the five taps of a rail
carry its whole current.

.. list-table:: Tap currents, release 1.0 (runs/top-eco-08 pass b, check at commit 2105521, with the worst tap of each rail read again on runs/top-close-01 by runs/checks-06 at a91480c)
   :header-rows: 1
   :widths: 8 8 24 18 18 24

   * - Rail
     - Edge
     - Centre (um)
     - Workload
     - 1.25 times
     - Of 5.6 mA/um across 24 um
   * - VDD
     - north
     - (454.34, 2,958.08)
     - 58.25 mA
     - 72.82 mA
     - 54.2%
   * - VDD
     - north
     - (2,369.54, 2,958.08)
     - 60.75 mA
     - 75.94 mA
     - 56.5%
   * - VDD
     - north
     - (4,204.94, 2,958.08)
     - 60.41 mA
     - 75.52 mA
     - 56.2%
   * - VDD
     - south
     - (1,411.94, 26.50)
     - 78.25 mA
     - 97.81 mA
     - 72.8%
   * - VDD
     - south
     - (3,247.34, 26.50)
     - 78.14 mA
     - 97.68 mA
     - 72.7%
   * - VSS
     - north
     - (1,372.04, 2,944.58)
     - 70.13 mA
     - 87.67 mA
     - 65.2%
   * - VSS
     - north
     - (3,287.24, 2,944.58)
     - 74.57 mA
     - 93.21 mA
     - 69.4%
   * - VSS
     - south
     - (494.24, 13.00)
     - 63.68 mA
     - 79.60 mA
     - 59.2%
   * - VSS
     - south
     - (2,329.64, 13.00)
     - 65.21 mA
     - 81.51 mA
     - 60.6%
   * - VSS
     - south
     - (4,244.84, 13.00)
     - 62.22 mA
     - 77.77 mA
     - 57.9%

The VDD taps carry 335.81 mA together at the workload's power and the VSS
taps 335.81 mA, against 335.83 mA a rail from the solver's power. The check
passes, and its worst taps are the two VDD taps of the south edge, each with
23.3% of its rail (an even share is 20%) and up to 97.8 mA at 1.25 times,
72.8% of the bar. A 24 um tap would reach 5.6 mA/um at 134 mA.


Clock trunks
============

``make check-trunk`` (``scripts/clock_trunk.tcl``) traces the routed top
from the ``clk`` pin through the trunk's cells to each strip's ``clk`` pin
and measures every wire piece against twice the layer's minimum width. A
piece of at most 4 um that touches a pin of its net, or a piece already
taken as that pin's access on the same layer, is the router's pin access
and is listed apart (the specification, section Clock structure).

On the routed top of runs/top-close-01 (runs/checks-06, at commit a91480c)
the check reaches the four strips' ``clk`` pins from ``clk`` over six trunk
nets and passes::

    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width

The trunk's nets carry the ``clock_trunk`` rule. The antenna stage and the
closing round clear them before they route again, so that the router
routes each of them whole by its rule. The closing round routed them again
after pass b of runs/top-eco-08, and the list of pin-access pieces given in
runs/power-history.rst is that of pass b.


What the figures rest on
========================

You should treat the following figures as estimates.

- Power is computed at the typical corner only, from the kit's Liberty
  tables.
- The banks' and sun tables' power comes from the SRAM macro's Liberty.
  In the sweep window the strip's four banks take 30.68 mW on
  runs/strip-close-01, about 7.7 mW a bank, near the estimate of about
  130 mW for the 16 banks at the typical corner (the specification,
  section IR-drop budget). The top of runs/top-close-01 counts each strip
  at the power of runs/strip-close-01, so its figures carry this bank
  current.
- Activity comes from a simulation without cell delays, so glitch power is
  left out.
- All four strips are counted with the power of ``u_strip0``'s own run.
- The top's IR run and current files see each strip as its abstract: a
  load of 95.18 mW (runs/strip-close-01) drawn through its TopMetal1 supply
  pins, not its own grid and cells. The strip's own run is fed over every
  TopMetal1 pin at an ideal voltage, so the two levels' drops are added and
  not solved together.
- The chip's supply is taken as ideal at each tap centre.
- Layer and via resistances are the kit's. A via array is a few resistors
  in the current files, and the current-density check gives each cut the
  worst resistor's share.


What was not analysed
=====================

- Dynamic drop. No vectorless or vector-based dynamic analysis was made,
  and no on-chip decoupling was sized. The chip's analysis must cover it.
- Power in the memory-test and scan-shift modes. The memory test runs
  March C- over all 18 SRAMs at once and may draw more than the workload.
- Power at the slow and fast corners.
- Current density in signal and clock wires.
- The chip's grid and package up to the taps.
- The per-layer and per-tap figures of release 1.1 beyond the worst
  ones in the first table; runs/checks-07 prints the worst of each
  level and rail.
