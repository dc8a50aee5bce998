gatesim-01: scan shift, MBIST and four-state simulation of the netlists
=======================================================================

What was run
------------

``make gatesim`` runs five gate-level checks on netlists that
``scripts/write_netlist.tcl`` writes from each level's database, and
``make gatesim-selftest`` runs them on broken inputs, where each must fail.

- Scan shift (``scripts/gatesim.sh scan strip|top``). ``scripts/scan_chains.py``
  traces every chain from ``scan_out`` back to ``scan_in`` through buffers,
  delay cells, inverters and, at the top, the strips' own chains. It holds each
  chain to the flow's stitch report (length, first and last flop) and to its
  clock, and requires every scan flop on exactly one chain and only ``tck``
  flops off the chains. ``tb/scan_shift_tb.sv`` then shifts ``0011`` and a
  sequence of each chain's own through all chains at 25 MHz, with
  ``scan_en`` and ``test_mode`` at 1, and checks that every bit comes out in
  order after the stitched length: the 8 chains of the strip, and the 36 of the
  top with the strip's netlist in all four strips.
- MBIST and TAP (``scripts/gatesim.sh mbist``). ``tb/mbist_tap_tb.sv`` resets
  the top's netlist (the strip's netlist in all four strips), reads IDCODE over
  the TAP, checks BYPASS, reads the ID register over AXI4-Lite, runs MBIST over
  the 18 macros from the TAP and reads the result over the TAP and AXI4-Lite
  (``MBIST_FAIL`` and ``STATUS``), and then cuts a BYPASS shift with
  ``trst_n`` and reads IDCODE at the first access after it. It uses the
  testbench's TAP and AXI4-Lite tasks. ``+fault=N`` holds one bit of macro
  ``N``'s array stuck (``scripts/sram_faults.py`` writes the 18 paths).
- Four states (``scripts/gatesim.sh xcheck strip|top``). ``scripts/xcheck.sh
  --netlist`` runs the reset check of the RTL on the netlists in Icarus, with
  a new bench for the strip (``tb/xcheck_strip_tb.v``).

The scan and MBIST benches run from three random starts and from all ones.

Tools
-----

The scan and MBIST benches run in Verilator with cell models that Yosys builds
from the kit's Liberty (``read_liberty``), and with the two clock gates written
by hand (``tb/gatesim_clock_gates.v``), since Liberty gives them no function.
Their flops update after all clock edges of a time step have settled, so the
clock tree needs no delay. On the final strip a build took 57 s for the
strip's scan bench, 129 s for the top's and 219 s for the MBIST bench, and
every run under a second. Verilator has only two states, which the random starts stand in for.

The four-state check needs Icarus and the kit's own models. Their flops change
their outputs at once, so behind a clock tree of zero-delay buffers a flop on a
deeper branch can take the new value of a flop on a shallower one. The check
therefore compiles a copy of the kit's models in its build folder in which the
21 flop and latch outputs (``Q`` and ``Q_N``) have 100 ps. The
scan bench on the strip's netlist after its clock tree was run in Icarus both
ways: with the kit's models as they are, ``vvp`` stopped with a segmentation
fault after 85 s; with the delay, all 8 chains passed in 101 s.

Results
-------

The checks were developed on the strip's placed database (stitched at global
placement) and both levels after their clock trees, where all five passed. The
last run below is on the strip's final database and, since the top was not
routed yet, on the top after its clock tree (``4_cts.odb``). The strip's final
netlist has 371,569 instances, 51,997 of them without fill, decap and antenna
cells; the top's has 18,393.

::

    scan_chains: chain  7 pass length  908 inversions 0 first u_ring/g_bank[0].wdata_q[4]$_DFF_P_ last u_ring/g_bank[0].wdata_q[1]$_DFF_P_ clock clk on 908
    scan_chains: 7292 of 7292 scan flops on chains, 0 plain flops
    scan_chains: chain 35 pass length  240 inversions 0 first u_axi_regs/dem_low[31]$_SDFFE_PN0P_ last u_axi_regs/dem_position[3]$_SDFFE_PN0P_ clock aclk on 240
    scan_chains: all 83 plain flops on tck
    SCAN PASS: 36 chains, 36462 bits checked
    [4637000] after the TAP reset: IDCODE 0x15cd0001
    [64537000] mbist: TAP status 0x040000: request 0, refused 0, done 1, fail bits 0x00000
    [64652000] mbist: MBIST_FAIL 0x00000, STATUS 0x00002010
    [70937000] first access after trst_n in a shift: IDCODE 0x15cd0001
    gatesim: scan strip     pass    62 s
    gatesim: scan top       pass   140 s
    gatesim: mbist          pass   225 s
    gatesim: xcheck strip   pass    25 s
    gatesim: xcheck top     pass   118 s
    GATESIM PASS: 5 checks

.. list-table::
   :header-rows: 1
   :widths: 18 30 40 12

   * - Check
     - Netlists
     - Result
     - Time
   * - Scan, strip
     - strip ``6_final``
     - 8 chains (7 of 912 flops, 1 of 908), 7,812 bits in order from each
       of the 4 starts
     - 62 s
   * - Scan, top
     - top ``4_cts``, strip ``6_final``
     - 36 chains: 32 through the strips, 700, 700 and 698 flops on ``clk``
       and 240 on ``aclk``; 36,462 bits in order from each start; 2,338 top
       scan flops, the 83 ``tck`` flops off the chains
     - 140 s
   * - MBIST and TAP
     - top ``4_cts``, strip ``6_final``
     - IDCODE 0x15CD_0001 after the TAP reset, with the IDCODE instruction
       and at the first access after ``trst_n``; BYPASS; MBIST done with no
       macro failing (TAP 0x040000, ``MBIST_FAIL`` 0), from each start
     - 225 s
   * - Four states, strip
     - strip ``6_final``
     - no unknown control in 2,000 cycles after reset
     - 25 s
   * - Four states, top
     - top ``4_cts``, strip ``6_final``
     - no unknown control in 2,000 cycles after reset
     - 118 s

Seen to fail
------------

``scripts/gatesim_selftest.sh`` breaks copies of the strip's database with
``scripts/break_netlist.tcl`` and holds a macro bit stuck. On the strip's final
database and the top after its clock tree, all 11 expectations were met in
9 min 54 s:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Failure seen
   * - Scan input of flop 400 of strip chain 3 cut
     - ``GATESIM SCAN strip FAIL``; chain 3 FAIL, 476 of 976 bits wrong, output
       stuck at 0, no chain's pattern comes out
   * - That flop fed past the flop before it
     - chain 3 FAIL, 514 of 976 bits wrong, its pattern comes out after 911
       cycles
   * - Chains 2 and 5 crossed at their first flops
     - chain 2 FAIL, 508 of 976 bits wrong, the pattern of chain 5 comes out
       after 912 cycles
   * - D input of the strip's ``rst_n`` register cut
     - ``XCHECK FAIL: 2000 cycles with an unknown control output``
   * - Bit 5 of word 37 of macro 5 (bank 1 of strip 1) stuck at 1
     - ``GATESIM MBIST FAIL``; TAP status 0x040020, ``MBIST_FAIL`` 0x00020,
       macro 5 alone

The chain trace failed on each broken chain as well (for example ``traced 911
flops, stitched 912`` and ``net cut_net has no driver``). Earlier, on the
placed strip, the first version of the scan bench failed chain 7 (908 flops)
because a variable declared with an initial value inside the loop kept the
first chain's 912. The bench now assigns it in the loop.

Findings
--------

- The top's database after its clock tree holds 12 nets that have the name of
  the delay cell that drives them (``clk_west_buffer_delay*``), and 10 in a
  later run of that stage (on the ``clk_west``, ``clk_trunk`` and ``clk_tables``
  trunks). Verilog keeps
  nets and instances in one name space, so Verilator refused the netlist (36
  errors). ``scripts/write_netlist.tcl`` renames such nets in the netlist that
  it writes and prints a warning. The netlist that the flow hands off has the
  same names.
- The Liberty models clear a flop on the edge of its asynchronous reset. A
  reset that holds from the random start clears ``tdo`` only at the first
  falling edge of ``tck``, so the bench asserts its resets 1 ns after time 0
  and judges ``tdo`` in TAP reset from the second ``tck`` edge.

Not checked
-----------

The top's final database did not exist yet, so the top's checks ran on its
database after the clock tree (and passed again on a later run of that stage:
scan top, MBIST and the four-state check); they are to be run again on ``6_final.odb``. No
timing: every cell has zero delay, and the Icarus check adds only the
100 ps on flop outputs. Scan capture is not simulated, only shift. Each fault
run holds one bit of one macro (macros 5, 10 and 16 on the netlists; 5 and 17
on the RTL). The netlists are written by the script from the databases, so the
flow's own ``6_final.v`` was not simulated.
