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

The top's figures come from runs/top-eco-07, the top rebuilt from its
floorplan on the closing strip's views and on the grid of commit a67f511
(views committed at f2d84de). Its whole sign-off run at commit f2d84de,
recorded at commit 6a5627c, ended in SIGNOFF OPEN, and the top is not
signed off. Its IR check passes on both rails, at 0.932% of 1.2 V on VSS
and 0.922% on VDD against the top's 1.0% share. ``make check-current-top``
on that run's current files (commit 6a5627c) fails on a VDD Metal1 rail at
70.9% of the derated limit. The run counts each strip at the closing
strip's recorded 95.18 mW, where runs/top-eco-03 counted 42.06 mW, so the
block draws 402.9 mW at the workload against the 300 mW for which the top's
grid and taps were sized.

The top's grid (``flow/scd/pdn.tcl``) differs from that of runs/top-eco-06
in one change. On that run the worst VSS point was a Metal1 rail under the
sun tables that had no via stack from x 2,975 to 4,643 um, since the tables'
grid halo edge lay on its centre, and the VSS drop was 1.088%, over the
top's share. Commit a67f511 puts the tables' grid halo 1 um inside their
placement halo in y, so that rail has its via stacks. The worst VDD Metal1
density comes from strip 0's current crossing the north band's rails to a
tap whose strap stops short of it (runs/top-eco-06, section on the causes).
A what-if grid in that section, with the change of a67f511, a TopMetal2 stem
from each tap and the band's TopMetal1 strap cut under the north taps,
brought the worst Metal1 segment to 86.8% of the 70% bar in a static solve.
It was not routed or signed off, and the stems and the cut are not in the
flow. The VDD Metal1 item stays open as ``scd-current-density`` in
``tb/pending``, and the run's other misses are in its record.

.. list-table:: Summary at 1.25 times the peak workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Static drop, top alone
     - 13.83 mV (1.15%)
     - 13.98 mV (1.17%)
     - 15 mV (1.25%, the top's share)
   * - Static drop, top and strip added
     - 14.82 mV (1.24%)
     - 15.05 mV (1.25%)
     - 24 mV (2% of 1.2 V)
   * - Worst current density, top
     - 70.9% (Metal1), over
     - 52.6% (Metal1)
     - under 70% of the derated limit
   * - Worst current density, strip
     - 54.0% (Metal1)
     - 43.8% (Metal1)
     - under 70% of the derated limit
   * - Worst tap current
     - 95.5 mA, 3.98 mA/um
     - 91.0 mA, 3.79 mA/um
     - 5.6 mA/um on TopMetal2
   * - Clock trunk
     - 0.40 um outside pin access on all six nets
     -
     - twice minimum width (0.40 um)

The strip's current-density row comes from runs/strip-close-01 and the
other rows from runs/top-eco-07. The static drop adds the worst drop of the
top of runs/top-eco-07 to that of the strip of runs/strip-close-01, on
which that top was built (section `Static IR drop`_). The sum is under the
requirement's 2%, and each level is within its own share. The top's VDD
Metal1 density is over the limit.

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

.. list-table:: Power by level (one strip from runs/strip-close-01 at commit 59a7385, the other rows from runs/top-eco-07, recorded at commit 6a5627c)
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
     - 22.20 mW
     - 27.75 mW
     - 23.1 mA
   * - Block
     - 402.95 mW
     - 503.68 mW
     - 419.7 mA

On runs/strip-close-01 the strip splits into 76.21 mW internal, 18.96 mW
switching and 0.015 mW leakage power. Its clock network takes 22.86 mW and
its four banks 30.68 mW.

The top's rows count each strip at the 95.18 mW of runs/strip-close-01, the
strip's recorded sign-off power. Sign-off's power report of the top's run
gives the top's own logic and sun tables 16.17 mW internal, 6.05 mW
switching and 0.006 mW leakage power, and the top's clock network 10.59 mW
of it. On runs/top-eco-03 each strip was counted at the 42.06 mW of
runs/strip-eco-02's own run, made before the strip's power run took the
sweep window, and the block came to 190.85 mW. The grid and taps were sized
for 300 mW at the workload (the specification, section IR-drop budget), and
the block of runs/top-eco-07 draws 134% of that estimate.


Static IR drop
==============

Each level is judged with its own share of the drop, since the drops of the
levels add: 1.0% of 1.2 V for the top, from the taps to the strips' supply
pins, and 0.6% for a strip, from its pins to its cells, both at the
workload's power. The top is fed at the ten taps. A strip is fed with ideal
supplies over all its TopMetal1 supply pins (56 VDD and 57 VSS pin shapes).

.. list-table:: Worst static drop (sign-off's IR check, top of runs/top-eco-07 and strip of runs/strip-close-01)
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
     - 11.06 mV (0.922%)
     - 13.83 mV (1.15%)
     - 1.0%
     - ``clkbuf_3_1_0_clk_east`` (4,646.64, 601.527), east column
   * - Top
     - VSS
     - 11.18 mV (0.932%)
     - 13.98 mV (1.17%)
     - 1.0%
     - ``clkbuf_4_11__f_clk_west_regs`` (63.6, 2,260.05), west column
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

The top's figures come from the whole sign-off run of runs/top-eco-07 at
commit f2d84de (recorded at commit 6a5627c), in which both items pass. On
runs/top-eco-06, before the grid change of commit a67f511, the VSS item
failed at 13.06 mV (1.088%) at ``clkbuf_3_5_0_clk_north_regs`` in the north
band, and VDD read the same 11.06 mV. On runs/top-eco-03, with each strip at
42.06 mW, the top read 7.22 mV on VDD and 7.75 mV on VSS. The strip's
figures come from the whole sign-off run of runs/strip-close-01 at commit
59a7385, with the sweep window in its power run (95.18 mW). On
runs/strip-eco-02 the strip read 0.900 mV on VDD and 0.893 mV on VSS at its
42.06 mW.

Added down the hierarchy, the worst drop of the top of runs/top-eco-07 and
that of the strip of runs/strip-close-01 give 11.86 mV on VDD and 12.04 mV
on VSS at the workload's power, 14.82 mV (1.24% of 1.2 V) and 15.05 mV
(1.25%) at 1.25 times, against the requirement's 24 mV (2%). The sum is
pessimistic, because the top's worst points are its own clock buffers in
the east and west columns, which see no strip's drop. The top's drop at
the strips' supply pins was not read on this run.

The sum is under the requirement, and each level is within its own share.
The top's margins to its 1.0% share are 0.068% of 1.2 V on VSS and 0.078%
on VDD.


Supply current density
======================

Current density is judged by ``make check-current-strip`` and ``make
check-current-top`` (``scripts/supply_shapes.tcl`` and
``scripts/current_density.py``) from the current files of sign-off's IR
check, each current scaled by 1.25. The derated limit is half of the
technology LEF's DC limit, and every grid wire and via must stay under 70%
of it. A metal segment is judged across the width of the widest grid shape
that holds it. A via array stands in the current files as a few resistors,
and each cut is given the worst resistor's share. At the top the strips'
TopMetal1 supply pins are judged as wires of the top's grid and listed
apart.

.. list-table:: Strip, worst segment per layer (runs/strip-close-01, check at commit 23ff7e6)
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
59a7385, and its script is unchanged since commit 6366887. It passes, and
its worst segment, on a VDD Metal1 rail, is at 77.1% of the 70% bar.

The strip's TopMetal1 carries nothing in this analysis and its Metal5 at
most 6.4% of the derated limit, because every TopMetal1 pin is an ideal
source and the current goes down the via stacks. The strip's TopMetal1 is
judged at the top, where it carries the current.

On runs/strip-eco-02 (check at commit f6cdcf4) a pair of VSS Metal1
followpin segments beside the via stack at x = 2,019.80 um read 70.6% of
the derated limit, over the limit. The closing strip has the same grid
(TopMetal1 straps 4 um wide every 79.8 um), and that hot segment did not
recur on it.

.. list-table:: Top, worst segment per layer (runs/top-eco-07, check at commit 6a5627c)
   :header-rows: 1
   :widths: 14 8 14 14 50

   * - Layer
     - Rail
     - Worst
     - Of the derated limit
     - Place (um)
   * - Metal1
     - VDD
     - 0.3545 mA/um
     - 70.9%, over
     - rail segment (453.13 to 453.39, 2,876.58), 0.44 um wide, in the
       north band below the west VDD tap of the north edge
   * - Metal1
     - VSS
     - 0.2631 mA/um
     - 52.6%
     - rail segment (4,642.88 to 4,643.14, 2,139.48), 0.44 um wide, in the
       east column
   * - Via1 to Via4
     - VDD
     - 0.0197 mA/cut
     - 9.8%
     - 10-cut arrays at (454.34, 2,899.26), north band
   * - Via1 to Via4
     - VSS
     - 0.0173 mA/cut
     - 8.7%
     - 10-cut arrays at (1,372.04, 2,903.04), north band
   * - Metal5
     - VSS
     - 0.3759 mA/um
     - 37.6%
     - sun-table strap (3,207.44 to 3,209.91, 2,906.60), 2 um wide
   * - Metal5
     - VDD
     - 0.2984 mA/um
     - 29.8%
     - sun-table strap (4,125.14 to 4,131.73, 2,896.60), 2 um wide
   * - TopVia1
     - VSS
     - 0.3216 mA/cut
     - 45.9%
     - 4-cut array at (3,207.44, 2,906.60), over the sun tables
   * - TopVia1
     - VDD
     - 0.2797 mA/cut
     - 40.0%
     - 4-cut array at (4,284.74, 2,896.60)
   * - TopMetal1
     - VDD
     - 2.0021 mA/um
     - 26.7%
     - south bar (1,335.08 to 1,401.16, 47.86), 24 um wide, beside a tap
   * - TopMetal1
     - VSS
     - 1.9276 mA/um
     - 25.7%
     - north bar (3,210.38 to 3,276.46, 2,936.94), 24 um wide
   * - TopMetal1 of the strips' pins
     - VDD
     - 1.7925 mA/um
     - 23.9%
     - pin of ``u_strip3`` from (1,331.16, 365.47) to
       (1,332.14, 372.33), 4 um wide
   * - TopMetal1 of the strips' pins
     - VSS
     - 1.4503 mA/um
     - 19.3%
     - pin of ``u_strip3`` from (4,323.66, 365.26) to
       (4,324.64, 372.12), 4 um wide
   * - TopVia2
     - VDD
     - 1.0135 mA/cut
     - 20.3%
     - 144-cut array of the south tap at (3,247.34, 41.00)
   * - TopVia2
     - VSS
     - 0.9405 mA/cut
     - 18.8%
     - 144-cut array of the north tap at (3,287.24, 2,930.08)
   * - TopMetal2
     - VDD
     - 1.8547 mA/um
     - 23.2%
     - strap (1,332.14, 55.00 to 65.00), 8 um wide
   * - TopMetal2
     - VSS
     - 1.8531 mA/um
     - 23.2%
     - strap (3,367.04, 2,905.00 to 2,915.00), 8 um wide

``make check-current-top`` fails on this top. Its worst segment, a VDD
Metal1 rail in the north band below the west VDD tap of the north edge, is
at 70.9% of the derated limit (101.3% of the 70% bar). The worst VSS Metal1
rail is at 52.6% (75.2% of the bar). Every other layer stays at or under
45.9%, and the strips' TopMetal1 supply pins at 23.9% on VDD and 19.3% on
VSS (34.1% and 27.6% of the bar). The check reads the current files of the
top's sign-off run of runs/top-eco-07, and its scripts are unchanged since
commit f6cdcf4.

On runs/top-eco-06 (check at commit e74e24a), before the grid change of
commit a67f511, the VDD Metal1 rail read the same 70.9% and the worst VSS
Metal1 rail, in the north band at (2,981.21 to 2,981.47, 2,706.48), read
68.9% (98.4% of the bar). The VDD figure comes from strip 0's current,
which reaches the west VDD tap of the north edge sideways through the
north band's Metal1 rails, because the grid strap under that tap stops
short of the tap and its bar (runs/top-eco-06, section on the causes). The
grid change that would take that current off the rails is not in the flow,
so the item stays open (``scd-current-density`` in ``tb/pending``). On
runs/top-eco-03 (check at commit f6cdcf4), with each strip at 42.06 mW, the
same check passed at 68.6% on a VDD Metal1 rail in the west column, with
TopVia1 at 21.8% and the strips' pins at 11.1%.


Supply taps
===========

Each tap is a 24 um TopMetal2 shape from the die edge across its own
TopMetal1 bar, joined to the bar by a full TopVia2 array of 144 cuts
(``flow/scd/pdn.tcl``, ``flow/scd/pdn_pins.tcl``). Sign-off feeds each rail
at the centres listed under ``[power]`` in ``signoff/scd.layout.toml``.
``make tap-currents`` (``scripts/tap_currents.py``) sums the current that
leaves each tap in the top's current files and checks that the five taps
of a rail carry its whole current.

.. list-table:: Tap currents (runs/top-eco-07, check at commit 6a5627c)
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
     - 59.01 mA
     - 73.76 mA
     - 54.9%
   * - VDD
     - north
     - (2,369.54, 2,958.08)
     - 62.22 mA
     - 77.77 mA
     - 57.9%
   * - VDD
     - north
     - (4,204.94, 2,958.08)
     - 61.72 mA
     - 77.15 mA
     - 57.4%
   * - VDD
     - south
     - (1,411.94, 26.50)
     - 76.41 mA
     - 95.51 mA
     - 71.1%
   * - VDD
     - south
     - (3,247.34, 26.50)
     - 76.43 mA
     - 95.54 mA
     - 71.1%
   * - VSS
     - north
     - (1,372.04, 2,944.58)
     - 67.90 mA
     - 84.87 mA
     - 63.1%
   * - VSS
     - north
     - (3,287.24, 2,944.58)
     - 72.77 mA
     - 90.96 mA
     - 67.7%
   * - VSS
     - south
     - (494.24, 13.00)
     - 64.98 mA
     - 81.22 mA
     - 60.4%
   * - VSS
     - south
     - (2,329.64, 13.00)
     - 66.64 mA
     - 83.30 mA
     - 62.0%
   * - VSS
     - south
     - (4,244.84, 13.00)
     - 63.51 mA
     - 79.38 mA
     - 59.1%

The VDD taps carry 335.78 mA together at the workload's power and the VSS
taps 335.79 mA, against 335.83 mA a rail from the solver's power. The check
passes, and its worst taps are the two VDD taps of the south edge, each with
22.8% of its rail (an even share is 20%) and 95.5 mA at 1.25 times, 71.1% of
the bar. A 24 um tap would reach 5.6 mA/um at 134 mA. On runs/top-eco-03
(commit f6cdcf4) the same taps carried 44.4 mA each at 1.25 times. The
script is unchanged since commit f6cdcf4.


Clock trunks
============

``make check-trunk`` (``scripts/clock_trunk.tcl``) traces the routed top
from the ``clk`` pin through the trunk's cells to each strip's ``clk`` pin
and measures every wire piece against twice the layer's minimum width. A
piece of at most 4 um that touches a pin of its net, or a piece already
taken as that pin's access on the same layer, is the router's pin access
and is listed apart (the specification, section Clock structure).

On the routed top of runs/top-eco-07 (recorded at commit 6a5627c, with the
check's script unchanged since commit 90490a4) the check reaches the four
strips' ``clk`` pins from ``clk`` over six trunk nets, all routed by the
``clock_trunk`` rule, and passes. Every piece outside pin access is at
least 0.40 um wide on Metal2 and Metal3, twice the 0.20 um minimum. The
check lists 27 pieces as pin access, 19 of them at 0.20 um. It lists none
on ``clk_trunk_buffer_delayed16665``, whose one Metal3 piece is 0.40 um
wide, and only pin-access pieces on ``clk_trunk_buffer_delayed16664``.

.. list-table:: Pin-access pieces of the trunk (runs/top-eco-07)
   :header-rows: 1
   :widths: 40 12 48

   * - Net
     - Layer
     - Pieces (um)
   * - ``clk_trunk``
     - Metal2
     - 0.200 x 1.460, 0.200 x 1.040, 0.400 x 1.840
   * - ``clk_trunk``
     - Metal3
     - 0.200 x 1.540, 0.200 x 1.540, 0.200 x 1.540, 0.200 x 1.540
   * - ``clk_trunk_buffer_delayed18233``
     - Metal2
     - 0.200 x 1.460, 0.400 x 1.240, 0.200 x 1.880
   * - ``clk_trunk_buffer_delayed16664``
     - Metal2
     - 0.200 x 1.040, 0.400 x 2.320, 0.200 x 1.640, 0.400 x 1.240, 0.200 x
       1.620, 0.400 x 0.420, 0.200 x 1.040
   * - ``clk_root``
     - Metal2
     - 0.200 x 1.880, 0.200 x 1.400, 0.400 x 1.120, 0.200 x 0.620, 0.200 x
       0.680, 0.400 x 2.920, 0.200 x 1.880, 0.400 x 0.880, 0.200 x 2.300
   * - ``clk``
     - Metal2
     - 0.200 x 2.300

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
  section IR-drop budget). The top of runs/top-eco-07 counts each strip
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
