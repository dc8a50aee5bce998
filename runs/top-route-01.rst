top-route-01: the top routed on the ECO'd strip's views
======================================================

What was run
------------

``make top-final`` on commit b1b4ffa with 8 threads, from synthesis, on the abstract and
timing views of the ECO'd strip (strip-eco-01) and with the sun tables at the north band's
east end (top-grt-02). Its detailed route stalled in the flow's antenna repair after
routing, so a second detailed route from the same global route, without that repair, ran
beside it at four threads (``SKIP_ANTENNA_REPAIR_POST_DRT=1``, now in the route stage of
commit be842b7) and was taken.

Report lines
------------

::

    [INFO RSZ-0032] Inserted 1137 hold buffers.                     (after the tree)
    Total          2777707        400555           14.42%             0 /  0 /  0   (global route)
        final |       2 |      23 |        5 |      0 |     2 |    +0.0% |    0.019 | ... (setup after global-route repair)
    [INFO RSZ-0032] Inserted 103 hold buffers.
    [INFO GRT-0012] Found 212 antenna violations.   (then 35, 1, 0)
    [INFO DRT-0199]   Number of violations = 16529.  5758. 5573. 469. 73. 0.
    Elapsed time: 19:53.32 (detailed route, 4 threads)
    [INFO ANT-0002] Found 142 net violations.        (after detailed routing)

The stalled run::

    [INFO GRT-0012] Found 142 antenna violations.
    [INFO DRT-0199]   Number of violations = 4798.  707. 668. 92. 27. 27.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.   (over 40 minutes at 27)

Diagnosis
---------

With the tables at the east end, global routing ends with no overflow at 14% use, and
timing after the global-route repair is met at the slow corner. The global-route antenna
repair left none by its own estimate, but the detailed routes put 142 nets over the ratio;
the diodes that the flow then adds crowd the strips' input pins, where the reroute could
not close 27 violations. The route without that repair is clean, and its antenna misses go
to the list of open items for a scripted repair on the routed database.

Not judged here: extracted timing and the sign-off run, which follow the final stage.

Sign-off
--------

``signoff run signoff/scd.toml`` on the final database of commit 7fd7c17, whose final stage
renamed 12 nets that had their delay cell's name. Commit 3a960ae and later name those nets
apart where the branch balance makes them, and have no rename step. The routed top is drawn
in ``scd_final.png``. Its checks, as far as they had ended when this record was
written (drc, mutants and the gate-level runs on the final netlist were still running)::

    PASS  lock, size, design, equiv, grid, parasitics, placement, corners, routing, bench,
          macros, constrained, exceptions, sdc, power, coverage, ir, rtl
    FAIL  structure    fail constant_output: 2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
    FAIL  crossings    fail unlisted/func: 21 crossings with no [[crossing]] entry: u_mbist.done (clk) to u_tap.u_done_sync.meta_q (tck) ...
    FAIL  antenna      fail nets: 142 nets break an antenna rule: ... cfg_thresh[25] on Metal4 at place13762/A (ratio 293.38, at most 200.00) ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 528 pins over; worst u_rst_clk/_4_/A 2.136 ns (at most 0.8)
                       fail capacitance/func/slow_1p08V_125C: 25 pins over; worst u_sun_seq/u_table1/u_macro/A_DOUT[8] 90.24 fF (at most 64)
                       fail fanout/func/slow_1p08V_125C: 1 pins over; worst clone_1_aclk_root_buffer/X 32 (at most 8)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.86505 ns, u_tag_fifo/read_pointer_q[0]$_SDFFE_PN0P_/Q to u_egress/out_tag[23]$_SDFFE_PN0P_/D; 28 of 6418 endpoints miss
                       fail hold/func/slow_1p08V_125C: -0.058916 ns ... 5 of 6410 endpoints miss
                       fail output_hold/func/slow_1p08V_125C: -0.045512 ns, u_egress/out_data[89]$_DFF_P_/Q to out_data[89]; 24 of 223 endpoints miss
    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/aclk: 2.6689 ns (at most 0.5), u_axi_regs/sun_low[2]$_SDFFE_PN0P_/CLK at 1.054, mean 3.723
                       fail port_skew/func/slow_1p08V_125C/clk: 0.50622 ns (at most 0.5), u_ingress/s1_data_q[61]$_DFF_P_/CLK at 4.207, mean 3.701
    FAIL  gatesim      fail synth/test=workload: %Error: scd_dem_ring.v:167: Assertion failed in scd_tb.dut.u_u_strip1.u_ring.g_bank[2]
    ERROR lvs          11 of 12 items passed; error inside/scd_strip: nothing shows that this macro is clean

Static IR drop was 0.35% on VDD and 0.49% on VSS (5.87 mV) at the ten taps.

The structure and crossings misses were naming: the AXI4-Lite response's low bit is 0 by
the interface, and the final netlist names the TAP and MBIST crossing registers by their
output nets. With the configuration of commit 56db270, ``--only structure`` and ``--only
crossings`` pass (7 of 7 and 9 of 9). The other misses are open items with their causes
in the testbench's pending list.

The project's own checks on this database: ``make check-handoff`` passes (2 cycles on 408
paths), ``make check-current-top`` passes (86.0% of the derated limit, VDD Metal1),
``make check-trunk`` fails on 0.20 um Metal2 segments of five trunk nets, and
``make gatesim-mbist gatesim-scan-top`` pass (MBIST done with no failing macro, IDCODE
0x15CD_0001, 36 chains), and ``make check-flat`` fails: flat, the slow corner reads
-0.428 ns setup and -0.436 ns hold on 148 endpoints, where the top's own view through the
strip's timing view reads -0.400 and -0.046 ns, so the strip-boundary hold needs repair
against flat timing.
