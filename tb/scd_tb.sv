// Discriminator top-level testbench
`timescale 1ns / 1ps

module scd_tb;

    // Ports of the design
    logic clk = 0;
    logic aclk = 0;
    logic tck = 0;
    logic rst_n = 1;
    logic aresetn = 1;
    logic trst_n = 1;
    logic in_valid = 0;
    logic in_sol = 0;
    logic in_eol = 0;
    logic [191:0] in_data = '0;
    logic [31:0] in_tag = '0;
    wire out_valid;
    wire out_sol;
    wire out_eol;
    wire [111:0] out_data;
    wire [31:0] out_tag;
    logic s_axi_awvalid = 0;
    wire s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_wvalid = 0;
    wire s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    wire s_axi_bvalid;
    logic s_axi_bready = 1;
    wire [1:0] s_axi_bresp;
    logic s_axi_arvalid = 0;
    wire s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    wire s_axi_rvalid;
    logic s_axi_rready = 1;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    logic tms = 1;
    logic tdi = 0;
    wire tdo;
    logic scan_en = 0;
    logic test_mode = 0;
    logic [35:0] scan_in = '0;
    wire [35:0] scan_out;

    // Change inputs 1 ps after the edge that the bench waits on. Verilator runs a nonblocking
    // assignment of an initial process as a blocking one, so without the delay the design could
    // take a new input at the same edge.
    localparam time EDGE_SKEW = 1ps;

    // Run settings
    string test_name = "workload";
    int seed = 1;
    real period_ns = 8.333;
    int errors = 0;
    bit finished = 0;

    // Count a failure and say what it was
    function automatic void fail(input string message);
        errors++;
        if (errors <= 60)
            $display("[%0t] FAIL: %s", $time, message);
    endfunction

    scd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .in_valid      (in_valid),
        .in_sol        (in_sol),
        .in_eol        (in_eol),
        .in_data       (in_data),
        .in_tag        (in_tag),
        .out_valid     (out_valid),
        .out_sol       (out_sol),
        .out_eol       (out_eol),
        .out_data      (out_data),
        .out_tag       (out_tag),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .trst_n        (trst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    `include "scd_tb_axi.svh"
    `include "scd_tb_tap.svh"

    // Count each clock's first edges
    // A register whose asynchronous reset comes from a synchronizer that started low sees no
    // reset edge in a two-state simulation and is cleared on its clock's first edge, so the
    // reset checks and the output scoreboard judge from the second edge on.
    int clk_edges = 0;
    int aclk_edges = 0;
    int tck_edges = 0;
    always @(posedge clk) if (clk_edges < 2) clk_edges <= clk_edges + 1;
    always @(posedge aclk) if (aclk_edges < 2) aclk_edges <= aclk_edges + 1;
    always @(posedge tck) if (tck_edges < 2) tck_edges <= tck_edges + 1;

    `include "scd_tb_scene.svh"

    // Drive clk and aclk from one process, so that their rising edges fall in one step
    int clk_high_ps;
    int clk_low_ps;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clk period %0.3f ns", period_ns);
        clk_low_ps = int'(period_ns * 1000.0) / 2;
        clk_high_ps = int'(period_ns * 1000.0) - clk_low_ps;
        forever begin
            #(clk_low_ps * 1ps);
            clk = 1;
            aclk = ~aclk;
            #(clk_high_ps * 1ps);
            clk = 0;
        end
    end

    // Drive tck apart from clk, at an odd phase
    initial begin
        #37.119ns;
        forever begin
            tck = 1;
            #50ns;
            tck = 0;
            #50ns;
        end
    end

    // Stop a run that hangs
    initial begin
        #5ms;
        fail("watchdog: the run did not end within 5 ms of simulated time");
        $display("BENCH FAIL");
        $finish;
    end

    // Check that the AXI outputs are idle in aclk reset
    always @(posedge aclk) begin
        if (aclk_edges > 0 && !aresetn && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
                         || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
            fail("an AXI channel is active while aresetn is low");
    end

    // Check that no write is taken while the clk domain is in reset
    bit clk_reset_seen = 0;
    always @(posedge aclk) begin
        if (clk_reset_seen && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
            fail($sformatf("the register file offers to take a write while rst_n is low (rst_n now %b)", rst_n));
        clk_reset_seen <= !rst_n;
    end

    // Check that TDO is 0 in TAP reset
    always @(posedge tck) begin
        if (tck_edges > 0 && !trst_n && tdo !== 1'b0)
            fail("tdo is not 0 while trst_n is low");
    end

    // Check that no beat leaves in clk reset
    always @(posedge clk) begin
        if (clk_edges > 0 && !rst_n && out_valid === 1'b1)
            fail("out_valid while rst_n is low");
    end

    // Check that a write held by a full DEM loader queue waits for the sweep. A strip takes no post
    // from 2 cycles after sun_start until its last lane update, so the queue frees an entry at the
    // earliest in the cycle after that update and takes the held write a cycle later. The start is
    // taken as the cycle after the line's first beat, which is never late. Only strips with a post
    // accepted since 200 cycles before the start count, because older posts have left the queue.
    longint held_from = -1;

    always @(posedge aclk) begin
        longint start;
        longint earliest;

        // Note writes of posts that the bench does not track
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr == A_DEM_HI && !posts_tracked)
            stray_post_cycle = cycle;

        // Follow a held write to its acceptance, judging holds longer than the register file's pacing
        if (!aresetn || !rst_n || s_axi_awvalid !== 1'b1) begin
            held_from = -1;
        end else if (s_axi_awready !== 1'b1) begin
            if (held_from < 0)
                held_from = cycle;
        end else begin
            start = sweep_first + 1;
            earliest = -1;
            if (held_from >= 0 && cycle - held_from > 8 && sweep_first > 0 && held_from >= sweep_last + SWEEP_LATENCY + 2) begin
                for (int strip = 0; strip < 4; strip++)
                    if (post_cycle[strip] >= start - 200 || stray_post_cycle >= start - 200)
                        if (earliest < 0 || start + sweep_done_after(strip) + 2 < earliest)
                            earliest = start + sweep_done_after(strip) + 2;
            end
            if (earliest >= 0 && held_from + 8 <= earliest && cycle < earliest)
                fail($sformatf("a write held by the DEM loader queue from cycle %0d was taken in cycle %0d, before a strip could end the sweep from cycle %0d (earliest %0d)",
                               held_from, cycle, sweep_first, earliest));
            held_from = -1;
        end
    end

    //------------------------------------------------------------------
    // Reset and pixel helpers
    //------------------------------------------------------------------

    // Hold a reset for a number of its clock's cycles, from mid-cycle
    longint rst_release_cycle = 0;

    task automatic pulse_rst_n(input int cycles);
        @(posedge clk);
        #2ns;
        rst_n = 0;
        scoreboard_flush();
        model_clear_scene();
        mbist_model = 0;
        mbist_done_model = 0;
        errors_model = '0;
        model_sweep_start(-100000, -100000);
        status_unsure_until = cycle + cycles + 8;
        repeat (cycles)
            @(posedge clk);
        #2ns;
        rst_n = 1;
        rst_release_cycle = cycle;
    endtask

    // Assert aresetn for a number of aclk cycles, from mid-cycle
    task automatic pulse_aresetn(input int cycles);
        @(posedge aclk);
        #3ns;
        aresetn = 0;
        thresh_model = THRESH_RESET;
        dem_position = 0;
        axi_idle();
        repeat (cycles)
            @(posedge aclk);
        #3ns;
        aresetn = 1;
    endtask

    // Assert trst_n for a number of tck cycles, cutting any TAP request under way
    task automatic pulse_trst_n(input int cycles);
        @(posedge tck);
        #10ns;
        tap_cut = 1;
        tap_hold = 1;
        trst_n = 0;
        tms <= 1;
        repeat (cycles)
            @(posedge tck);
        #10ns;
        trst_n = 1;

        // Hold TMS at 1 over the two edges of the TAP's reset release
        repeat (2)
            @(posedge tck);
        tap_hold = 0;
        tap_cut = 0;
    endtask

    // Present one beat at the next clk edge
    task automatic drive_beat(input bit sol, input bit eol, input logic [191:0] data, input logic [31:0] tag);
        @(posedge clk);
        in_valid <= #(EDGE_SKEW) 1;
        in_sol <= #(EDGE_SKEW) sol;
        in_eol <= #(EDGE_SKEW) eol;
        in_data <= #(EDGE_SKEW) data;
        in_tag <= #(EDGE_SKEW) sol ? tag : mix(tag);
        if (rst_n)
            model_beat(sol, eol, data, tag);
    endtask

    // Leave the pixel input idle for some cycles, with changing data
    task automatic pixel_idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            in_valid <= #(EDGE_SKEW) 0;
            in_sol <= #(EDGE_SKEW) 0;
            in_eol <= #(EDGE_SKEW) 0;
            in_data <= #(EDGE_SKEW) {6{mix(32'(cycle))}};
            in_tag <= #(EDGE_SKEW) mix(32'(cycle) + 1);
        end
    endtask

    // Send one line; gap_per_mille sets the chance of an idle cycle before a beat
    int lines_sent = 0;

    task automatic pixel_do_line(input int beats, input int eol_at, input int gap_per_mille, input int variant);
        logic [31:0] tag;
        logic [31:0] noise;
        int line;

        line = lines_sent;
        lines_sent++;
        tag = hash4(variant, line, 3, 9);
        for (int beat = 0; beat < beats; beat++) begin
            noise = hash4(variant, line, beat, 11);
            if (gap_per_mille > 0 && beat > 0 && int'(noise % 1000) < gap_per_mille)
                pixel_idle(1 + int'(noise[20:19]));
            drive_beat(beat == 0, beat == eol_at, pixel_beat(variant, line, beat), tag);
        end
    endtask

    // Serve line requests, so that the beat code exists once
    bit line_request = 0;
    int line_request_beats;
    int line_request_eol;
    int line_request_gap;
    int line_request_variant;

    initial forever begin
        wait (line_request);
        pixel_do_line(line_request_beats, line_request_eol, line_request_gap, line_request_variant);
        line_request = 0;
    end

    // Send one line through the server
    task automatic send_line(input int beats, input int eol_at, input int gap_per_mille, input int variant);
        line_request_beats = beats;
        line_request_eol = eol_at;
        line_request_gap = gap_per_mille;
        line_request_variant = variant;
        line_request = 1;
        wait (!line_request);
    endtask

    // Send a full line
    task automatic send_full_line(input int gap_per_mille, input int variant);
        send_line(512, 511, gap_per_mille, variant);
    endtask

    //------------------------------------------------------------------
    // Register helpers
    //------------------------------------------------------------------

    bit stop_loading = 0;

    // Whether the ring takes a post now
    function automatic bit ring_open();
        return !mbist_model && (complete_rows - base_row <= 31);
    endfunction

    // Write posts of the row being filled; the row number picks the data
    // A post whose write an aclk reset cut off is written again in full.
    task automatic load_posts(input int variant, input int row, input int first, input int last);
        logic [63:0] post;
        logic [1:0] resp;
        bit open;
        int column;

        column = first;
        dem_position = -1;
        while (column <= last) begin
            post = dem_post(variant, row, column);
            if (dem_position != column) begin
                axi_write(A_DEM_POS, 32'(column), resp);
                if (resp === ABORTED) begin
                    wait (aresetn);
                    continue;
                end
                if (resp !== OKAY)
                    fail($sformatf("DEM_POS answered %0d", resp));
                dem_position = column;
            end
            axi_write(A_DEM_LO, post[31:0], resp);
            if (resp === ABORTED) begin
                wait (aresetn);
                continue;
            end
            if (resp !== OKAY)
                fail($sformatf("DEM_LO answered %0d", resp));

            // Put another write between the words of the first post, which must not disturb the staged word
            if (column == first)
                axi_write(A_THR_NIR, 32'(thresh_model[23:12]), resp);
            open = ring_open();
            posts_tracked = 1;
            axi_write(A_DEM_HI, post[63:32], resp);
            posts_tracked = 0;
            if (resp === ABORTED) begin
                wait (aresetn);
                continue;
            end
            if (resp !== (open ? OKAY : SLVERR))
                fail($sformatf("DEM_HI of row %0d post %0d answered %0d, expected %0d", row, column, resp, open ? OKAY : SLVERR));
            if (resp === OKAY) begin
                post_cycle[dem_position / 64] = cycle;
                ring_model[complete_rows % 32][dem_position] = post;
                dem_position = (dem_position + 1) % 256;
            end
            column++;
            if (stop_loading)
                break;
        end
    endtask

    // Mark the row being filled complete
    task automatic row_done();
        axi_write_expect(A_DEM_ROW_DONE, 32'h1, mbist_model ? SLVERR : OKAY, "DEM_ROW_DONE");
        if (!mbist_model)
            complete_rows++;
    endtask

    // Load whole rows from the row being filled on
    task automatic load_rows(input int variant, input int count);
        for (int i = 0; i < count; i++) begin
            load_posts(variant, complete_rows, 0, 255);
            row_done();
        end
    endtask

    // The sun word of a line: planned ones first
    logic [63:0] sun_plan [int];

    function automatic logic [63:0] planned_word(input int variant, input int line);
        if (sun_plan.exists(line))
            return sun_plan[line];
        return sun_word_random(variant, line);
    endfunction

    // Load sun words of a table, and mark it loaded if asked
    task automatic load_sun(input int variant, input int table_index, input int first, input int count, input bit done);
        logic [63:0] word;
        logic [1:0] resp;
        bit open;
        int line;

        axi_write_expect(A_SUN_ADDR, 32'({table_index[0], 9'(first)}), OKAY, "SUN_ADDR");
        for (int i = 0; i < count; i++) begin
            line = (first + i) % 512 + 512 * table_index;
            word = planned_word(variant, line);
            open = !mbist_model && !(scene_on && active_table == table_index);
            axi_write_expect(A_SUN_LO, word[31:0], OKAY, "SUN_LO");
            if (i == 0)
                axi_write_expect(A_THR_NIR, 32'(thresh_model[23:12]), OKAY, "THR_NIR between the sun words");
            axi_write(A_SUN_HI, word[63:32], resp);
            if (resp !== (open ? OKAY : SLVERR))
                fail($sformatf("SUN_HI of table %0d index %0d answered %0d, expected %0d", table_index, (first + i) % 512, resp, open ? OKAY : SLVERR));
            if (resp === OKAY)
                sun_model[table_index][(first + i) % 512] = word;
        end
        if (done) begin
            open = !mbist_model && !(scene_on && active_table == table_index);
            axi_write_expect(A_SUN_DONE, 32'(table_index), open ? OKAY : SLVERR, "SUN_DONE");
            if (open)
                sun_loaded[table_index] = 1;
        end
    endtask

    // Write the four thresholds
    task automatic write_thresholds(input logic [47:0] value);
        axi_write_expect(A_THR_NDSI, 32'(value[11:0]), OKAY, "THR_NDSI");
        axi_write_expect(A_THR_NIR, 32'(value[23:12]), OKAY, "THR_NIR");
        axi_write_expect(A_THR_COLD, 32'(value[35:24]), OKAY, "THR_COLD");
        axi_write_expect(A_THR_BRIGHT, 32'(value[47:36]), OKAY, "THR_BRIGHT");
        thresh_model = value;
    endtask

    // Check the four thresholds
    task automatic check_thresholds(input string what);
        axi_read_expect(A_THR_NDSI, 32'hfff, 32'(thresh_model[11:0]), {what, " THR_NDSI"});
        axi_read_expect(A_THR_NIR, 32'hfff, 32'(thresh_model[23:12]), {what, " THR_NIR"});
        axi_read_expect(A_THR_COLD, 32'hfff, 32'(thresh_model[35:24]), {what, " THR_COLD"});
        axi_read_expect(A_THR_BRIGHT, 32'hfff, 32'(thresh_model[47:36]), {what, " THR_BRIGHT"});
    endtask

    // Start a scene and check the answer
    task automatic start_scene();
        logic [1:0] resp;
        bit allowed;

        longint from;
        int busy;

        // A start while a sweep still runs is refused; either answer where the sweep may just have ended
        allowed = !scene_on && !mbist_model && complete_rows >= 31 && sun_loaded[0];
        from = cycle;
        axi_write(A_CTRL, 32'h1, resp);
        busy = sweep_expect(from, cycle);
        if (allowed && busy < 0) begin
            if (resp !== OKAY && resp !== SLVERR)
                fail($sformatf("scene start answered %0d", resp));
            else if (resp === SLVERR)
                $display("[%0t] scene start refused while the last sweep may still run", $time);
        end else if (resp !== (allowed && busy == 0 ? OKAY : SLVERR))
            fail($sformatf("scene start answered %0d, expected %0d (sweep busy %0d)", resp, allowed && busy == 0 ? OKAY : SLVERR, busy));
        if (resp === OKAY)
            model_scene_start();
    endtask

    // Wait until STATUS says ready
    task automatic wait_ready();
        logic [31:0] status;
        int polls;

        polls = 0;
        do begin
            axi_read_ok(A_STATUS, status);
            polls++;
            if (polls > 400) begin
                fail("ready never rose after the scene start");
                return;
            end
        end while (!status[0]);
        if (cycle - sweep_first < sweep_own())
            fail($sformatf("ready %0d cycles after the scene start, before a strip's own sweep of %0d could end",
                           cycle - sweep_first, sweep_own()));
        ready_model = 1;
        $display("[%0t] scene ready after %0d status reads", $time, polls);
    endtask

    // End the scene
    task automatic end_scene();
        axi_write_expect(A_CTRL, 32'h2, OKAY, "scene end");
        model_clear_scene();
    endtask

    // Compare ERROR with the model and clear it
    task automatic check_errors(input string what, input logic [4:0] dont_care);
        logic [31:0] value;

        axi_read_ok(A_ERROR, value);
        if ((value[4:0] & ~dont_care) !== (errors_model & ~dont_care))
            fail($sformatf("%s: ERROR 0x%02x, expected 0x%02x", what, value[4:0], errors_model));
        axi_write_expect(A_ERROR, 32'h1f, OKAY, "ERROR clear");
        errors_model = '0;
        axi_read_expect(A_ERROR, 32'h1f, 32'h0, {what, " ERROR after clearing"});
    endtask

    // Check the state that a clk reset or a scene end leaves
    task automatic check_idle_status(input string what);
        axi_read_expect(A_STATUS, 32'hfff7_3f03, {12'd0, 8'd0, 2'b00, 2'b00, 2'b00, 6'd32, 5'd0, 3'b000}, what);
    endtask

    // Load a scene: the first 31 rows, the posts of row 31 but its last 56, and the first sun words
    task automatic prepare_scene(input int variant, input int sun_lines);
        load_sun(variant, 0, 0, sun_lines, 1);
        load_rows(variant, 31);
        load_posts(variant, 31, 0, 199);
    endtask

    // Finish row 31 while the priming sweep runs, so that the loader queue fills and holds off writes
    task automatic finish_row_in_priming(input int variant, input int delay_cycles);
        repeat (delay_cycles)
            @(posedge clk);
        load_posts(variant, 31, 200, 255);
        row_done();
    endtask

    //------------------------------------------------------------------
    // Runs
    //------------------------------------------------------------------

    `include "scd_tb_runs.svh"

    // Give each run its own process, so that no process grows too long to compile
    bit run_go = 0;
    bit run_done = 0;

    initial begin
        wait (run_go);
        if (test_name == "workload") begin
            run_workload();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "sweep") begin
            run_sweep();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "scene") begin
            run_scene();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "sun") begin
            run_sun();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "mbist") begin
            run_mbist();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "reset_clk") begin
            run_reset_clk();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "reset_axi") begin
            run_reset_axi();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "reset_tap") begin
            run_reset_tap();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "reset_min") begin
            run_reset_min();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "errors") begin
            run_errors();
            run_done = 1;
        end
    end

    initial begin
        wait (run_go);
        if (!(test_name inside {"workload", "sweep", "scene", "sun", "mbist", "reset_clk", "reset_axi", "reset_tap", "reset_min", "errors"})) begin
            fail($sformatf("no test named %s", test_name));
            run_done = 1;
        end
    end

    // Assert every reset with a falling edge, so that each register's asynchronous reset
    // acts at once from any start state, as at power-up
    initial begin
        #100ps;
        rst_n = 0;
        aresetn = 0;
        trst_n = 0;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        $display("scd_tb: test %s seed %0d", test_name, seed);
        for (int slot = 0; slot < 32; slot++)
            for (int column = 0; column < 256; column++)
                ring_model[slot][column] = '0;
        for (int index = 0; index < 512; index++) begin
            sun_model[0][index] = '0;
            sun_model[1][index] = '0;
        end

        // Reset every domain together
        #1ns;
        repeat (10)
            @(posedge clk);
        #2ns;
        rst_n = 1;
        aresetn = 1;
        trst_n = 1;
        repeat (4)
            @(posedge clk);

        // Take the number of ray lanes from ID
        begin
            logic [31:0] id;

            axi_read_ok(A_ID, id);
            lanes = int'(id[7:0]);
            if (id[31:8] !== ID_VALUE[31:8] || !(lanes inside {2, 4})) begin
                fail($sformatf("ID reads 0x%08x, expected 0x%06x with 2 or 4 lanes", id, ID_VALUE[31:8]));
                lanes = 4;
            end
            $display("ID 0x%08x: %0d lanes, sweep bound %0d cycles", id, lanes, sweep_bound());
        end

        run_go = 1;
        wait (run_done);

        drain_outputs();
        $display("[%0t] %0d beats compared, latency %0d cycles, %0d AXI writes", $time, beats_checked, latency_seen, axi_writes);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", errors);
        $finish;
    end

endmodule
