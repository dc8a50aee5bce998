strip-skew-01: why bank 3's write-data registers arrive late in shift (2.0 strip)
================================================================================

What was read
-------------

The 2.0 strip's sign-off (runs/strip-l2-02, recorded at 6022cb4) misses the port skew in shift
at the slow corner: 17 of its 6,949 scan flops arrive more than 1.2 ns from the mean clock
arrival of 2.672 ns, the worst ``u_ring/g_bank[3].wdata_q[10]`` at 4.222 ns (``tb/pending``).
Here the strip's closed database (``make l2-strip-views``' ``close/6_final.odb``) was read in a
diagnosis session of OpenROAD, with the slow libraries, the strip's constraints in shift and
the slow extraction, clocks propagated; one ``report_checks`` through that register's clock pin
and the places of the cells on its clock path. No stage, view or sign-off was run, and the 1.2
strip (release 1.3's, worst ``wdata_q[13]`` at 4.17 ns) was not read.

What the path shows
-------------------

The register's clock, in that session (it adds a source arrival of the clock port and reads
4.433 ns where the sign-off reads 4.222 ns, so only the steps are compared here)::

     1.059 .. 2.622   main tree to its leaf clkbuf_leaf_35_clk
     2.847            u_ring/g_bank[3].u_wdata_gate/u_gate/GCLK   (the bank's write-data gate)
     3.022 .. 3.798   six levels of the gate's own tree (clkbuf_0 .. clkbuf_4_3__f)
     4.006            u_ring/eco_clock_repeat_1126904   (sg13g2_buf_8)
     4.225            u_ring/eco_clock_repeat_1226905
     4.430            u_ring/eco_clock_repeat_1326906
     4.433            u_ring/g_bank[3].wdata_q[10]/CLK

The gate stands at (1,657, 280) um. The repeaters stand at x = 1,814, 2,188 and 2,561 um
(y about 360 um) and the last one drives three of bank 3's write-data registers at x = 2,481
to 2,643 um. They are the strip ECO's repeaters of long leaf nets (``flow/scd_strip/eco.tcl``,
"Repeat long leaf clock nets"): the placer put some of the bank's write-data registers about
900 um east of the rest of the gate's tree, and the ECO hung a chain of buffers, one every
500 um, on the leaf that reached them. The chain adds about 0.63 ns after the gate's six levels,
which are themselves about 0.95 ns.

What would mend it
------------------

The registers lie about 0.35 ns past the bar. Feeding the far groups' chains from the gate's
output or from an upper level of its tree (rather than from a leaf) would take off up to the
tree's depth below that level, about 0.6 to 0.95 ns, within the same gated clock. That moves
their launch earlier against the bank's macro and its scan neighbours, so hold at the macro's
write-data inputs and on the scan chain must be timed again, and the strip's views would change
(the shift views carry scan_en's arcs to these registers), so each top that reads them would
have to be timed again too. Moving the far registers next to the rest of the gate's tree is
the other way. Neither was tried.
