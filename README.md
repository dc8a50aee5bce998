# petunia-scd: snow and cloud discriminator

This repository holds the snow and cloud discriminator of a polar-orbit imager's processing
ASIC, in IHP SG13G2 at 120 MHz. It classifies every pixel of a 2,048-pixel line at four pixels
a cycle, corrects green, NIR and SWIR reflectance for the illumination of a terrain model,
flags posts that terrain upwind shadows from the sun, and gives each pixel a 4-bit class. The
top level `scd` holds four copies of the hardened strip partition `scd_strip`, one for each
quarter of the line, with 16 DEM banks in the strips and two sun-table SRAMs in the top, 18
macros in all.

![Routed top level: four strips, the sun tables at the north-east and the top logic in the north band and west and east columns, from runs/top-close-01](runs/scd_final.png)

The strip `scd_strip` of release 1.0 was signed off under the constraints before a112c09: its
whole sign-off run, recorded, ended in SIGNOFF PASS (runs/strip-close-01). Under the current
constraints, which time `scan_en` in shift, it ends in SIGNOFF OPEN on its port skew in shift
(release 1.0 below). It was rebuilt from synthesis with the closure fixes (runs/strip-pass-04):
the hand-off assertion and reset mark in the RTL, port budgets by group, buffers at the
hand-off pins, the ready's register beside its pin, and the corrector's row copy held in a
placement region, without which global routing had not cleared in nine tries
(runs/strip-pass-03). Its closing ECO left three misses that only each corner's own
extraction shows (runs/strip-eco-03: setup -0.345 ns, three macro pins over their slew limit,
port skew 0.513 ns); a closing round on those extractions fixed all three (setup +0.013 ns,
hold +0.049 ns, port skew 0.424 ns against 0.5). Its supply current density passes at 77.1% of
the bar, and its scan shift and four-state reset checks pass on its final netlist.

The top level `scd` of release 1.0 was signed off under the same earlier constraints: its whole
sign-off run, recorded, ended in SIGNOFF PASS with 31 checks (runs/top-close-01, at commit a91480c and again at e109982), read on the views of the very strip
that passed, whose own sign-off was run again at the same commit and passed. The top was
rebuilt on those views with tap stems in its grid, the sun tables clocked 0.8 ns ahead of
their sequencer, a closing ECO that buffers the tables' far inputs beside their pins and takes
out hold buffers that setup needs, an antenna stage that repairs after routing
(runs/top-eco-08), and a closing round on its own extraction that gives a strong driver to
each net over 0.70 ns of slew and routes only those nets again (runs/top-close-01): setup
+0.256 ns, hold +0.092 ns at the fast corner, slew at worst 0.6995 ns against 0.8, IR drop VSS
0.960% and VDD 0.835% against the top's 1%, 0 antenna nets, routing, DRC (main rules), LVS and
all 22 gate-level runs pass. The gate-level runs had exposed a start-up weakness of the
simulation checks (a check judged a strip that a random start had reset for one cycle); the
checks now wait four cycles out of reset, an RTL change to assertions alone that leaves the
netlists as they were. The project's own checks pass on the same databases (runs/checks-06):
current density at 88.1% of the bar, the clock trunk's widths, the hand-off depth, flat timing
at every corner, and the scan, MBIST and four-state runs.

**Release 1.0** is the design and flow of commit e109982, whose layouts the current flow
rebuilds (each level's `rebuilt` check finds the built views equal to the committed ones, runs/release-04). It is not signed off under the
current constraints, which since a112c09 time `scan_en` in shift at both levels: `make
signoff`, run whole and recorded at 5e7d001 on a build from an empty `build/` (runs/release-04),
ends in **SIGNOFF OPEN** at both levels. The strip passes 29 checks and is open on its port
skew in shift, 1.435 ns against the bar of 1.2 (17 of 7,292 scan flops, the memory banks'
write-data registers, over; listed in `tb/pending` with that figure); the top passes 30 checks
and is open only on `levels`, the strip's open verdict. Before those constraints both levels
ended in SIGNOFF PASS (whole runs at e109982, and from a clean checkout in runs/release-02 and
runs/release-03), also under the release bars (`signoff run --release`, runs/release-02).
Still open in 1.0, outside the sign-off: a gate inside strip 0 that a stricter copy of the
kit's antenna deck marks at a ratio of 344 (runs/top-close-01; `make check-strict-antenna`
fails on it), which release 1.1 removes, and the surviving mutants argued in `tb/pending`. The
outline below is frozen.

**Release 1.1** adds a class code for saturated pixels (code 5 for a pixel whose raw green, NIR
or SWIR sample is 4095) as an ECO on the 1.0 layout, with a diode beside each strip input pin
that the top drives and spare cells in both levels; its section below gives its own table.

**Release 1.2** gives a saturated pixel shadow bit 0 (class 0x5) and reads revision 0x02 in `ID`
and version 2 in the IDCODE, as a metal-only ECO on the 1.1 layout with its spare cells: no
cell added, moved or resized, and only Metal1 to Metal3 changed in the strip and Metal1 to
Metal4 at the top; its section below gives its own table.

**Release 1.3** repairs eight defects of the 1.2 RTL (beats before the first line start, the
tags of short lines, a sweep that meets a running hold, a refused memory test's status, the
write readies and the TAP's report against `rst_n`, the register file's reset sample and the
free DEM rows in `STATUS`) and times `scan_en` in shift. Its top is laid out to the end on the
1.2 strip: its sign-off passes 30 checks and ends in **SIGNOFF OPEN**, open only on the strip's
level, whose sign-off misses the port skew in shift (a listed miss, section below), and the
project's current-density check misses its bar at the top. **Release 1.3 is therefore not signed off. The last layout that was signed off is release 1.2 (commit dd57f30), under the constraints before a112c09; under the current ones it too ends SIGNOFF OPEN on its strip's port skew in shift (runs/release-04), and it still has all eight defects.** Release 2.0 carries the same repair; its top is not laid
out to the end.

**Release chain.** A fresh clone with an empty `build/` ran `make signoff`, `make
signoff-eco1` and `make signoff-eco2` at commit 8bfe548 (its 1.0 stages built at 21f8c03 and
kept, their inputs unchanged): SIGNOFF PASS at both levels of all three releases, with every
figure of the main checkout's runs, and databases and views byte for byte the main build's
(GDS and SPEF dates aside); runs/release-03 lists the steps.

## Release 1.0: targets and measured results

Figures name the commit and run that made them. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and 250 ps setup uncertainty; hold is also judged at the fast corner. Sign-off
figures use extracted parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, mean cycles a line at the output | at most 512 | 512 | bench run `test=workload` in the whole sign-off runs at e109982 (runs/top-close-01, figure bench_line_cycles); first at 292598a |
| Pixel latency, `in_valid` to `out_valid` | at most 32 cycles | 23 | bench run `test=workload` in the whole sign-off runs at e109982 (runs/top-close-01, figure bench_latency_cycles); first at 292598a |
| Strip setup and hold, every mode, slow and fast | met | setup +0.013 ns in func and mbist (input hs_max_in[59] against its budget; +0.262 ns at the outputs); hold +0.049 ns at the fast corner (in shift under the current constraints, which time `scan_en` there; +0.102 ns slow) | 6c8660c flow on the layout of 5d6e07c, whole strip sign-off at 59a7385, a91480c and e109982 (runs/strip-close-01, runs/top-close-01), and at 5e7d001 under the current constraints, recorded (runs/release-04) |
| Strip sign-off verdict | SIGNOFF PASS | not signed off under the current constraints, which time `scan_en` in shift: SIGNOFF OPEN, 29 checks pass and clocks is open on the one listed miss, port skew in shift at the slow corner, 1.435 ns against 1.2 (17 of 7,292 port registers over, u_ring/g_bank[3].wdata_q[13] at 4.145 ns against a mean of 2.71; listed in `tb/pending`); the record check had nothing to compare in that recording run, and passes in a second, unrecorded run (`--only constrained,exceptions,record`, runs/release-04). Before those constraints: SIGNOFF PASS, 30 checks pass (DRC with the kit's main rules, LVS, antenna, IR, slack, clocks with port skew 0.424 ns against 0.5, electrical with the worst macro pin at 0.5907 ns against 0.5952, bench, gatesim, coverage, mutants among them) | current: `make signoff` recorded at 5e7d001 (runs/release-04); before: whole run recorded at 59a7385 (runs/strip-close-01) and again at a91480c and e109982 on the same layout after the simulation checks' start-up change (runs/top-close-01) |
| Strip routing | no violation | global route with no overflow; 0 router violations, 0 antenna nets, DRC (main rules) and LVS pass | runs/strip-pass-04, runs/strip-close-01 |
| Strip static IR drop | 0.6% (the strip's share) | 0.071% (0.855 mV, VSS) at worst, VDD 0.066%, passes | runs/strip-close-01 |
| Supply current density, strip | under 70% of the derated limit | 54.0% of the derated limit (77.1% of the bar) at worst, VDD Metal1 at (2218.65, 128.52), passes; VSS 43.8%; vias and upper layers under 7% | 59a7385, `make check-current-strip` on the sign-off of runs/strip-close-01 |
| Strip size | plan 17,000 cells | 33,986 logic cells of 35,836 after synthesis (sign-off's counts), 7,292 flops, all on scan chains | RTL of 519520a, runs/strip-close-01 and runs/checks-04 |
| Strip utilization (cells and banks over the core) | 52% at freeze | 56% routed: 939,170 um2 of cells (sign-off) and 600,410 um2 of banks over a core of 2,726,200 um2 (4,424.64 x 616.14 um) | runs/strip-close-01 |
| Top setup and hold, every mode, slow and fast | met | under the current constraints: setup +0.2556 ns, hold +0.0707 ns at the fast corner on `scan_en` in shift (to u_sun_seq/u_table0/rdata[41]'s scan enable; +0.0915 ns in func). Before the constraints that time `scan_en` in shift: setup +0.256 ns in func and mbist (u_sun_seq/u_table0/u_macro to rdata[45], a table read); hold +0.092 ns at the fast corner, +0.230 ns slow. runs/top-eco-07 missed setup by 0.110 ns (DEM loader clock-gate enables behind hold-delay cells, and the table reads) | layout of runs/top-close-01 (flow of a1ed0eb); current: `make signoff` recorded at 5e7d001 (runs/release-04); before: whole top sign-off recorded at a91480c and again at e109982 |
| Top sign-off verdict | SIGNOFF PASS | not signed off under the current constraints: SIGNOFF OPEN, 30 checks pass and `levels` is open because the strip's own sign-off is OPEN on its listed miss; the record check had nothing to compare in that recording run, and passes in a second, unrecorded run (`--only constrained,exceptions,record`, runs/release-04). Before the constraints that time `scan_en` in shift: SIGNOFF PASS, 31 checks pass (DRC with the kit's main rules, LVS, IR, routing, antenna with 0 nets, slack, electrical with the worst slew at 0.6995 ns against 0.8, power, clocks, bench, coverage, mutants, gatesim 22 of 22, levels among them). runs/top-eco-08 was SIGNOFF OPEN on slew (0.868 and 0.816 ns on two top nets), which the closing round fixed; the first run on its layout, at 6473036, failed the gate-level runs on a start-up weakness of the simulation checks, fixed at a91480c (runs/top-close-01) | current: `make signoff` recorded at 5e7d001 (runs/release-04); before: whole run recorded at a91480c and again at e109982, layout of runs/top-close-01 |
| Top's own size | plan 13,000 cells | 6,742 logic cells of 7,296 after synthesis (sign-off's counts), 2,421 flops (2,338 on scan chains, 83 on the TAP's clock); 18,699 placed cells after the ECO and 6 buffers more after the closing round | RTL of 519520a (a91480c changes assertions alone), sign-off of runs/top-close-01 at a91480c |
| Channels between strips | at most 40 um | 30.24 um | b8b25b2, runs/top-place-03; the floorplan is frozen and unchanged in runs/top-close-01 |
| Block outline | about 1.6:1 | 4,684.80 x 2,971.08 um, 1.577:1 (frozen) | `make top-check`; the sign-off's die-area goal passes at e109982 (runs/top-close-01, die_area_um2 13.919 mm2) |
| Clock trunk widths | at least twice minimum | 0.40 um on every piece outside pin access on all 6 trunk nets to the 4 strips, passes | a91480c, `make check-trunk` on runs/top-close-01 (runs/checks-06) |
| Static IR drop, top | 1.0% (the top's share) | VSS 0.960% (11.5 mV in the west column), VDD 0.835% (10.0 mV in the east column), passes (runs/top-eco-07: 0.932% and 0.922%; runs/top-eco-06: VSS 1.088%). The block draws 403.0 mW with each strip at its measured 95.18 mW | whole sign-off run at a91480c on runs/top-close-01 (the same figures as on runs/top-eco-08 pass b) |
| Supply current density, top | under 70% of the derated limit | VDD Metal1 88.1% of the bar (61.6% of the derated limit) at (612.59, 2899.26), passes; VSS Metal1 75.3%; the worst tap at 72.8% of TopMetal2's bar across its width. runs/top-eco-07 read 101.3%, before the grid's tap stems (6bc3d5d) | a91480c, `make check-current-top` and `make tap-currents` on the sign-off of runs/top-close-01 (runs/checks-06) |
| Flat timing across the hierarchy, paths between registers | met | met at every corner: setup +0.069 ns slow (inside a strip), +2.687 typical, +3.735 fast; hold +0.102 ns slow, +0.087 typical, +0.049 fast (each the strip's own worst). Through the strip's views the top reads setup +0.256, +2.809 and +3.721 ns and hold +0.230, +0.163 and +0.092 ns | a91480c, `make check-flat` on runs/top-close-01 and strip-close-01, each corner's own extraction (runs/checks-06) |
| Boundary hand-off depth | at most 4 cycles | 2 cycles on all 408 paths | a91480c, `make check-handoff` on runs/top-close-01 and strip-close-01 (runs/checks-06) |
| Scan chain length | about 1,000 flops | strip 8 chains of 908 to 912; top 700, 700, 698 (clk) and 240 (aclk) | a91480c, `make gatesim` on runs/top-close-01 and strip-close-01 (runs/checks-06) |
| Scan shift through every chain | every chain | strip 8 and top 36 chains pass on the final netlists | a91480c, `make gatesim` on runs/top-close-01 and strip-close-01 (runs/checks-06) |
| MBIST over 18 macros and TAP access on the final netlist | shown | shown on the final netlists of both levels: IDCODE 0x15CD_0001, BYPASS, trst_n and MBIST done over all 18 macros with no failing macro; a stuck bit planted in strip 1's bank 1 fails MBIST and is reported in that macro alone | a91480c, `make gatesim` and `make gatesim-selftest` (11 expectations met) on runs/top-close-01 and strip-close-01 (runs/checks-06) |
| Bench line and branch coverage | 90% | top 99.84% of lines, 99.09% of branches; strip 100%, 99.06% | RTL of e109982, whole sign-off runs at e109982 (runs/top-close-01) |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20; strip 28 of 30 and 16 of 20 | whole sign-off runs at a91480c and e109982 (runs/top-close-01) |

The strip is twice the size that was estimated. Most of the excess is the corrector's 64-entry
row copy (3,072 flops and its 48-bit read multiplexer) and its 16 half-width multipliers.
Nothing was padded or cut. The surviving mutants of both levels are argued in `tb/pending`.
Every run is in the run table, `runs/index.rst`.

## Release 1.1: the saturated-pixel class as an ECO

Release 1.1 gives code 5 to a pixel whose raw green, NIR or SWIR sample is 4095, ahead of every
other code; the thermal band is not tested, and the shadow bit, the corrected bands and the
latency of 23 cycles stay as in 1.0. It is made as an ECO on the 1.0 layout, so that the
floorplan, the pins and the names in the timing views stay. The 1.0 RTL, model, testbench and
scripts are unchanged: the patches in `eco/eco1/` are applied to a copy under `build/eco1/`,
which is synthesized with the strip's own settings, and the equivalence check proves the ECO's
netlist against that synthesis. The strip's ECO stage (runs/strip-eco1-01) patches the closed
1.0 strip at the class register's inputs with every 1.0 cell locked: the saturation test
beside the pick stage, 17 stage flops beside the cold bit's flops, on clock leaves with room and
stitched into their neighbours' chains, and three gates that force code 5. It also places a
diode beside each of the 274 input pins that the top drives, which removes the gate that the
stricter antenna deck marked inside strip 0 at a ratio of 344, and 15 spare clusters. The top's
ECO stage (runs/top-eco1-01) adds 16 spare clusters on the new strip's views; the top's RTL
does not change. Every spare flop is clocked from a leaf with room and scanned.

![Routed 1.1 top level, with the 1.1 strips merged, from runs/top-eco1-01](runs/scd_eco1_final.png)

![Routed 1.1 strip from runs/strip-eco1-01](runs/scd_strip_eco1_final.png)

Under the current constraints, which time `scan_en` in shift, release 1.1 is not signed off: `make signoff-eco1`, run whole and recorded at 4cdd86d (runs/release-04), ends in SIGNOFF OPEN at both levels, the strip with 30 checks passed and open on its port skew in shift (1.4351 ns against 1.2, listed in `tb/pending`), the top with 31 passed and open on `levels`. Under the constraints before a112c09 both levels were signed off (the strip SIGNOFF PASS with 31 checks and the top SIGNOFF PASS with 32, both whole runs recorded at commit 2618426, the top read on the views of that strip run). The release is the design and
flow of commit 2618426; `make eco1` builds it from committed files on top of 1.0's
databases, `make signoff-eco1` signs off both levels, and `make checks-eco1` and
`make gatesim-eco1` run the project's own checks and gate-level runs on it. Its hand-off views
are in `views_eco1/`.

| Target | Limit | Measured (1.0 in brackets) | Commit, run |
|---|---|---|---|
| Saturated code | code 5 ahead of every other, thermal not tested | the saturation run (each band at 4095 and 4094, all three, thermal alone, shadow, line ends, gaps, scene end, reset in mid-line) and the workload with saturated pixels over snow and cloud pass, every output beat compared with the model | bench of both 1.1 sign-off runs at 2618426 (runs/strip-eco1-01, runs/top-eco1-01) |
| Throughput and latency | 512 cycles a line, at most 32 cycles | 512 and 23 | the same runs (bench_line_cycles, bench_latency_cycles) |
| Strip sign-off verdict | SIGNOFF PASS | under the current constraints SIGNOFF OPEN, 30 checks pass, clocks open on the listed port skew in shift, 1.4351 ns against 1.2; before a112c09 SIGNOFF PASS, 31 checks (frozen, equiv against the patched synthesis, rtl, bench, gatesim, coverage, mutants, slack, clocks, electrical, IR, DRC with the kit's main rules, LVS, antenna, rebuilt and goals among them) | current: make signoff-eco1 recorded at 4cdd86d (runs/release-04); before: whole run recorded at 2618426 (runs/strip-eco1-01) |
| Strip ECO figures | cells moved and removed 0, cells added at most 225, nets rerouted at most 900 | 0 moved, 0 removed, 0 resized, 199 added (the 274 diodes are physical cells, left out of the count), 659 nets rerouted | the same run, frozen and goals checks |
| Strip setup and hold | met | setup +0.0104 ns (+0.0131), hold +0.0493 ns at the fast corner (+0.0495); the setup path is the same input against its budget, 2.7 ps less since the ECO's route laid the `clk` input net again with more wire | the same run (runs/strip-eco1-01) |
| Strip macro-pin slew, port skew | 0.5952 ns, 0.5 ns | 0.5926 ns (0.5907), 0.425 ns (0.424) | the same run |
| New flops' clock arrivals | checked against their cold flops | within -0.054 to +0.033 ns of the cold flop, leaves at most 8 loads, one new 4x leaf buffer for three flops | runs/strip-eco1-01 |
| Strip static IR drop | 0.6% | 0.0733% (0.0713%) | the same run |
| Top sign-off verdict | SIGNOFF PASS | under the current constraints SIGNOFF OPEN, 31 checks pass, `levels` open on the strip's verdict; before a112c09 SIGNOFF PASS, 32 checks (frozen, levels on the 1.1 strip run, equiv, rtl, bench, gatesim 22 of 22, coverage, mutants, slack, clocks, electrical, IR, DRC with the kit's main rules, LVS, antenna, rebuilt and goals among them) | current: make signoff-eco1 recorded at 4cdd86d (runs/release-04); before: whole run recorded at 2618426 (runs/top-eco1-01) |
| Top ECO figures | cells moved and removed 0, cells added at most 192, nets rerouted at most 300 | 0 moved, 0 removed, 0 resized, 158 added, 229 nets rerouted | whole run recorded at 2618426 (runs/top-eco1-01) |
| Top setup and hold | met | setup +0.2508 ns (+0.2556: the table read's long repeated wire in the north band, 4.4 ps slower beside the ECO's new wires), hold +0.0950 ns at the fast corner (+0.0915); under the current constraints the worst hold is `scan_en` in shift, +0.0495 ns fast (1.0: +0.0707) | whole run recorded at 2618426 (runs/top-eco1-01); current: make signoff-eco1 recorded at 4cdd86d (runs/release-04) |
| Top slew, port skew, clock slew | 0.8 ns, 0.5 ns | 0.695 ns (0.6995), 0.231 ns (0.228), 85.6 ps (87.4) | whole run recorded at 2618426 (runs/top-eco1-01) |
| Top static IR drop | 1.0% | VSS 0.962% (0.960%), VDD 0.840% (0.835%); the block draws 404.5 mW (403.0) with each strip at its 95.51 mW | whole run recorded at 2618426 (runs/top-eco1-01) |
| Stricter antenna deck | no gate over 220 | 4 gates at 200.05 to 200.90 (1.0: 5 gates, one at 344.09 inside strip 0) | `make check-strict-antenna-eco1` on the 1.1 top's GDS (runs/top-eco1-01) |
| Supply current density and taps | under 70% of the derated limit | strip 77.3% of the bar (77.1%), top 88.3% (88.1%), both VDD Metal1; worst tap 73.0% (72.8%) | `make checks-eco1` and `make tap-currents-eco1` on the recorded 1.1 runs (runs/checks-07) |
| Flat timing, hand-off depth, clock trunks | met, at most 4 cycles, twice minimum | flat timing met at every corner: setup +0.043 ns slow inside strip 0 (+0.069: the dot-product multiplier beside the saturated bit's new cells), hold +0.049 fast; hand-off depth 2 cycles on 408 paths; trunk at least twice minimum on all 6 nets | `make checks-eco1` and `make tap-currents-eco1` on the recorded 1.1 runs (runs/checks-07) |
| Scan chains | every chain shifts at its length | strip chains 912, 912, 914, 920, 926, 917, 914 and 909 flops (1.0: 908 to 912); top chains 710, 702, 702 and 240 (1.0: 700, 700, 698, 240); 36 chains shift on the 1.1 netlists | `make gatesim-eco1` (runs/checks-07) |
| MBIST, TAP and four-state checks | pass | MBIST over all 18 macros, IDCODE and BYPASS, and the four-state checks of both levels pass on the 1.1 netlists | `make gatesim-eco1` (runs/checks-07) |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20; strip 28 of 30 and 16 of 20, the 1.0 survivors | both 1.1 sign-off runs |
| Release bars | SIGNOFF PASS under `--release` | strip SIGNOFF PASS, 32 checks; top SIGNOFF PASS, 33 checks | `signoff run --release` at 8fff8f0 on the same databases (runs/strip-eco1-01, runs/top-eco1-01) |
| 1.0 unchanged | rebuilds and signs off | `make signoff` kept every 1.0 stage (inputs unchanged) and both levels end in SIGNOFF PASS with the recorded figures (strip 31 checks, top 32) | `make signoff` at e5bc676 |

Still open in 1.1, outside the sign-off: the surviving mutants (the 1.0 ones, argued in
`tb/pending`), and the margins that the ECO gave up on a few picoseconds of setup and slew,
each with its cause in the run records. `make gatesim-selftest-eco1` has since run on the 1.1
databases: 14 expectations met, 0 missed (runs/checks-08). The release chain of
runs/release-03 has since built 1.1 from a clean clone and run `make signoff-eco1` there at
8bfe548: both levels SIGNOFF PASS with every figure of the main checkout's runs, and the
databases byte for byte the main build's. Known weaknesses of the ECO scripts: the strip stage keeps the copied 1.0
constraints, since writing them at its end once stopped with an error; its cause was found
later: the stage's script was rewritten in place while the stage ran, and the Tcl interpreter,
which reads a script piece by piece, read the new text from the old position (a 13-byte
longer comment gives exactly the error "invalid command name /5_route.sdc"; reproduced on the
1.1 database, runs/checks-08). `add_leaf_buffer` still works out the master of its leaf's
buffer, which the fixed 4x master now overrides; the top's and the strip's stage scripts share
their opening lines and their closing fill and write steps with the 1.0 closing rounds. Each
of these stays as it is, since a change to a stage's input makes the 1.1 stages and sign-offs
run again.

## Release 1.2: a metal-only ECO with the 1.1 spare cells

Release 1.2 gives a saturated pixel shadow bit 0, so its class is 0x5 (a sample at full scale
is directly lit, while the shadow bit belongs to a post of 8 x 8 pixels), and reads revision
0x02 in `ID` (0x5CD0_0204) and version 2 in the IDCODE (0x25CD_0001); its code, `gc`, `nc`,
every other pixel and the latency of 23 cycles stay as in 1.1. It is made with the 1.1 spare
cells and new metal alone: the patches in `eco/eco2/` are applied after those of `eco/eco1/`
to a copy under `build/eco2/`, synthesized with each level's settings for the equivalence
check, and a scripted stage at each level moves pins between nets on the 1.1 final database
(the specification's section Release 1.2 patch tables every cell and net). A net counts as
changed when its set of pins changes, compared pin by pin; only those nets are cleared and
routed, in a session read from the DEF in which every other net is held as special wiring, and
their wires are spliced back, after which every other net's DEF entry is held to its 1.1 entry.
The strip takes spare_14's multiplexer at the class register's shadow bit (4 nets); the top
takes cells of three north-band clusters for `ID` bits 8 and 9 and IDCODE bits 28 and 29 (14
nets), both `ID` changes ahead of `rdata`'s load enable and IDCODE bit 29 taking the IDCODE
decode on Capture-DR only. Masks that change: Metal1, Via1, Metal2, Via2 and Metal3 in the
strip (its four copies), and Metal1 to Metal4 with Via1 to Via3 at the top (one spare tie-low
net there had a Metal4 wire); every other layer, every cell and the fill are those of 1.1.

![Routed 1.2 top level, with the 1.2 strips merged, from runs/top-eco2-01](runs/scd_eco2_final.png)

![Routed 1.2 strip from runs/strip-eco2-01](runs/scd_strip_eco2_final.png)

Under the current constraints, which time `scan_en` in shift, release 1.2 is not signed off:
`make signoff-eco2`, run whole and recorded at 4cdd86d (runs/release-04), ends in SIGNOFF OPEN
at both levels, the strip with 30 checks passed and open on its port skew in shift (1.4351 ns
against 1.2, listed in `tb/pending`), the top with 31 passed and open on `levels`. Under the
constraints before a112c09 both levels were signed off (the strip SIGNOFF PASS with 31 checks
and the top SIGNOFF PASS with 32, both whole runs recorded at commit dd57f30, the top read on
the views of that strip run). The release is the design and flow of commit dd57f30; later commits change
make recipes that are no stage's input, records and documents, and the routing session's guard
against a missing violation report, with which `make eco2-views` rebuilt both levels with the
same DEF, netlists and views byte for byte and the GDS differing only in its date records
(runs/strip-eco2-01). `make eco2` builds it from
committed files on top of 1.1's databases, `make signoff-eco2` signs off both levels, and
`make checks-eco2`, `make tap-currents-eco2`, `make gatesim-eco2`, `make gatesim-selftest-eco2`,
`make check-strict-antenna-eco2` and `make metal-route-selftest-eco2` run the project's own
checks on it. Its hand-off views are
in `views_eco2/`.

| Target | Limit | Measured (1.1 in brackets) | Commit, run |
|---|---|---|---|
| Saturated class | 0x5 for a saturated pixel, shadow bit 0 | the saturation run (1,712 saturated lanes compared, 755 on shadowed posts) and the workload pass, every beat compared with the model; on the 1.1 RTL the same bench fails with class 0xD | bench of both 1.2 sign-off runs at dd57f30 (runs/strip-eco2-01, runs/top-eco2-01); the 1.1 RTL run in runs/checks-08 |
| Identification | `ID` 0x5CD0_0204, IDCODE 0x25CD_0001, BYPASS and MBIST as before | every run reads them; an `ID` read accepted behind a response waiting with `rready` low leaves it unchanged; equiv proves the top's patched registers | the same runs; equiv of runs/top-eco2-01 |
| Throughput and latency | 512 cycles a line, at most 32 cycles | 512 and 23 | the same runs |
| Strip sign-off verdict | SIGNOFF PASS | under the current constraints SIGNOFF OPEN, 30 checks pass, clocks open on the listed port skew in shift, 1.4351 ns against 1.2; before a112c09 SIGNOFF PASS, 31 checks | current: make signoff-eco2 recorded at 4cdd86d (runs/release-04); before: whole run recorded at dd57f30 (runs/strip-eco2-01) |
| Strip ECO figures | cells added, removed, moved and resized 0, nets rerouted at most 4 | 0, 0, 0, 0 and 4; Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 unchanged, base layers and clock tree unchanged | the same run, frozen and goals checks |
| Strip setup, hold, macro-pin slew, port skew | met, 0.5952 ns, 0.5 ns | +0.0104 ns (+0.0104), +0.0493 ns fast (+0.0493), 0.5926 ns (0.5926), 0.425 ns (0.425): no change over 1 ps | the same run |
| Strip static IR drop, power | 0.6% | 0.0733% (0.0733%), 95.52 mW (95.51) | the same run |
| Top sign-off verdict | SIGNOFF PASS | under the current constraints SIGNOFF OPEN, 31 checks pass, `levels` open on the strip's verdict; before a112c09 SIGNOFF PASS, 32 checks | current: make signoff-eco2 recorded at 4cdd86d (runs/release-04); before: whole run recorded at dd57f30 (runs/top-eco2-01) |
| Top ECO figures | cells added, removed, moved and resized 0, nets rerouted at most 14 | 0, 0, 0, 0 and 14; Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, base layers and clock tree unchanged | the same run |
| Top setup, hold, slew, port skew, clock slew | met, 0.8 ns, 0.5 ns | +0.2508 ns (+0.2508), +0.0950 ns fast (+0.0950), 0.695 ns (0.695), 0.231 ns (0.231), 85.6 ps (85.6); under the current constraints the worst hold is `scan_en` in shift, +0.0495 ns fast | the same run; current hold: make signoff-eco2 recorded at 4cdd86d (runs/release-04) |
| Top static IR drop, power | 1.0% | VSS 0.962% (0.962%), VDD 0.840% (0.840%); 404.5 mW (404.5) | the same run |
| Stricter antenna deck | no gate over 220 | 4 gates at 200.05 to 200.90 (the same) | `make check-strict-antenna-eco2` on the 1.2 top's GDS (runs/checks-08) |
| Supply current density and taps | under 70% of the derated limit | strip 77.3% of the bar (77.3%), top 88.3% (88.3%), both VDD Metal1; worst tap 73.0% (73.0%) | `make checks-eco2` and `make tap-currents-eco2` (runs/checks-08) |
| Flat timing, hand-off depth, clock trunks | met, at most 4 cycles, twice minimum | setup +0.043 ns slow inside strip 0 (+0.043), hold +0.049 ns fast (+0.049); 2 cycles on 408 paths; trunk at least twice minimum on all 6 nets | `make checks-eco2` (runs/checks-08) |
| Scan chains | every chain shifts at its 1.1 length | strip 912, 912, 914, 920, 926, 917, 914 and 909; top 710, 702, 702 and 240; 36 chains shift | `make gatesim-eco2` (runs/checks-08) |
| MBIST, TAP and four-state checks | pass | MBIST over all 18 macros with IDCODE 0x25CD_0001, `ID` 0x5CD0_0204 and BYPASS, and the four-state checks of both levels pass on the 1.2 netlists; the selftest meets 14 of 14 expectations | `make gatesim-eco2`, `make gatesim-selftest-eco2` (runs/checks-08) |
| Mutants caught | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, strip 28 of 30 and 16 of 20, the 1.1 survivors | both 1.2 sign-off runs |
| Release bars | SIGNOFF PASS under `--release` | strip SIGNOFF PASS, 32 checks; top SIGNOFF PASS, 33 checks; the record check within 2% of the recorded 1.2 rows | `signoff run --release` at c721771 on the same databases, not recorded (runs/strip-eco2-01, runs/top-eco2-01) |
| Release chain from a clean checkout | `make signoff`, `make signoff-eco1` and `make signoff-eco2` in a fresh clone with an empty `build/`, at one commit, all SIGNOFF PASS with the README's figures | SIGNOFF PASS at both levels of all three releases (1.0 strip 31 and top 32 checks, 1.1 32 and 33, 1.2 32 and 33), every figure equal to the main checkout's runs but the bench's wall time; databases, DEFs, netlists and views byte for byte the main build's, GDS and SPEF but for their dates. The 1.0 stages were built at 21f8c03 and kept at 8bfe548 (inputs unchanged), where all three targets ran | 8bfe548, not recorded (runs/release-03) |
| Routing session's guards | each seen to fail | 5 of 5 cases at both levels: the session as run writes the stage's routes byte for byte, and a missing report, a violation, no routing and a routed net listed as changed each stop it with their own message | `make metal-route-selftest-eco2` at 94b7e28 and 493257a (runs/checks-09) |
| 1.0 and 1.1 unchanged | every stage kept, both still sign off | `make eco2-top` and `make eco2-views` reported every 1.0 and 1.1 stage of both levels "inputs unchanged" before the 1.2 stages ran; after the work `make signoff-eco1` and `make signoff` kept every stage and end in SIGNOFF PASS at both levels of both releases, their figures within 2% of the recorded rows | runs/strip-eco2-01, runs/top-eco2-01; the sign-offs at 1b5daf1, not recorded |

Still open in 1.2, outside the sign-off: the surviving mutants (the 1.0 ones, argued in
`tb/pending`); the bench cannot tell a tie-high on IDCODE bit 29's Capture-DR from the right
gate, since BYPASS and MBIST shift that bit out before it reaches `tdo`, so only the top's
equivalence covers it. The routing session's guards (a missing violation report, a violation
left, a changed net left unrouted, a routed net listed as changed) have each been seen to stop
it, at both levels, by `make metal-route-selftest-eco2` (runs/checks-09, 94b7e28 and 493257a). Known
weaknesses of the 1.2 scripts: the timing session's opening lines repeat those of the 1.0 and
1.1 stage scripts (the `duplicates` tool lists the pairs), which stay as they are since their
files are 1.0 and 1.1 stage inputs; and a spare cell's output pin may lie under a neighbour's
Metal2 wire, which the held routing cannot move, so a later patch must check pin access first
(the *Snow and Cloud Discriminator Integration Notes*, section Spare cells, list each cluster's cells and what 1.2 took). Each stays as it is, since
a change to a 1.2 stage's input makes the 1.2 stages and sign-offs run again.

## Release 1.3: the repair of eight defects and the scan enable's timing (SIGNOFF OPEN)

Release 1.3 repairs eight defects of the 1.2 RTL and restores the timing of `scan_en` in scan
shift. The same repair goes into release 2.0. The defects, each with the bench run that shows it
(`tb/scd_repair_tb.sv`, run by `make repair-tests`) or the check that finds it:

| Defect in 1.2 | Repair | Shown by |
|---|---|---|
| Beats after ready and before the first `in_sol` left the block | the ingress keeps "no line yet" apart from "past beat 511", so such beats are dropped and beats past 511 still pass | run `pre_sol` |
| `out_tag` wrong when line starts come fewer than 6 cycles apart | the tag queue holds 23 tags (it held 4): one-beat lines back to back keep 22 line starts between push and pop, and the push that shares a cycle with a pop needs one more | run `tag_burst` |
| A row sweep that met a running hold never ran | the start waits for the hold, and a later start replaces a waiting one; a line `8R+1` that starts in the cycle the hold ends runs its own sweep | run `sweep_wait` (pixel row 3 against the model) |
| A refused memory test request changed `STATUS` [4] and [5] and `MBIST_FAIL` | a refusal writes only the TAP's refused and done | run `refused_status` |
| `rst_n` could change the write readies between `aclk` edges and hang the write channel | the readies follow the `clk` domain's running flag through an `aclk` flop, so they change only at edges, and ports and take logic read the same flop | run `axi_reset` (`rst_n` 1 to 6 ns before the edge) |
| `rst_n` just after the memory test's done could make the TAP report a passed test that did not run | the refused and fail words hold still from done's rise until the next test ends, `rst_n` included | run `tap_reset` (`rst_n` 13 to 35 cycles after the request) |
| The register file's synchronous reset sampled `aresetn`'s assertion with one flop | two `aclk` flops synchronize the assertion | `make check-async-samples` (`scripts/async_samples.py`), whose selftest fails on the 1.2 RTL at that flop |
| `STATUS` free DEM rows counted a row mark still in the loader's queue as free, so it showed free rows while a `DEM_HI` was refused | the count takes the marks written, as the refusal does (`32 - (W - Dbase)`), while the sweeps still wait for the marks that have left the queue | run `dem_free` (rows 31 to 33 marked while a row sweep holds the banks) |
| `scan_en` was held by case analysis in every mode, so no mode timed it | shift holds no case on `scan_en` (`test_mode` stays at 1) and times it against its port budget; the strip's views of 1.3 and 2.0 are written in shift, so the top times `scan_en` into the strips | the shift timing of the 1.3 sign-offs: at the top setup +19.42 ns slow on `scan_en` into the strips, and every hold in shift at least +0.0538 ns fast (runs/top-eco3-04); in the strip +8.95 ns and +0.321 ns (runs/repair-02); the 2.0 top is not timed yet |

The RTL change is one patch, `eco/eco3/rtl.patch`, applied after the 1.2 patches (`make
eco3-rtl` into `build/eco3`) and last in the two-lane chain. It changes the top's modules
only: the strip's RTL comes out byte for byte as before at both lane counts. `ID` and the
IDCODE stay 1.2's (0x5CD0_0204, 0x25CD_0001), since the locked bench reads them and the repair
adds no function, so software cannot tell 1.3 from 1.2 by them. The 1.2 strip's layout stands
(`make eco3-strip-views` copies its final database and GDS and writes its views in shift), and
the top is laid out anew from synthesis on the repaired RTL with the 1.1 spare clusters designed
in (`flow/eco3/layout.mk`), since the tag queue alone adds 614 flops (synthesis of the top's
own logic: 7,393 cells against 1.2's 5,920, 3,074 flops against 2,420). Its sign-off
configurations are `signoff/scd_eco3.toml` and `signoff/scd_strip_eco3.toml`; the strip's reads
the 1.2 strip's final database and GDS, copied byte for byte.

The constraints' change for `scan_en` is an input of every stage of releases 1.0 to 1.2 as well.
It changes only the shift mode, which no stage reads, so their layouts should come out as before
(their sign-offs hold the committed views equal to the rebuilt ones), and their sign-offs now time
`scan_en` in shift too; neither has been run yet.

**Status.** The RTL, its benches and the structural check pass. The top, laid out anew from
synthesis on the repaired RTL (`make eco3-views`: base route, ECO, fix, antenna, closing and
final stages, runs/top-eco3-04), passes 30 checks of its sign-off and ends in SIGNOFF OPEN: the
one open check is `levels`, since the 1.3 strip's own sign-off ends in SIGNOFF OPEN on its listed
miss, the port skew in shift (table). The top's sign-off figures meet every limit, with thin
setup margin (+0.0301 ns at the slow corner, on the tag queue's read select into `out_tag`,
against +0.2508 ns in 1.2), but the project's own current-density check misses the bar at the
top: 108.9% on one VSS Metal1 rail segment in the north band (`tb/pending`). Its cause is the
north band's grid (runs/current-density-02): the band's Metal1 rails are its only east-to-west
conductors between the TopMetal1 straps, which carry the strips' supply current north to south
at voltages that differ along x, so each rail piece between two via stacks of its supply
carries part of the strips' current (84% of that piece's current on the 1.3 top's routed
database), and the drop analysis, which joins each cell's supply pin to the rail under the
whole cell, shows it all on the few bare rail pieces between the tag queue's wide cells. The
flow of release 1.3's top now cuts the band's rows and rails into segments of one strap pitch,
each joined to the grid by one via stack of each supply (`flow/eco3/band_cuts.tcl`); on a copy
of the routed database with those cuts (and the cells over the columns taken out) the band's
worst Metal1 piece read 74.4% of the bar. The
top is being laid out again with it. At 0e5b3ac, from an empty build folder, it is routed
(0 violations; its global route needed `flow/eco3/grt.tcl` to end without overflow), and on its
routed database, before the ECO stages, with each strip at its recorded sign-off power, the
current-density script reads 96.9% of the bar at worst: VDD Metal1 beside the clock trunk
buffer in the west column, then 95.9% VSS in the band beside two abutting leaf clock buffers,
each piece carrying those buf_16 cells' current alone (runs/current-density-02, item 6); the
setup slack there is -1.304 ns before the ECO stage's repairs (-1.397 ns on the layout before
the cuts). After its ECO and fix stages (1 violation left by the ECO's route, routed to 0)
the same reading is 97.8%, on the same VDD piece (item 7). Its antenna, closing and final
stages, its views and its sign-off have not finished; the 1.2 strip, which the final stage
and the sign-off read, was rebuilt from synthesis in the same build only as far as the 1.0
strip's ECO stage. The grid experiments behind the cuts (`scripts/grid_experiments/`, with
`scripts/drop_split.py`) are outside the build and CI: they ran on the 1.3 top laid out at
b3d6b8d, before the cuts, and `drop_split.py` also on the route of 0e5b3ac. Until then, the layout, views and sign-off figures of 1.3 given here
are those of the layout before the cuts (commits up to 806909c, runs/top-eco3-04), which the
current flow no longer rebuilds, so `make signoff-eco3` fails on `rebuilt` until the new
layout's views are committed. The ECO's detailed route stops after 15 iterations
(`TOP_ECO_DRT_END_ITER`) and `make eco3-top-eco-fix` (`flow/scd/route_fix.tcl`) routes the nets
that its last report names again alone; the closing round (`flow/scd/close.tcl`) repairs slew,
setup (with `scan_en` held at 0) and hold on the routed top's own extraction, and buffers the
long nets to the scan outputs on the north edge. The 1.3 strip is the 1.2 strip's layout
(final database and GDS copied byte for byte), with its views written in shift (`views_eco3/`).

![Closed 1.3 top, from runs/top-eco3-04 (make eco3-pictures)](runs/scd_eco3_final.png)

![Placed 1.3 top by unit: the tag queue in red in the north band, from runs/top-eco3-01](runs/scd_eco3_place.png)

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Repair runs | each fails on 1.2 and on the unrepaired two-lane RTL, passes on 1.3 and 2.0 | 7 of 7 fail on each unrepaired copy with their own check's message; 7 of 7 pass on both repaired copies | `make repair-tests` at 61d438f (runs/repair-03; the first six also at e5e0e86, runs/repair-01) |
| Sign-off bench and coverage, top | every run passes, 90% | the 12 sign-off runs pass (17 of 17 items); lines 99.85% and branches 99.30% with the repair runs, 99.7% and 99.1% with the sign-off bench alone | `signoff run signoff/scd_eco3.toml --only lock,design,bench,coverage` at 61d438f with run `dem_free` (runs/repair-03), and at e5e0e86 (runs/repair-01) |
| Structural check of asynchronous samples | no flop samples a reset or another clock's signal but a synchronizer's first stage or a listed reason | pass on 1.3 and 2.0 (9 first stages, 56 registers under 17 allow-list entries); fails on 1.2 at the register file's reset flop | `make check-async-samples` at ac82791 (runs/repair-03), `make check-async-samples-selftest` (runs/repair-01) |
| Mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (1.2: 29 and 18); survivors 3 and 108, the 1.0 survivors 4 and 106 in strip 1, argued in `tb/pending`; the 17 mutants that the draw put into the modules that the repair changes were all caught or hung | the top's whole run at bb552ac (runs/top-eco3-04); `--only mutants` at e5e0e86 (runs/repair-01) |
| Strip sign-off verdict | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 30 checks pass (the record check within 2% of the recorded row), clocks open on the one listed miss, port skew in shift at the slow corner, 1.4351 ns against 1.2 (17 of 7,324 flops, bank 3's write data, 4.17 ns against a mean of 2.735), listed in `tb/pending` | whole run at ac82791, not recorded (runs/top-eco3-04); recorded at fce004d on the same layout (runs/repair-02) |
| Strip `scan_en` in shift | budget met | setup +8.95 ns slow, hold +0.321 ns fast | the whole run at e4b787c (runs/repair-02); the run at fce004d passed slack and constrained but its scan_en figures were not read |
| Strip layout unchanged | the 1.2 strip whole | final database and GDS byte for byte the 1.2 strip's rebuilt in the same build (`cmp`), whose func views are byte for byte `views_eco2`'s; the sign-off's `[frozen]` refused a start equal to the final layout (error), so the configuration no longer has it | runs/repair-02 |
| Top sign-off verdict | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 30 checks pass (DRC with the kit's main rules, LVS, routing, antenna, IR, slack, clocks, electrical, crossings, power, gatesim, mutants among them), `levels` open because the strip's own sign-off is OPEN on its listed miss | whole run recorded at bb552ac (runs/top-eco3-04) |
| Top setup, hold, slew, port skew, clock slew | met, 0.8 ns, 0.5 ns (1.2 ns in shift) | setup +0.0301 ns in func and mbist (tag queue's read pointer to `out_tag[21]`; 1.2: +0.2508), hold +0.0538 ns fast (1.2: +0.0950); worst slew 0.739 ns (`scan_out[16]`); port skew in func 0.216 ns (`clk`), in shift 0.594 ns; clock slew 102.8 ps | the same run |
| Top `scan_en` in shift | budget met | setup +19.42 ns slow (`scan_en` into the strips), every hold in shift at least +0.0538 ns fast | the same run |
| Top static IR drop, power | 1.0% (the top's share) | VSS 0.909% (10.9 mV at the west column's trunk buffer), VDD 0.826%; 406.8 mW (1.2: 404.5) | the same run |
| Supply current density and taps | under 70% of the derated limit | missed at the top: VSS Metal1 108.9% of the bar (76.2% of the derated limit) on a 0.26 um piece of the rail at (1,105.88, 2,804.76) in the north band, the only segment over; VDD Metal1 86.7%; strip 77.3% (the 1.2 strip); worst tap 73.3%; listed in `tb/pending` | `make checks-eco3` and `make tap-currents-eco3` on the same run's drop files (runs/top-eco3-04)  the same piece read 100.3% on the routed database before the ECO stages at b3d6b8d (`signoff run --only power,ir` on `5_route.odb`), 84% of its current from the strips; the band's rail cuts of `flow/eco3/band_cuts.tcl` are not yet judged on a finished layout: the top laid out again with them at 0e5b3ac reads 96.9% on its routed database and 97.8% after its ECO and fix stages (VDD Metal1 beside the clock trunk buffer; scratch power and drop runs with the strips at their recorded power, not a sign-off), and its antenna, closing and final stages have not finished (runs/current-density-02, items 6 and 7) |
| Flat timing, hand-off depth, clock trunks | met, at most 4 cycles, twice minimum | setup and hold between registers met flat at every corner (setup +0.030 ns slow, hold +0.049 ns fast, flat); 2 cycles on all 408 hand-off paths; trunk at least twice minimum on all 6 nets | `make checks-eco3` (runs/top-eco3-04) |
| Scan chains, MBIST, TAP, four-state checks | every chain shifts; pass | top chains 922, 922, 922 (clk) and 241 (aclk), strip chains 909 to 926, 36 chains shift; MBIST over all 18 macros with IDCODE 0x25CD_0001; four-state checks of both levels pass; the selftest meets 14 of 14 expectations | `make gatesim-eco3`, `make gatesim-selftest-eco3` (runs/top-eco3-04) |
| Top routing | no violation | 0 router violations, 0 antenna nets; the ECO's route stopped after its set 15 iterations at 20 violations, which the fix stage cleared | runs/top-eco3-04 |

Known weaknesses of the repair: the write readies must fall at the `aclk` edge after the first
one that sees `rst_n` low (the locked bench checks it), so the running flag is sampled by a
single `aclk` flop, which has a whole `aclk` period to settle before the readies and the take
logic, both on that flop, are sampled; the `clk` registers that the register file reads
(`STATUS`, `ERROR`, the command error, the loader queue's room) take the `clk` domain's
synchronous reset, whose assertion is asynchronous, so a read in the `aclk` cycle in which
`rst_n` falls can return a field partly cleared (the interface document says so, and the
structural check's allow list gives each register's reason); a request whose refusal or result
the TAP has already copied, but that is still raised when `rst_n` ends, starts a test whose
result shows only in `STATUS` and `MBIST_FAIL` (the interface document says so); and the repair runs judge one pixel row and one geometry for
the waiting sweep, which the locked bench never reaches.

## Release 2.0: the two-lane derivative (in progress)

Release 2.0 (`l2`) is the block with `LANES` = 2 in place of 4, to recover power-integrity
margin: the same function, ports, outline, pin places and taps, `ID` 0x5CD0_0302 and IDCODE
0x35CD_0001, both levels rebuilt from synthesis. Its RTL is release 1.2's with the patch in
`eco/l2/` (`make l2-rtl` copies it to `build/l2`), its stages are the files of `flow/l2`, and
its sign-off configurations are `signoff/scd_strip_l2.toml` and `signoff/scd_l2.toml`, with the
goals that the specification derives from release 1.2's power split (section Release 2.0 power
goals): `power_mw` at most 77 for the strip and 331 for the block, the top's static drop at
most 0.85%, and the project's current-density figure at most 80% of the bar at both levels.

Release 2.0 carries release 1.3's repair: its RTL is release 1.2's with the patches of `eco/l2`
and then `eco/eco3`. **Neither level is signed off on it, and the top is not laid out to the
end.**

The repair leaves the strip's RTL as it was, and the strip rebuilt from its committed stages came
out with the figures of its sign-off before the repair (runs/strip-l2-02, SIGNOFF PASS with 30
checks at a1c6b1d). Its sign-off on the repaired bench, with its views written in shift and
`scan_en` timed there (runs/repair-02), ends in SIGNOFF OPEN on one listed miss: in shift every
scan flop's select is on a port path, so all 6,949 flops count as port registers, and at the
slow corner 17 of them, bank 3's write-data registers, arrive 1.549 ns from their mean against
1.2 ns (3% of the 40 ns shift period). They hang on a chain of three of the strip ECO's clock
repeaters below the write-data gate's tree (runs/strip-skew-01); a strip clock ECO that feeds
that chain from higher in the tree has not been tried. `scan_en` itself meets its budget in
shift (setup +8.67 ns slow, hold +0.209 ns fast). The strip also misses the current-density
goal (89.3% of the bar against 80%), with no attempt made yet.

The top is placed at a density of 0.60 with 5% of Metal2 held back in global routing
(`flow/l2/top_settings.mk`, `flow/l2/fastroute.tcl`), since at the 1.0 density its global route
overflowed across the west column (runs/top-l2-02). Its antenna violations after global routing
are only counted (`flow/l2/grt_antenna_check.tcl`) and left to the antenna stage, because the
repair there stopped on congestion. Its ECO is 1.3's, with `scan_en` held at 0 in the setup
repair (`ECO_SCAN_EN_CASE`), since the strip views in shift carry the scan enable's arcs, none of
Metal2 held back in its global route (`flow/l2/eco_fastroute.tcl`), and its detailed route
stopped after 12 iterations; its fix and antenna stages have ended clean, and the closing,
final and sign-off stages are still to run (table below).
Releases 1.0 to 1.2 have not been signed off again on a build since the constraints' change
for `scan_en` (`make signoff`, `make signoff-eco1` and `make signoff-eco2` not run).

| Target | Limit | Measured (1.2 in brackets) | Commit, run |
|---|---|---|---|
| Strip sign-off verdict | SIGNOFF PASS | with the repair: not signed off, SIGNOFF OPEN, 29 checks pass, clocks open on the one listed miss (port skew in shift at the slow corner, 1.549 ns against 1.2); before the repair SIGNOFF PASS, 30 checks | whole run recorded at 10a3ad0 on the strip rebuilt from an empty build folder, views byte for byte `views_l2` (runs/repair-02); first recorded at 6022cb4; a1c6b1d (runs/strip-l2-02) |
| Strip `scan_en` in shift | budget met, every scan flop within 1.2 ns of the mean | setup +8.67 ns slow, hold +0.209 ns fast; 17 of 6,949 flops more than 1.2 ns from the mean (1.549 ns): missed | the run at 6022cb4 (runs/repair-02) |
| Strip power | goal at most 77 mW | 57.12 mW (95.52); 57.13 before the repair | the run at 6022cb4; a1c6b1d |
| Strip setup, hold, port skew | met, 0.5 ns | +0.0523 ns (+0.0104), +0.0509 ns fast (+0.0493), port skew in func 0.368 ns (0.425); all three as before the repair | the run at 6022cb4 |
| Strip static IR drop | 0.6% | VDD 1.07 mV (0.089%), VSS 0.866 mV (0.072%) (worst 0.0733%), as before the repair | the run at 6022cb4 |
| Strip current density | goal at most 80% of the bar | 89.3% of the bar, VDD Metal1 (77.3%): missed, no attempt yet; listed in `tb/pending` (l2-strip-current-density) | `make check-current-strip-l2` on the IR files of a1c6b1d's run (runs/strip-l2-02); the layout is the same |
| Strip cells | none | 50,077 placed, 0.893 mm2 of cell area (54.8% of the core), 33,506 after synthesis | a1c6b1d (runs/strip-l2-02); the run at 6022cb4 reads the same cell area and synthesis count |
| Bench, both levels | every output beat against the model, `sun` with 180 idle cycles a one-beat line | top 17 of 17 runs, strip 10 of 10 pass; the strip's sign-off bench passes on its final netlist | CI of 982f7b3 and 31bf7c6 (fresh clone, empty HOME, 15 of 15 steps each); the strip run above |
| Coverage | 90% of lines and branches | pass at both levels; strip 100% of lines and 99.1% of branches | CI of 982f7b3; the strip run above |
| Mutants caught | 26 of 30 and 14 of 20 | top with the repair 28 of 30 and 19 of 20 (signoff run --only mutants at e5e0e86, runs/repair-01), before it 28 of 30 and 18 of 20 (29 of 30, 18 of 20); strip 29 of 30 and 16 of 20 with the 2.0 extra benches (28 of 30, 16 of 20), 28 of 30 and 14 of 20 with the sign-off bench alone, which binds at a release | the strip run above; CI of 982f7b3; the survivors argued in `tb/pending` |
| Hand-off width after strip synthesis | 16 x `LANES` bits each way | 32 and 2 valid bits each way; fails on the 1.2 four-lane netlist | `scripts/handoff_width.sh` in `make l2-strip-synth`, flow of c1082d4 (runs/strip-l2-01) |
| Strip scan chains | rebalanced | 869 flops in chains 0 to 6, 866 in chain 7 (6,949 flops; 1.2: 909 to 926) | placement at c1082d4 (runs/strip-l2-01) |
| Spare output access | each open output reachable after routing | signed-off strip: 75 of 75 free; stand-in top: 80 of 80 free with the route's hold on the pins, 40 of 80 covered without | `scripts/spare_access.tcl` on the strip of a1c6b1d (runs/strip-l2-02); 44b8fd7 and a335662 on stand-in views (runs/top-l2-01) |
| Strip scan and four-state check at gate level | every chain shifts; no X after reset | 8 chains (869 x 7 and 866) traced and shifted on the final netlist; the four-state check passes | `make gatesim-scan-strip-l2` and `make gatesim-xcheck-strip-l2` on the strip of a1c6b1d (runs/strip-l2-02) |
| Top: power, IR, current density, timing, DRC, LVS, views | the 2.0 goals and 1.2's limits | not yet run: detailed route 0 violations; the ECO's route stopped after its set 12 iterations at 126 violations, the fix stage routed their nets to 0 (11,147 s), the antenna stage left 0 antenna nets (133 before, two rounds, 5,006 s); the closing round was running at the end of this work, and the final stage, views and sign-off have not run | 7bd10f1, `make l2-top-route` (runs/top-l2-03); `make l2-top-close` at ac82791 to 4e65a30 (runs/top-eco3-04) |

Pictures: the signed-off 2.0 strip (`runs/scd_strip_l2_final.png`) and the 2.0 top's detailed
route on the repaired RTL, before its ECO (`runs/scd_l2_route.png`), drawn by
`make l2-route-pictures` from the strip of a1c6b1d and the top of runs/top-l2-03 (commit 7bd10f1); the placed 2.0 strip
(`runs/scd_strip_l2_place.png`) and the stand-in top's ECO route
(`runs/scd_l2_standin_route.png`), drawn by `make l2-work-pictures`.

![Signed-off 2.0 strip from runs/strip-l2-02](runs/scd_strip_l2_final.png)

![2.0 top's detailed route on the repaired RTL, before its ECO, from runs/top-l2-03](runs/scd_l2_route.png)

Still open in 2.0: the strip's port skew in shift (above); the
top's layout on the repaired RTL (its closing round, final stage and views), its sign-off
(with the memory-test crossing's register name of 84a7b19 not yet run there) and the current-density
goal at both levels (the top's grid has a twin TopMetal1
strap beside each strap of the north band; on a copy of the 1.0 top's final database the twins
raised the worst Metal1 piece from 88.1% to 98.6% of the bar, since each gives the band's rails
one more via stack at a different voltage, runs/current-density-02; the 2.0 top has not had
release 1.3's rail segments and has not been measured); `make
checks-l2`, `make tap-currents-l2`, `make gatesim-l2`, `make gatesim-selftest-l2`,
`make check-spare-access-l2` and the stricter antenna deck on the 2.0 databases; the
power-integrity note's 2.0 figures (and that the bench's 500-cycle window lies inside the
two-lane sweep); `--release` runs; the release chain of `make signoff-l2` from a fresh clone;
`make signoff`, `make signoff-eco1` and `make signoff-eco2` on a build of releases 1.0 to 1.2.
Known weaknesses: the strip's mutant figures meet the bar exactly with the sign-off bench
alone; the locked bench's input skew is 0, not 1 ps (`tb/pending`); the strip's gated clock
branches come 0.5 to 1 ns after the free registers that feed them, which makes its hold repair
at global route take about 40 minutes and its scan padding about 40 more; the closing round chooses the port budgets' reference
register before its extraction is read, 0.09 ns from sign-off's choice, which the last-fix
stage corrects (runs/strip-l2-02).

## RTL freeze

The RTL was frozen at commit e623c46 with the outline above: a strip of 4,434.24 x 623.70 um
(core 4,424.64 x 616.14 um, 52% of cells and banks at the freeze) and a block of 4,684.80 x
2,971.08 um. Its changes since are commit 519520a (the hand-off assertion and the reset mark
that holds the strips' checks at a two-state start, with their reasons in runs/strip-pass-03)
and commit a91480c (the simulation checks wait four cycles out of reset, in the assertions
alone, so the netlists are unchanged; its reason in runs/top-close-01), with commit e109982
(those assertions left out of Icarus, which has no `$past`).
A later RTL change needs a reason from a report, a review or a failing test, recorded in
`runs/`.

## Documents

- `doc/specification.rst`: the design, its pipeline, sweep geometry, floorplan, clocking,
  resets, power grid and verification plan.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/integration.rst`: outline, pins, budgets, clocks, resets, modes, supply and views for
  the chip's top level.
- `doc/power_integrity.rst`: the workload's power, static IR drop, supply current density, tap
  currents and clock-trunk widths of both levels.
- `runs/`: the run table, a record of each deciding run and the layout pictures.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`).

## Building and testing

The test command is `make test`. It works on release 2.0, the main partition: the lock, and
the design, testbench and coverage checks of both 2.0 levels, the four-state check
(`scripts/xcheck_release.sh build/l2`), the hand-off assertion check
(`scripts/handoff_delay.sh build/l2`), the mutants of both 2.0 levels, the 2.0 strip through
placement with its gate, the early sign-off of both 2.0 levels and the strip's floorplan check;
for releases 1.0, 1.1 and 1.2 it runs the lock and design checks of both levels and
`scripts/def_nets_diff_test.sh`; for the repair it runs the structural check of asynchronous
samples and its selftest (`make check-async-samples`, `make check-async-samples-selftest`), the
corner-case bench on the unrepaired and repaired RTL of both lane counts (`make repair-tests`),
and the lock, design, testbench and coverage of release 1.3. It ends with a line of passed and
failed steps. CI (`.ci/run`)
installs what it needs and runs it. The benches of releases 1.0, 1.1 and 1.2 left CI to keep it
near 20 minutes: `make release-benches` runs them (1.0's testbench and coverage, 1.1's and
1.2's testbench at both levels, 1.0's four-state and hand-off checks), and it is run before
each landing that touches `rtl/`, `eco/` or `tb/`.

`make help` lists the stages of each level (`make strip-place`, `make top-place` and so on).
Every result is rebuilt under `build/` from committed files, and a stage runs again when the
content of its inputs changes. `make signoff` runs the whole sign-off of every level
(`make signoff SIGNOFF_FLAGS=--record` records both runs in `runs/signoff.csv`).

The levels' stages run in order: the strip from `make strip-synth` to `make strip-route`,
`make strip-final`, the closing ECO (`make strip-eco`), a closing round on each corner's own
extraction (`make strip-close`), `make strip-eco-final` and its views (`make strip-views`), then
the top from `make top-synth` to `make top-route`, its closing ECO on its own extraction
(`make top-eco`), diodes on the nets that still break the antenna rule (`make top-antennas`), a
closing round that gives a strong driver to each net over the slew target on the routed top's
own extraction and routes only those nets again (`make top-close`) and `make top-final`. On the final
databases, `make checks` runs the project's own checks that the sign-off command does not
make (supply current density, clock-trunk widths, hand-off depth and flat timing, the last
on the netlists that the sign-off runs write), and `make gatesim` the scan shift, MBIST and
TAP, and four-state simulations of the final netlists.

Release 1.1 is built by `make eco1` on top of 1.0's databases (the patched copy under
`build/eco1`, its synthesis, the strip's ECO stage and views, the top's ECO stage and the 1.1
hand-off views in `build/eco1/views`, of which `views_eco1/` holds the committed copies), and
`make signoff-eco1` runs the whole sign-off of both 1.1 configurations
(`signoff/scd_strip_eco1.toml`, `signoff/scd_eco1.toml`). `make checks-eco1`,
`make tap-currents-eco1` and `make gatesim-eco1` run the project's own checks and gate-level
runs on the 1.1 databases, and `make check-strict-antenna-eco1` (`make check-strict-antenna`
for 1.0) runs the stricter copy of the kit's antenna deck on the top's GDS, about 25 minutes.
CI checks the lock, design and testbench of both 1.1 configurations too.

Release 1.2 is built by `make eco2` on top of 1.1's databases: the patched copy under
`build/eco2` (the 1.1 and 1.2 patches), its synthesis at both levels (`make eco2-synth`,
`make eco2-top-synth`), the strip's patch stage and views (`make eco2-strip` to
`make eco2-strip-views`), the top's patch stage (`make eco2-top`, `make eco2-top-final`) and
the 1.2 hand-off views in `build/eco2/views`, of which `views_eco2/` holds the committed
copies. `make signoff-eco2` runs the whole sign-off of both 1.2 configurations
(`signoff/scd_strip_eco2.toml`, `signoff/scd_eco2.toml`), and `make checks-eco2`,
`make tap-currents-eco2`, `make gatesim-eco2`, `make gatesim-selftest-eco2`,
`make check-strict-antenna-eco2` and `make metal-route-selftest-eco2` (the routing session
with faults put in, each of which must stop it) run the project's own checks on it. Each patch stage runs
three sessions: the patch on the database, the routing of the changed nets alone in a session
read from the DEF, and the timing on each corner's extraction; `scripts/def_nets_diff.py` then
holds every other net to its 1.1 wires. CI checks the lock, design and testbench of both 1.2
configurations and runs `scripts/def_nets_diff_test.sh`.

`make views` writes the hand-off views into `build/views` from the final databases of both
levels: the block's GDS with the strips merged and the strip's, the final netlists with and
without supply pins, the abstracts and slow, typical and fast timing views of the block and the
strip, the SPEF of each corner and the SDC of each mode. The abstracts and timing views are
also committed in `views/`, generated by that target, and each level's sign-off holds them
equal to the ones in `build/views` (its `rebuilt` check), so `make signoff` writes the views
first. Those now committed come from the databases of runs/strip-close-01 (the strip) and
runs/top-close-01 (the block); each timing view reads its own corner's extraction.
