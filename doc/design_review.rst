=============
Design Review
=============

The architecture of the snow and cloud discriminator was reviewed before
any design work, from the requirements and the plan alone. The review
worked concrete cases through the plan and recomputed its budgets. A second
review of the corrected plan found five more cases in the same way. Both
reviews worked by reading, and nothing was run. Further faults, listed as
F1 to F9, were found while the specification and the interface were
written, and G1 to G4 after the first synthesis, the first testbench
run and the mutant analysis. Every fix below is part of the *Snow and Cloud Discriminator
Specification* or the *Snow and Cloud Discriminator Interface*. The tests
named here belong to the specification's verification plan, and this table
does not record their results.

Severity is one of: breaks function, blocks sign-off, costs margin, minor.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Each line's sun word changed the sweep geometry during a sweep. A
       one-LSB slope change between ray groups skipped one column of the
       captured row and visited another twice, an across-track sweep gave
       the last strip the next line's word, and an azimuth crossing 45
       degrees changed the major axis halfway.
     - breaks function
     - One sweep word is latched at the sweep start and held until the
       last strip ends. The corrector keeps the per-line sun vector.
     - Sweep geometry run with a sun-word change and a 45-degree crossing
       in mid-sweep, against the model.
   * - R2
     - A row marked complete during a sweep moved the window, so part of
       the captured row kept old bits and part was written twice. The mark
       could also overtake the row's last posts in the loader.
     - breaks function
     - The loader writes only between sweeps, the mark is queued behind
       the row's posts, and the window changes only at a sweep start.
     - DEM ring run with marks at every phase of a sweep and with posts
       still queued.
   * - R3
     - The shadow row swapped on the sequencer's row count, about 13
       stages ahead of the classifier, so the last pixels of line ``8R+7``
       used the next row's flags.
     - breaks function
     - A row-start bit travels with each beat and swaps the row at the
       classifier.
     - Line timing run on the last posts of line ``8R+7`` and the first of
       line ``8R+8``, at full rate and with gaps.
   * - R4
     - Lanes were held for corrector and loader accesses, so a sweep took
       683 cycles instead of 512 at four lanes and 1,365 at two, and four
       lanes and the corrector could not share single-port banks.
     - breaks function
     - The corrector reads a row copy filled during line ``8P``, sweeps
       start at line ``8P+1`` and never stall, and ``LANES`` is 2 or 4.
     - Assertions that every lane steps in every sweep cycle and that no
       bank has two users, and the printed sweep length.
   * - R5
     - With a toggle-based MBIST start, ``rst_n`` alone or ``trst_n`` alone
       after a completed test started MBIST again in the middle of a
       scene, and a status read just after ``rst_n`` showed a pass.
     - breaks function
     - Four-phase handshake with the request cleared by ``trst_n``, status
       copied into the TAP when done rises, and no test while a scene runs.
     - Resets run with each reset alone after a completed test, then a
       scene, and a status read right after each reset.
   * - R6
     - ``aresetn`` falling just before a ``clk`` edge let the loader take a
       post whose address was half cleared, and thresholds could be caught
       with mixed bits.
     - breaks function
     - ``aclk`` registers that feed ``clk`` have a clocked reset
       assertion. The ``clk`` side keeps its own threshold copy, cleared
       only by ``rst_n``.
     - Resets run with ``aresetn`` alone in DEM traffic and in mid-line,
       and ``rst_n`` alone, from a random state.
   * - R7
     - No sweep ran before line 0, so the first pixel row had no shadow
       bits.
     - breaks function
     - A scene start runs a priming sweep and sets ready. Beats before
       ready set ``EARLY``.
     - Scene control run with terrain that shadows pixel row 0 and a
       beat before ready.
   * - R8
     - A sun segment loaded late was used without warning, 1,024 lines
       old, and a late write could meet the sequencer's read.
     - breaks function
     - Loaded flags, ``SUN_UNDERRUN``, and SLVERR for writes to the active
       table.
     - Errors run with a late segment and a write to the active table.
   * - R9
     - The top's drop did not close. Two north VSS taps carried about 70%
       of the current, and the top's drop was about 17 mV against its
       share.
     - blocks sign-off
     - TopMetal1 bars in a north and a south band join every TopMetal2
       strap of their rail, taps are at least 20 um wide, and the budget
       is split 1.0% top and 0.6% strip.
     - The top's IR run with the ten taps, and the current-density check
       at both levels.
   * - R10
     - The 200 mW power estimate left out the banks reading on every sweep
       step and the flop clock pins. A realistic peak is 250 to 280 mW.
     - costs margin
     - The power window is a sweep with full pixel traffic, and the grid
       is sized for 300 mW until the first workload power run.
     - The workload power run at each level, with its window stated.
   * - R11
     - The SRAM input hold (1.05 ns on ``A_DIN``, 0.85 ns on ``A_ADDR`` at
       the slow corner) was not budgeted, about 250 delay cells per bank.
     - costs margin
     - Each macro's clock is taken about 0.5 ns early, and MBIST uses the
       functional port, so the macro's BIST pins are tied off.
     - Hold at both corners on every SRAM pin, the cell count at
       synthesis, and the MBIST and TAP run on the final netlist.

The review also found that the plan's latency stages add to 19 cycles,
not the 24 first stated.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After a scene ended the window still held 31 old rows. The host's
       rows for the next scene filled the loader queue, ``awready`` stayed
       low, and the start write could never be accepted.
     - breaks function
     - ``CTRL.END`` frees all slots and both sun tables. A DEM write to a
       full ring gets SLVERR, and ``awready`` is low only while the queue
       is full.
     - S1 run of the verification plan (second scene, and a write to a
       full ring with the write channel open).
   * - S2
     - With the captured row at the window's edge, rays with the sun
       behind the direction of travel started with no horizon, so a
       2,000 m peak two rows back cast no shadow.
     - breaks function
     - Centred window with the captured row at position 15. Pixel row
       ``P`` uses DEM row ``P+15``, and 15 rows are loaded ahead.
     - S2 run (a peak two rows upwind, both directions of each axis).
   * - S3
     - A sweep of 32 steps over 31 complete rows read the stale or half
       filled slot, so a 3,000 m stale post shadowed a lit post.
     - breaks function
     - The excluded slot is the window's wrap edge. Lanes ignore its
       height and leave it with no horizon, on both axes.
     - S3 run (a high post in the slot, stale and half filled, both
       axes).
   * - S4
     - Thresholds and the sun vector were loaded at ``in_sol`` while about
       10 beats of the previous line were still in the pipeline, so those
       beats used the new values.
     - breaks function
     - The line-start bit travels with the beats, and each stage loads
       its copy when it arrives.
     - S4 run (new values on consecutive lines at full rate).
   * - S5
     - MBIST overwrote the DEM and sun tables but left them marked loaded,
       so a later start ran on March patterns.
     - breaks function
     - The test's start clears the row marks, the loader queue and both
       sun loaded flags. DEM and sun writes during the test get SLVERR.
     - S5 run (a start after the test and writes during it).

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Posts took their slot from the count of marks that had left the
       queue. The host writes row 40's last post, its mark and row 41's
       first post while a sweep holds the loader. The mark is still
       queued, so the post goes to row 40's slot and overwrites column 0.
     - breaks function
     - Two counters. ``W`` counts marks as they are written and gives
       the slot and the ring-full check. ``C`` counts marks that have
       left the queue and gives the underrun check and the start.
     - DEM ring run with the next row's posts written behind a queued
       mark.
   * - F2
     - A ``CTRL.START`` written right after the 31st mark was judged
       while the mark was still queued, and was refused although the rows
       had all been written.
     - breaks function
     - The start waits until the loader queue is empty and is judged
       then.
     - Scene control run with ``CTRL.START`` right after the 31st mark
       and the queue full.
   * - F3
     - A short line ``8P`` never reached post 63, so the corrector fill
       never ended, ``dem_ready`` stayed 0, the queue filled and the write
       channel was held for good.
     - breaks function
     - The fill reads its 64 posts in consecutive cycles, whatever the
       line's length. A sweep start waits for a running sweep. Outputs are
       specified again from the second pixel row after the last short
       line.
     - Errors run with a short line ``8P`` followed by DEM writes, and a
       burst of short lines, then recovery against the model.
   * - F4
     - The plan's 2,860 free loader cycles per DEM row left out the
       corrector fill, which also holds the loader, and counted only the
       post writes. A DEM row needs 2,116 cycles of writes (posts, mark
       and sun words).
     - costs margin
     - None needed. With the sweep hold and the 66-cycle fill, the margin
       is 682 cycles at two lanes and 1,192 at four, and the sweep bound
       must stay below 1,914 cycles.
     - Workload run with a DEM reload at full line rate and no
       ``DEM_UNDERRUN``.
   * - F5
     - The sweep in the last pixel row of a scene reads DEM row ``N+30``,
       which none of the scene's lines uses. A scene loaded with only the
       rows its lines use set ``DEM_UNDERRUN`` at its end.
     - minor
     - A scene of ``N`` pixel rows needs DEM rows 0 to ``N+30``.
     - Scene control run ending a scene with ``N+31`` rows loaded and no
       error set.
   * - F6
     - The sweep word port was 27 bits, sun word bits [63:37], and left
       out ``axis``. Every sweep then ran along-track.
     - breaks function
     - ``sun_sweep`` is 28 bits, sun word bits [63:36].
     - Sweep geometry run with across-track rays.
   * - F7
     - A strip has about 5,700 flops, 3,072 of them in the row copy, so
       four chains hold about 1,450 flops each against the planned 1,000.
     - minor
     - Four chains were kept at first. Replaced by G1.
     - See G1.
   * - F8
     - The taps do not share evenly. A resistance estimate of the top grid
       puts about 89 mA at 1.25 times on a north VSS tap, against 62 mA for
       an even share.
     - costs margin
     - None needed. A 20 um tap carries 112 mA, and its TopVia2 array
       needs at least 26 cuts.
     - The top's IR run reporting the current of each tap, and the
       current-density check.
   * - F9
     - A refused test request was reported over AXI4-Lite as done with no
       fail, the same as a pass, and the done bit fell as soon as the TAP
       saw it.
     - minor
     - ``STATUS`` and ``MBIST_FAIL`` describe the last test that ran, and
       done holds until the next test starts. Only the TAP reports a
       refusal.
     - MBIST and TAP run reading ``STATUS`` after a refused request and
       after a completed test.

After the first synthesis, testbench run and mutant analysis
============================================================

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A strip has 6,297 flops at first synthesis and 7,295 once its
       pipeline is lengthened for timing. On the four planned chains a
       chain would hold about 1,820 flops, and on seven chains about
       1,042, against the limit of about 1,000.
     - blocks sign-off
     - Eight chains per strip of about 912 flops, so a shift at 25 MHz
       takes about 37 us. The top's ``scan_in`` and ``scan_out`` grow to
       36 bits (strip ``k`` on ``[8k+7:8k]``, the top's ``clk`` chains on
       [34:32], its ``aclk`` chain on [35]). The strip's unused
       ``test_mode`` port is removed.
     - The scan shift simulation through every chain, and the CI check
       of the chains against the floorplan and scan targets.
   * - G2
     - The strip has 29,774 cells at synthesis, 1.75 times the planned
       17,000, because of the row copy (3,072 flops and a 48-bit 64:1
       read multiplexer) and 16 half-width multipliers. Cells and banks
       take 1,255,490 um² after scan replacement, so the planned
       4,000 x 540 um strip, about 2.12 mm² of core, would run at 59%
       against the 52% target.
     - blocks sign-off
     - Nothing padded or cut. After the corrector was re-pipelined the
       strip is 4,434.24 x 623.70 um (52.0%) and the die 4,684.80 x
       2,971.08 um, aspect ratio 1.577.
     - The floorplan run and the CI check of utilization.
   * - G3
     - With four class codes, class bit 2 was always 0, a constant
       output bit that carries no information and cannot be tested.
     - minor
     - Code 4, bright warm surface (bright and not cold), is judged after
       water. No class bit is constant.
     - Workload and line timing runs, which compare every class with
       the model and see each code.
   * - G4
     - The lane-to-bank routing loop read and wrote ``bank_req`` and
       ``bank_addr`` at a lane-indexed position. Yosys built different
       logic from the simulators. At 826,104 ns strip 0 sent the bank
       address 0x490220001 where the simulators gave 0x000000001, so the
       synthesized strip would have read wrong posts. The mutant analysis
       found it.
     - breaks function
     - Each bank is decoded from the lanes by a constant index.
     - Every testbench run on the RTL as Yosys reads it (the run of the
       mutant analysis with no mutant), and the gate-level simulation,
       which has not been run yet.

Review of the release 1.1 plan
==============================

The plan of release 1.1 (the saturated code as an ECO on the 1.0 layout)
was reviewed in the same way, from the requirements and the plan alone,
before its ECO stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A new flop put on its cold flop's clock leaf. The kit's Liberty
       allows a fanout of 8, which the sign-off's electrical check also
       applies to clock nets, and a dense stage's leaves are full. A ninth
       sink fails the check, and splitting the leaf moves sinks that the
       frozen clock-tree check compares. A leaf with room can still make
       the flop later than its cold flop.
     - blocks sign-off
     - Each new flop goes on a leaf with room under the fanout limit, and
       its arrival is compared with its cold flop's. Where no leaf has
       room, one new leaf buffer drives only new flops and is listed
       under ``except``.
     - The 1.1 sign-off runs (electrical, frozen, clocks, slack) and the
       ECO report of each new flop's leaf, fanout and arrival.
   * - E2
     - The class register's fan-in cone copied from the new synthesis.
       The 1.0 cone stays in place unused, and unsized new logic in
       leftover whitespace takes over paths of a strip whose worst setup
       slack is 13 ps. Deleting the old cone fails the frozen placement
       check.
     - costs margin
     - The ECO patches at the register inputs: the 1.0 cone stays, and
       only the gates that force code 5 go between its output and the
       class register's D pins, with the saturated bit's test and stage
       flops.
     - The ECO's cell and net counts against its targets, setup and hold
       of the class register in the 1.1 sign-off run, and equivalence
       against the synthesized patched RTL.
   * - E3
     - A spare scan flop with its clock pin tied. It is an unclocked
       register, which the sign-off's constrained check refuses, and it
       breaks the rule that every flop but the TAP's is scanned.
     - blocks sign-off
     - Each spare flop is clocked from a leaf with room and stitched into
       its nearest chain, and the spare flops are listed under ``except``
       at both levels.
     - The 1.1 sign-off runs (constrained, frozen) and scan shift through
       every chain of the 1.1 netlists at its new length.

Review of the release 1.2 plan
==============================

The plan of release 1.2 (a metal-only ECO on the 1.1 layout with its spare
cells) was reviewed from the requirements, the whole plan and the release
1.1 scripts and records, before its stages were written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A moved load keeps its old wire. A spare multiplexer in front of the
       class register's shadow D pin leaves the shadow net's pin count as
       it was, and the 1.1 procedure that clears changed nets compares
       pin counts and cell places only. The old wire then stays on the D
       pin, which now belongs to the multiplexer's output net: a short
       there and an open at the multiplexer.
     - blocks sign-off
     - A net is changed when its set of pins changes, compared pin by pin.
       Such nets are cleared and routed again, and the stage lists each
       with its pins before and after.
     - The 1.2 sign-off runs (routing, LVS, equiv) at both levels, and the
       stage's list of changed nets in runs/strip-eco2-01 and
       runs/top-eco2-01.
   * - M2
     - The router lays untouched nets again: the 1.1 strip route laid the
       strip's ``clk`` input again and the 1.1 top stage clears the
       trunk's rule nets. The frozen clock-tree check compares cells,
       places and sinks only, and the strip's east end holds +0.0104 ns
       of setup slack that no buffer may win back.
     - blocks sign-off
     - Only the changed nets are routed, in a session read from the DEF
       with every other net held as special wiring, and their wires are
       spliced back. The held layers are chosen before the run.
     - The ``nets_rerouted`` goal at both levels, the stage's comparison
       of every other net's DEF entry with its 1.1 entry, ``make
       check-trunk-eco2``, and the strip's setup and slew against 1.1's.
   * - M3
     - Mending the 1.1 procedures in place rebuilds 1.0 and 1.1, since
       1.0's closing rounds and both 1.1 stages read them, and 1.2 would
       start from databases that were never signed off.
     - blocks sign-off
     - The 1.2 stages and every procedure that they change are new files.
     - The stage log of ``make eco2``, which reports every 1.0 and 1.1
       stage "inputs unchanged" before the 1.2 stages run.
   * - M4
     - The identification bits have no tie cell to swap, and the obvious
       gates break the TAP or the AXI read. A gate on the IDCODE
       instruction's decode alone keeps bit 29 at 1 through Shift-DR; a
       tie-high on Capture-DR captures 1 under MBIST and BYPASS too; a
       gate on the ID address decode at ``rdata``'s D pins changes a
       response that waits with ``rready`` low.
     - breaks function
     - Each bit's cells and nets are chosen from the 1.1 netlist before
       the run: bit 29 takes the IDCODE decode on Capture-DR and keeps the
       shift and hold paths, the ID bits are changed ahead of the load
       enable, and each register takes cells from two north-band
       clusters.
     - The 1.2 bench at RTL and gate level (ID, IDCODE, BYPASS and the
       MBIST register read after the change, an ID read accepted while
       another response waits with ``rready`` low) and equiv at the top.
       The bench cannot see a tie-high on bit 29's Capture-DR, since
       BYPASS and MBIST shift that bit out before it reaches ``tdo``; only
       equiv covers it.


Review of the release 2.0 plan
==============================

The plan of release 2.0 (the two-lane derivative, rebuilt from synthesis)
was reviewed once, from the requirements, the whole plan and the released
design's documents, RTL and bench, before its stages were written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The ``sun`` run fails at two lanes because of the bench's short
       lines, not the RTL. Line ``8R+8`` comes 784 cycles after the sweep
       starts, before a two-lane sweep (1,232 cycles) has captured its
       last shadow bits, and the specification leaves shadow bits after
       short lines unspecified.
     - blocks sign-off
     - One bench patch gives each short line of the ``sun`` run 180 idle
       cycles, derived in the specification (section Sweep end and row
       swap). The RTL does not change for it.
     - The derivative's bench at RTL and gate level, ``sun`` included.
   * - L2
     - A lane count set in ``scd`` never reaches the hardened strip, which
       is synthesized on its own and read at the top as a cell, so the
       strip stays at four lanes with 64-bit hand-off ports.
     - blocks sign-off
     - ``LANES`` is defined once, in an include file that ``scd.v`` and
       ``scd_strip.v`` both read, and the strip's synthesis stops when its
       hand-off ports are not 16 x ``LANES`` and ``LANES`` bits wide.
     - The width check, seen to fail on the four-lane 1.2 strip netlist;
       the top's gate-level bench on the derivative's netlists.
   * - L3
     - The strip and block power goals contradicted each other: four
       strips at 78 mW and the top's own 22.4 mW give 334.4 mW against a
       block goal of 330.
     - blocks sign-off
     - Both goals come from one split of release 1.2's power, at most 77 mW
       a strip and 331 mW for the block.
     - The ``power_mw`` goals of both derivative configurations; the split
       in the specification (section Release 2.0 power goals).
   * - L4
     - The same IDCODE on a part with other scan chains would let a tester
       apply release 1.2's patterns.
     - breaks function
     - ``ID`` reads 0x5CD0_0302 and the IDCODE 0x35CD_0001, and the bench
       patch expects them.
     - The bench's ``ID`` and IDCODE reads at RTL and gate level; the MBIST
       and TAP simulation on the final netlist.
   * - L5
     - The top's worst current density does not depend on strip power: it
       is a Metal1 rail of the top's own north-band logic, which a rebuilt
       placement can raise as easily as lower.
     - costs margin
     - The top's own logic areas may get a denser grid or a cap on cell
       density, and the project's current-density figure has a goal of at
       most 80% of the bar at both levels. Release 2.0 gives each TopMetal1
       strap of the north band a twin 29.76 um east of it, with via stacks
       to its rails (the specification's section Floorplan items).
     - The project's current-density check on both derivative levels.
