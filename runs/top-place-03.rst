top-place-03: scan enable, rows under the sun tables and hand-off nets
=======================================================================

What was run
------------

``make top-place top-timing`` on the flow of top-place-02 with three changes, on strip
views written from the strip's clock tree database (insertion delay 2.06 to 2.94 ns).
The miss ``scd-place-setup`` of top-place-02 was read path by path first.

Report lines
------------

Before, the worst scan-enable path (top-place-02 flow)::

    2.083 ^ input external delay
    3.355 ^ wire11015/X (sg13g2_buf_8)    7 loads, 0.559 pF
    4.708 ^ wire11014/A                    slew 2.578 ns, wire 1.353 ns
    6.483 ^ fanout10940/X (sg13g2_buf_1)  6 loads, 0.091 pF, 0.693 ns
    7.943 ^ u_egress/out_data[80]$_DFF_P_/SCE
    -0.298   slack (VIOLATED)

After the slew limit, the same endpoint::

    4.161 ^ wire15953/X (sg13g2_buf_8)
    6.162 ^ u_egress/out_data[80]$_DFF_P_/SCE
    1.475   slack (MET)

Diagnosis
---------

The scan enable runs from the north edge to the egress registers in the east column, about
2,500 um, and repair left one stretch of it on a single buffer with a 2.58 ns slew. The top's
constraints set no transition limit, so repair worked to the Liberty's 2.5 ns. The strip's
constraints already hold every net to 0.8 ns. About 160 other long nets (tag, clock-gate
enables) were above 0.8 ns as well.

Global routing of the first clock tree run (top-grt-01) then showed two placement faults.
The 12 rows between the sun tables' pins and strip 0 held 2,535 cells at placement, about
80% of their area, with the loader, register file, memory test and tag FIFO beside the
sequencer. And repair had put 68 buffers on hand-off nets: a channel has no rows, so the
buffers went to the north band and the nets crossed strip 0.

Fix
---

- ``constraints/scd.sdc``: ``set_max_transition 0.8 [current_design]``, as in the strip.
  This is a tighter constraint in every mode; no functional constraint was relaxed, and the
  scan enable keeps its flow-mode input delay of a quarter period.
- ``flow/scd/pre_place.tcl`` (before global placement): a soft partial blockage at 40% over
  the rows under the sun tables, and ``dont_touch`` on the nets that join strip pins only.

Before and after
----------------

=========================================  ==============  ===================
figure                                     top-place-02    this run
=========================================  ==============  ===================
scan-enable endpoints failing              109             0
worst scan-enable slack                    -0.298 ns       +1.475 ns
worst clk setup slack (before blockage)    -0.298 ns       +0.156 ns
cells in the rows under the sun tables     2,535           1,659
buffers on hand-off nets                   68              0
=========================================  ==============  ===================

With the blockage the placement's worst setup slack is -0.566 ns, on the sun tables' read
data registers with ideal clocks; the tables are clocked 0.5 ns early after the tree
(top-cts-01), which these figures do not include. Hold is judged after the tree.
