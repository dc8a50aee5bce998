strip-place-03: corrector region under the west end, fill 0.60
================================================================

What was run
------------

As strip-place-02, with one more placement region: the cells of ``u_illum`` held in a
box from the core's west edge, as tall as the rows under the banks (3.78 um to
377.34 um) and as long as the corrector's cells need at a fill of 0.60 (to
x = 2,028.8 um).

Report lines
------------

From ``3_3_place_gp.log``::

    Region west_end: 25199 cells of u_illum in 4800 3780 2028847 377340
    [INFO GPL-0107] Timing-driven: repair_design delta area: 54104.438 um^2 (+78.95%)
    [INFO GPL-0110] Timing-driven: new target density: 0.8205313
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.118299, HPWL increase: 25.7152%.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Diagnosis
---------

Timing-driven placement sizes and buffers the netlist virtually during global placement.
Inside the region this added 79% to the cell area that the region was sized for, and the
region's target density rose to 0.82, above the block's 0.70. Global placement then
diverged and the stage stopped.

Fix
---

None in this run. strip-place-05 tries a looser region on the re-pipelined RTL.

Before and after
----------------

Stage reached: global placement (failed, GPL-0307). No timing figures.
