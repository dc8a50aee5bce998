top-eco-08: the top with tap stems, an earlier table clock and a repaired antenna stage
=====================================================================================

What was run
------------

Two passes of ``make top-final`` with eight threads in the main checkout, on the strip views
of runs/strip-close-01 (SIGNOFF PASS); synthesis was kept (inputs unchanged).

- Pass a, commit 6bc3d5d, from the floorplan: the grid's tap stems and the band's TopMetal1
  strap stopped under the north taps (``flow/scd/pdn.tcl``); the sun tables clocked 0.8 ns
  ahead of their sequencer in place of 0.5 (``flow/scd/clock_balance.tcl``); in the ECO
  (``flow/scd/eco.tcl``) a buffer beside each sun-table input whose net reaches farther than
  60 um, the removal of hold buffers that setup needs and hold does not, setup repaired to
  0.1 ns and hold repair keeping 0.2 ns of setup; the antenna stage runs again with the net
  of a pin that the router left without access cleared (``flow/scd/route_antennas.tcl`` and
  the stage's recipe).
- Pass b, commit 2105521, from the ECO: the ECO sizes the 1x and 2x drivers of nets that span
  600 um or more to 4x, and the antenna stage clears the clock trunk's rule nets so that the
  router routes each whole.

Each pass was followed by ``make views``, the block's timing views copied to ``views/`` and
``signoff run signoff/scd.toml -j 12 --record`` (18 minutes), with the strip's sign-off
report of runs/strip-close-01 in place.

Stages
------

::

                   pass a    pass b
    top-floorplan     8 s    kept
    top-place       169 s    kept
    top-cts          55 s    kept
    top-grt          68 s    kept
    top-route       674 s    kept
    top-eco        1660 s    3401 s   (pass b: detailed route 52 minutes, into the router's
                                       stubborn-tile iterations, 0 violations)
    top-antennas   1241 s    1053 s
    top-final        88 s     107 s

The tree stage's balance (pass a)::

    Sun tables clocked at 3.349 ns, 0.780 ns ahead of the sequencer's 384 registers
    [INFO RSZ-0032] Inserted 1372 hold buffers.
    Corner slow after the tree: setup WNS -0.248 ns, TNS -0.66 ns, hold WNS 0.073 ns

The ECO's lines (pass b; pass a differs only where named)::

    Before the ECO, corner slow: setup WNS -0.923 ns, TNS -10.09 ns, hold WNS -0.283 ns
    Sun tables clocked at 3.276 ns, 0.812 ns ahead of the sequencer's 384 registers
    After the balance, corner slow: setup WNS -0.649 ns, TNS -1.76 ns, hold WNS -0.198 ns
    Buffered 123 sun-table outputs beside their pins; 0 tied pins left alone
    Buffered 151 sun-table inputs beside their pins; 414 tied pins left alone
    Hold buffer u_dem_loader/hold17387 (sg13g2_dlygate4sd3_1) on a path with -0.271 ns of
        setup slack: slow hold slack 2.19 ns, delay 0.664 ns; fast hold slack 0.729 ns,
        delay 0.274 ns; removed
    Hold buffer u_sun_seq/hold17256 ... 0.124 ns of setup slack ... removed
    Hold buffer u_sun_seq/hold17274 ... 0.212 ns of setup slack ... removed
    Hold buffer hold17044 ... 0.276 ns of setup slack: slow hold slack 3.34 ns, delay
        0.815 ns; fast hold slack 1.255 ns, delay 0.332 ns; removed
    Removed 4 hold buffers from paths within 0.3 ns of setup
    Sized 319 weak drivers of nets spanning 600 um or more to 4x      (pass b only)
    [INFO RSZ-0032] Inserted 65 hold buffers.
    After the repairs, new wires estimated, corner slow: setup WNS 0.068 ns, TNS 0.00 ns,
        hold WNS 0.127 ns
    After the repairs, new wires estimated, corner fast: setup WNS 3.634 ns, TNS 0.00 ns,
        hold WNS 0.100 ns

The antenna stage (pass b)::

    Antenna nets after the detailed route: 122
    [ERROR DRT-1231] Pin u_sun_seq/u_table0/u_macro/A_CLK does not have access point
    top-antennas: try 1 stopped with DRT-1231 on u_sun_seq/u_table0/u_macro/A_CLK; its net
        is cleared too in try 2
    Cleared the wires of clk_tables on u_sun_seq/u_table0/u_macro/A_CLK, ...
    Cleared the wires of 11 nets with a non-default rule: clk, clk_trunk, clk_root, ...
    [INFO GRT-0015] Inserted 151 diodes.
    Antenna round 1: 122 nets before, 4 after, 854 s
    [INFO GRT-0015] Inserted 7 diodes.
    Antenna round 2: 4 nets before, 0 after, 114 s

Pass a's stage stopped in the same way on its first try and then took 115 nets to 1 and to 0
(1,087 s and 85 s). Before the passes, the retry was tried on runs/top-eco-07's routed
database in a scratch folder with three threads: with the net of
u_sun_seq/u_table0/u_macro/A_DIN[3] (the pin of that run's stop) cleared, one round took 125
nets to 0 in 847 s.

Sign-off
--------

Pass a (whole sign-off at commit b9e1961; its record was not committed)::

    SIGNOFF FAIL scd (not signed off): 25 passed; failed: routing, antenna, lvs, parasitics,
        slack; open: electrical
    routing opens: 3 of 18073 signal nets open: clk (clk_root_buffer/A on Metal1 at 40.610
        1483.445 um does not reach port clk), clk_trunk (u_strip2/clk on Metal3 ...), clk_root
    lvs opens: clk_trunk is in 4 pieces, ...; clk_root is in 2 pieces; clk is in 2 pieces
    slew/func/slow_1p08V_125C: 4 pins over; worst u_mbist/_567_/B 0.8816 ns (at most 0.8)
    setup +0.197 ns; hold +0.072 ns (fast); IR VSS 0.9605 %, VDD 0.834 %; 0 antenna nets

The router of the antenna stage had changed the three trunk nets, which it was not asked to
route (their wires differ from the ECO's route, read with the database's wire decoder; no
instance moved), and left them open while counting no violation: the cause of pass b's
clearing of the rule nets. The slew miss was a 2x buffer (place13245) driving 1,100 um of the
north band, with a repair diode on it, 0.26 pF: the cause of pass b's driver sizing. The
failures of the slack and antenna items are the pending rows of runs/top-eco-07, which
nothing failed any more.

Pass b, whole run at commit 2105521, recorded::

    SIGNOFF FAIL scd (not signed off): 28 passed; failed: antenna, slack; open: electrical;
        not applicable: frozen, faults, record
    antenna nets | 0 nets break an antenna rule
    antenna pending/nets | nothing fails under the pending row scd:antenna:nets: remove the row
    slack setup/func/slow_1p08V_125C | 0.25557 ns (at least 0), u_sun_seq/u_table0/u_macro/A_DOUT[45]
        to u_sun_seq/u_table0/rdata[45]$_DFF_P_/D
    slack pending/setup/* | nothing fails under the pending row scd:slack:setup/*: remove the row
    slack hold/func/fast_1p32V_m40C | 0.09154 ns (at least 0)
    slack hold/func/slow_1p08V_125C | 0.23174 ns (at least 0)
    electrical slew/func/slow_1p08V_125C: 4 pins over; worst u_axi_regs/place12307/A 0.8681 ns
        (at most 0.8), u_axi_regs/_1623_/Y 0.868 ns; u_dem_loader/g_entry[3].u_gate/u_gate/GATE
        0.8158 ns, u_dem_loader/_1252_/Y 0.8155 ns
    ir drop/VSS | 0.95975 % (at most 1), 11.5 mV at strip_antenna_298 (139.92, 2336.04)
    ir drop/VDD | 0.83467 % (at most 1), 10 mV at clkbuf_3_1_0_clk_east (4646.64, 601.527)
    clocks port_skew/func/slow_1p08V_125C/clk | 0.22811 ns (at most 0.5)
    clocks slew/func/typ_1p20V_25C | 87.338 ps (at most 150)
    routing opens | 0 of 18073 signal nets open
    lvs top/scd | compared 311766 instances, 18300 nets and 565 ports
    power total | 402.97 mW

With the two pending rows removed (``tb/pending`` at ef23785),
``signoff run signoff/scd.toml --only antenna,slack,electrical`` read slack and antenna
passed and electrical open (SIGNOFF PARTIAL). The whole run made again on the same databases
at commit 2daf212 with eight threads, recorded (figures unchanged)::

    SIGNOFF OPEN scd (not signed off): 30 passed; open: electrical; not applicable: frozen,
        faults, record

Against runs/top-eco-07: setup from -0.110 to +0.256 ns (the loader enables' path freed of a
hold buffer, the table reads 0.3 ns earlier), antenna nets from 125 to 0, sun-table pin
slews under their limit, IR VDD from 0.922% to 0.835% and VSS from 0.932% to 0.960% (the
worst point stays in the west column), hold at the fast corner from +0.105 to +0.092 ns.

Open: slew on two top nets, 1.09 and 1.02 times the 0.8 ns limit (a row in ``tb/pending``
with its cause: the ECO repairs slew on the wires it has and then routes every net again).

Own checks and gate-level runs on this pass are in runs/checks-05.

Pass c, a tried fix not taken into the flow
-------------------------------------------

In a clone at commit e6981ad (pass b's flow with the ECO's slew margin raised from 20% to
35%, a repair target of 0.52 ns), ``make top-final`` from pass b's route (ECO 954 s, antenna
stage 104 nets to 4 to 0 after the same DRT-1231 retry, final 112 s), ``make views`` and a
sign-off run with eight threads, stopped after its timing groups to free the machine::

    PASS  antenna      1 of 1 items passed
    PASS  slack        60 of 60 items passed
    OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst place14712/A 0.8859 ns (at most 0.8),
        place14713/X 0.8843 ns

The net that missed is another one again: a 1x buffer (place14713) driving 390 um of the west
column, 0.14 pF once routed, under the 35% target in the ECO. Three passes have each left one
or two different nets over the limit, at 1.3 to 1.7 times the ECO's slew target, so a margin
on the ECO's wires does not close this class: the nets that the ECO leaves alone are judged
on the route before it, and the full reroute moves them. The margin change was not kept
(main's flow stays at pass b's). Next: a closing round on the routed and extracted top after
the antenna stage, which repairs the slews that the final wires show, as the strip's closing
round does.

Own checks (``make checks`` at commit 2105521 on pass b and runs/strip-close-01)
--------------------------------------------------------------------------------

::

    PASS: current density strip: worst 77.1% of the limit (VDD Metal1)
    PASS: current density top: worst 88.1% of the limit (VDD Metal1)
       VDD Metal1 worst 0.3082 mA/um (88.1%, 61.6% of derated) at (612.59, 2899.26)
       VSS Metal1 worst 0.2637 mA/um (75.3%, 52.7% of derated) at (4642.88, 2139.48)
    PASS: clock trunk: 6 trunk nets to 4 strips at least 2.0 times minimum width
    PASS: hand-off depth: worst 2 cycles, limit 4, 408 paths

The current-density script now judges a segment that runs from one wire into an abutting one
(a tap, its stem and its strap) by the narrowest of the pieces, each piece taking the widest
wire that covers it; on runs/top-eco-07's and runs/strip-close-01's files it reads the same
figures as before (101.3% and 77.1%), and on a two-box input with a 1 um gap between the boxes
it fails ("1 segments of VDD lie on no grid wire or via of the database").

The stricter antenna deck
-------------------------

The kit's ``antenna.drc`` with the changes of ``signoff help closing``, on pass a's GDS (22
minutes): 12 gate markers, 6 gates (2 polygons each): four in the west column at cumulative
ratios (Metal1 to Metal4) of 220.7, 1,028, 281.8 and 359.4, one at the south edge (200.9) and
one inside strip 3 (200.8). runs/top-eco-06's GDS read 310.

On pass b's GDS (27 minutes): 10 gate markers, 5 gates. Four read 200.05 to 200.9 (at
(2208.65, 2824.2) in the north band, (131.1, 643.4) in the west column, (3205.2, 38.5) at the
south edge and (1237.4, 463.9) inside strip 3), under the ratio of 220 that ``signoff help
closing`` lets stand. One reads 344.1 at (155.66, 2297.23), 5.4 um inside strip 0's west
edge: a gate of the strip's own input logic on a net that the top drives, whose diode the
stricter deck does not count. The sign-off does not see these (its antenna check reads the
strip's abstract, which has no gate areas); this one gate is listed as a weakness, not
repaired on this run.
