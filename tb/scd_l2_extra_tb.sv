// Discriminator tall terrain and idle marker bench, two-lane derivative
`timescale 1ns / 1ps

module scd_l2_extra_tb;

    // Clocks, resets and test inputs
    logic clk = 0, aclk = 0, tck = 0;
    logic rst_n = 1, aresetn = 1, trst_n = 1;
    logic tms = 1, tdi = 0, scan_en = 0, test_mode = 0;
    logic [35:0] scan_in = '0;
    wire tdo;
    wire [35:0] scan_out;

    // Pixel stream
    logic in_valid = 0, in_sol = 0, in_eol = 0;
    logic [191:0] in_data = '0;
    logic [31:0] in_tag = '0;
    wire out_valid, out_sol, out_eol;
    wire [111:0] out_data;
    wire [31:0] out_tag;

    // Register file
    logic s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_arvalid = 0;
    logic s_axi_bready = 1, s_axi_rready = 1;
    logic [11:0] s_axi_awaddr = '0, s_axi_araddr = '0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    wire s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;

    // Delay of input changes after the edge that the bench waits on, as the included host tasks
    // of the sign-off bench take it
    localparam time EDGE_SKEW = 1ps;

    string test_name = "tall";
    int seed = 1;
    real period_ns = 8.333;
    int errors = 0;

    // Count a failure and print the first ones
    function automatic void fail(input string message);
        errors++;
        if (errors <= 60)
            $display("[%0t] FAIL: %s", $time, message);
    endfunction

    scd dut (.*);

    // Host tasks, scene model and output scoreboard of the sign-off bench
    `include "scd_tb_axi.svh"

    int clk_edges = 0;
    always @(posedge clk) if (clk_edges < 2) clk_edges <= clk_edges + 1;

    `include "scd_tb_scene.svh"

    // Run clk, with aclk rising on every second clk edge in the same step
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0 * 1ns);
            clk = 1;
            aclk = ~aclk;
            #(period_ns / 2.0 * 1ns);
            clk = 0;
        end
    end

    // Stop a run that hangs
    initial begin
        #4ms;
        fail("watchdog: no end within 4 ms");
        $display("BENCH FAIL");
        $finish;
    end

    // Drive one input cycle; the model takes only beats with in_valid
    int idle_starts = 0;

    task automatic drive(input bit valid, input bit sol, input bit eol, input logic [191:0] data, input logic [31:0] tag);
        @(posedge clk);
        in_valid <= #(EDGE_SKEW) valid;
        in_sol <= #(EDGE_SKEW) sol;
        in_eol <= #(EDGE_SKEW) eol;
        in_data <= #(EDGE_SKEW) data;
        in_tag <= #(EDGE_SKEW) tag;
        if (valid)
            model_beat(sol, eol, data, tag);
        else if (sol)
            idle_starts++;
    endtask

    // Leave the input idle, with random line markers where asked
    task automatic idle(input int cycles, input bit markers);
        logic [31:0] noise;

        repeat (cycles) begin
            noise = hash4(int'(cycle), seed, 5, 40);
            drive(0, markers & noise[0], markers & noise[1], {6{noise}}, mix(noise));
        end
    endtask

    // Send one full line; gap_per_mille sets the chance of an idle cycle ahead of a beat, and a
    // marked line also gets an idle cycle with both markers at 1 ahead of a few chosen beats
    int lines_sent = 0;

    task automatic send_line(input int variant, input int gap_per_mille, input bit markers, input bit marked);
        logic [31:0] tag;
        logic [31:0] noise;
        int line;

        line = lines_sent;
        lines_sent++;
        tag = hash4(variant, line, 3, 9 + seed);
        for (int beat = 0; beat < 512; beat++) begin
            noise = hash4(variant, line, beat, 11 + seed);
            if (beat > 0 && int'(noise % 1000) < gap_per_mille)
                idle(1 + int'(noise[20:19]), markers);
            if (marked && (beat inside {1, 2, 300, 511} || beat == 60 + 40 * seed))
                drive(0, 1, 1, {6{noise}}, mix(noise));
            drive(1, beat == 0, beat == 511, pixel_beat(variant, line, beat), tag);
        end
    endtask

    // Build a post of tall terrain, between 16,000 and 50,000 m, so that heights cross the edges
    // of bits 14 and 15
    function automatic logic [63:0] tall_post(input int variant, input int row, input int column);
        logic [63:0] post;
        logic [31:0] noise;

        post = dem_post(variant, row, column);
        noise = hash4(variant, row, column, 21);
        post[15:0] = 16'(16000 + triangle(3 * column + 5 * row + 11 * variant, 41, 21000) + triangle(column + 2 * row, 13, 8500)
                         + int'(noise[11:0]));
        return post;
    endfunction

    // Write every post of the row being filled and mark it complete
    task automatic load_row(input int variant);
        logic [63:0] post;
        int row;

        row = complete_rows;
        axi_write_expect(A_DEM_POS, 32'h0, OKAY, "DEM_POS");
        for (int column = 0; column < 256; column++) begin
            post = tall_post(variant, row, column);
            axi_write_expect(A_DEM_LO, post[31:0], OKAY, "DEM_LO");
            axi_write_expect(A_DEM_HI, post[63:32], OKAY, $sformatf("DEM_HI of row %0d post %0d", row, column));
            ring_model[row % 32][column] = post;
        end
        axi_write_expect(A_DEM_ROW_DONE, 32'h1, OKAY, "DEM_ROW_DONE");
        complete_rows++;
    endtask

    // Load the sun words of table 0, 32 DEM rows, start the scene and wait for ready
    logic [63:0] sun_plan [int];

    task automatic open_scene(input int variant, input int sun_lines);
        logic [63:0] word;
        logic [31:0] status;
        int polls;

        axi_write_expect(A_SUN_ADDR, 32'h0, OKAY, "SUN_ADDR");
        for (int line = 0; line < sun_lines; line++) begin
            word = sun_plan.exists(line) ? sun_plan[line] : sun_word_random(variant, line);
            axi_write_expect(A_SUN_LO, word[31:0], OKAY, "SUN_LO");
            axi_write_expect(A_SUN_HI, word[63:32], OKAY, "SUN_HI");
            sun_model[0][line] = word;
        end
        axi_write_expect(A_SUN_DONE, 32'h0, OKAY, "SUN_DONE");
        sun_loaded[0] = 1;
        repeat (32)
            load_row(variant);
        $display("[%0t] 32 DEM rows and %0d sun words loaded", $time, sun_lines);

        axi_write_expect(A_CTRL, 32'h1, OKAY, "scene start");
        model_scene_start();
        polls = 0;
        do begin
            axi_read_ok(A_STATUS, status);
            polls++;
        end while (!status[0] && polls < 400);
        if (!status[0])
            fail("ready never rose after the scene start");
        ready_model = 1;
        $display("[%0t] scene ready after %0d status reads", $time, polls);
    endtask

    // Load one more row once the sweeps of lines 1 and 9 have started
    task automatic reload_rows(input int variant);
        for (int line = 1; line < 16; line += 8) begin
            while (line_index <= line)
                @(posedge clk);
            repeat (64)
                @(posedge clk);
            load_row(variant);
            $display("[%0t] row %0d loaded during line %0d", $time, complete_rows - 1, line_index - 1);
        end
    endtask

    // Compare ERROR with the model
    task automatic check_errors(input string what);
        logic [31:0] value;

        axi_read_ok(A_ERROR, value);
        if (value[4:0] !== errors_model)
            fail($sformatf("%s: ERROR 0x%02x, expected 0x%02x", what, value[4:0], errors_model));
    endtask

    // Tall terrain and line markers while in_valid is 0
    // Heights cross the edges of bits 14 and 15 in sweeps of both axes, each in both directions,
    // with maxima handed between strips. Idle cycles within and between lines carry random in_sol
    // and in_eol, which the block must not read. Line 8P+7 also gets idle cycles with both markers
    // at 1 ahead of chosen beats, since a line start taken there would begin the next row's
    // corrector fill while the line still reads the copy. Every output beat is compared with
    // the model.
    task automatic run_tall();
        int variant;
        int shadowed;

        variant = 21 + seed;
        sun_plan[0] = sun_word(variant, 0, 0, 0, 0, 40, 17, 900);
        sun_plan[1] = sun_word(variant, 1, 1, 0, 1, 70, 90, 1200);
        sun_plan[9] = sun_word(variant, 9, 0, 1, 1, 100, 3, 600);
        sun_plan[17] = sun_word(variant, 17, 1, 1, 0, 20, 64, 1500);
        open_scene(variant, 40);
        idle(20, 1);
        fork
            for (int line = 0; line < 25; line++) begin
                send_line(variant, 100, 1, line % 8 == 7);
                idle(3, 1);
                if (line % 8 == 7)
                    drive(0, 1, 0, '0, '0);
            end
            reload_rows(variant);
        join
        idle(10, 1);
        idle(1, 0);
        drain_outputs();

        // Require shadow and light in every captured row, so that the comparison judges the sweep
        foreach (shadow_rows[row]) begin
            shadowed = $countones(shadow_rows[row]);
            $display("[%0t] pixel row %0d: %0d of 256 posts shadowed in the model", $time, row, shadowed);
            if (shadowed < 26 || shadowed > 230)
                fail($sformatf("bench: pixel row %0d has %0d shadowed posts, too few or too many to judge", row, shadowed));
        end
        $display("[%0t] %0d idle cycles with in_sol at 1", $time, idle_starts);
        if (idle_starts < 100)
            fail($sformatf("bench: only %0d idle cycles carried in_sol", idle_starts));
        check_errors("tall terrain");
    endtask

    initial begin
        logic [31:0] id;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        $display("scd_l2_extra_tb: test %s seed %0d", test_name, seed);
        foreach (ring_model[slot, column])
            ring_model[slot][column] = '0;

        // Reset every domain together, asserted with a falling edge
        #100ps;
        {rst_n, aresetn, trst_n} = '0;
        repeat (10)
            @(posedge clk);
        #2ns;
        {rst_n, aresetn, trst_n} = '1;
        repeat (4)
            @(posedge clk);

        // Check ID and take the lane count from it
        axi_read_ok(A_ID, id);
        lanes = int'(id[7:0]);
        if (id !== ID_VALUE)
            fail($sformatf("ID reads 0x%08x, expected 0x%08x", id, ID_VALUE));

        if (test_name == "tall")
            run_tall();
        else
            fail($sformatf("no test named %s", test_name));

        $display("[%0t] %0d beats compared, latency %0d cycles", $time, beats_checked, latency_seen);
        if (beats_checked == 0)
            fail("no beat was compared");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", errors);
        $finish;
    end

endmodule
