strip-place-05: corrector region under the west end, fill 0.50
================================================================

What was run
------------

The netlist of strip-place-04 with the west region of strip-place-03 sized for a fill of
0.50 (to x = 2,433.7 um), so that the virtual repair of timing-driven placement has room.

Report lines
------------

From the global placement log, after 31 minutes::

    Region west_end: 25199 cells of u_illum in 4800 3780 2433656 377340
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.
    19390 |   0.9384 |  2.171400e+07 |   -0.24% |  6.98e-07 |
    19390 |   0.9308 |  2.171400e+07 |   -0.24% |  7.90e-22 |  (east_end)
    19390 |   0.3778 |  2.171400e+07 |   -0.24% |  4.16e-10 |  (west_end)

Diagnosis
---------

With two regions the placer did not converge: after 19,390 iterations the overflow of
the top level and of the east region stood at 0.93, and wirelength at 21.7 m, against
3.4 m without the west region. The run was stopped. Global placement without the west
region (strip-place-04) already keeps the row copy and the datapath under the west and
middle banks and meets timing, so the west region is left out of the flow.

Fix
---

No west region. The lanes and the classifier keep their east region.

Before and after
----------------

Stage reached: global placement (stopped, not converging). No timing figures.
