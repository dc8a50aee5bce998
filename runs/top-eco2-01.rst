top-eco2-01: the top's release 1.2 metal-only patch on the 1.1 top
===================================================================

What was run
------------

``make eco2-top`` in the main checkout, after runs/strip-eco2-01, with eight threads for the
top (``TOP_CORES=8``), at the flow of commit dd57f30, then ``make eco2-views`` and ``make
eco2-pictures``. The stage took 100 s (patch, routing and timing sessions) and the final stage,
which merges the 1.2 strip's GDS, 102 s. The stage starts from a copy of the final database of
runs/top-eco1-01 and reads the 1.2 strip's views. The same ``make`` run reported every 1.0 and
1.1 stage of both levels kept (``inputs unchanged``: strip-synth to strip-eco-final, eco1-strip
to eco1-strip-views, top-synth to top-final, eco1-top and eco1-top-final) before the 1.2
stages ran.

The patch (``flow/scd/eco2.tcl``, the specification's section Release 1.2 patch) moves pins
between nets, with no cell added, moved or resized:

- ``ID`` bit 8: pin B1 of ``u_axi_regs/_2054_``, through which alone the ID read's decode
  (``u_axi_regs/_0910_``) sets bit 8, goes to spare_north_1's tie-low 0;
- ``ID`` bit 9: spare_north_0's multiplexer takes B of ``u_axi_regs/_2050_`` (the NAND that
  ends bit 9's read value) low on an ID read;
- IDCODE bit 28: pin B of ``u_tap/_402_``, through which alone Capture-DR loads bit 28, goes to
  spare_north_1's tie-high;
- IDCODE bit 29: spare_north_2's inverter gives the IDCODE decode (the inverse of
  ``u_tap/_134_``), and its multiplexer takes that decode on Capture-DR (``u_tap/state_q[12]``)
  and the 1.1 shift and hold logic (``u_tap/_036_``) in every other state.

Both ``ID`` changes stand ahead of ``rdata``'s load enable. The stage's list of changed nets,
compared pin by pin (``reports/ihp-sg13g2/scd/eco/eco2_changed_nets.txt`` in the build)::

    u_axi_regs/_0665_           before: _2049_/Y _2050_/B            after: spare_north_0_mux2/A0 _2049_/Y
    u_axi_regs/_0910_           before: _1256_/Y _2054_/B1 place12638/A
                                after:  spare_north_0_mux2/S _1256_/Y place12638/A
    u_tap/_036_                 before: _397_/Y dr_shift_q[29]/D     after: spare_north_2_mux2/A0 _397_/Y
    u_tap/_134_                 gains spare_north_2_inv/A
    u_tap/_158_                 loses _402_/B
    u_tap/state_q[12]           gains spare_north_2_mux2/S
    spare_north_0_tielo_1_net   loses spare_north_0_mux2/A0 and S
    spare_north_1_tielo_0_net   gains u_axi_regs/_2054_/B1
    spare_north_1_tiehi_net     gains u_tap/_402_/B
    spare_north_2_tielo_0_net   loses spare_north_2_inv/A
    spare_north_2_tielo_1_net   loses spare_north_2_mux2/A0, A1 and S
    u_axi_regs/read_9_term      new: spare_north_0_mux2/X u_axi_regs/_2050_/B
    u_tap/select_idcode         new: spare_north_2_inv/Y spare_north_2_mux2/A1
    u_tap/idcode_29             new: spare_north_2_mux2/X u_tap/dr_shift_q[29]/D

The stage's lines::

    metal_changed_nets: 14 nets changed
    metal_check_cells: all 311240 cells in place, at their size
    metal_clear_wires: cleared 14 nets
    metal_route: held 18146 routed nets as special wiring, 10926 with patches
    [INFO GRT-0014] Routed nets: 14
    [INFO DRT-0199]   Number of violations = 0.
    metal_route: routed 14 changed nets up to Metal3 with no violation
    metal_splice_routes: took the wires of 14 nets from .../5_2_eco2_routes.def
    1.2 scd: setup -0.078 ns, hold 0.095 ns, 0 slew and 0 capacitance misses
    def_nets_diff: 18162 nets, 14 changed, 0 differences outside the changed nets' new wires

The 14 nets took 2,300 um of wire and 171 vias on Metal1 to Metal3. The stage's setup figure is
OpenROAD's in the flow's mode, which leaves scan enable free: the same shift path through a
tag FIFO's scan enable read -0.080 ns in the 1.1 stage, and the sign-off, whose modes hold
scan enable, reads +0.2508 ns. The patched paths, on each corner's extraction: ``ID`` bits'
setup at least +2.339 ns and hold +0.682 ns (``aclk``), IDCODE bits' setup at least +97.3 ns
and hold +0.287 ns (``tck``).

Tries before this run
---------------------

Each failed in the stage, before any sign-off, and its cause was mended in the scripts or the
choice of cells:

- ``ID`` bit 9 from spare_north_1's multiplexer and bit 8 from spare_north_0's tie-low: the
  routing session left one Metal2 spacing violation after 64 passes, between
  spare_north_1's tie-low 1 net, which ties the cluster's spare flop, and the flop's scan-input
  wire beside its D pin. The 1.1 router had reached that pin; held as special wiring, the
  neighbour left no access the router could use.
- ``ID`` bit 9 from spare_north_1's inverter, NAND2, NOR2 and buffer: a short at the buffer's
  output pin, which lies under another net's Metal2 wire (``u_dem_loader`` entry bit 35); the
  inverter's output lies under another net's Metal2 wire too.
- ``ID`` bit 9 from spare_north_0's multiplexer: routed with no violation. Its tie-low 1 net has a
  Metal4 wire and two Via3 cuts in 1.1, which the patch clears, so the top's held layers are
  Via4 and above.
- The DEF that the database writes gives the top's soft placement blockage as "+ SOFT +
  PARTIAL 40.0", which the DEF reader refuses; the routing session reads a copy with the
  density alone. A net whose name holds brackets was not found in the routing session's DEF
  until names were compared without the DEF's escapes, and a point with an extension was
  spliced with the wrong overload until the three-number form was used.

Sign-off
--------

``signoff run signoff/scd_eco2.toml --record -j 8`` at commit dd57f30, whole and recorded (18
min 18 s), its levels check reading the strip's run of runs/strip-eco2-01::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS scd_eco2: 32 passed; not applicable: faults, record

Every check ran and passed, equiv among them, which proves the patched top's registers against
the synthesis of the patched RTL (the ``ID`` and IDCODE gates included), and bench and gatesim
(24 runs), in which the ``ID``, IDCODE, BYPASS and MBIST register reads and an ``ID`` read
accepted behind a response that waits with ``rready`` low expect the 1.2 values. The frozen
items: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and the layers Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes. The goals:
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 (at most 0),
``nets_rerouted`` 14 (at most 14).

Against release 1.1 (whole sign-off runs, ``runs/signoff.csv``):

==============================  ================  ================  =========================
Figure                          1.1               1.2               Change
==============================  ================  ================  =========================
Setup, slow corner              +0.250823 ns      +0.250822 ns      -0.001 ps
Hold, fast corner               +0.094998 ns      +0.094998 ns      none
Worst slew                      0.695 ns          0.695 ns          none
Port skew                       0.2314 ns         0.2314 ns         none
Clock slew                      85.6 ps           85.6 ps           none
IR drop VSS / VDD               0.96192% /        0.96192% /        VDD +0.0001% of 1.2 V
                                0.84025%          0.84033%
Power at the workload           404.460 mW        404.469 mW        +0.009 mW
Mutants caught                  29/30, 18/20      29/30, 18/20      the same survivors
==============================  ================  ================  =========================

The power rises by 0.009 mW, of which the four strips give 0.004 mW (runs/strip-eco2-01); the
rest and the VDD drop's 0.1 uV are likely the patched gates, which now switch, and were not
traced further.

Release bars
------------

``signoff run signoff/scd_eco2.toml --release -j 6 --out build/signoff/scd_eco2.release`` at
commit c721771, after the strip's, on the same databases, not recorded, ends in ``SIGNOFF PASS
scd_eco2: 33 passed; not applicable: faults``, its record check (20 items) within 2% of the
recorded 1.2 row.

Stage after the record
----------------------

The routing session's guard was mended after the recorded runs: it now fails when the router
writes no violation report, where it had read a missing report as none (the report was there,
empty, in both runs). With that change ``make eco2-views`` (commit 67f8806's flow) ran both 1.2
levels' stages again (strip stage 149 s, top stage 120 s, both ``0 differences outside the
changed nets' new wires``): the final DEF and netlist of both levels and all eight views equal
those of the recorded runs byte for byte, and ``scripts/gds_records_diff.py`` finds the GDS of
each level differing only in its BGNLIB record and BGNSTR records (the library's and the
structures' dates: 211 in the strip, 223 at the top). The recorded sign-offs therefore stand for
the flow of that commit.

What was not run
----------------

The stricter antenna deck, ``make checks-eco2`` and the gate-level runs are in runs/checks-08.
