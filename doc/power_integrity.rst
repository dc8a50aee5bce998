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

The top's figures are still those of runs/top-eco-03 (layout of commit
37e9282, sign-off recorded at commit 25b73d6) until the top's rebuild on the
closing strip's views is signed off. That top was built on the strip of
runs/strip-eco-02 (commit b384f85) and counts each strip at that strip's
42.06 mW, where the closing strip reads 95.18 mW in the sweep window, so
every top figure that carries strip current will change with the rebuild.
The top is not signed off (the *Snow and Cloud Discriminator Integration
Notes*, section Open items).

.. list-table:: Summary at 1.25 times the peak workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Static drop, top and strip added
     - 10.15 mV (0.85%)
     - 10.80 mV (0.90%)
     - 24 mV (2% of 1.2 V)
   * - Worst current density, top
     - 68.6% (Metal1)
     - 47.4% (Metal1)
     - under 70% of the derated limit
   * - Worst current density, strip
     - 54.0% (Metal1)
     - 43.8% (Metal1)
     - under 70% of the derated limit
   * - Worst tap current
     - 44.4 mA, 1.85 mA/um
     - 43.3 mA, 1.80 mA/um
     - 5.6 mA/um on TopMetal2
   * - Clock trunk
     - six Metal2 pieces at 0.20 um
     -
     - twice minimum width (0.40 um)

The strip's current-density row comes from runs/strip-close-01 and the
other rows from runs/top-eco-03. The static drop adds the worst drop of the
top of runs/top-eco-03 to that of the strip of runs/strip-eco-02, on which
that top was built, and not to that of the closing strip (section `Static
IR drop`_).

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

.. list-table:: Power by level (one strip from runs/strip-close-01 at commit 59a7385, the other rows from runs/top-eco-03)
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
     - 168.25 mW
     - 210.32 mW
     - 175.3 mA
   * - Sun-table SRAMs
     - 0.02 mW
     - 0.03 mW
     - 0.02 mA
   * - Top's own logic
     - 22.57 mW
     - 28.21 mW
     - 23.5 mA
   * - Block
     - 190.85 mW
     - 238.56 mW
     - 198.8 mA

On runs/strip-close-01 the strip splits into 76.21 mW internal, 18.96 mW
switching and 0.015 mW leakage power. Its clock network takes 22.86 mW and
its four banks 30.68 mW.

The top's rows count each strip at the 42.06 mW of runs/strip-eco-02's own
run, which was made before the strip's power run took the sweep window.
The top's own logic and sun tables split into 16.45 mW internal, 6.13 mW
switching and 0.006 mW leakage power, and the top's clock network takes
11.29 mW of it. The grid and taps were sized for 300 mW at the workload,
so the block of runs/top-eco-03 runs at 64% of that estimate. Four strips
at the 95.18 mW of runs/strip-close-01 come to 380.72 mW, over that
estimate before the top's own logic is added, so the grid and taps must be
judged again on the rebuilt top.


Static IR drop
==============

Each level is judged with its own share of the drop, since the drops of the
levels add: 1.0% of 1.2 V for the top, from the taps to the strips' supply
pins, and 0.6% for a strip, from its pins to its cells, both at the
workload's power. The top is fed at the ten taps. A strip is fed with ideal
supplies over all its TopMetal1 supply pins (56 VDD and 57 VSS pin shapes).

.. list-table:: Worst static drop (sign-off's IR check, top of runs/top-eco-03 and strip of runs/strip-close-01)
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
     - 7.22 mV (0.602%)
     - 9.03 mV (0.75%)
     - 1.0%
     - ``clkbuf_3_0__f_clk_east`` (4,648.56, 910.47), east column
   * - Top
     - VSS
     - 7.75 mV (0.646%)
     - 9.69 mV (0.81%)
     - 1.0%
     - ``clkbuf_4_12_0_clk_west_regs`` (134.64, 1,814.79), west column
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

The top's figures come from its recorded sign-off run of runs/top-eco-03.
The strip's come from the whole sign-off run of runs/strip-close-01 at
commit 59a7385, with the sweep window in its power run (95.18 mW). On
runs/strip-eco-02 the strip read 0.900 mV on VDD and 0.893 mV on VSS at its
42.06 mW.

Added down the hierarchy, the worst drops of the top of runs/top-eco-03 and
of the strip of runs/strip-eco-02 give 8.12 mV on VDD and 8.64 mV
on VSS at the workload's power, 10.15 mV (0.85% of 1.2 V) and 10.80 mV
(0.90%) at 1.25 times, against the requirement's 24 mV (2%). The sum is
pessimistic, because the top's worst points are its own clock buffers in
the west and east columns, which see no strip's drop. At the strips' supply
pins the top's drop is at most 4.65 mV on VDD (``u_strip2``) and 4.64 mV on
VSS (``u_strip1``), so a strip's cells see at most 5.55 mV and 5.53 mV in
all at the workload's power.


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

.. list-table:: Top, worst segment per layer (runs/top-eco-03, commit f6cdcf4)
   :header-rows: 1
   :widths: 14 8 14 14 50

   * - Layer
     - Rail
     - Worst
     - Of the derated limit
     - Place (um)
   * - Metal1
     - VDD
     - 0.343 mA/um
     - 68.6%
     - rail segment (54.68 to 54.94, 1,477.98) in the west column, beside
       the clock trunk's buffers
   * - Metal1
     - VSS
     - 0.237 mA/um
     - 47.4%
     - rail segment (95.24 to 97.44, 1,814.40), west column
   * - Via1 to Via4
     - VDD
     - 0.0111 mA/cut
     - 5.6%
     - 10-cut arrays at (4,603.94, 910.98), east column
   * - Via1 to Via4
     - VSS
     - 0.0105 mA/cut
     - 5.3%
     - 10-cut arrays at (95.24, 2,283.12), west column
   * - Metal5
     - VSS
     - 0.179 mA/um
     - 17.9%
     - sun-table strap (3,207.44 to 3,209.91, 2,906.60), 2 um wide
   * - Metal5
     - VDD
     - 0.142 mA/um
     - 14.2%
     - sun-table strap (4,125.14 to 4,131.73, 2,896.60)
   * - TopVia1
     - VSS
     - 0.153 mA/cut
     - 21.8%
     - 4-cut array at (3,207.44, 2,906.60), over the sun tables
   * - TopVia1
     - VDD
     - 0.132 mA/cut
     - 18.8%
     - 4-cut array at (4,284.74, 2,896.60)
   * - TopMetal1
     - VDD
     - 0.932 mA/um
     - 12.4%
     - south bar (1,335.08 to 1,401.16, 47.86), 24 um wide, beside a tap
   * - TopMetal1
     - VSS
     - 0.917 mA/um
     - 12.2%
     - north bar (3,210.38 to 3,276.46, 2,936.94), 24 um wide
   * - TopMetal1 of the strips' pins
     - VDD
     - 0.835 mA/um
     - 11.1%
     - pin of ``u_strip3`` near (1,331.6, 368.9), 4 um wide
   * - TopMetal1 of the strips' pins
     - VSS
     - 0.670 mA/um
     - 8.9%
     - pin of ``u_strip3`` near (2,409.0, 368.7), 4 um wide
   * - TopVia2
     - VDD
     - 0.471 mA/cut
     - 9.4%
     - 144-cut array of the south tap at (3,247.34, 41.00)
   * - TopVia2
     - VSS
     - 0.447 mA/cut
     - 8.9%
     - 144-cut array of the north tap at (3,287.24, 2,930.08)
   * - TopMetal2
     - VSS
     - 0.880 mA/um
     - 11.0%
     - strap (3,367.04, 2,905.00 to 2,915.00), 8 um wide
   * - TopMetal2
     - VDD
     - 0.862 mA/um
     - 10.8%
     - strap (3,167.54, 55.00 to 65.00), 8 um wide

The top stays under 70% of the derated limit on every layer. Its worst
figure, 68.6% on a VDD Metal1 rail in the west column beside the clock
trunk's buffers, is close to the limit. The same check read 60.2% on
runs/top-route-01.


Supply taps
===========

Each tap is a 24 um TopMetal2 shape from the die edge across its own
TopMetal1 bar, joined to the bar by a full TopVia2 array of 144 cuts
(``flow/scd/pdn.tcl``, ``flow/scd/pdn_pins.tcl``). Sign-off feeds each rail
at the centres listed under ``[power]`` in ``signoff/scd.layout.toml``.
``make tap-currents`` (``scripts/tap_currents.py``) sums the current that
leaves each tap in the top's current files and checks that the five taps
of a rail carry its whole current.

.. list-table:: Tap currents (runs/top-eco-03, commit f6cdcf4)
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
     - 29.18 mA
     - 36.48 mA
     - 27.1%
   * - VDD
     - north
     - (2,369.54, 2,958.08)
     - 29.43 mA
     - 36.79 mA
     - 27.4%
   * - VDD
     - north
     - (4,204.94, 2,958.08)
     - 29.33 mA
     - 36.67 mA
     - 27.3%
   * - VDD
     - south
     - (1,411.94, 26.50)
     - 35.54 mA
     - 44.43 mA
     - 33.1%
   * - VDD
     - south
     - (3,247.34, 26.50)
     - 35.55 mA
     - 44.43 mA
     - 33.1%
   * - VSS
     - north
     - (1,372.04, 2,944.58)
     - 32.54 mA
     - 40.68 mA
     - 30.3%
   * - VSS
     - north
     - (3,287.24, 2,944.58)
     - 34.60 mA
     - 43.25 mA
     - 32.2%
   * - VSS
     - south
     - (494.24, 13.00)
     - 30.95 mA
     - 38.69 mA
     - 28.8%
   * - VSS
     - south
     - (2,329.64, 13.00)
     - 30.98 mA
     - 38.73 mA
     - 28.8%
   * - VSS
     - south
     - (4,244.84, 13.00)
     - 29.97 mA
     - 37.46 mA
     - 27.9%

The taps of each rail carry 159.04 mA together, against 159.17 mA from the
solver's power. No tap takes more than 22.3% of its rail, where an even
share is 20%, so the bars spread the load as designed. A 24 um tap would
reach 5.6 mA/um at 134 mA.


Clock trunks
============

``make check-trunk`` (``scripts/clock_trunk.tcl``) traces the routed top
from the ``clk`` pin through the trunk's cells to each strip's ``clk`` pin
and measures every wire piece against twice the layer's minimum width. A
piece of at most 4 um that touches a pin of its net is the router's pin
access and is listed apart.

On runs/top-eco-03 (commit f6cdcf4) the trunk has seven nets, all routed by
the ``clock_trunk`` rule at 0.40 um on Metal2 and Metal3, twice the
0.20 um minimum. Six Metal2 pieces on three nets are 0.20 um wide. The
check of that run counted only pieces that touch a pin as pin access and
failed on them; each lies within 4 um of an input pin of the trunk's delay
cells or buffers and is joined to it through other such pieces, as the
router's access jog. The check now counts such chained pieces as pin access
(the specification, section Clock structure) and passes on that layout; with
``PIN_ACCESS_UM=0`` it fails there:

.. list-table:: Narrow trunk pieces (runs/top-eco-03)
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Piece (um)
     - Centre (um)
   * - ``clk_trunk``
     - 0.20 x 1.16
     - (133.44, 2,348.22)
   * - ``clk_trunk``
     - 0.20 x 1.46
     - (133.92, 2,348.85)
   * - ``clk_trunk``
     - 0.20 x 1.64
     - (134.16, 1,031.10)
   * - ``clk_trunk_buffer_delayed16132``
     - 0.20 x 0.68
     - (76.08, 1,479.66)
   * - ``clk_trunk_buffer_delayed16132``
     - 0.20 x 1.46
     - (75.84, 1,479.03)
   * - ``clk_trunk_buffer_delayed16131``
     - 0.20 x 2.10
     - (66.24, 1,466.95)

Every span between the pieces is at 0.40 um. Three pieces lie by the
trunk's delay cells near the ``clk`` pin (y = 1,467 to 1,480 um), two near
the branch to strip 0 (y = 2,348 um) and one near that to strip 2
(y = 1,031 um).


What the figures rest on
========================

The following figures are estimates.

- Power is computed at the typical corner only, from the kit's Liberty
  tables.
- The banks' and sun tables' power comes from the SRAM macro's Liberty.
  In the sweep window the strip's four banks take 30.68 mW on
  runs/strip-close-01, about 7.7 mW a bank, near the estimate of about
  130 mW for the 16 banks at the typical corner (the specification,
  section IR-drop budget). The strip of runs/strip-eco-02, on which the
  top's figures rest, gave its four banks 0.037 mW (per-instance power of
  its own run), so every top figure of this note that carries bank current
  is understated.
- Activity comes from a simulation without cell delays, so glitch power is
  left out.
- All four strips are counted with the power of ``u_strip0``'s own run.
- The top's IR run and current files see each strip as its abstract: a
  load of 42.06 mW (runs/strip-eco-02) drawn through its TopMetal1 supply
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
