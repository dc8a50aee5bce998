top-eco-03: the top on the signed-off strip, with the crossings led through the rows
=====================================================================================

What was run
------------

``make top-final NUM_CORES=8`` from the top's synthesis on the strip views of runs/strip-eco-02
(the signed-off strip), with the flow of commit 37e9282, then ``make top-final-picture`` and
``signoff run signoff/scd.toml --only slack,clocks,electrical,antenna,levels -j 12`` on the
result, then, with the pending rows brought to those items (commit 25b73d6), the whole run
``signoff run signoff/scd.toml -j 10 --record`` (about 15 minutes), whose figures are in
``signoff.csv``.

The first try of the top's global route (commit ebc56b5's flow) stopped with congestion
(GRT-0116) after the flow's repair on global-route wires: its legalization moved buffers up to
1,673 um, since there are no rows over the strips. The global route now leaves the repair to the
closing ECO (``SKIP_INCREMENTAL_REPAIR``), and routed with 0 overflow.

The ECO
-------

From ``build/scd/logs/ihp-sg13g2/scd/eco/5_4_eco.log``::

    Before the ECO, corner slow: setup WNS -0.783 ns, TNS -15.65 ns, hold WNS -0.380 ns
    Before the ECO: 704 slew, capacitance and fanout violations
    Registers of clone_1_aclk_root_buffer: 32 on a branch of 4 repeaters, a driver and 4 leaves
      from aclk_root_buffer's input, 2449 um
    Branch clk_west_buffer: 590 sinks, mean arrival 4.235 ns
    Branch clk_north_buffer: 504 sinks, mean arrival 4.001 ns
    Branch clk_east_buffer: 263 sinks, mean arrival 3.426 ns
    Branch clk_trunk_buffer: 4 sinks, mean arrival 4.302 ns
    Branch aclk_root_buffer: 230 sinks, mean arrival 4.454 ns
    Delayed clk_east_buffer by 4 cells ...: 4.463 ns against a target of 4.454 ns
    Led 162 nets round the strips with 164 corner buffers (sg13g2_buf_8)
    Buffered 120 sun-table outputs beside their pins
    Led 23 nets round the strips with 23 corner buffers (sg13g2_buf_8)   (after setup repair)
    Legalized 719 new cells with 17285 cells locked; farthest move 134.0 um (u_sun_seq/wire17896)
    After the repairs, new wires estimated, corner slow: setup WNS -0.140 ns, hold WNS 0.102 ns
    After the repairs: 114 slew, capacitance and fanout violations

The fresh global route found 19 antenna violations and repaired them at a 40% ratio margin;
the detailed route ended with 0 violations after 11 iterations, and the flow's check after it
found 149 antenna nets.

Sign-off items
--------------

::

    OPEN  slack        setup -0.3279 ns (u_strip3/dem_ready to u_dem_loader/dem_data[37], 17 endpoints),
                       func and mbist; hold met at the slow corner (+0.0078 ns), -0.0365 ns typical,
                       -0.0643 ns fast (scan_in[35] to u_axi_regs/sun_low[5], 1 endpoint)
    OPEN  electrical   124 slew pins, 114 of them the strips' hand-off pins (worst hs_max_out[41],
                       1.181 ns); capacitance and fanout pass
    FAIL  clocks       port skew passes (0.398 ns at worst; the pending row for it matched nothing);
                       clock slew 179.6 ps against 150 on 3 pins at the typical corner
    OPEN  antenna      149 nets (worst bist_re on Metal3, 296.6 against 200)
    PASS  levels       the strip's run says PASS

Against runs/top-eco-01: setup from -1.226 to -0.328 ns, port skew on aclk from 2.70 ns and on
clk from 0.569 ns to within budget, capacitance (32 pins) and fanout (the aclk clone) to none,
slew pins from 317 to 124, the worst non-hand-off slew from 2.99 to 0.90 ns. Antenna nets rose
from 131 to 149. The pending rows were brought to these items in the commit after 37e9282.

Diagnosis
---------

- The branch balance on the extracted wires removed the skew of runs/top-eco-01. The new worst
  setup path is logic: strip 3's dem_ready leaves its pin 4.54 ns after the strip's clk pin in
  the slow view, and the loader's write-data selection takes 5.5 ns after it through 14 cells.
- Leading the long nets round the corners of the rows kept every new cell within 134 um of its
  place; the hops of 4,400 um across the south edge are gone.
- The hand-off slew is the strip's: its views give hs_max_out[41] 1.14 ns at 0.18 pF and
  hn_max_in[41] 139 fF of input load.
- The one hold miss is on the scan data of a register that the ECO moved onto a new aclk
  branch, 3.4 ns later than before; the ECO's hold repair timed the branch's new nets without
  wires.

The whole run
-------------

::

    SIGNOFF OPEN scd (not signed off): 25 passed; open: gatesim, antenna, slack, clocks,
    electrical; not applicable: frozen, rebuilt, faults, record

    PASS  drc          3 of 3 items passed (the kit's main rules), 826 s
    PASS  lvs          11 of 11 items passed, 774 s
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      0 of 22 (the strip's bank assertion at the first clk edge, as before)

The open items of slack, electrical, clocks and antenna read as above.

Not run on this layout
----------------------

The project's own checks (``make checks``: trunk widths, flat timing, current density) and
``make gatesim`` were not run on this layout.
