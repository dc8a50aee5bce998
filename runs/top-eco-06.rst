top-eco-06: the top from synthesis on the signed-off strip (strip-close-01)
==========================================================================

What was run
------------

``make top-final`` with eight threads (``TOP_CORES``) from synthesis, in a fresh clone at
commit def44f9 until the route and at 494bb70 from the ECO on (the commits between change no
top stage's input), on the strip views that ``make strip-views`` wrote for
runs/strip-close-01 (SIGNOFF PASS). The build folder was then moved into the main checkout,
where ``make top-final`` at commit 788a6ab kept every stage up to the ECO (inputs unchanged)
and ran the antenna stage and the final stage.

Stages
------

::

    top-synth       10 s
    top-floorplan   12 s
    top-place      324 s
    top-cts         78 s
    top-grt         92 s
    top-route      821 s
    top-eco       2967 s   detailed route of the cleared top 2,662 s, 0 violations
    top-antennas    95 s   repair stopped (DRT-1231), the ECO's route kept unrepaired
    top-final      121 s

The ECO's lines (slow corner unless named)::

    Before the ECO, corner slow: setup WNS -0.966 ns, TNS -8.09 ns, hold WNS -0.228 ns
    Before the ECO, corner fast: setup WNS 3.575 ns, TNS 0.00 ns, hold WNS -0.149 ns
    Before the ECO: 434 slew, capacitance and fanout violations
    After the balance, corner slow: setup WNS -0.601 ns, TNS -1.32 ns, hold WNS -0.224 ns
    After the balance, corner fast: setup WNS 3.564 ns, TNS 0.00 ns, hold WNS -0.361 ns
    Led 177 nets round the strips with 179 corner buffers (sg13g2_buf_8)
    Buffered 123 sun-table outputs beside their pins
    Led 19 nets round the strips with 19 corner buffers (sg13g2_buf_8)
    [INFO RSZ-0032] Inserted 39 hold buffers.
    After the repairs, new wires estimated, corner slow: setup WNS -0.090 ns, TNS -0.17 ns, hold WNS 0.118 ns
    After the repairs, new wires estimated, corner fast: setup WNS 3.531 ns, TNS 0.00 ns, hold WNS 0.100 ns
    After the repairs, new wires estimated: 0 slew, capacitance and fanout violations
    Cleared the wires of 17383 nets

The antenna stage::

    [INFO ANT-0002] Found 113 net violations.
    [INFO GRT-0015] Inserted 129 diodes.
    [ERROR DRT-1231] Pin u_sun_seq/u_table0/u_macro/A_DIN[6] does not have access point
    top-antennas: THE ANTENNA REPAIR STOPPED; the ECO route is kept unrepaired

The same stop as on the three tries of runs/top-eco-05, on another data pin of the same sun
table: the incremental detailed route of the top fails at that table's pins whatever the
repair does, so the 113 nets stay over the rule on this top.

Sign-off
--------

``make views`` at commit 788a6ab (the block's views from each corner's own extraction), the
views copied to ``views/``, then ``signoff run signoff/scd.toml -j 12 --record`` (19 minutes),
with the strip of runs/strip-close-01 (``levels``: its report says PASS)::

    SIGNOFF FAIL scd (not signed off): 25 passed; failed: gatesim, ir, slack, clocks;
        open: antenna, electrical; not applicable: frozen, faults, record
    slack setup/func/slow_1p08V_125C | -0.040396 ns (at least 0), u_sun_seq/u_table0/u_macro/A_DOUT[44]
        to u_sun_seq/u_table0/rdata[44]$_DFF_P_/D; 4 of 6416 endpoints miss, by 0.09557 ns in all
    slack hold/func/fast_1p32V_m40C | 0.050474 ns (at least 0), u_sun_seq/sram_wdata_q[47]$_DFF_P_/Q
        to u_sun_seq/u_table0/u_macro/A_DIN[47]
    slack hold/func/slow_1p08V_125C | 0.19109 ns (at least 0)
    clocks port_skew/func/slow_1p08V_125C/clk | 0.1735 ns (at most 0.5); aclk 0.12098 ns; tck 0.061816 ns (at most 3)
    clocks slew/func/typ_1p20V_25C | 108.66 ps (at most 150), u_dem_loader/dem_data[36]$_DFFE_PP_/CLK; 0 of 2421 pins over
    electrical slew/func/slow_1p08V_125C: 16 pins over; worst u_mbist/_567_/B 0.9454 ns (at most 0.8)
    antenna nets | 113 nets break an antenna rule: bist_we on Metal3 at u_dem_loader/hold17794/A
        (ratio 206.49, at most 200.00), cfg_thresh[16] on Metal4 at place14241/A (ratio 290.34) ...
    ir drop/VSS | 1.0882 % (at most 1), 13.1 mV at clkbuf_3_5_0_clk_north_regs (3500.4, 2706.09)
    ir drop/VDD | 0.922 % (at most 1), 11.1 mV at clkbuf_3_1_0_clk_east (4646.64, 601.527)
    power total | 402.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lvs top/scd | compared 312628 instances, 18175 nets and 565 ports (0 opens, 0 shorts)
    routing | 0 of 17948 signal nets open, 0 violations, 0 shorts

DRC (the kit's main rules), LVS, routing, equivalence, crossings, the bench, coverage,
mutants and power pass, and every gate-level run of the top passes (22 of 22; 0 of 22 on
runs/top-eco-03). Gatesim, clocks and the hold item of slack fail only on pending rows of
runs/top-eco-03 that now match nothing (hold, clock slew, gate-level start); those rows are
dropped. The misses, against runs/top-eco-03:

- Setup -0.040 ns on 4 endpoints (was -0.328 ns on 17): the loader's ``dem_ready`` path is
  gone with the strip's register at its pin. The worst is now a sun-table read: the table's
  clock pin at 3.71 ns (the balance delays the tables' clock to the north band's), 6.81 ns
  from clock to data out at the slow corner, then the ECO's output buffer and three long-wire
  buffers (1.09 ns) to the read register.
- Slew on 16 pins (was 124): the hand-off pins pass; 15 long top nets over 0.8 ns (worst
  0.945 ns) and one sun-table data pin at 0.677 ns against its own 0.595 ns.
- Antennas: 113 nets (was 149); the antenna stage could not repair them (above).
- IR: VSS 1.088% against the top's 1% (was 0.646%), VDD 0.922%. The top's run takes each strip
  at the strip's recorded power, now 95.18 mW in the workload's window (42.06 mW before), and
  the block draws 402.9 mW where its grid and taps were sized for 300 mW.
- Clock slew 108.66 ps (was 179.6 ps) and hold +0.050 ns (was -0.064 ns) now pass.

Why the antenna repair before the detailed route missed these nets
------------------------------------------------------------------

A measurement on this run's own databases (the ECO's database before its global route, the
global route repeated with the flow's settings and the hook's repair, which reproduced the
flow's guides byte for byte, and ``check_antennas -verbose`` on both the global and the
detailed routes), comparing each of the 113 routed violators on the same gate and layer:

- All 113 break the cumulative-area rule (limit 200), none with a diode: Metal4 75 nets,
  Metal3 37, Metal2 1.
- On the global route, 99 of them were judged on that layer against a limit of 12,648 to
  68,580, since the gate and its driver were joined there and the driver's diffusion raises
  the limit; 6 against 200; 8 had no global wire on that layer.
- The detailed router took 100 of them a layer higher than their global route (Metal4 to
  Metal5 in 57, Metal3 to Metal4 in 33, Metal3 to Metal5 in 10), so the gate loses its driver
  on the failing layer and the limit falls back to 200. Across the design 5,683 of 29,021 gate
  pins end on a higher top layer after the detailed route.
- The routed and global ratios on the same layer differ little (median routed/global 0.96;
  p90 3.14).
- ``repair_antennas``' ratio margin does not reach this rule: the hook's first pass found
  exactly the 137 nets over 100% of their limit, though 341 were over 60%, and a probe at a
  margin of 90 found none. The ECO's change of margin from 20 to 40 therefore changed nothing.

A rule before the detailed route would have to judge each layer's ratio against 200 without
the driver: at 40% of 200 on the failing layer it takes 103 of the 113 nets, and such a rule
flags a few thousand gate pins over the design, so it needs its own diode step and a detailed
route to weigh it. Not tried in this run.

Why the top's IR drop and current density fail
------------------------------------------------

Read from this run's IR voltage and current files and its grid (the grid rebuilt from the
floorplan database with the flow's own scripts reproduced all 36,870 boxes; a static solve
with the sign-off's powers and the kit's resistances reproduced VSS 13.0 mV, VDD 11.0 mV and
VDD Metal1 at 101.0% of the bar):

- A floor of 8 to 10 mV on both rails almost everywhere, set by the bars and TopMetal2 straps
  that carry about 336 mA a rail from the taps to the strips.
- VSS worst point: the Metal1 rail at y 2,706.48 um below the sun tables has no via stack
  from x 2,975 to 4,643 um, because the tables' grid halo edge (2,721.60 - 15.12) lies on its
  centre; it is fed from its ends over 1,675 um and its drop climbs from 8.8 mV to 13.1 mV at
  x 3,480. Its load is the north band's own cells (336 cells, 137.6 uA, mostly five clock
  buffers).
- VDD Metal1 at (453, 2876): the ten straps under the taps stop short of their own tap and
  bar (north straps end at y 2,914.60, south ones start at 63.63 or 64.04), so strip 0's
  current reaches the tap's strap sideways through the north band's rails; the 34 stacks on
  the strap at x 454.34 carry 3.27 mA, which is what that strap carries into strip 0.

What-if grids in the same solve:

::

    grid                                         VSS IR   VDD IR   worst Metal1
    as signed off (this run)                      1.09%    0.92%   101.0% (VDD)
    a: tables' grid halo 1 um smaller in y        0.93%    0.92%   101.0% VDD, VSS 75.2%
    a + b: TopMetal2 stem from each tap           0.86%    0.79%   114.1% VDD, VSS TopVia1 102%
    a + c: band's TopMetal1 strap cut under taps  0.94%    0.92%   104.2% VDD
    a + b + c                                     0.88%    0.81%    86.8% VDD, passes

Change a is in the flow since commit a67f511; b and c are not (the current-density script
would also need to place the stems' segments). The what-ifs were not routed or signed off.

The stricter antenna deck on the top's GDS
-------------------------------------------

The kit's ``antenna.drc`` with the changes that ``signoff help closing`` gives (a driver that
only a higher metal joins does not protect a gate; a diode over 0.16 um2 does), run with
KLayout on this run's ``6_final.gds`` (top cell ``scd``, the strips' and tables' GDS merged),
28 minutes::

    Ant.b_Metal2      6 gates marked
    Ant.b_Metal3    141
    Ant.b_Metal4    310
    Ant.b_Metal5    310   (the cumulative rule carries each lower-layer mark upward)
    Ant.b_TopMetal1 310
    Ant.b_TopMetal2 310

By place of the 310 markers: 302 in the top's own area (north band, columns and channels),
4 inside a strip within 50 um of its edge and 4 deeper inside a strip. The markers carry the
gates' shapes but not their ratios, so the help's allowance (a ratio up to 220 against 200 may
stand) could not be applied, and which of the 8 inside the strips belong to nets that cross
the strip's edge was not traced. The result stands as read: nets across the strip's edge are
not shown clean by this deck, and the top's own antenna item is open (pending row
``scd:antenna:nets``).
