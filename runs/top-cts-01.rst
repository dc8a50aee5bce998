top-cts-01: the top's clock structure
=====================================

What was run
------------

``make top-cts`` several times on the placement of top-place-03, first on strip views from
the placed strip and then on views from the strip's clock tree database. The stage splits
the clock before the tree builder runs (``flow/scd/clock_trunk.tcl``) and balances the
branches afterwards (``flow/scd/post_cts.tcl``).

Structure
---------

The ``clk`` pin drives a root buffer in the west column. The root drives the trunk buffer,
whose net reaches the four strips' ``clk`` pins, the west column's register tree, and a
spine of repeaters every 800 um up the west column, east along the north band and down the
east column. The spine feeds the north band's and the east column's register trees and the
sun tables' driver. The path from the pin to the strips (``clk``, ``clk_root``,
``clk_trunk``) carries the non-default rule ``clock_trunk``, twice the minimum width and
spacing on every layer. The tree builder runs only on the regional nets, the clock-gate
outputs, ``aclk`` and ``tck`` (``-clk_nets``), with clusters of 8 and buffers every 200 um.

After the tree each branch is delayed with delay cells until its registers' mean late
arrival at the slow corner meets the latest branch. The strips count at their pin's arrival
plus the midpoint of the view's ``min_`` and ``max_clock_tree_path``. Registers behind a
clock gate are left out of the means, since the builder does not balance a gate's tree
against its parent. The sun tables' driver is then delayed until the tables are clocked
0.5 ns ahead of the sequencer's registers.

Report lines and diagnosis
--------------------------

1. One register tree from the root::

       [ERROR CTS-0056] Error when finding -clk_nets in DB.

   The names were passed as a Tcl list with braces; the builder splits at spaces. Then::

       [INFO DPL-0035]  clkbuf_4_10_0_clk_registers_regs
       [ERROR DPL-0036] Detailed placement failed.

   The registers lie in a ring around the strip stack, so the H-tree's inner buffers fell on
   the strips and were moved to a channel edge at (370, 2022.3), which has no rows. The tree
   also took 1,001 buffers. The fix was a tree per region fed by the spine.

2. Regional trees on the placed strip's views::

       Branch clk_east_buffer: 397 sinks, mean arrival 4.553 ns
       Branch clk_trunk_buffer: 4 sinks, mean arrival 3.123 ns
       final | ... | -21.755 | ... u_dem_loader/dem_data\[39\]$_DFFE_PP_/D

   Without its tree a placed strip has 11.26 pF on its clock pin, so the trunk's slew ran far
   outside the view's tables. The views are now written from the strip's clock tree
   database when it exists (0.054 pF, insertion 2.06 to 2.94 ns).

3. With repeaters every 400 um each spine stage took 0.18 ns; every 800 um the east branch
   came down from 4.55 to 4.19 ns.

4. ::

       u_dem_loader/g_entry[4].u_gate/u_gate/GATE  -1.733 (VIOLATED)
       1    0.169    4.328    3.424   11.815 ^ u_dem_loader/_1249_/Y (sg13g2_nor4_1)

   A clock-gate enable with a 4.3 ns slew, left so by placement, which took 0.85 ns of gating
   setup. ``repair_design`` now runs before timing repair. The sequencer's registers were
   also clocked 0.8 ns ahead of the west column's, because the north branch's mean included
   the loader's gated registers, which sit about 1.5 ns deeper.

5. ::

       u_dem_loader/g_entry[0].u_gate/rebuffer17828 ... rebuffer17806   (25 x sg13g2_buf_1)
       u_dem_loader/g_entry[0].u_gate/u_gate/GATE  -0.422 (VIOLATED)

   Setup repair strung 25 single-drive buffers on a gate enable and then failed on it. Setup
   is now repaired without new buffers (``-skip_buffering``), then hold.

6. On the routed strip's views (insertion 1.27 to 3.68 ns)::

       Branch aclk_root_buffer: 244 sinks, mean arrival 1.705 ns
       Delayed aclk_root_buffer by 6 cells (...): 4.306 ns against a target of 4.315 ns
       u_axi_regs/thr_nir_q[5]$_SDFFE_PN0P_/SCE  -1.298 (before aclk joined the balance)

   aclk's tree sat 2.6 ns ahead of clk's, so every clk to aclk path lost that much; aclk now
   has its own root buffer and joins the balance. The worst path left::

       1.925 ^ u_strip3/clk (scd_strip)
       6.458 ^ u_strip3/dem_ready (scd_strip)       4.532 from the pin
      13.495 ^ u_dem_loader/dem_slot[2]$_DFFE_PP_/D
      -1.816   slack (VIOLATED)

   The routed strip drives ``dem_ready`` 4.30 ns after its clock pin (its other outputs 2.1
   to 3.6 ns), and the loader uses it through about 7 ns of logic and wires spread along the
   north band. No clock balance covers that; the ready needs a register at the strip's output
   or in the top before the loader uses it.

Before and after
----------------

Slow corner unless stated, after the stage's own repair, on placement parasitics.

=============================  ============  ============  ============  ============
figure                         run 4         run 5         run 6         run 7
=============================  ============  ============  ============  ============
strip views                    strip CTS     strip CTS     routed        routed
aclk balanced                  no            no            no            yes
setup WNS                      -1.733 ns     -0.070 ns     -1.816 ns     -1.816 ns
setup TNS                      -9.08 ns      -0.33 ns      -285.36 ns    -56.98 ns
hold WNS, slow / fast          0.051 / --    0.041 / 0.048 0.050 / 0.049 0.050 / 0.049
hold buffers                   1,016         928           1,603         1,718
branch target                  4.185 ns      4.223 ns      4.315 ns      4.315 ns
=============================  ============  ============  ============  ============

Run 5 is before the placement changes of top-place-03, runs 6 and 7 after them. In run 7 the
sun tables are clocked 0.547 ns ahead of the sequencer's 363 registers, the strips' pins at
1.85 ns (4.33 ns with the insertion midpoint), and all branches within 0.02 ns of 4.315 ns.
Where the 1,718 hold buffers sit was not analysed; the strip's insertion spreads over 2.4 ns,
and the view gives the top only its two ends.
