// Test runs

    // Wait until the model has started a line
    task automatic wait_line(input int line);
        while (line_index <= line)
            @(posedge clk);
    endtask

    // Reload one row per DEM row from a line on, at the highest rate the ring takes
    task automatic reload_rows(input int variant, input int first_line, input int rows, input int delay);
        for (int i = 0; i < rows; i++) begin
            wait_line(first_line + 8 * i);
            repeat (delay)
                @(posedge clk);
            if (stop_loading)
                return;
            load_posts(variant, complete_rows, 0, 255);
            if (stop_loading)
                return;
            row_done();
            $display("[%0t] row %0d loaded during line %0d", $time, complete_rows - 1, line_index - 1);
        end
    endtask

    // Send full lines back to back, then stop the input
    task automatic send_lines(input int count, input int gap_per_mille, input int variant);
        repeat (count)
            send_full_line(gap_per_mille, variant);
        pixel_idle(1);
    endtask

    // Poll STATUS until the latest sweep ends and hold its length to the specification's bound
    longint sweep_longest = 0;

    task automatic measure_sweep(input string what);
        logic [31:0] status;
        longint read_start;
        longint last_busy;
        longint first_idle;

        // Poll, then read once in the first cycle past the bound, where STATUS must show idle
        last_busy = -1;
        do begin
            read_start = cycle;
            axi_read_ok(A_STATUS, status);
            if (status[2])
                last_busy = read_start;
        end while (status[2] && cycle < sweep_last + SWEEP_LATENCY + sweep_bound() - 16);
        if (status[2]) begin
            while (cycle <= sweep_last + SWEEP_LATENCY + sweep_bound())
                @(posedge clk);
            do begin
                read_start = cycle;
                axi_read_ok(A_STATUS, status);
                if (status[2])
                    last_busy = read_start;
            end while (status[2] && cycle - sweep_first < 4000);
        end
        first_idle = cycle;
        $display("[%0t] %s: sweep busy until between cycles %0d and %0d after its line start, bound %0d", $time, what,
                 last_busy - sweep_last, first_idle - sweep_first, sweep_bound());
        if (first_idle - sweep_first > sweep_longest)
            sweep_longest = first_idle - sweep_first;
        if (last_busy < 0)
            fail($sformatf("%s: STATUS never showed the sweep busy", what));
        else if (last_busy - sweep_last > sweep_bound() + SWEEP_LATENCY)
            fail($sformatf("%s: sweep busy %0d cycles after its line start, over the bound %0d and %0d cycles to reach the strips",
                           what, last_busy - sweep_last, sweep_bound(), SWEEP_LATENCY));
        if (first_idle - sweep_first < sweep_own())
            fail($sformatf("%s: sweep idle %0d cycles after its line start, before a strip's own sweep of %0d cycles ends",
                           what, first_idle - sweep_first, sweep_own()));
    endtask

    // Print the throughput and latency figures
    task automatic print_line_figures();
        if (out_lines > 1)
            $display("FIGURE line_cycles %0d", (out_sol_last - out_sol_first) / (out_lines - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    //------------------------------------------------------------------
    // Sustained peak: steep terrain, full-rate lines, a DEM reload under way
    //------------------------------------------------------------------
    task automatic run_workload();
        int variant;
        realtime window_start;

        variant = 1;
        sun_plan[9] = sun_word(variant, 9, 0, 0, 0, 45, 20, 120);
        write_thresholds({12'd1500, 12'd2900, 12'd500, 12'sd380});
        prepare_scene(variant, 40);
        start_scene();
        finish_row_in_priming(variant, 100);
        wait_ready();
        axi_read_expect(A_STATUS, 32'h0000_3f07, {18'd0, 6'd0, 5'd0, 3'b001}, "ring full, scene ready");
        axi_write_expect(A_DEM_HI, 32'h0, SLVERR, "DEM_HI into a full ring");

        fork
            send_lines(24, 0, variant);
            reload_rows(variant, 1, 3, 64);
            begin
                wait_line(9);
                window_start = $realtime;
                $display("FIGURE sweep_start_ns %0d", longint'(window_start / 1ns) + 20);
                $display("FIGURE sweep_end_ns %0d", longint'(window_start / 1ns) + longint'(500.0 * period_ns));
            end
        join
        drain_outputs();
        print_line_figures();
        check_errors("workload", '0);
        axi_read_expect(A_STATUS, 32'hfff0_0001, {12'd23, 20'h1}, "line index after the workload");
    endtask

    //------------------------------------------------------------------
    // Sweep geometry and window: R1 to R4, cases 2 to 4
    //------------------------------------------------------------------
    task automatic run_sweep();
        int variant;
        variant = 2;

        // Geometry per line: the sweep takes line 8R+1, later lines of the sweep differ
        sun_plan[0] = sun_word(variant, 0, 0, 0, 0, 30, 100, 150);
        sun_plan[1] = sun_word(variant, 1, 0, 0, 1, 90, 5, 90);
        sun_plan[2] = sun_word(variant, 2, 1, 1, 0, 91, 6, 300);
        sun_plan[3] = sun_word(variant, 3, 1, 0, 1, 7, 60, 40);
        sun_plan[9] = sun_word(variant, 9, 1, 1, 0, 60, 0, 200);
        sun_plan[10] = sun_word(variant, 10, 0, 0, 0, 0, 127, 100);
        sun_plan[11] = sun_word(variant, 11, 0, 1, 1, 127, 0, 2047);
        sun_plan[17] = sun_word(variant, 17, 0, 1, 0, 127, 127, 60);
        sun_plan[18] = sun_word(variant, 18, 0, 1, 0, 126, 127, 60);
        sun_plan[25] = sun_word(variant, 25, 1, 0, 0, 127, 127, 0);
        write_thresholds({12'd1700, 12'd2700, 12'd400, 12'sd300});
        prepare_scene(variant, 40);
        start_scene();
        finish_row_in_priming(variant, 300);
        wait_ready();

        fork
            begin
                // R3: the row switch at full rate and with gaps
                send_lines(6, 0, variant);
                send_lines(3, 150, variant);
                send_lines(6, 0, variant);
                send_lines(3, 250, variant);
                send_lines(8, 0, variant);
                send_lines(1, 100, variant);
            end
            // Rows start loading after the sweep, so that the STATUS reads of R4 are not held up
            reload_rows(variant, 1, 3, 900);
            begin
                // Case 4: thresholds change within line 4 and line 12, and apply from the next line
                wait_line(4);
                repeat (100)
                    @(posedge clk);
                write_thresholds({12'd1200, 12'd3100, 12'd800, -12'sd200});

                // R4: an across-track sweep, the longest, measured through STATUS
                wait_line(9);
                measure_sweep("across-track sweep of line 9");
                wait_line(12);
                repeat (150)
                    @(posedge clk);
                write_thresholds({12'd2200, 12'd2500, 12'd300, 12'sd600});

                // R4: the sweep of line 17 measured through STATUS
                wait_line(17);
                measure_sweep("sweep of line 17");
                $display("FIGURE sweep_cycles %0d", sweep_longest);
            end
        join
        drain_outputs();
        print_line_figures();
        check_errors("sweep", '0);
    endtask

    //------------------------------------------------------------------
    // Scene start and end: R7, case 1
    //------------------------------------------------------------------
    task automatic run_scene();
        logic [31:0] status;

        // R7: terrain that shadows row 0, and a beat before ready
        sun_plan[0] = sun_word(3, 0, 0, 0, 0, 20, 64, 1500);
        prepare_scene(3, 20);
        axi_write_expect(A_CTRL, 32'h1, OKAY, "scene start");
        model_scene_start();
        drive_beat(1, 0, pixel_beat(3, 999, 0), 32'hdead_0001);
        pixel_idle(1);
        axi_read_ok(A_STATUS, status);
        if (status[0] || !status[1])
            fail($sformatf("STATUS 0x%08x right after the start: expected priming and not ready", status));
        if (shadow_rows[0][127:0] == '0)
            fail("bench: the tall row casts no shadow on pixel row 0");
        finish_row_in_priming(3, 450);
        wait_ready();
        check_errors("beat before ready", '0);
        start_scene();

        // Case 1: a full ring refuses a post, the scene ends, a second scene runs on reloaded rows
        axi_write_expect(A_DEM_LO, 32'h1234, OKAY, "DEM_LO");
        axi_write_expect(A_DEM_HI, 32'h5678, SLVERR, "DEM_HI into a full ring");
        axi_read_expect(A_ID, 32'hffff_ff00, ID_VALUE, "ID after a refused post");

        // The scene ends while the sweep of line 9 runs, so END leaves it running and START is refused
        send_lines(9, 0, 3);
        send_line(1, 0, 0, 3);
        pixel_idle(1);
        drain_outputs();
        end_scene();
        axi_read_ok(A_STATUS, status);
        if (status[2:0] !== 3'b100)
            fail($sformatf("STATUS 0x%08x right after the scene end: expected sweep busy, not priming, not ready", status));
        check_idle_status("after the scene end");
        start_scene();
        measure_sweep("sweep of line 9 after the scene end");
        sun_plan.delete();
        prepare_scene(4, 20);
        start_scene();
        finish_row_in_priming(4, 30);
        wait_ready();
        send_lines(10, 100, 4);
        drain_outputs();
        check_errors("second scene", '0);
        end_scene();
        check_idle_status("after the second scene");
    endtask

    //------------------------------------------------------------------
    // Sun segments: R8, a late segment and writes to the active table
    //------------------------------------------------------------------
    task automatic run_sun();
        logic [31:0] status;
        logic [1:0] resp;
        int line;

        prepare_scene(5, 512);
        start_scene();
        finish_row_in_priming(5, 200);
        wait_ready();

        // Full lines start each row, one-beat lines fill the rest
        for (line = 0; line < 1032; line++) begin
            if (line % 8 == 0)
                send_line(512, 511, 0, 5);
            else
                send_line(1, 0, 0, 5);
            pixel_idle(line % 8 == 0 ? 8 : 111);

            // A write to the active table is refused
            if (line == 20) begin
                axi_write_expect(A_SUN_ADDR, 32'd5, OKAY, "SUN_ADDR");
                axi_write_expect(A_SUN_LO, 32'h0, OKAY, "SUN_LO");
                axi_write_expect(A_SUN_HI, 32'h0, SLVERR, "SUN_HI to the active table");
                axi_write_expect(A_SUN_DONE, 32'h0, SLVERR, "SUN_DONE to the active table");
            end

            // Table 1 arrives in time for line 511
            if (line == 30)
                load_sun(5, 1, 0, 512, 1);
            if (line == 505)
                axi_read_expect(A_STATUS, 32'h0007_0000, 32'h0003_0000, "both tables loaded before the swap");
            if (line == 520) begin
                axi_read_expect(A_STATUS, 32'h0007_0000, 32'h0006_0000, "table 1 active, table 0 free");
                axi_write_expect(A_SUN_ADDR, 32'h200, OKAY, "SUN_ADDR");
                axi_write_expect(A_SUN_HI, 32'h0, SLVERR, "SUN_HI to the active table 1");
                check_errors("after the swap", 5'b00010 | 5'b01000);
            end

            // Table 0 is never reloaded, so line 1024 takes the word of line 1023
            if (line == 1026)
                check_errors("late segment", 5'b00010 | 5'b01000);
        end
        axi_read_expect(A_STATUS, 32'hfff0_0000, {12'(1031), 20'h0}, "line index");
    endtask

    //------------------------------------------------------------------
    // Memory test and TAP: all 18 macros, R5, case 5
    //------------------------------------------------------------------

    // Run MBIST from the TAP while checking the AXI side, the drops and the refused writes
    // March C- makes 10 operations on each of 512 words, one operation a cycle, and drains for 16
    localparam int MARCH_CYCLES = 10 * 512;
    localparam int MARCH_DRAIN = 16;

    // Bound how long STATUS showed MBIST busy, from reads before, during and after the test
    task automatic check_mbist_length(input string what, input longint idle_before, input longint busy_first_end,
                                      input longint busy_last_start, input longint idle_after_end);
        longint shortest;
        longint longest;

        shortest = busy_last_start - busy_first_end;
        longest = idle_after_end - idle_before;
        $display("[%0t] %s: MBIST busy for between %0d and %0d cycles", $time, what, shortest, longest);
        if (longest < MARCH_CYCLES)
            fail($sformatf("%s: MBIST busy for at most %0d cycles, too short for the %0d operations of March C-",
                           what, longest, MARCH_CYCLES));
        if (shortest > MARCH_CYCLES + MARCH_DRAIN + 64)
            fail($sformatf("%s: MBIST busy for at least %0d cycles, over the %0d of March C- and %0d of drain",
                           what, shortest, MARCH_CYCLES, MARCH_DRAIN));
    endtask

    task automatic mbist_with_traffic(input bit try_writes, input string what);
        logic [20:0] tap_status;
        logic [31:0] status;
        int polls;
        longint read_start;
        longint idle_before;
        longint busy_first_end;
        longint busy_last_start;

        fork
            tap_run_mbist(tap_status, 4000);
            begin
                polls = 0;
                idle_before = cycle;
                do begin
                    read_start = cycle;
                    axi_read_ok(A_STATUS, status);
                    if (!status[3])
                        idle_before = read_start;
                    polls++;
                end while (!status[3] && polls < 300);
                busy_first_end = cycle;
                busy_last_start = read_start;
                if (!status[3])
                    fail($sformatf("%s: STATUS never showed MBIST busy", what));
                mbist_model = 1;
                model_clear_scene();
                for (int beat = 0; beat < 6; beat++)
                    drive_beat(beat == 0, 0, pixel_beat(6, beat, beat), 32'h0bad_0000);
                pixel_idle(1);
                if (try_writes) begin
                    axi_write_expect(A_DEM_LO, 32'h1, OKAY, "DEM_LO during MBIST");
                    axi_write_expect(A_DEM_HI, 32'h1, SLVERR, "DEM_HI during MBIST");
                    axi_write_expect(A_DEM_ROW_DONE, 32'h1, SLVERR, "DEM_ROW_DONE during MBIST");
                    axi_write_expect(A_SUN_HI, 32'h1, SLVERR, "SUN_HI during MBIST");
                    axi_write_expect(A_SUN_DONE, 32'h0, SLVERR, "SUN_DONE during MBIST");
                    axi_write_expect(A_CTRL, 32'h1, SLVERR, "scene start during MBIST");
                end
                axi_read_expect(A_STATUS, 32'h18, 32'h08, {what, " still busy after the checks, done cleared"});

                // Poll to the end of the test and hold its length to March C-
                do begin
                    read_start = cycle;
                    axi_read_ok(A_STATUS, status);
                    if (status[3])
                        busy_last_start = read_start;
                end while (status[3] && cycle - busy_first_end < 2 * MARCH_CYCLES);
                check_mbist_length(what, idle_before, busy_first_end, busy_last_start, cycle);
            end
        join
        mbist_model = 0;
        if (tap_status[19:0] !== 20'h40000)
            fail($sformatf("%s: MBIST status on the TAP 0x%06x, expected done with no fail", what, tap_status));
        else
            $display("[%0t] %s: MBIST passed, TAP status 0x%06x", $time, what, tap_status);
        axi_read_expect(A_MBIST_FAIL, 32'hffff_ffff, 32'h0, {what, " MBIST_FAIL"});
        axi_read_expect(A_STATUS, 32'h38, 32'h10, {what, " STATUS after MBIST"});
        check_errors(what, '0);
    endtask

    task automatic run_mbist();
        logic [20:0] tap_status;
        logic [31:0] status;

        // Identification and bypass
        tap_reset();
        tap_check_idcode("after the TAP reset");
        tap_check_bypass();
        tap_instruction(IR_IDCODE);
        tap_check_idcode("IDCODE instruction");
        axi_read_expect(A_ID, 32'hffff_ff00, ID_VALUE, "ID");

        // All 18 macros, with beats during the test
        mbist_with_traffic(0, "first MBIST");

        // R5: rst_n alone after a finished test starts nothing
        pulse_rst_n(8);
        axi_read_expect(A_STATUS, 32'h38, 32'h00, "MBIST busy or done right after rst_n");
        tap_mbist_status(0, tap_status);
        if (tap_status[20])
            fail("the TAP still requests MBIST after its test ended");

        // R5: trst_n alone, then a TAP access in its first cycle after
        pulse_trst_n(2);
        tap_idle(1);
        tap_check_idcode("right after trst_n");
        tap_reset();
        repeat (300) begin
            axi_read_ok(A_STATUS, status);
            if (status[3])
                fail("MBIST started after a reset alone");
        end

        // Case 5: MBIST after loading clears the loaded state
        prepare_scene(6, 20);
        load_posts(6, 31, 248, 255);
        row_done();
        mbist_with_traffic(1, "MBIST after loading");
        axi_read_expect(A_STATUS, 32'h0003_3f07, {14'd0, 2'b00, 2'b00, 6'd32, 5'd0, 3'b000}, "loaded state after MBIST");
        start_scene();
        check_errors("refused start", '0);

        // Reload, start, and ask for MBIST while the scene runs
        prepare_scene(6, 20);
        start_scene();
        finish_row_in_priming(6, 50);
        wait_ready();
        fork
            send_lines(9, 0, 6);
            begin
                tap_instruction(IR_MBIST);
                tap_mbist_status(1, tap_status);
                do begin
                    tap_idle(10);
                    tap_mbist_status(0, tap_status);
                end while (tap_status[20] && line_index < 9);
                if (tap_status[20:18] !== 3'b011 || tap_status[17:0] !== '0)
                    fail($sformatf("MBIST during a scene: TAP status 0x%06x, expected refused and done", tap_status));
                axi_read_expect(A_STATUS, 32'h38, 32'h10, "STATUS keeps the last test's result after a refused request");
            end
        join
        drain_outputs();
        check_errors("scene after MBIST", '0);

        // End the scene just after line 9 starts a sweep and ask for a test at once. The test waits
        // for the sweep's hold to end. Its request follows the refused one with no trst_n between,
        // so raising it must clear the copied done while it waits.
        tap_instruction(IR_MBIST);
        send_line(1, -1, 0, 6);
        pixel_idle(1);
        end_scene();
        fork
            tap_mbist_request(tap_status, 4000);
            mbist_after_sweep("MBIST asked for in the sweep hold after a scene end");
        join
        if (tap_status[19:0] !== 20'h40000)
            fail($sformatf("MBIST after a refused request: TAP status 0x%06x, expected done with no fail", tap_status));
        axi_read_expect(A_MBIST_FAIL, 32'hffff_ffff, 32'h0, "MBIST_FAIL after a refused request");
        axi_read_expect(A_STATUS, 32'h3c, 32'h10, "STATUS after a test that waited for the sweep");
        drain_outputs();
        check_errors("MBIST after a scene end", '0);
    endtask

    // Follow STATUS while a test waits for the sweep hold and then runs
    task automatic mbist_after_sweep(input string what);
        logic [31:0] status;
        longint read_start;
        longint sweep_busy_start;
        longint test_busy_start;
        bit waiting;
        int polls;

        mbist_model = 1;
        sweep_busy_start = -1;
        test_busy_start = -1;
        waiting = 0;
        polls = 0;
        do begin
            read_start = cycle;
            axi_read_ok(A_STATUS, status);
            if (status[2])
                sweep_busy_start = read_start;
            if (status[3])
                test_busy_start = read_start;
            if (status[2] && status[3])
                waiting = 1;
            polls++;
        end while ((status[2] || status[3] || test_busy_start < 0) && polls < 2000);
        mbist_model = 0;

        // The test must be seen waiting, and must run whole after the hold
        if (!waiting)
            fail($sformatf("%s: no STATUS read showed the test waiting while the sweep hold ran", what));
        if (sweep_busy_start < 0 || test_busy_start < 0 || status[3])
            fail($sformatf("%s: STATUS never showed the sweep and then the test end (0x%08x)", what, status));
        else if (cycle - sweep_busy_start < MARCH_CYCLES)
            fail($sformatf("%s: the test ended at most %0d cycles after the sweep hold, too soon to have waited for it",
                           what, cycle - sweep_busy_start));
        else
            $display("[%0t] %s: the test ended between %0d and %0d cycles after the sweep hold", $time, what,
                     test_busy_start - sweep_busy_start, cycle - sweep_busy_start);
    endtask

    //------------------------------------------------------------------
    // rst_n alone: mid-traffic, the first cycle after, and over a DEM write's transfer
    //------------------------------------------------------------------
    task automatic run_reset_clk();
        logic [1:0] resp;
        logic [31:0] status;

        write_thresholds({12'd1400, 12'd3000, 12'd600, 12'sd350});
        prepare_scene(10, 20);
        start_scene();
        finish_row_in_priming(10, 150);
        wait_ready();

        // Reset the clk domain in the middle of line 10 and of a row reload
        fork
            begin
                repeat (10)
                    send_full_line(0, 10);
                send_line(512, 511, 0, 10);
                pixel_idle(1);
            end
            reload_rows(10, 1, 2, 64);
            begin
                wait_line(10);
                repeat (200)
                    @(posedge clk);
                pulse_rst_n(8);
                stop_loading = 1;
            end
        join
        drain_outputs();
        stop_loading = 0;
        check_thresholds("thresholds kept through rst_n");
        axi_read_expect(A_STATUS, 32'h0007_0007, 32'h0, "scene state after rst_n");
        check_errors("after rst_n", '0);

        // Sweep rst_n over the cycles of a DEM write's transfer
        for (int offset = 0; offset < 24; offset++) begin
            axi_write_expect(A_DEM_POS, 32'(offset), OKAY, "DEM_POS");
            axi_write_expect(A_DEM_LO, 32'(offset), OKAY, "DEM_LO");
            fork
                begin
                    axi_write(A_DEM_HI, 32'(offset), resp);
                    if (resp === ABORTED)
                        fail("a write was lost in rst_n alone");
                end
                begin
                    @(posedge aclk);
                    repeat (offset)
                        @(posedge clk);
                    pulse_rst_n(8);
                end
            join
        end
        check_idle_status("after rst_n over DEM writes");

        // The scene runs as from power-up
        prepare_scene(11, 20);
        start_scene();
        finish_row_in_priming(11, 10);
        wait_ready();
        send_lines(10, 50, 11);
        drain_outputs();
        check_errors("scene after rst_n", '0);
    endtask

    //------------------------------------------------------------------
    // aresetn alone: mid-traffic, and over a DEM write's transfer
    //------------------------------------------------------------------
    task automatic run_reset_axi();
        logic [63:0] old_post;
        logic [63:0] new_post;
        logic [1:0] resp;

        // Row 15 gets a second post in each column, cut by aresetn at a later cycle each time
        load_sun(7, 0, 0, 20, 1);
        load_rows(7, 15);
        load_posts(7, 15, 0, 255);
        for (int offset = 0; offset < 28; offset++) begin
            old_post = dem_post(7, 15, offset);
            new_post = dem_post(8, 15, offset);
            new_post[15:0] = old_post[15:0];
            axi_write_expect(A_DEM_POS, 32'(offset), OKAY, "DEM_POS");
            axi_write_expect(A_DEM_LO, new_post[31:0], OKAY, "DEM_LO");
            fork
                begin
                    axi_write(A_DEM_HI, new_post[63:32], resp);
                    if (resp === OKAY)
                        ring_model[15][offset] = new_post;
                    else if (resp === ABORTED)
                        alt_posts[15 * 256 + offset] = new_post;
                    else
                        fail($sformatf("DEM_HI answered %0d", resp));
                end
                begin
                    @(posedge aclk);
                    repeat (offset)
                        @(posedge clk);
                    pulse_aresetn(4);
                end
            join
        end
        axi_read_expect(A_DEM_POS, 32'hff, 32'h0, "DEM_POS after aresetn");

        // A high word with no low word since aresetn is refused and queues nothing
        axi_write_expect(A_DEM_POS, 32'd5, OKAY, "DEM_POS");
        axi_write_expect(A_DEM_HI, 32'hdead_beef, SLVERR, "DEM_HI with no DEM_LO since aresetn");
        axi_read_expect(A_DEM_POS, 32'hff, 32'd5, "DEM_POS after a refused DEM_HI");
        row_done();
        check_thresholds("thresholds after aresetn");
        load_rows(7, 15);
        load_posts(7, 31, 0, 247);
        write_thresholds({12'd1300, 12'd2950, 12'd700, 12'sd250});
        start_scene();
        finish_row_in_priming(7, 250);
        wait_ready();

        // Reset the register file within line 2 and a row reload; thresholds return at line 3
        fork
            send_lines(12, 0, 7);
            reload_rows(7, 1, 2, 64);
            begin
                wait_line(2);
                repeat (150)
                    @(posedge clk);
                pulse_aresetn(4);
                axi_read_expect(A_STATUS, 32'h0000_0001, 32'h1, "scene kept through aresetn");
            end
        join
        drain_outputs();
        check_thresholds("thresholds after aresetn in a scene");
        check_errors("aresetn", '0);
    endtask

    //------------------------------------------------------------------
    // trst_n alone: mid-shift, mid-test, and the first cycle after
    //------------------------------------------------------------------
    task automatic run_reset_tap();
        logic [20:0] tap_status;
        logic [31:0] status;
        logic unused;
        int polls;

        tap_reset();
        tap_check_idcode("after the TAP reset");
        tap_check_pauses();

        // Cut a BYPASS shift
        tap_instruction(IR_BYPASS);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        repeat (7)
            tap_clock(0, 1, unused);
        pulse_trst_n(2);
        tap_idle(1);
        tap_check_idcode("first access after trst_n in a shift");

        // Cut a running test: it ends on the clk side and is not copied
        tap_instruction(IR_MBIST);
        tap_mbist_status(1, tap_status);
        polls = 0;
        do begin
            axi_read_ok(A_STATUS, status);
            polls++;
        end while (!status[3] && polls < 200);
        if (!status[3])
            fail("MBIST requested over the TAP never showed busy");
        mbist_model = 1;
        pulse_trst_n(2);
        tap_idle(1);
        tap_check_idcode("first access after trst_n in MBIST");
        polls = 0;
        do begin
            axi_read_ok(A_STATUS, status);
            polls++;
        end while (status[3] && polls < 2000);
        mbist_model = 0;
        mbist_done_model = 1;
        tap_reset();
        tap_instruction(IR_MBIST);
        tap_mbist_status(0, tap_status);
        if (tap_status[20] || tap_status[18])
            fail($sformatf("TAP status 0x%06x after trst_n cut a test: expected no request and no copied result", tap_status));
        axi_read_expect(A_STATUS, 32'h38, 32'h10, "MBIST done after its request was cleared");

        // A full test still runs afterwards
        tap_run_mbist(tap_status, 4000);
        if (tap_status[19:0] !== 20'h40000)
            fail($sformatf("MBIST after trst_n: TAP status 0x%06x", tap_status));
        axi_read_expect(A_MBIST_FAIL, 32'hffff_ffff, 32'h0, "MBIST_FAIL");
    endtask

    //------------------------------------------------------------------
    // Minimum-length resets from a random state, alone and together
    //------------------------------------------------------------------
    logic [31:0] random_state;
    bit random_stop = 0;

    // Set when a round's resets start: the register traffic then issues nothing new
    bit random_quiet = 0;

    // A memory test may have been asked for in this round
    bit random_mbist = 0;

    // What a write answered after the resets began may have changed
    bit late_rows = 0;
    bit late_sun = 0;
    bit late_dem_pos = 0;
    bit late_sun_addr = 0;
    bit late_threshold = 0;

    function automatic logic [31:0] next_random();
        random_state = mix(random_state + 32'h6d2b_79f5);
        return random_state;
    endfunction

    // Note a write that took effect after the resets began
    function automatic void note_late_write(input logic [11:0] addr);
        case (addr)
            A_DEM_ROW_DONE: late_rows = 1;
            A_SUN_DONE: late_sun = 1;
            A_DEM_POS, A_DEM_HI: late_dem_pos = 1;
            A_SUN_ADDR, A_SUN_HI: late_sun_addr = 1;
            A_THR_NDSI, A_THR_NIR, A_THR_COLD, A_THR_BRIGHT: late_threshold = 1;
            default: ;
        endcase
    endfunction

    // Random register, pixel and TAP activity
    task automatic random_axi();
        logic [31:0] noise;
        logic [31:0] data;
        logic [11:0] addr;
        logic [1:0] resp;

        while (!random_stop && !random_quiet) begin
            noise = next_random();
            if (noise[0])
                axi_read(12'(noise[6:1] * 4), data, resp);
            else begin
                addr = (noise[3:1] != 1) ? 12'(noise[7:4] * 4 + 12'h20) : A_THR_NDSI + 12'(noise[5:4] * 4);
                axi_write(addr, next_random(), resp);
                if (random_quiet && resp === OKAY)
                    note_late_write(addr);
            end
            if (!aresetn)
                wait (aresetn);
        end
    endtask

    // Beats from the third clk edge after rst_n rises set EARLY, or MBIST_BEAT while a test runs
    task automatic random_pixels();
        logic [31:0] noise;

        while (!random_stop) begin
            noise = next_random();
            @(posedge clk);
            in_valid <= #(EDGE_SKEW) noise[0];
            in_sol <= #(EDGE_SKEW) noise[1] & noise[2];
            in_eol <= #(EDGE_SKEW) noise[3] & noise[4];
            in_data <= #(EDGE_SKEW) {6{next_random()}};
            in_tag <= #(EDGE_SKEW) noise;
            if (noise[0] && rst_n && cycle >= rst_release_cycle + 1)
                errors_model[E_EARLY] = 1;
        end
        pixel_idle(1);
    endtask

    task automatic random_tap();
        logic [20:0] tap_status;
        logic [3:0] instruction;
        bit request;

        // Stop at a trst_n, so that the first access after it is the check's
        tap_reset();
        while (!random_stop) begin
            instruction = (next_random() % 3 == 0) ? IR_MBIST : IR_IDCODE;
            tap_instruction(instruction);
            if (tap_was_cut())
                break;
            request = next_random() % 2 == 0;
            if (request && instruction == IR_MBIST)
                random_mbist = 1;
            tap_mbist_status(request, tap_status);
            if (tap_was_cut())
                break;
            tap_idle(int'(next_random() % 20));
            if (tap_was_cut())
                break;
        end
    endtask

    task automatic run_reset_min();
        logic [31:0] noise;
        logic [31:0] status;
        logic [31:0] mask;
        logic [1:0] resp;
        logic [20:0] tap_status;
        int which;
        int polls;

        // Random TAP traffic starts tests at will, so the done bit is checked only where stated
        mbist_unknown = 1;
        random_state = mix(32'(seed));
        // Each reset alone, then a random mix, then all three together
        for (int round = 0; round < 5; round++) begin
            random_stop = 0;
            random_quiet = 0;
            random_mbist = 0;
            late_rows = 0;
            late_sun = 0;
            late_dem_pos = 0;
            late_sun_addr = 0;
            late_threshold = 0;
            noise = next_random();
            which = (round == 4) ? 7 : (round == 3 ? int'(noise % 7) + 1 : 1 << ((seed + round) % 3));
            $display("[%0t] round %0d: resets %b from a random state", $time, round, which[2:0]);
            fork
                random_axi();
                random_pixels();
                random_tap();
                begin
                    repeat (2000 + int'(noise[27:16] % 3000))
                        @(posedge clk);
                    random_quiet = 1;
                    fork
                        if (which[0])
                            pulse_rst_n(8);
                        if (which[1])
                            pulse_aresetn(4);
                        if (which[2])
                            pulse_trst_n(2);
                    join
                    random_stop = 1;
                end
            join
            pixel_idle(2);
            drain_outputs();

            // Check what each reset must leave
            if (which[2]) begin
                tap_idle(1);
                tap_check_idcode("first TAP access after trst_n");
            end
            if (which[1]) begin
                thresh_model = THRESH_RESET;
                if (!late_threshold)
                    check_thresholds("thresholds after aresetn");
                if (!late_dem_pos)
                    axi_read_expect(A_DEM_POS, 32'hff, 32'h0, "DEM_POS after aresetn");
                if (!late_sun_addr)
                    axi_read_expect(A_SUN_ADDR, 32'h3ff, 32'h0, "SUN_ADDR after aresetn");
            end

            // Let a test that the random traffic asked for end
            tap_reset();
            polls = 0;
            do begin
                axi_read_ok(A_STATUS, status);
                polls++;
            end while (status[3] && polls < 1500);
            if (status[3])
                fail("a memory test from the random traffic never ended");
            if (which[0]) begin
                mask = 32'h0007_3f3f;
                if (random_mbist)
                    mask[4] = 0;
                if (late_rows)
                    mask[13:8] = '0;
                if (late_sun)
                    mask[17:16] = '0;
                axi_read_expect(A_STATUS, mask, {14'd0, 2'b00, 2'b00, 6'd32, 5'd0, 3'b000}, "STATUS after rst_n");
                check_errors("ERROR after rst_n", random_mbist ? 5'b10001 : 5'b00000);
            end
            axi_write(A_ERROR, 32'h1f, resp);
            errors_model = '0;
            model_clear_scene();
        end

        // Both resets over the cycles of a DEM write's transfer
        for (int offset = 0; offset < 16; offset++) begin
            axi_write_expect(A_DEM_LO, 32'(offset), OKAY, "DEM_LO");
            fork
                axi_write(A_DEM_HI, 32'(offset), resp);
                begin
                    @(posedge aclk);
                    repeat (offset)
                        @(posedge clk);
                    fork
                        pulse_rst_n(8);
                        pulse_aresetn(4);
                    join
                end
            join
            check_idle_status("after both resets over a DEM write");
        end

        // The clk domain works: a row loads and the test passes
        load_rows(12, 2);
        axi_read_expect(A_STATUS, 32'h3f00, {18'd0, 6'd30, 8'd0}, "free rows after two rows");
        tap_reset();
        tap_run_mbist(tap_status, 4000);
        if (tap_status[19:0] !== 20'h40000)
            fail($sformatf("MBIST after the resets: TAP status 0x%06x", tap_status));
    endtask

    //------------------------------------------------------------------
    // Error behaviour and the register map
    //------------------------------------------------------------------
    task automatic run_errors();
        logic [31:0] data;
        logic [1:0] resp;

        // Register map
        axi_read_expect(A_ID, 32'hffff_ff00, ID_VALUE, "ID");
        axi_read_expect(A_CTRL, 32'hffff_ffff, 32'h0, "CTRL reads 0");
        axi_read_expect(A_DEM_LO, 32'hffff_ffff, 32'h0, "DEM_LO reads 0");
        axi_read_expect(A_SUN_HI, 32'hffff_ffff, 32'h0, "SUN_HI reads 0");
        axi_read(12'h044, data, resp);
        if (resp !== SLVERR || data !== 32'h0)
            fail($sformatf("unmapped read gave 0x%08x with %0d", data, resp));
        axi_read(12'hffc, data, resp);
        if (resp !== SLVERR || data !== 32'h0)
            fail($sformatf("unmapped read at 0xffc gave 0x%08x with %0d", data, resp));
        axi_write_expect(12'h100, 32'h1, SLVERR, "unmapped write");
        write_thresholds({12'd1550, 12'd2850, 12'd520, 12'sd390});
        axi_write_strb(A_THR_NIR, 32'h123, 4'h3, resp);
        if (resp !== SLVERR)
            fail("a write with part of the strobes was taken");
        axi_write_strb(A_CTRL, 32'h1, 4'h1, resp);
        if (resp !== SLVERR)
            fail("a scene start with part of the strobes was taken");
        check_thresholds("thresholds after a partial write");
        axi_write_expect(A_SUN_ADDR, 32'h3ff, OKAY, "SUN_ADDR");
        axi_read_expect(A_SUN_ADDR, 32'h3ff, 32'h3ff, "SUN_ADDR readback");
        axi_write_expect(A_DEM_POS, 32'hab, OKAY, "DEM_POS");
        axi_read_expect(A_DEM_POS, 32'hff, 32'hab, "DEM_POS readback");
        axi_write_expect(A_CTRL, 32'h1, SLVERR, "scene start with nothing loaded");

        // SUN_DONE marks the table in its data, not the one in SUN_ADDR
        axi_write_expect(A_SUN_ADDR, 32'h200, OKAY, "SUN_ADDR of table 1");
        axi_write_expect(A_SUN_DONE, 32'h0, OKAY, "SUN_DONE of table 0");
        axi_read_expect(A_STATUS, 32'h0003_0000, 32'h0001_0000, "only table 0 loaded");
        sun_loaded[0] = 1;
        start_scene();

        // A beat before ready
        prepare_scene(9, 20);
        start_scene();
        drive_beat(1, 1, pixel_beat(9, 500, 0), 32'h0);
        pixel_idle(3);
        finish_row_in_priming(9, 20);
        wait_ready();
        check_errors("beat before ready", '0);

        // Short, long and cut lines; the output follows every beat
        send_lines(1, 0, 9);
        send_line(301, 300, 0, 9);
        pixel_idle(5);
        check_errors("short line", '0);
        send_line(600, 599, 80, 9);
        pixel_idle(2);
        send_line(400, -1, 0, 9);
        send_lines(1, 0, 9);
        drain_outputs();
        check_errors("long and cut lines", '0);
        send_lines(5, 120, 9);
        drain_outputs();

        // Clear the bits one at a time
        send_line(10, 9, 0, 9);
        pixel_idle(2);
        axi_read_expect(A_ERROR, 32'h17, 32'h02, "LINE_LENGTH set");
        axi_write_expect(A_ERROR, 32'h01, OKAY, "clear EARLY only");
        axi_read_expect(A_ERROR, 32'h17, 32'h02, "LINE_LENGTH kept");
        axi_write_expect(A_ERROR, 32'h02, OKAY, "clear LINE_LENGTH");
        axi_read_expect(A_ERROR, 32'h17, 32'h00, "LINE_LENGTH cleared");
        errors_model[E_LINE_LENGTH] = 0;
        errors_model[E_EARLY] = 0;
        send_line(502, 501, 0, 9);
        pixel_idle(4);
        drain_outputs();
        check_errors("error run", '0);
        axi_read_expect(A_STATUS, 32'hfff0_0001, {12'd11, 20'h1}, "line index");
    endtask
