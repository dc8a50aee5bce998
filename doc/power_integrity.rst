=========================================================
Snow and Cloud Discriminator Power Integrity
=========================================================

The snow and cloud discriminator is fed at 1.2 V through ten TopMetal2
taps, five per rail, on the north and south edges of the block. The top
level ``scd`` carries the supply over TopMetal1 bars and TopMetal2 straps
to the TopMetal1 supply pins of its four strips, and each strip spreads it
over Metal5 and Metal1 to its cells and banks. This note gives the static
IR drop and the supply current density of both levels at 1.25 times the
peak workload's power, the current of each tap and the width of the clock
trunks, for the chip's integration.

Every figure names the run it comes from. The strip's figures come from
runs/strip-close-01, the strip of runs/strip-eco-03 (layout of commit
5d6e07c) taken through a closing round on each corner's own extraction
(flow commit 6c8660c). Its whole sign-off run at commit 59a7385 ended in
SIGNOFF PASS (30 checks), and ``make check-current-strip`` on that run's
current files (commit 23ff7e6) passes.

The top's figures come from runs/top-eco-08, the top rebuilt from its
floorplan on the closing strip's views in two passes. The first pass
(commit 6bc3d5d) built the grid, the placement, the tree and the route, and
the second (pass b, commit 2105521) ran the ECO and the later stages again
on them. The figures are those of pass b. Its whole sign-off run at commit
2105521, recorded at commit ef23785, ended in SIGNOFF FAIL on two pending
rows for setup and antennas, which both pass on this run (the rows were
removed at commit ef23785); run again whole at commit 2daf212, recorded, it
ends in SIGNOFF OPEN with the same figures: the one item open was slew on
two of the top's nets. The closing round of runs/top-close-01 gave those
nets and six more 8x drivers and routed only them again (16 nets, no grid
change); its whole sign-off runs at commits a91480c and e109982, recorded, end in
SIGNOFF PASS (31 checks) with the same power and IR figures, and the
project's own checks there (runs/checks-06) read the same current density
and tap currents as on pass b, so the figures of pass b below stand for the
signed-off top. Its IR check
passes on both rails, at 0.960% of 1.2 V on VSS and 0.835% on VDD against
the top's 1.0% share. ``make check-current-top`` on that run's current files
(commit 2105521) passes, with its worst segment, a VDD Metal1 rail, at 61.6%
of the derated limit. The run counts each strip at the closing strip's
recorded 95.18 mW, where runs/top-eco-03 counted 42.06 mW, so the block
draws 402.97 mW at the workload against the 300 mW for which the top's grid
and taps were sized.

The top's grid (``flow/scd/pdn.tcl`` and ``flow/scd/pdn_pins.tcl``) has two
changes since runs/top-eco-06. On that run the worst VSS point was a Metal1
rail under the sun tables that had no via stack from x 2,975 to 4,643 um,
since the tables' grid halo edge lay on its centre, and the VSS drop was
1.088%, over the top's share. Commit a67f511 puts the tables' grid halo 1 um
inside their placement halo in y, so that rail has its via stacks. The
second change is in the flow since commit 6bc3d5d. Each tap now has a
TopMetal2 stem along its strap, and the north band's TopMetal1 strap is
stopped under each north tap by blockages that are removed after the grid is
built. On runs/top-eco-07 (check at commit 6a5627c), without them, strip 0's
current crossed the north band's Metal1 rails to a tap whose strap stops
short of it (runs/top-eco-06, section on the causes), and a VDD Metal1 rail
read 101.3% of the 70% bar. A static solve of the new grid in that section
read 86.8% of the bar, and the routed top of runs/top-eco-08 reads 88.1%, so
the VDD Metal1 density passes.

.. list-table:: Summary at 1.25 times the peak workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Static drop, top alone
     - 12.52 mV (1.04%)
     - 14.40 mV (1.20%)
     - 15 mV (1.25%, the top's share)
   * - Static drop, top and strip added
     - 13.51 mV (1.13%)
     - 15.47 mV (1.29%)
     - 24 mV (2% of 1.2 V)
   * - Worst current density, top
     - 61.6% (Metal1)
     - 52.7% (Metal1)
     - under 70% of the derated limit
   * - Worst current density, strip
     - 54.0% (Metal1)
     - 43.8% (Metal1)
     - under 70% of the derated limit
   * - Worst tap current
     - 97.8 mA, 4.08 mA/um
     - 93.2 mA, 3.88 mA/um
     - 5.6 mA/um on TopMetal2
   * - Clock trunk
     - 0.40 um outside pin access on all six nets
     -
     - twice minimum width (0.40 um)

The strip's current-density row comes from runs/strip-close-01 and the
other rows from pass b of runs/top-eco-08 (commit 2105521). The static drop
adds the worst drop of the top of runs/top-eco-08 to that of the strip of
runs/strip-close-01, on which that top was built (section `Static IR
drop`_). The sum is under the requirement's 2%, each level is within its
own share, and every current density is under the limit.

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
bench, as ``dut.u_strip0``, and its own power run has used the same window
since commit 7f540ec.

Power in the window
===================

Sign-off computes power at the typical corner (1.2 V, 25 C) from the final
netlist with its extracted wires and the window's activity. All figures
that follow are at 1.25 times this power, as the requirement sets them.
Sign-off's own IR check measures at the workload's power, so its limits
are the requirement's 2% divided by 1.25.

.. list-table:: Power by level (one strip from runs/strip-close-01 at commit 59a7385, the other rows from runs/top-eco-08 pass b at commit 2105521, recorded at commit ef23785)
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
strip's recorded sign-off power. Sign-off's power report of the top's run
gives the top's own logic and sun tables 16.20 mW internal, 6.04 mW
switching and 0.006 mW leakage power, and the top's clock network 10.57 mW
of it. On runs/top-eco-03 each strip was counted at the 42.06 mW of
runs/strip-eco-02's own run, made before the strip's power run took the
sweep window, and the block came to 190.85 mW. The grid and taps were sized
for 300 mW at the workload (the specification, section IR-drop budget), and
the block of runs/top-eco-08 draws 134% of that estimate.


Static IR drop
==============

Each level is judged with its own share of the drop, since the drops of the
levels add: 1.0% of 1.2 V for the top, from the taps to the strips' supply
pins, and 0.6% for a strip, from its pins to its cells, both at the
workload's power. The top is fed at the ten taps. A strip is fed with ideal
supplies over all its TopMetal1 supply pins (56 VDD and 57 VSS pin shapes).

.. list-table:: Worst static drop (sign-off's IR check, top of runs/top-eco-08 pass b and strip of runs/strip-close-01)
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
     - 0.99 mV (0.08%)
     - 0.6%
     - ``clkbuf_7_21_0_clk`` (2,244.72, 129.027)
   * - Strip
     - VSS
     - 0.855 mV (0.071%)
     - 1.07 mV (0.09%)
     - 0.6%
     - ``clkbuf_7_25_0_clk`` (2,226.48, 208.289)

The top's figures come from the whole sign-off run of pass b of
runs/top-eco-08 at commit 2105521 (recorded at commit ef23785), in which
both items pass. The VSS worst point is an antenna diode of the top. On
runs/top-eco-07 (sign-off at commit f2d84de), before the tap stems and the
strap cut, the top read 11.06 mV (0.922%) on VDD at the same clock buffer
and 11.18 mV (0.932%) on VSS at ``clkbuf_4_11__f_clk_west_regs`` (63.6,
2,260.05), also in the west column. On runs/top-eco-06, before the grid
change of commit a67f511, the VSS item failed at 13.06 mV (1.088%) at
``clkbuf_3_5_0_clk_north_regs`` in the north band. On runs/top-eco-03, with
each strip at 42.06 mW, the top read 7.22 mV on VDD and 7.75 mV on VSS. The
strip's figures come from the whole sign-off run of runs/strip-close-01 at
commit 59a7385, with the sweep window in its power run (95.18 mW). On
runs/strip-eco-02 the strip read 0.900 mV on VDD and 0.893 mV on VSS at its
42.06 mW.

Added down the hierarchy, the worst drop of the top of runs/top-eco-08 and
that of the strip of runs/strip-close-01 give 10.81 mV on VDD and 12.37 mV
on VSS at the workload's power, 13.51 mV (1.13% of 1.2 V) and 15.47 mV
(1.29%) at 1.25 times, against the requirement's 24 mV (2%). The sum is
pessimistic, because the top's worst points are its own cells in the east
and west columns (a clock buffer and an antenna diode), which see no
strip's drop. The top's drop at the strips' supply pins was not read on
this run.

The sum is under the requirement, and each level is within its own share.
The top's margins to its 1.0% share are 0.040% of 1.2 V on VSS and 0.165%
on VDD. Against runs/top-eco-07 the VDD drop fell by 0.087% and the VSS
drop rose by 0.028%.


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

.. list-table:: Strip, worst segment per layer (runs/strip-close-01, check at commit 23ff7e6 and again at 2105521)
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
77.1% of the 70% bar. The script took the rule for abutting wires at commit
6bc3d5d, and the check at commit 2105521 reads the same figures on the same
files.

The strip's TopMetal1 carries nothing in this analysis and its Metal5 at
most 6.4% of the derated limit, because every TopMetal1 pin is an ideal
source and the current goes down the via stacks. The strip's TopMetal1 is
judged at the top, where it carries the current.

On runs/strip-eco-02 (check at commit f6cdcf4) a pair of VSS Metal1
followpin segments beside the via stack at x = 2,019.80 um read 70.6% of
the derated limit, over the limit. The closing strip has the same grid
(TopMetal1 straps 4 um wide every 79.8 um), and that hot segment did not
recur on it.

.. list-table:: Top, worst segment per layer (runs/top-eco-08 pass b, check at commit 2105521)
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
     - 24-cut Via4 array at (3,805.77, 2,836.60); Via1 to Via3 at most
       0.0121 mA/cut (6.1%), 10-cut arrays at (534.14, 2,891.70)
   * - Via1 to Via4
     - VSS
     - 0.0134 mA/cut
     - 6.7%
     - 24-cut Via4 array at (3,758.26, 2,826.60); Via1 to Via3 at most
       0.0129 mA/cut (6.4%), 10-cut arrays at (4,643.84, 2,139.48)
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
The check reads the current files of the top's sign-off run of
runs/top-eco-08 at commit 2105521. On the current files of runs/top-eco-07
and runs/strip-close-01 the script of commit 6bc3d5d reads the same figures
as the one before it, so the fall since runs/top-eco-07 is not the rule's
doing.

On runs/top-eco-07 (check at commit 6a5627c), before the stems and the
strap cut, the check failed. Its worst VDD Metal1 rail, in the north band
below the west VDD tap of the north edge at (453.13 to 453.39, 2,876.58),
read 70.9% of the derated limit (101.3% of the bar), and the worst VSS
Metal1 rail, at the place of this run's, 52.6%. TopVia2 read 20.3% on VDD
and the strips' pins 23.9%. The VDD figure came from strip 0's current,
which reached that tap sideways through the north band's Metal1 rails,
because the grid strap under the tap stopped short of the tap and its bar
(runs/top-eco-06, section on the causes). On runs/top-eco-06 (check at
commit e74e24a), before the grid change of commit a67f511, the VDD Metal1
rail read the same 70.9% and the worst VSS Metal1 rail, in the north band at
(2,981.21 to 2,981.47, 2,706.48), read 68.9% (98.4% of the bar). On
runs/top-eco-03 (check at commit f6cdcf4), with each strip at 42.06 mW, the
same check passed at 68.6% on a VDD Metal1 rail in the west column, with
TopVia1 at 21.8% and the strips' pins at 11.1%.


Supply taps
===========

Each tap is a 24 um TopMetal2 shape from the die edge across its own
TopMetal1 bar, joined to the bar by a full TopVia2 array of 144 cuts
(``flow/scd/pdn.tcl``, ``flow/scd/pdn_pins.tcl``), and a TopMetal2 stem
continues from it along its strap (since commit 6bc3d5d). Sign-off feeds
each rail at the centres listed under ``[power]`` in
``signoff/scd.layout.toml``. ``make tap-currents``
(``scripts/tap_currents.py``) sums the current that leaves each tap in the
top's current files and checks that the five taps of a rail carry its whole
current.

.. list-table:: Tap currents (runs/top-eco-08 pass b, check at commit 2105521)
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
72.8% of the bar. A 24 um tap would reach 5.6 mA/um at 134 mA. On
runs/top-eco-07 (check at commit 6a5627c) the same taps carried 95.5 mA
each at 1.25 times, 71.1% of the bar, and on runs/top-eco-03 (commit
f6cdcf4) 44.4 mA. Against runs/top-eco-07, 3.5 mA at the workload's
power moved from the three north VDD taps to the two south ones. The script
is unchanged since commit f6cdcf4.


Clock trunks
============

``make check-trunk`` (``scripts/clock_trunk.tcl``) traces the routed top
from the ``clk`` pin through the trunk's cells to each strip's ``clk`` pin
and measures every wire piece against twice the layer's minimum width. A
piece of at most 4 um that touches a pin of its net, or a piece already
taken as that pin's access on the same layer, is the router's pin access
and is listed apart (the specification, section Clock structure).

On the routed top of pass b of runs/top-eco-08 (check at commit 2105521,
with the check's script unchanged since commit 90490a4) the check reaches
the four strips' ``clk`` pins from ``clk`` over six trunk nets, all routed
by the ``clock_trunk`` rule, and passes. Every piece outside pin access is
at least 0.40 um wide on Metal2 and Metal3, twice the 0.20 um minimum. The
check lists 26 pieces as pin access, 20 of them at 0.20 um. On
``clk_trunk_buffer_delayed18195`` and ``clk_trunk_buffer_delayed16664`` the
only wire outside pin access is one Metal3 piece. In pass b the antenna
stage clears the trunk's nets before it routes again, so that the router
routes each of them whole by its rule. In pass a the router had changed
``clk``, ``clk_root`` and ``clk_trunk`` while it repaired antennas and left
them open.

.. list-table:: Pin-access pieces of the trunk (runs/top-eco-08 pass b)
   :header-rows: 1
   :widths: 40 12 48

   * - Net
     - Layer
     - Pieces (um)
   * - ``clk_trunk``
     - Metal2
     - 0.400 x 2.920, 0.200 x 1.460, 0.200 x 1.880, 0.200 x 2.510
   * - ``clk_trunk``
     - Metal3
     - 0.200 x 1.540, 0.200 x 1.060, 0.200 x 0.680, 0.200 x 1.540, 0.200 x
       1.060
   * - ``clk_trunk_buffer_delayed18195``
     - Metal2
     - 0.200 x 2.720, 0.400 x 1.240
   * - ``clk_trunk_buffer_delayed16665``
     - Metal2
     - 0.200 x 0.205, 0.200 x 0.655, 0.200 x 1.080, 0.400 x 0.995, 0.200 x
       1.525, 0.200 x 1.460
   * - ``clk_trunk_buffer_delayed16664``
     - Metal2
     - 0.200 x 0.380
   * - ``clk_root``
     - Metal2
     - 0.200 x 2.120, 0.400 x 0.880, 0.200 x 1.880, 0.400 x 2.500, 0.200 x
       1.880, 0.400 x 0.880, 0.200 x 1.880
   * - ``clk``
     - Metal2
     - 0.200 x 2.300

On runs/top-eco-07 (commit 6a5627c) the check passed as well, with 27
pin-access pieces, 19 of them at 0.20 um.

On runs/top-eco-03 (commit f6cdcf4) the trunk had seven nets, and six
Metal2 pieces at 0.20 um on three of them lay within 4 um of an input pin of
the trunk's delay cells or buffers, joined to it through other such pieces.
The check then counted only pieces that touch a pin as pin access and
failed on them. Since commit a5cde58 it also counts such chained pieces, so
it passes on that layout, and with ``PIN_ACCESS_UM=0`` it fails there.


What the figures rest on
========================

The following figures are estimates.

- Power is computed at the typical corner only, from the kit's Liberty
  tables.
- The banks' and sun tables' power comes from the SRAM macro's Liberty.
  In the sweep window the strip's four banks take 30.68 mW on
  runs/strip-close-01, about 7.7 mW a bank, near the estimate of about
  130 mW for the 16 banks at the typical corner (the specification,
  section IR-drop budget). The top of runs/top-eco-08 counts each strip
  at the power of runs/strip-close-01, so its figures carry this bank
  current. The strip of runs/strip-eco-02, on which runs/top-eco-03 was
  built, gave its four banks 0.037 mW (per-instance power of its own run).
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

- Dynamic drop: no vectorless or vector-based dynamic analysis was made,
  and no on-chip decoupling was sized. The chip's analysis must cover it.
- Power in the memory-test and scan-shift modes. The memory test runs
  March C- over all 18 SRAMs at once and may draw more than the workload.
- Power at the slow and fast corners.
- Current density in signal and clock wires.
- The chip's grid and package up to the taps.
