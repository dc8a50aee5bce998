checks-01: the project's own physical checks, first runs
=========================================================

What was run
------------

Four checks that sign-off does not make were added with their make targets in
``flow/common/checks.mk``. Each reads the levels' databases, netlists, SPEF and the
sign-off current files, builds nothing, and ends with a ``PASS:`` or ``FAIL:`` line and a
non-zero exit on failure.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Scripts
     - Judgement
   * - ``check-current``
     - ``supply_shapes.tcl``, ``current_density.py``
     - Every grid wire and via of each rail at 1.25 times the sign-off current, under 70%
       of half of the technology LEF's ``DCCURRENTDENSITY``, per layer and rail.
   * - ``check-trunk``
     - ``clock_trunk.tcl``
     - Every segment of the nets from ``clk`` to each strip's ``clk`` pin at least twice the
       layer's LEF width.
   * - ``check-handoff``
     - ``handoff_depth.tcl``
     - Register stages from each hand-off output through the top to the neighbour's
       input, with the strips' own output and input registers, at most 4.
   * - ``check-flat``
     - ``flat_timing.tcl``, ``flat_timing_verdict.tcl``
     - Setup and hold of the top with four strip netlists and their SPEF, one corner a
       session, against the top timed with the strip's Liberty view.

The inputs were the strip's final database, netlist and SPEF of strip-route-01 (commit
2657714, built at 23:55 UTC), the top's clock-tree database of 23:24 UTC, and the strip's
sign-off current files. The top was not routed yet, so ``check-current-top`` was not run,
``check-trunk`` could only show that the trunk has no wires, and ``check-flat`` used the top's
netlist with parasitics estimated from placement in place of its final SPEF. Targets were
given those inputs by variables, for example::

    make check-handoff CHECK_TOP_ODB=<top>/4_cts.odb
    make check-current-strip CHECK_STRIP_IR=build/signoff/pd-strip/ir
    make check-flat CHECK_TOP_NETLIST=<estimate>.v CHECK_TOP_SPEF=<estimate>.spef

The current files came from ``signoff run signoff/scd_strip.toml --only ir -j 2 --out
build/signoff/pd-strip``, which passed (0.075%, 0.90 mV, workload power 40.5 mW). Its
``ir/NET.current.csv`` holds one row per resistor of the supply network: both nodes (layer,
x and y in um) and the current in amperes. A via array stands as a few resistors whose
nodes may lie on the wire just outside the array, and the rows also hold resistors inside
the cells' own supply pins. The ir check measures at the workload's own power (its help,
section ir: "At that power"), so the script scales every current by 1.25.

Report lines
------------

::

    VSS  Metal1  worst 0.3526 mA/um  limit 0.3500 (100.7%)  OVER  (2010.17, 117.18) to (2010.43, 117.18)
    VDD  Metal1  worst 0.1823 mA/um  limit 0.3500 ( 52.1%)
    VSS  Via1 to Via4  worst 0.0113 mA/cut  limit 0.1400 (8.1%)
    VSS  TopVia1  worst 0.0282 mA/cut  limit 0.4900 (5.8%)
    FAIL: current density strip: worst 100.7% of the limit (VSS Metal1)
    PASS: hand-off depth: worst 2 cycles (u_strip0/hs_max_out[0] to u_strip1/hn_max_in[0]: 1 + 0 + 1), limit 4, 408 paths
    FAIL: clock trunk: 6 problems on 6 trunk nets          (clk, clk_root, three delay nets, clk_trunk: no wire)

.. list-table:: Flat against the top's own timing (strip final SPEF, top estimated)
   :header-rows: 1

   * - Corner
     - Flat setup WNS / TNS (ns)
     - Top's own setup WNS / TNS (ns)
     - Flat hold WNS (ns)
     - Top's own hold WNS (ns)
   * - slow
     - -2.055 / -83.63
     - -1.639 / -17.51
     - -0.019
     - +0.107
   * - fast
     - +2.190 / 0
     - +2.393 / 0
     - -0.171
     - -0.052
   * - typ
     - +0.654 / 0
     - +1.184 / 0
     - +0.033
     - +0.133

Diagnosis
---------

The one strip segment over the limit is a pair of Metal1 followpin segments at y = 117.18 um
carrying 0.124 mA at the workload's power. The cells on that rail are scan flops of the row
copy, and the segments beside the pair carry under 1 uA, so the file shows no load or outlet
that accounts for the current. The next worst are 63.5% (VSS, beside a leaf clock buffer at
x = 1941 um) and 52.1% (VDD). Every via layer is under 9%, and Metal5 and TopMetal1 carry
almost nothing, because sign-off feeds the strip over all its TopMetal1 pins.

The worst flat setup path starts at ``u_strip3/u_ring/dem_ready`` and ends in the top's DEM
loader, 0.42 ns worse than the top timed with the strip's view. Flat hold misses by 0.019 ns
at the input registers of the ingress. The flat figures rest on estimated top parasitics and
a top that is not routed, so they are estimates.

What failed or was not checked
------------------------------

- Supply current density of the top: not run, since no routed top existed.
- Clock-trunk widths: no routed top, so only the failure on missing wires was seen.
- Flat timing: 46 loaded drivers read as unannotated (20 clock-delay nets of the estimate, 26
  top nets into strip inputs). The flat run reads one SPEF at every corner, while sign-off
  extracts maximum RC at the slow corner and minimum at the fast one.
- The via limits are read per cut, as the specification's table reads the LEF.

Each check was seen to fail on a bad input: ``check-handoff`` on a copy of the top with three
registers inserted into one hand-off net (5 cycles), ``check-current`` on a copy of the strip's
current file with one current cut off (unparsed line), ``check-trunk`` on the unrouted top,
and ``check-flat`` with a missing SPEF (every session fails, no figures).
