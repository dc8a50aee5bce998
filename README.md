# petunia-scd: snow and cloud discriminator

This repository holds the snow and cloud discriminator of a polar-orbit imager's processing
ASIC, in IHP SG13G2 at 120 MHz. It classifies every pixel of a 2,048-pixel line at four pixels
a cycle, corrects green, NIR and SWIR reflectance for the illumination of a terrain model,
flags posts that terrain upwind shadows from the sun, and gives each pixel a 4-bit class. The
top level `scd` holds four copies of the hardened strip partition `scd_strip`, one for each
quarter of the line, with 16 DEM banks in the strips and two sun-table SRAMs in the top, 18
macros in all.

![Placed top level: four strips (blue), sun tables and top logic](runs/scd_place.png)

The design is not signed off. It has been taken through placement at both levels; the clock
trees, routing, GDS and the sign-off run are the next work.

## Targets and measured results

Figures name the commit and run that made them. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and 250 ps setup uncertainty, on placement parasitics with ideal clocks.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, mean cycles a line at the output | at most 512 | 512 | 28b3a5c, bench run `test=workload` in `make test` |
| Pixel latency, `in_valid` to `out_valid` | at most 32 cycles | 23 | 28b3a5c, bench run `test=workload` in `make test` |
| Strip setup slack at placement | no worse than -0.42 ns | +0.990 ns, TNS 0 | 28b3a5c, runs/strip-place-07 |
| Top setup slack at placement | no worse than -0.42 ns | -0.298 ns, TNS -15.92 ns, all on scan-enable pins that the flow times at the functional period; every functional endpoint meets | 28b3a5c, runs/top-place-02 |
| Strip size | plan 17,000 cells | 34,152 logic cells, 7,295 flops (buffers and ties aside) | 28b3a5c, strip synthesis of runs/strip-place-07 |
| Top's own size | plan 13,000 cells | 6,716 logic cells, 2,420 flops | 28b3a5c, top synthesis of runs/top-place-02 |
| Strip utilization (cells and banks over the core) | 52% | 52% (core 4,424.64 x 616.14 um) | 28b3a5c, runs/strip-place-07 |
| Channels between strips | at most 40 um | 30.24 um | runs/top-place-02 |
| Block outline | about 1.6:1 | 4,684.80 x 2,971.08 um, 1.577:1 (an estimate until RTL freeze) | runs/top-place-02 |
| Scan chain length | about 1,000 flops | strip 8 chains of about 912; top 700, 700, 698 (clk) and 239 (aclk) | c5e1072, runs/top-place-01 and the strip's scan report |
| Bench line and branch coverage | 90% | 99.84%, 98.90% | bench of d4fb1d9 on the RTL of c5e1072, signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | 28b3a5c, signoff mutants in `make test` |
| Static IR drop, top and strip | 1.0% and 0.6% at the workload's power | not run | |
| Supply current density | under 70% of the derated limit | not run | |
| Hold at the slow and fast corners | met | not judged before the clock tree | |
| MBIST over 18 macros and TAP access on the final netlist | shown | shown on RTL only (bench runs `test=mbist`, `test=reset_tap`) | d4fb1d9 |

The strip is twice the size that was estimated. Most of the excess is the corrector's 64-entry
row copy (3,072 flops and its 48-bit read multiplexer) and its 16 half-width multipliers.
Nothing was padded or cut. The open misses are listed in `tb/pending`, and every run is in
the run table, `runs/index.rst`.

## Documents

- `doc/specification.rst`: the design, its pipeline, sweep geometry, floorplan, clocking,
  resets, power grid and verification plan.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `runs/`: the run table, a record of each deciding run and the layout pictures.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module (`$PYTHON_EXE`).

## Building and testing

The test command is `make test`. It runs the lock, design and testbench checks, the four-state
check, the mutants, the strip through placement with its gate, the early sign-off of both
levels and the strip's floorplan check, and ends with a line of passed and failed steps. CI
(`.ci/run`) installs what it needs and runs it.

`make help` lists the stages of each level (`make strip-place`, `make top-place` and so on).
Every result is rebuilt under `build/` from committed files, and a stage runs again when the
content of its inputs changes. `make signoff` runs the whole sign-off of every level.
