Power integrity across the runs
===============================

This record keeps how the supply figures of the block and its strip moved over the runs that
led to release 1.0, and the grid changes between them. The figures of the release itself, and
how they are judged, are in the *Snow and Cloud Discriminator Power Integrity* document.

Figures by run
--------------

Drops are at the workload's power, current density and tap currents at 1.25 times.

.. list-table:: The top, by run
   :header-rows: 1
   :widths: 18 16 12 14 14 14 12

   * - Run
     - Commit of the checks
     - Block power
     - Drop VDD
     - Drop VSS
     - Worst current density (of the bar)
     - Worst tap
   * - runs/top-eco-03
     - f6cdcf4
     - 190.85 mW
     - 7.22 mV
     - 7.75 mV
     - VDD Metal1, 98.0%
     - 44.4 mA
   * - runs/top-eco-06
     - e74e24a
     - 402.9 mW
     - 11.06 mV (0.922%)
     - 13.06 mV (1.088%), fails
     - VDD Metal1, 101.2%, fails
     - 71.1% of the bar
   * - runs/top-eco-07
     - 6a5627c (sign-off at f2d84de)
     - 402.9 mW
     - 11.06 mV (0.922%)
     - 11.18 mV (0.932%)
     - VDD Metal1, 101.3%, fails
     - 95.5 mA (71.1%)
   * - runs/top-eco-08 pass b
     - 2105521 (sign-off recorded at ef23785)
     - 402.97 mW
     - 10.02 mV (0.835%)
     - 11.52 mV (0.960%)
     - VDD Metal1, 88.1%
     - 97.8 mA (72.8%)
   * - runs/top-close-01
     - a91480c (sign-off also at e109982)
     - 402.97 mW
     - 10.02 mV (0.835%)
     - 11.52 mV (0.960%)
     - VDD Metal1, 88.1%
     - 97.8 mA (72.8%)

.. list-table:: The strip, by run
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Run
     - Power
     - Drop VDD
     - Drop VSS
     - Worst current density
   * - runs/strip-eco-02
     - 42.06 mW
     - 0.900 mV
     - 0.893 mV
     - VSS Metal1, 70.6% of the derated limit, fails
   * - runs/strip-close-01
     - 95.18 mW
     - 0.793 mV
     - 0.855 mV
     - VDD Metal1, 54.0% of the derated limit

The runs of release 1.0
-----------------------

The strip is that of runs/strip-close-01, the strip of runs/strip-eco-03 (layout of commit
5d6e07c) taken through a closing round on each corner's own extraction (flow commit
6c8660c). Its whole sign-off run at commit 59a7385 ended in SIGNOFF PASS (30 checks), and
``make check-current-strip`` on that run's current files (commit 23ff7e6) passes.

The top comes from runs/top-eco-08, the top rebuilt from its floorplan on the closing strip's
views in two passes. The first pass (commit 6bc3d5d) built the grid, the placement, the tree
and the route, and the second (pass b, commit 2105521) ran the ECO and the later stages again
on them. Pass b's whole sign-off run at commit 2105521, recorded at commit ef23785, ended in
SIGNOFF FAIL on two pending rows for setup and antennas, which both pass on this run (the
rows were removed at commit ef23785). Run again whole at commit 2daf212, recorded, it ended in
SIGNOFF OPEN with the same figures, and the one item open was slew on two of the top's nets.
The closing round of runs/top-close-01 gave those nets and six more 8x drivers and routed only
them again (16 nets, no grid change). Its whole sign-off runs at commits a91480c and e109982,
recorded, end in SIGNOFF PASS (31 checks) with the same power and IR figures, and the
project's own checks there (runs/checks-06) read the same current density and tap currents as
on pass b.

Pass b's IR check passes on both rails, at 0.960% of 1.2 V on VSS and 0.835% on VDD against
the top's 1.0% share. ``make check-current-top`` on that run's current files (commit 2105521)
passes, with its worst segment, a VDD Metal1 rail, at 61.6% of the derated limit. The run
counts each strip at the closing strip's recorded 95.18 mW, where runs/top-eco-03 counted
42.06 mW, so the block draws 402.97 mW at the workload against the 300 mW for which the top's
grid and taps were sized.

Power
-----

On runs/top-eco-03 each strip was counted at the 42.06 mW of runs/strip-eco-02's own run,
made before the strip's power run took the sweep window, and the block came to 190.85 mW. The
strip's own power run has used the sweep window of the top's bench since commit 7f540ec.

The strip of runs/strip-eco-02, on which runs/top-eco-03 was built, gave its four banks
0.037 mW (per-instance power of its own run). On runs/strip-close-01 they take 30.68 mW in
the sweep window.

Grid changes from runs/top-eco-06 to runs/top-eco-08
----------------------------------------------------

The top's grid (``flow/scd/pdn.tcl`` and ``flow/scd/pdn_pins.tcl``) has two changes since
runs/top-eco-06. On that run the worst VSS point was a Metal1 rail under the sun tables that
had no via stack from x 2,975 to 4,643 um, since the tables' grid halo edge lay on its centre,
and the VSS drop was 1.088%, over the top's share. Commit a67f511 puts the tables' grid halo
1 um inside their placement halo in y, so that rail has its via stacks.

The second change is in the flow since commit 6bc3d5d. Each tap now has a TopMetal2 stem
along its strap, and the north band's TopMetal1 strap is stopped under each north tap by
blockages that are removed after the grid is built. On runs/top-eco-07 (check at commit
6a5627c), without them, strip 0's current crossed the north band's Metal1 rails to a tap whose
strap stops short of it (runs/top-eco-06, section on the causes), and a VDD Metal1 rail read
101.3% of the 70% bar. A static solve of the new grid in that section read 86.8% of the bar,
and the routed top of runs/top-eco-08 reads 88.1%, so the VDD Metal1 density passes.

Static IR drop
--------------

The top's figures of release 1.0 were first read by the whole sign-off run of pass b of
runs/top-eco-08 at commit 2105521 (recorded at commit ef23785), in which both items pass. On
runs/top-eco-07 (sign-off at commit f2d84de), before the tap stems and the strap cut, the top
read 11.06 mV (0.922%) on VDD at the same clock buffer and 11.18 mV (0.932%) on VSS at
``clkbuf_4_11__f_clk_west_regs`` (63.6, 2,260.05), also in the west column. On
runs/top-eco-06, before the grid change of commit a67f511, the VSS item failed at 13.06 mV
(1.088%) at ``clkbuf_3_5_0_clk_north_regs`` in the north band. On runs/top-eco-03, with each
strip at 42.06 mW, the top read 7.22 mV on VDD and 7.75 mV on VSS. Against runs/top-eco-07 the
VDD drop of pass b fell by 0.087% of 1.2 V and the VSS drop rose by 0.028%.

The strip's figures come from the whole sign-off run of runs/strip-close-01 at commit
59a7385, with the sweep window in its power run (95.18 mW). On runs/strip-eco-02 the strip
read 0.900 mV on VDD and 0.893 mV on VSS at its 42.06 mW.

Supply current density
----------------------

The strip's check took the rule for abutting wires at commit 6bc3d5d, and the check at commit
2105521 reads the same figures on the same current files of runs/strip-close-01.

On runs/strip-eco-02 (check at commit f6cdcf4) a pair of VSS Metal1 followpin segments beside
the via stack at x = 2,019.80 um read 70.6% of the derated limit, over the limit. The closing
strip has the same grid (TopMetal1 straps 4 um wide every 79.8 um), and that hot segment did
not recur on it.

At the top, on the current files of runs/top-eco-07 and runs/strip-close-01 the script of
commit 6bc3d5d reads the same figures as the one before it, so the fall since runs/top-eco-07
is not the rule's doing.

On runs/top-eco-07 (check at commit 6a5627c), before the stems and the strap cut, the check
failed. Its worst VDD Metal1 rail, in the north band below the west VDD tap of the north edge
at (453.13 to 453.39, 2,876.58), read 70.9% of the derated limit (101.3% of the bar), and the
worst VSS Metal1 rail, at the place of pass b's, 52.6%. TopVia2 read 20.3% on VDD and the
strips' pins 23.9%. The VDD figure came from strip 0's current, which reached that tap
sideways through the north band's Metal1 rails, because the grid strap under the tap stopped
short of the tap and its bar (runs/top-eco-06, section on the causes). On runs/top-eco-06
(check at commit e74e24a), before the grid change of commit a67f511, the VDD Metal1 rail read
the same 70.9% and the worst VSS Metal1 rail, in the north band at (2,981.21 to 2,981.47,
2,706.48), read 68.9% (98.4% of the bar). On runs/top-eco-03 (check at commit f6cdcf4), with
each strip at 42.06 mW, the same check passed at 68.6% on a VDD Metal1 rail in the west
column, with TopVia1 at 21.8% and the strips' pins at 11.1%.

Supply taps
-----------

Each tap's TopMetal2 stem along its strap dates from commit 6bc3d5d. On runs/top-eco-07
(check at commit 6a5627c) the two south VDD taps carried 95.5 mA each at 1.25 times, 71.1% of
the bar, and on runs/top-eco-03 (commit f6cdcf4) 44.4 mA. Between runs/top-eco-07 and pass b of
runs/top-eco-08, 3.5 mA at the workload's power moved from the three north VDD taps to the two
south ones. The script is unchanged since commit f6cdcf4.

Clock trunk
-----------

On the routed top of pass b of runs/top-eco-08 (check at commit 2105521, with the check's
script unchanged since commit 90490a4) the check reaches the four strips' ``clk`` pins from
``clk`` over six trunk nets, all routed by the ``clock_trunk`` rule, and passes. Every piece
outside pin access is at least 0.40 um wide on Metal2 and Metal3, twice the 0.20 um minimum.
The check lists 26 pieces as pin access, 20 of them at 0.20 um. On
``clk_trunk_buffer_delayed18195`` and ``clk_trunk_buffer_delayed16664`` the only wire outside
pin access is one Metal3 piece. In pass b the antenna stage clears the trunk's nets before it
routes again, so that the router routes each of them whole by its rule. In pass a the router
had changed ``clk``, ``clk_root`` and ``clk_trunk`` while it repaired antennas and left them
open.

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

On runs/top-eco-07 (commit 6a5627c) the check passed as well, with 27 pin-access pieces, 19 of
them at 0.20 um.

On runs/top-eco-03 (commit f6cdcf4) the trunk had seven nets, and six Metal2 pieces at 0.20 um
on three of them lay within 4 um of an input pin of the trunk's delay cells or buffers, joined
to it through other such pieces. The check then counted only pieces that touch a pin as pin
access and failed on them. Since commit a5cde58 it also counts such chained pieces, so it
passes on that layout, and with ``PIN_ACCESS_UM=0`` it fails there.

What was not read
-----------------

The pin-access pieces of the trunk on runs/top-close-01, whose closing round routed the
trunk's nets again, are not listed in any record. The per-layer current densities and the
taps other than the worst of each rail were not printed by runs/checks-06.
