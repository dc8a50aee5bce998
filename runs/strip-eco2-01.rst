strip-eco2-01: the strip's release 1.2 metal-only patch on the 1.1 strip
=========================================================================

What was run
------------

``make eco2-strip``, ``make eco2-strip-final`` and ``make eco2-strip-views`` with four threads
for the strip (``NUM_CORES=4``) in the main checkout, on the strip of runs/strip-eco1-01
(release 1.1), as part of ``make eco2-top`` at the flow of commit dd57f30. The stage took
118 s (three sessions: patch, routing, timing), the final stage (final reports and GDS) 161 s
and the views, each corner in a session of its own, 74 s.

The same ``make`` run first reported every 1.0 and 1.1 stage kept, before the 1.2 stages ran::

    == strip-synth: inputs unchanged, kept build/scd_strip/results/ihp-sg13g2/scd_strip/base/1_synth.odb
    ...
    == strip-close: inputs unchanged, kept build/scd_strip/results/ihp-sg13g2/scd_strip/close/5_route.odb
    == strip-eco-final: inputs unchanged, kept build/scd_strip/results/ihp-sg13g2/scd_strip/close/6_final.gds
    == eco1-strip: inputs unchanged, kept build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/5_route.odb
    == eco1-strip-final: inputs unchanged, kept build/eco1/scd_strip/results/ihp-sg13g2/scd_strip/eco/6_final.gds
    == eco2-strip: running

The patch (``flow/scd_strip/eco2.tcl``, the specification's section Release 1.2 patch) moves
four pins between nets, with no cell added, moved or resized: spare_14's multiplexer takes the
1.1 shadow bit on A0 and the saturated bit (``net28995``) on S, keeps A1 tied low, and drives
the buffer ahead of the class register's shadow D pin. The stage's list of changed nets,
compared pin by pin (``reports/ihp-sg13g2/scd_strip/eco/eco2_changed_nets.txt`` in the
build)::

    u_classify/shadow
        before: u_classify/_2974_/Y u_classify/wire26822/A
        after:  spare_14_mux2/A0 u_classify/_2974_/Y
    spare_14_tielo_1_net
        before: spare_14_flop/D spare_14_mux2/A0 spare_14_mux2/A1 spare_14_mux2/S spare_14_nor2/B spare_14_tielo_1/L_LO
        after:  spare_14_flop/D spare_14_mux2/A1 spare_14_nor2/B spare_14_tielo_1/L_LO
    net28995
        before: u_classify/eco1_force_code_24/B u_classify/eco1_force_code_25/A u_classify/eco1_force_code_26/B wire29068/X
        after:  spare_14_mux2/S u_classify/eco1_force_code_24/B u_classify/eco1_force_code_25/A u_classify/eco1_force_code_26/B wire29068/X
    u_classify/shadow_lit
        before: (new net)
        after:  spare_14_mux2/X u_classify/wire26822/A

The stage's lines::

    metal_changed_nets: 4 nets changed
    metal_check_cells: all 366847 cells in place, at their size
    metal_clear_wires: cleared 4 nets
    metal_route: held 53326 routed nets as special wiring, 32191 with patches
    [INFO GRT-0014] Routed nets: 4
    [INFO DRT-0199]   Number of violations = 0.
    metal_route: routed 4 changed nets up to Metal3 with no violation
    metal_splice_routes: took the wires of 4 nets from .../5_2_eco2_routes.def
    1.2 scd_strip: setup 0.043 ns, hold 0.008 ns, 0 slew and 0 capacitance misses
    def_nets_diff: 53332 nets, 4 changed, 0 differences outside the changed nets' new wires

The routing session read the patched design from its DEF, held every other routed net as
special wiring with its own shapes and patches, and routed the four nets on Metal1 to Metal3
(386 um, 30 vias). Its own database loses the held nets' wires (a first try compared its DEF
with the patched one: 53,328 nets differed), so only the changed nets' entries of its DEF are
spliced into the patched database; ``scripts/def_nets_diff.py`` then holds every other net's
DEF entry, wires included, to its 1.1 entry and each changed net to its route. The stage's
timing lines are OpenROAD's, without the sign-off's derates, and equal the 1.1 strip's read in
the same session (setup 0.043 ns, hold 0.008 ns). The patched paths: shadow bit setup +3.544
ns and hold +0.376 ns, saturated bit setup +6.401 ns and hold +0.376 ns.

Tries before this run
---------------------

- The first routing sessions stopped in the router's Tcl (a patch of a clock net with a TAPER
  word was read as a layer) and then on a deprecated router option; a later one kept the held
  nets' wires in the session's own database, which the router had dropped, so the timing read
  hold -0.357 ns on unrouted nets. Each was mended in the scripts before this run.
- The held nets' patch rectangles of nets whose names hold brackets were not found in runs
  before commit dd57f30 (the DEF escapes the brackets); the routed wires of those runs are not
  used.

Sign-off
--------

``signoff run signoff/scd_strip_eco2.toml --record -j 8`` at commit dd57f30, whole and
recorded (17 min 50 s)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS scd_strip_eco2: 31 passed; not applicable: levels, faults, record

Every check ran and passed: lock, rebuilt (``views_eco2/``), design, size, structure,
antenna, placement, equiv (7,309 registers and 1,136 macro inputs proved against the
synthesis of the patched RTL), crossings, bench (with the saturated-in-shadow cases expecting
0x5), coverage, parasitics, electrical, slack, corners, frozen, grid, exceptions, routing,
clocks, constrained, sdc, macros, gatesim (14 runs), power, mutants, ir, drc (the kit's main
rules), lvs and goals. The frozen items: ``base_layers``, ``clock_tree``, ``pins``,
``pin_order``, ``outline`` and the layers Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1,
each with 0 changes. The goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 (at most 0), ``nets_rerouted`` 4 (at most 4).

Against release 1.1 (whole sign-off runs, ``runs/signoff.csv``):

==============================  ================  ================  =========================
Figure                          1.1               1.2               Change
==============================  ================  ================  =========================
Setup, slow corner              +0.01036 ns       +0.01036 ns       none (``hs_max_in[59]``)
Hold, fast corner               +0.049329 ns      +0.049329 ns      none
Worst macro-pin slew            0.5926 ns         0.5926 ns         none (bank 1 A_ADDR[1])
Port skew                       0.425 ns          0.425 ns          none (limit 0.5)
Clock slew                      121.9 ps          121.9 ps          none
Static IR drop, worst rail      0.0733%           0.0733%           none (VSS, 0.88 mV)
Power at the workload           95.514 mW         95.515 mW         +0.001 mW
Mutants caught                  28/30, 16/20      28/30, 16/20      the same survivors
==============================  ================  ================  =========================

No figure moved by more than 1 ps, so the patch's four routed nets left the strip's east end,
where it holds its least setup slack, as it was. The strip's timing views differ from 1.1's by
up to 2.5 ps on the class outputs' arcs (``cl_valid`` and ``cl_data``), the port registers
beside the patch's new wires; the top's sign-off reads them (runs/top-eco2-01).

Release bars
------------

``signoff run signoff/scd_strip_eco2.toml --release -j 6 --out build/signoff/scd_strip_eco2.release``
at commit c721771, on the same databases, not recorded, ends in ``SIGNOFF PASS scd_strip_eco2:
32 passed; not applicable: levels, faults``, its record check (19 items) within 2% of the
recorded 1.2 row.

Releases 1.0 and 1.1 after the work
-----------------------------------

At commit 1b5daf1, in the main checkout, ``make signoff-eco1 SIGNOFF_FLAGS="-j 5"`` and then
``make signoff SIGNOFF_FLAGS="-j 5"`` kept every stage of both releases (each ``inputs
unchanged``, no stage ran) and ran the four sign-offs whole, not recorded, their record checks
comparing the figures with the recorded rows of ``runs/signoff.csv``::

    SIGNOFF PASS scd_strip_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS scd_eco1: 33 passed; not applicable: faults
    SIGNOFF PASS scd_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS scd: 32 passed; not applicable: frozen, faults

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

The stricter antenna deck runs on the top's GDS, which holds the strip (runs/top-eco2-01).
