repair-01: the repair of release 1.3 at RTL, its bench and its structural check
===============================================================================

What was run
------------

The RTL of release 1.2 (``rtl/`` with ``eco/eco1`` and ``eco/eco2``) and of the two-lane
derivative (with ``eco/l2`` as well) had seven defects that simulation or structure showed, and
no mode timed ``scan_en``. The repair is one patch, ``eco/eco3/rtl.patch``, applied after the
1.2 patches for release 1.3 (``make eco3-rtl``) and last in the two-lane chain (``make
l2-rtl``). It applies to both copies with no fuzz (offsets of 2 and 4 lines in ``scd.v`` and
``scd_axi_regs.v`` of the two-lane copy). The strip's RTL files come out byte for byte as before
in both copies.

Checks, all at commit e5e0e86 unless said:

- ``scripts/repair_tests.sh`` (``make repair-tests``): ``tb/scd_repair_tb.sv``, six runs, built
  with Verilator once per copy, on the unrepaired copies (release 1.2, and the two-lane RTL
  without ``eco/eco3``), where each run must fail with its own check's message, and on
  ``build/eco3`` and ``build/l2``, where each must pass. The bench was written from the
  interface and the specification; its failure messages name the defect.
- ``scripts/async_samples.py`` (``make check-async-samples`` and its selftest): the whole top
  elaborated with Yosys (strips included, ``test_mode`` and ``scan_en`` at 0); every flop,
  clock gate or macro that samples a reset pin, a flop that another domain's reset clears at
  once, or a flop of the unrelated clock ``tck`` must be the first stage of a synchronizer, or
  stand in ``constraints/async_samples.allow`` with its reason.
- ``signoff run signoff/scd_eco3.toml --only lock,design,bench,coverage -j 2`` and the same for
  ``signoff/scd_l2.toml``, ``signoff/scd_strip_eco3.toml`` and ``signoff/scd_strip_l2.toml``;
  ``--only mutants -j 3`` for both tops.

Results
-------

Repair runs, first failure line on the 1.2 copy (the two-lane copy gives the same lines)::

    pre_sol         a beat with out_sol 0 out_eol 0 left the block with none expected: a beat
                    before the first in_sol after ready must be dropped
    tag_burst       line 12: out_tag 0x69d6f0d6 on its out_sol beat, expected the line's own
                    tag 0x019dc7b5                                       (161 failures)
    sweep_wait      sweep that met a running hold: 1 free DEM rows at line 31, expected 2 from
                    Dbase 4 and 34 rows written, so the sweep of pixel row 3 has not moved the
                    window                                               (4,097 failures)
    refused_status  no test before: a refused MBIST request changed STATUS bits [5:3] from 000
                    to 010 and MBIST_FAIL from 0x00000 to 0x00000
    axi_reset       write channel: rst_n 2 ns before the edge, at an aclk edge the master saw
                    s_axi_awready 1 and the block's pin 0 (rst_n 0); then no B response in 300
                    aclk cycles, for 2 ns and for 1 ns
    tap_reset       delay 13: the TAP reports a completed test (MBIST register 0x040000) while
                    STATUS 0x00002008 shows the test still running       (23 failures)

On ``build/eco3`` and ``build/l2``: ``REPAIR TESTS PASS: all 6 runs pass as expected`` (8 to 9
s of runs, about 2 minutes of Verilator build at two threads on a loaded machine).

Structural check: on the 1.2 RTL with the first allow list (the ``clk`` domain's own
synchronous resets), 37 violating registers, among them ``u_axi_regs.aclk_running_q`` (the
defect) and the 17 ``aclk`` registers that read the ``clk_open_q`` flop which ``rst_n`` cleared
at once (the readies' defect seen at each reader). On the repaired copies, with the final list,
both pass::

    == async_samples [ 14.7 s]: 9 synchronizer first stages, 56 allowed registers, 0 violating
       registers (0 bits), 0 unused allow-list entries
    ASYNC SAMPLES PASS: scd at build/eco3

The selftest on the 1.2 RTL with the final list still fails, at 20 registers, and names
``u_axi_regs.aclk_running_q``.

Sign-off's bench and coverage: top of 1.3, the 12 sign-off runs pass, lines 99.85% and branches
99.30% with the repair runs (99.7% and 99.1% with the sign-off bench alone); the two-lane top
likewise; both strip configurations pass their bench and coverage.

Mutants (``--only mutants -j 3``, 942 s and 1,001 s):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Caught, all
     - Caught, control
     - Survivors
   * - ``scd_eco3``
     - 29 of 30
     - 19 of 20
     - 3 and 108 (1.0's 4 and 106)
   * - ``scd_l2``
     - 28 of 30
     - 19 of 20
     - 2, 27 and 108 (1.0's 4, the two-lane draw's 29 before the repair, 1.0's 106)

The sign-off bench alone gives the same counts. The draw of ``scd_eco3`` put 17 mutants into the
modules that the repair changes; all were caught or hung. The strips' draws were not run with
the repaired top.

The readies' first repair
-------------------------

The first repair of the write readies took the ``clk`` domain's running flag into ``aclk``
through a two-flop synchronizer, as the defect's cause suggested. The locked sign-off bench then
failed 5 of its 12 runs at both lane counts (``mbist``, ``reset_clk`` with 25 failures,
``reset_min`` with both seeds, ``saturation``), each on ``tb/scd_tb.sv`` line 174: "the
register file offers to take a write while rst_n is low". That check requires the readies low
from the ``aclk`` edge after the first one that sees ``rst_n`` low, which only a single-flop
sample (or the asynchronous clear of the defect) can meet. The repair therefore samples the
running flag with one ``aclk`` flop, which both the ports and the take logic read; the flop has
a whole ``aclk`` period to settle before either is sampled. With it the locked bench passes. The
structural check lists this flop with that reason.

Other places checked
--------------------

- Queues: the DEM loader queue holds the write readies low while it is full, and the
  two-entry write-response queue stops acceptance; neither can lose an entry. The sequencer's
  three-cycle sun-word prefetch gives lines under four beats an older word, in rows that the
  specification leaves unspecified.
- Status written by a refused request: only ``STATUS`` [4] and [5] and ``MBIST_FAIL``, now
  unchanged.
- Outputs that another domain's reset can change between edges: ``bresp``, ``rdata``,
  ``arready``, ``rvalid``, ``bvalid``, ``tdo``, ``out_*``, the command toggle, the thresholds and
  the MBIST request are own-domain or change at edges.
- Crossings whose reason rests on words holding still: the memory test's result words (now true,
  rst_n included). The reasons of the reset, done and result-word crossings move from the shared
  layout configuration into each release's configuration, since they differ between 1.2 and 1.3.
- ``clk`` registers that the register file reads: they take the ``clk`` domain's synchronous
  reset, whose assertion is asynchronous. The structural check flags them; they stand in its
  allow list with their reasons, and the interface document says that a read in the ``aclk``
  cycle in which ``rst_n`` falls can return a field partly cleared. This is not repaired.

Size
----

Yosys synthesis of the top's own logic (strips and SRAMs as black boxes, typical library):
release 1.2 5,920 cells, 2,420 flops, 12 clock gates, 152,261 um2; release 1.3 7,393 cells,
3,074 flops, 31 clock gates, 193,713 um2. Of the 654 added flops, 614 are in the tag queue, 37
hold the waiting sweep, 1 is in the ingress and 2 synchronize ``aresetn``'s assertion.

The scan enable in shift
------------------------

A first look at ``scan_en`` in shift, before any layout of the repair: an OpenROAD session on
the 2.0 strip's clock-tree database (``4_cts.odb`` of the rebuild), the slow corner's libraries,
``constraints/scd_strip.sdc`` read in shift after the clocks were marked built (so that the
port budgets count from the mean clock arrival, 2.87 ns there), placement parasitics and
propagated clocks, then ``report_checks -from [get_ports scan_en]`` for setup and hold::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_illum/u_copy/g_entry[54].u_gate/u_gate
      24.000   27.173 ^ input external delay
                8.084   slack (MET)
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring/g_bank[3].wdata_q[51]$_DFF_P_
       0.000    2.871 v input external delay
                0.086   slack (MET)

The route's hold repair, which sees ``scan_en`` free in the flow's own mode, comes after this
database. This is not a sign-off figure; the sign-off's shift timing of either level has not run.

What was not run
----------------

The layout of 1.3 or of the repaired 2.0, the shift timing of ``scan_en``, and every check of
the sign-off that needs a layout. The repair runs judge one pixel row and one geometry for the
waiting sweep, no line ``8R+1`` that starts in the hold's last cycle and no later start that
replaces a waiting one; the locked bench never reaches the waiting branch.
