// Discriminator corner-case bench
`timescale 1ns / 1ps

module scd_repair_tb;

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
    wire s_axi_arready, s_axi_bvalid, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;

    // Write readies at the block's pins, and as the master's flops see them 3 ns later, within
    // the 7.5 ns output budget of the interface's port timing
    localparam time READY_DELAY = 3ns;
    wire pin_awready, pin_wready;
    logic s_axi_awready = 0, s_axi_wready = 0;

    always @(pin_awready) s_axi_awready <= #(READY_DELAY) pin_awready;
    always @(pin_wready) s_axi_wready <= #(READY_DELAY) pin_wready;

    // Delay of input changes after the edge that the bench waits on, as the included host tasks
    // of the sign-off bench take it
    localparam time EDGE_SKEW = 1ps;

    string test_name = "";
    real period_ns = 8.333;
    int errors = 0;
    string first_failure = "";

    // Count a failure and print the first ones
    function automatic void fail(input string message);
        if (errors == 0)
            first_failure = message;
        errors++;
        if (errors <= 60)
            $display("[%0t] FAIL: %s", $time, message);
    endfunction

    scd dut (.*, .s_axi_awready(pin_awready), .s_axi_wready(pin_wready));

    // Host tasks, scene model and TAP tasks of the sign-off bench
    `include "scd_tb_axi.svh"
    `include "scd_tb_tap.svh"

    // Hold the included scoreboard off; this bench compares beats itself, because some of its
    // lines carry values that the specification leaves open
    int clk_edges = 0;

    `include "scd_tb_scene.svh"

    // Run clk, with aclk rising on every second clk edge in the same step
    int clk_low_ps;
    int clk_high_ps;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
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

    // Run tck at 10 MHz, apart from clk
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
        #6ms;
        fail("watchdog: no end within 6 ms");
        $display("BENCH FAIL %s: watchdog, no end within 6 ms", test_name);
        $finish;
    end

    //------------------------------------------------------------------
    // Output scoreboard
    //------------------------------------------------------------------

    // Lines whose output data is compared with the model; every line has its markers, tag and
    // latency checked
    bit data_judged [int];
    string stray_reason = "";
    string data_context = "";
    longint judged_beats = 0;
    longint marked_beats = 0;
    longint stray_beats = 0;
    bit tag_known = 0;
    logic [31:0] tag_line;

    always @(posedge clk) begin
        expected_t item;
        int latency;

        // Check the tag between out_sol beats
        if (tag_known && rst_n && !(out_valid === 1'b1 && out_sol === 1'b1) && out_tag !== tag_line)
            fail($sformatf("out_tag changed to 0x%08x within the line of tag 0x%08x", out_tag, tag_line));

        if (rst_n && out_valid === 1'b1) begin
            if (expected_queue.size() == 0) begin
                stray_beats++;
                fail($sformatf("a beat with out_sol %b out_eol %b left the block with none expected%s", out_sol, out_eol,
                               stray_reason));
            end else begin
                item = expected_queue.pop_front();
                latency = int'(cycle - item.cycle);
                marked_beats++;
                if (latency != 23)
                    fail($sformatf("line %0d beat %0d: latency %0d cycles, the interface gives 23", item.line, item.beat, latency));
                if (out_sol !== item.sol || out_eol !== item.eol)
                    fail($sformatf("line %0d beat %0d: out_sol %b out_eol %b, expected %b %b", item.line, item.beat, out_sol, out_eol,
                                   item.sol, item.eol));

                // Check the tag on each out_sol beat
                if (out_sol === 1'b1) begin
                    if (out_tag !== item.tag)
                        fail($sformatf("line %0d: out_tag 0x%08x on its out_sol beat, expected the line's own tag 0x%08x",
                                       item.line, out_tag, item.tag));
                    tag_line = item.tag;
                    tag_known = 1;
                end

                // Compare the data of judged lines
                if (data_judged.exists(item.line)) begin
                    judged_beats++;
                    if (out_data !== item.data && out_data !== item.alt) begin
                        fail($sformatf("%sline %0d beat %0d: out %h, the model gives %h", data_context, item.line, item.beat,
                                       out_data, item.data));
                        for (int lane = 0; lane < 4; lane++)
                            if (out_data[28 * lane +: 28] !== item.data[28 * lane +: 28] && mismatches_shown < 12) begin
                                mismatches_shown++;
                                $display("    lane %0d: class %h gc %0d nc %0d, the model gives class %h gc %0d nc %0d", lane,
                                         out_data[28 * lane + 24 +: 4], out_data[28 * lane + 12 +: 12], out_data[28 * lane +: 12],
                                         item.data[28 * lane + 24 +: 4], item.data[28 * lane + 12 +: 12], item.data[28 * lane +: 12]);
                            end
                    end
                end
            end
        end
    end

    // Wait for every expected beat to leave
    task automatic drain();
        int waited;

        waited = 0;
        while (expected_queue.size() > 0 && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        repeat (8)
            @(posedge clk);
        if (expected_queue.size() > 0)
            fail($sformatf("%0d expected beats never left, first of line %0d beat %0d", expected_queue.size(),
                           expected_queue[0].line, expected_queue[0].beat));
        expected_queue.delete();
    endtask

    //------------------------------------------------------------------
    // Pixel and register helpers
    //------------------------------------------------------------------

    // Drive one input cycle; the model takes the beat when asked
    task automatic drive(input bit valid, input bit sol, input bit eol, input logic [191:0] data, input logic [31:0] tag,
                         input bit modelled);
        @(posedge clk);
        in_valid <= #(EDGE_SKEW) valid;
        in_sol <= #(EDGE_SKEW) sol;
        in_eol <= #(EDGE_SKEW) eol;
        in_data <= #(EDGE_SKEW) data;
        in_tag <= #(EDGE_SKEW) tag;
        if (valid && modelled)
            model_beat(sol, eol, data, tag);
    endtask

    // Leave the input idle with changing data
    task automatic idle(input int cycles);
        repeat (cycles)
            drive(0, 0, 0, {6{mix(32'(cycle))}}, mix(32'(cycle) + 1), 0);
    endtask

    // Send one line back to back; only the in_sol beat carries the line's tag
    int lines_sent = 0;

    task automatic send_line(input int variant, input int beats);
        logic [31:0] tag;
        int line;

        line = lines_sent;
        lines_sent++;
        tag = hash4(variant, line, 3, 9);
        for (int beat = 0; beat < beats; beat++)
            drive(1, beat == 0, beat == 511, pixel_beat(variant, line, beat), beat == 0 ? tag : mix(tag + 32'(beat)), 1);
    endtask

    // Read STATUS
    task automatic read_status(output logic [31:0] status);
        axi_read_ok(A_STATUS, status);
    endtask

    // Wait until the TAP lowers its MBIST request, reading the MBIST register
    task automatic tap_wait_request(output logic [20:0] status, output int waited, input int timeout_tck);
        waited = 0;
        do begin
            tap_idle(10);
            tap_mbist_status(0, status);
            waited += 37;
        end while (status[20] && waited < timeout_tck);
    endtask

    // Load sun table 0 from line 0 on
    logic [63:0] sun_plan [int];

    task automatic load_sun(input int variant, input int lines);
        logic [63:0] word;

        axi_write_expect(A_SUN_ADDR, 32'h0, OKAY, "SUN_ADDR");
        for (int line = 0; line < lines; line++) begin
            word = sun_plan.exists(line) ? sun_plan[line] : sun_word_random(variant, line);
            axi_write_expect(A_SUN_LO, word[31:0], OKAY, "SUN_LO");
            axi_write_expect(A_SUN_HI, word[63:32], OKAY, "SUN_HI");
            sun_model[0][line] = word;
        end
        axi_write_expect(A_SUN_DONE, 32'h0, OKAY, "SUN_DONE");
        sun_loaded[0] = 1;
    endtask

    // Write every post of the row being filled and mark it complete, making a STATUS check between
    // two posts when one is due
    bit free_check_due = 0;
    bit free_check_done = 0;

    task automatic load_row(input int variant);
        logic [63:0] post;
        int row;

        row = complete_rows;
        axi_write_expect(A_DEM_POS, 32'h0, OKAY, "DEM_POS");
        for (int column = 0; column < 256; column++) begin
            if (free_check_due)
                check_free_rows();
            post = dem_post(variant, row, column);
            axi_write_expect(A_DEM_LO, post[31:0], OKAY, "DEM_LO");
            axi_write_expect(A_DEM_HI, post[63:32], OKAY, $sformatf("DEM_HI of row %0d post %0d", row, column));
            ring_model[row % 32][column] = post;
        end
        axi_write_expect(A_DEM_ROW_DONE, 32'h1, OKAY, "DEM_ROW_DONE");
        complete_rows++;
    endtask

    // Mark rows complete without posts, for runs that judge no output data
    task automatic mark_rows(input int rows);
        repeat (rows) begin
            axi_write_expect(A_DEM_ROW_DONE, 32'h1, OKAY, "DEM_ROW_DONE");
            complete_rows++;
        end
    endtask

    // Start the scene and wait for ready
    task automatic start_scene();
        logic [31:0] status;
        int polls;

        axi_write_expect(A_CTRL, 32'h1, OKAY, "scene start");
        model_scene_start();
        polls = 0;
        do begin
            read_status(status);
            polls++;
        end while (!status[0] && polls < 400);
        if (!status[0])
            fail($sformatf("ready never rose after the scene start (STATUS 0x%08x)", status));
        ready_model = 1;
        $display("[%0t] scene ready after %0d status reads", $time, polls);
    endtask

    // Open a scene on marked rows and sun table 0
    task automatic open_quick_scene(input int variant);
        load_sun(variant, 48);
        mark_rows(31);
        start_scene();
    endtask

    // Hold rst_n low for 8 clk cycles from mid-cycle, and clear the host model as rst_n does
    task automatic pulse_rst_n();
        #2ns;
        rst_n = 0;
        model_clear_scene();
        expected_queue.delete();
        tag_known = 0;
        repeat (8)
            @(posedge clk);
        #2ns;
        rst_n = 1;
    endtask

    //------------------------------------------------------------------
    // Beats after ready and before the first in_sol
    //------------------------------------------------------------------
    // Five beats with no in_sol follow ready in consecutive cycles. The specification drops them
    // and sets LINE_LENGTH (section Behaviour at errors), and the interface lets no dropped beat
    // appear. A normal line then follows and must leave in full.
    task automatic run_pre_sol();
        logic [31:0] value;

        open_quick_scene(3);
        idle(4);
        stray_reason = ": a beat before the first in_sol after ready must be dropped";
        for (int beat = 0; beat < 5; beat++)
            drive(1, 0, 0, pixel_beat(3, 900, beat), hash4(3, 900, beat, 9), 0);
        idle(60);
        $display("[%0t] five beats without in_sol sent, %0d of them left the block", $time, stray_beats);
        axi_read_ok(A_ERROR, value);
        if (value[1] !== 1'b1 || value[0] !== 1'b0)
            fail($sformatf("ERROR 0x%02x after the beats before the first in_sol, expected LINE_LENGTH alone", value[4:0]));
        axi_write_expect(A_ERROR, 32'h1f, OKAY, "ERROR clear");

        // Send a line of 16 beats, which must leave whole
        stray_reason = "";
        send_line(3, 16);
        idle(40);
        drain();
        $display("[%0t] a line of 16 beats left after them: %0d beats in all", $time, marked_beats);
        if (marked_beats != 16)
            fail($sformatf("%0d beats of the line after the stray beats left, expected 16", marked_beats));
    endtask

    //------------------------------------------------------------------
    // Line starts close together
    //------------------------------------------------------------------
    // Every out_sol beat must carry the tag sampled with its own line's in_sol beat (interface,
    // Output beats). Lines 6 cycles apart come first, then eight lines of 1 to 5 beats back to
    // back, eight lines of 4 beats with one idle cycle between them, and 30 lines of one beat,
    // more line starts than the 23-cycle latency holds.
    task automatic run_tag_burst();
        int lengths [8] = '{3, 1, 5, 2, 4, 3, 1, 5};

        open_quick_scene(5);
        idle(4);
        for (int line = 0; line < 8; line++)
            send_line(5, 6);
        idle(40);
        $display("[%0t] 8 lines 6 cycles apart: %0d beats left", $time, marked_beats);
        for (int line = 0; line < 8; line++)
            send_line(5, lengths[line]);
        idle(40);
        $display("[%0t] 8 lines of 1 to 5 beats back to back: %0d beats left", $time, marked_beats);
        for (int line = 0; line < 8; line++) begin
            send_line(5, 4);
            idle(1);
        end
        idle(40);
        $display("[%0t] 8 lines of 4 beats one idle cycle apart: %0d beats left", $time, marked_beats);

        // Fill the whole pipeline with line starts
        for (int line = 0; line < 30; line++)
            send_line(5, 1);
        idle(40);
        drain();
        $display("[%0t] 30 lines of 1 beat back to back: %0d beats left, %0d lines", $time, marked_beats, lines_sent);
        if (marked_beats != 8 * 6 + 24 + 8 * 4 + 30)
            fail($sformatf("%0d beats left the block, expected %0d", marked_beats, 8 * 6 + 24 + 8 * 4 + 30));
    endtask

    //------------------------------------------------------------------
    // A row sweep that meets a running hold
    //------------------------------------------------------------------
    // Full lines, except that the lines of pixel row 2 have 6 to 9 beats. Line 17's sun word is
    // across track, so line 25 starts while that sweep's hold still runs, and the sweep of pixel
    // row 3 must wait for it and then run with line 25's word (specification, Shadow capture and
    // schedule). Pixel row 4, the second to start after the short lines, is compared with the
    // model, and so are rows 0 and 1. Line 25's word is along track from window position 0
    // upwards, so its captured row does not depend on DEM row 34, which the host is still writing
    // when that sweep starts. The host writes each DEM row as soon as STATUS shows a free row.
    bit loading_stop = 0;

    // Check the free DEM rows against the window base of the sweeps started so far
    // The host's own thread makes the read, between two writes, since a read from another thread
    // would wait behind the whole row.
    task automatic check_free_rows();
        logic [31:0] status;
        int expected;

        free_check_due = 0;
        free_check_done = 1;
        read_status(status);
        expected = 32 - (complete_rows - base_row);
        $display("[%0t] line %0d: STATUS 0x%08x, %0d free DEM rows, %0d with Dbase %0d and %0d rows written", $time,
                 line_index - 1, status, status[13:8], expected, base_row, complete_rows);
        if (int'(status[13:8]) != expected)
            fail($sformatf("sweep that met a running hold: %0d free DEM rows at line %0d, expected %0d from Dbase %0d and %0d rows written, so the sweep of pixel row 3 has not moved the window",
                           status[13:8], line_index - 1, expected, base_row, complete_rows));
    endtask

    task automatic host_rows(input int variant);
        logic [31:0] status;

        while (!loading_stop) begin
            if (free_check_due)
                check_free_rows();
            read_status(status);
            if (status[13:8] > 0 && !loading_stop) begin
                $display("[%0t] line %0d: STATUS 0x%08x, loading DEM row %0d", $time, line_index - 1, status, complete_rows);
                load_row(variant);
            end else
                repeat (20)
                    @(posedge clk);
        end
    endtask

    task automatic run_sweep_wait();
        int variant;
        int shadowed;

        variant = 7;
        sun_plan[0] = sun_word(variant, 0, 0, 1, 0, 40, 17, 300);
        sun_plan[1] = sun_word(variant, 1, 1, 0, 1, 70, 90, 200);
        sun_plan[9] = sun_word(variant, 9, 0, 1, 1, 50, 3, 250);
        sun_plan[17] = sun_word(variant, 17, 1, 1, 0, 30, 64, 200);
        sun_plan[25] = sun_word(variant, 25, 0, 0, 1, 60, 30, 150);
        sun_plan[33] = sun_word(variant, 33, 1, 0, 0, 20, 5, 200);
        load_sun(variant, 48);
        repeat (32)
            load_row(variant);
        $display("[%0t] 32 DEM rows and 48 sun words loaded", $time);
        start_scene();
        for (int line = 0; line < 16; line++)
            data_judged[line] = 1;
        for (int line = 32; line < 40; line++)
            data_judged[line] = 1;
        idle(4);

        fork
            begin
                for (int line = 0; line < 40; line++) begin
                    if (line == 16)
                        $display("[%0t] lines 16 to 23 short", $time);
                    if (line == 32)
                        data_context = "pixel row 4 after a sweep that met a running hold: ";
                    if (line == 31)
                        free_check_due = 1;
                    send_line(variant, line / 8 == 2 ? 6 + line % 4 : 512);
                end
                idle(40);
                drain();
                loading_stop = 1;
            end
            host_rows(variant);
        join

        // Require shadow and light in the judged row, so that the comparison judges the sweep
        shadowed = $countones(shadow_rows[4]);
        $display("[%0t] pixel row 4: %0d of 256 posts shadowed in the model, %0d beats compared", $time, shadowed, judged_beats);
        if (shadowed < 20 || shadowed > 236)
            fail($sformatf("bench: pixel row 4 has %0d shadowed posts, too few or too many to judge", shadowed));
        if (!free_check_done)
            fail("bench: the free DEM rows were never read at line 31");
        if (judged_beats != 24 * 512)
            fail($sformatf("%0d beats compared, expected %0d", judged_beats, 24 * 512));
    endtask

    //------------------------------------------------------------------
    // A refused memory test request
    //------------------------------------------------------------------
    // The interface keeps STATUS bits 4 and 5 and MBIST_FAIL through a refused request. The
    // request comes through the TAP while a scene runs, first from power-up, where no test has
    // run, and again after a complete test.
    task automatic refused_request(input string what);
        logic [31:0] before_status;
        logic [31:0] after_status;
        logic [31:0] before_fail;
        logic [31:0] after_fail;
        logic [20:0] tap_status;
        int waited;

        read_status(before_status);
        axi_read_ok(A_MBIST_FAIL, before_fail);
        tap_mbist_status(1, tap_status);
        tap_wait_request(tap_status, waited, 3000);
        $display("[%0t] %s: MBIST register 0x%06x after the request", $time, what, tap_status);
        if (tap_status[19] !== 1'b1)
            fail($sformatf("%s: the TAP reports 0x%06x, expected a refusal while a scene runs", what, tap_status));
        read_status(after_status);
        axi_read_ok(A_MBIST_FAIL, after_fail);
        $display("[%0t] %s: STATUS 0x%08x before and 0x%08x after, MBIST_FAIL 0x%05x and 0x%05x", $time, what, before_status,
                 after_status, before_fail, after_fail);
        if (after_status[5:3] !== {before_status[5:4], 1'b0} || after_fail !== before_fail)
            fail($sformatf("%s: a refused MBIST request changed STATUS bits [5:3] from %b to %b and MBIST_FAIL from 0x%05x to 0x%05x",
                           what, before_status[5:3], after_status[5:3], before_fail, after_fail));
    endtask

    task automatic run_refused_status();
        logic [20:0] tap_status;
        logic [31:0] status;
        int polls;

        tap_reset();
        tap_instruction(IR_MBIST);
        read_status(status);
        if (status[5:3] !== 3'b000)
            fail($sformatf("STATUS 0x%08x at power-up shows a memory test", status));

        // Refuse a request with no test run before
        open_quick_scene(9);
        refused_request("no test before");

        // Run a complete test after the scene
        axi_write_expect(A_CTRL, 32'h2, OKAY, "scene end");
        model_clear_scene();
        tap_mbist_request(tap_status, 4000);
        $display("[%0t] complete test: MBIST register 0x%06x", $time, tap_status);
        if (tap_status[20:18] !== 3'b001 || tap_status[17:0] !== '0)
            fail($sformatf("complete test: the TAP reports 0x%06x, expected done with no fault", tap_status));
        polls = 0;
        do begin
            read_status(status);
            polls++;
        end while (status[3] && polls < 100);
        if (status[5:3] !== 3'b010)
            fail($sformatf("STATUS 0x%08x after a complete test, expected done without fail", status));

        // Refuse a request after it
        open_quick_scene(10);
        refused_request("after a complete test");
    endtask

    //------------------------------------------------------------------
    // rst_n next to the aclk edge that takes a write
    //------------------------------------------------------------------
    // A write to THR_NIR is presented just after an aclk edge, and rst_n falls 6, 4, 2 or 1 ns
    // before the next edge, for 8 clk cycles. The master's flops see the write readies 3 ns after
    // the pins. The master and the block must agree at every edge (checked below), and the write
    // must be answered, with SLVERR if it reached the clk side in reset, or wait and then be
    // answered. A write with no response in 300 aclk cycles means that the channel hangs, and
    // aresetn then clears it for the next case.
    string write_case = "";

    always @(posedge aclk) begin
        if (aresetn && s_axi_awvalid === 1'b1 && pin_awready !== s_axi_awready)
            fail($sformatf("write channel: %sat an aclk edge the master saw s_axi_awready %b and the block's pin %b (rst_n %b)",
                           write_case, s_axi_awready, pin_awready, rst_n));
        if (aresetn && s_axi_wvalid === 1'b1 && pin_wready !== s_axi_wready)
            fail($sformatf("write channel: %sat an aclk edge the master saw s_axi_wready %b and the block's pin %b (rst_n %b)",
                           write_case, s_axi_wready, pin_wready, rst_n));
    end

    task automatic reset_write(input int lead_ns);
        logic [31:0] previous;
        logic [31:0] readback;
        logic [11:0] value;
        logic [1:0] resp;
        bit aw_done;
        bit w_done;
        bit answered;
        int aw_edge;
        int w_edge;
        int b_edge;
        int edges;

        axi_read_ok(A_THR_NIR, previous);
        value = 12'h100 + 12'(lead_ns);
        write_case = $sformatf("rst_n %0d ns before the edge, ", lead_ns);
        while (axi_busy)
            @(posedge aclk);
        axi_busy = 1;

        // Present AW and W together just after an edge
        @(posedge aclk);
        s_axi_awvalid <= #(EDGE_SKEW) 1;
        s_axi_awaddr <= #(EDGE_SKEW) A_THR_NIR;
        s_axi_wvalid <= #(EDGE_SKEW) 1;
        s_axi_wdata <= #(EDGE_SKEW) 32'(value);
        s_axi_wstrb <= #(EDGE_SKEW) 4'hF;
        aw_done = 0;
        w_done = 0;
        answered = 0;
        aw_edge = -1;
        w_edge = -1;
        b_edge = -1;
        edges = 0;
        resp = ABORTED;

        fork
            // Lower rst_n lead_ns before the next edge, for 8 clk cycles
            begin
                #(2 * (clk_low_ps + clk_high_ps) * 1ps - lead_ns * 1ns);
                rst_n = 0;
                repeat (8)
                    @(posedge clk);
                #2ns;
                rst_n = 1;
            end

            // Hand over AW and W and wait for the response
            begin
                while (!answered && edges < 300) begin
                    @(posedge aclk);
                    edges++;
                    if (s_axi_bvalid === 1'b1 && aw_done && w_done) begin
                        resp = s_axi_bresp;
                        answered = 1;
                        b_edge = edges;
                    end
                    if (!aw_done && s_axi_awvalid && s_axi_awready) begin
                        aw_done = 1;
                        aw_edge = edges;
                        s_axi_awvalid <= #(EDGE_SKEW) 0;
                    end
                    if (!w_done && s_axi_wvalid && s_axi_wready) begin
                        w_done = 1;
                        w_edge = edges;
                        s_axi_wvalid <= #(EDGE_SKEW) 0;
                    end
                end
            end
        join
        axi_idle();
        axi_release();
        axi_busy = 0;
        write_case = "";

        // Judge the response and the register
        if (!answered) begin
            fail($sformatf("write channel hangs: rst_n fell %0d ns before the aclk edge, the master handed over AW at edge %0d and W at edge %0d, and no B response came in 300 aclk cycles",
                           lead_ns, aw_edge, w_edge));
            aresetn = 0;
            repeat (6)
                @(posedge aclk);
            #3ns;
            aresetn = 1;
            repeat (4)
                @(posedge aclk);
            previous = 32'(THRESH_RESET[23:12]);
            $display("[%0t] aresetn cleared the channel", $time);
        end else begin
            axi_read_ok(A_THR_NIR, readback);
            $display("[%0t] rst_n %0d ns before the edge: AW at edge %0d, W at edge %0d, B at edge %0d with response %0d, THR_NIR 0x%03x",
                     $time, lead_ns, aw_edge, w_edge, b_edge, resp, readback[11:0]);
            if (resp === OKAY && readback[11:0] !== value)
                fail($sformatf("write channel: rst_n %0d ns before the edge, the write was answered OKAY but THR_NIR reads 0x%03x, expected 0x%03x",
                               lead_ns, readback[11:0], value));
            else if (resp === SLVERR && readback[11:0] !== previous[11:0])
                fail($sformatf("write channel: rst_n %0d ns before the edge, the write was answered SLVERR but THR_NIR changed to 0x%03x",
                               lead_ns, readback[11:0]));
            else if (resp !== OKAY && resp !== SLVERR)
                fail($sformatf("write channel: rst_n %0d ns before the edge, response %0d", lead_ns, resp));
        end
    endtask

    task automatic run_axi_reset();
        int leads [4] = '{6, 4, 2, 1};

        foreach (leads[i]) begin
            repeat (10)
                @(posedge aclk);
            reset_write(leads[i]);
        end
    endtask

    //------------------------------------------------------------------
    // rst_n just after a refused test request
    //------------------------------------------------------------------
    // A scene runs and an Update-DR raises the MBIST request, which the clk side refuses. rst_n
    // falls 13 to 35 clk cycles after the Update-DR edge, for 8 clk cycles. The TAP may report the
    // refusal, or keep its request and report the test that rst_n lets run, but a completed test
    // in the MBIST register must be one that STATUS shows ended, with MBIST_FAIL equal to its
    // fail bits (interface, Test access port).
    task automatic tap_reset_case(input int delay);
        logic [20:0] tap_status;
        logic [31:0] status;
        logic [31:0] fail_bits;
        int waited;

        open_quick_scene(20 + delay);
        tap_mbist_status(0, tap_status);
        if (tap_status[20] !== 1'b0)
            fail($sformatf("delay %0d: the MBIST request is still raised before the case (0x%06x)", delay, tap_status));

        // Raise the request, then rst_n after the delay
        tap_mbist_status(1, tap_status);
        repeat (delay)
            @(posedge clk);
        pulse_rst_n();

        // Wait for the TAP to lower its request
        tap_wait_request(tap_status, waited, 3000);
        read_status(status);
        axi_read_ok(A_MBIST_FAIL, fail_bits);
        $display("[%0t] delay %0d: MBIST register 0x%06x, STATUS 0x%08x, MBIST_FAIL 0x%05x", $time, delay, tap_status, status,
                 fail_bits[17:0]);

        // Judge the report against STATUS
        if (tap_status[20])
            fail($sformatf("delay %0d: the TAP request is still raised after %0d tck cycles", delay, waited));
        else if (tap_status[18] !== 1'b1)
            fail($sformatf("delay %0d: the TAP lowered its request without a copied done (0x%06x)", delay, tap_status));
        else if (!tap_status[19]) begin
            if (status[3])
                fail($sformatf("delay %0d: the TAP reports a completed test (MBIST register 0x%06x) while STATUS 0x%08x shows the test still running",
                               delay, tap_status, status));
            else if (!status[4])
                fail($sformatf("delay %0d: the TAP reports a completed test (MBIST register 0x%06x) that did not run: STATUS 0x%08x shows no test ended",
                               delay, tap_status, status));
            else if (fail_bits[17:0] !== tap_status[17:0])
                fail($sformatf("delay %0d: the TAP reports fail bits 0x%05x of a completed test, MBIST_FAIL reads 0x%05x", delay,
                               tap_status[17:0], fail_bits[17:0]));
        end

        // Let a test that runs end before the next case
        waited = 0;
        while (status[3] && waited < 200) begin
            repeat (50)
                @(posedge clk);
            read_status(status);
            waited++;
        end
        if (status[3])
            fail($sformatf("delay %0d: STATUS 0x%08x still shows a test running", delay, status));
    endtask

    task automatic run_tap_reset();
        tap_reset();
        tap_instruction(IR_MBIST);
        for (int delay = 13; delay <= 35; delay++)
            tap_reset_case(delay);
    endtask

    //------------------------------------------------------------------
    // Free DEM rows while a sweep holds the banks
    //------------------------------------------------------------------
    // The host counts W from the marks answered OKAY and takes Dbase from the row sweeps that its
    // lines start (specification, Shadow capture and schedule). STATUS must show 32 - (W - Dbase)
    // free rows before every DEM_HI and mark and after every mark, and each DEM_HI and mark must
    // be refused exactly when the read just before it shows no free row. Rows 31 and 32 are
    // written about 140 cycles into the sweep of pixel row 0, while the loader waits for the
    // banks, so their marks are still queued when STATUS is read. A bare DEM_HI and a mark then
    // meet the full ring. Line 9 moves the window on by one row, and row 33 fills it in the same
    // way.
    int rows_written = 0;
    int window_base = 0;
    longint hold_end = 0;
    bit more_lines = 0;

    // Read STATUS and hold its free DEM rows to W and Dbase
    task automatic read_free_rows(input string when, input bit show, output int free_rows, output logic [31:0] status);
        int expected;

        read_status(status);
        free_rows = int'(status[13:8]);
        expected = 32 - (rows_written - window_base);
        if (show)
            $display("[%0t] %s: STATUS 0x%08x, %0d free DEM rows, %0d from W %0d and Dbase %0d", $time, when, status,
                     free_rows, expected, rows_written, window_base);
        if (free_rows != expected)
            fail($sformatf("%s: STATUS 0x%08x shows %0d free DEM rows, expected 32 - (W - Dbase) = %0d with W %0d and Dbase %0d",
                           when, status, free_rows, expected, rows_written, window_base));
    endtask

    // Name a write response
    function automatic string response_name(input logic [1:0] resp);
        if (resp === OKAY)
            return "OKAY";
        if (resp === SLVERR)
            return "SLVERR";
        return $sformatf("%b", resp);
    endfunction

    // Write DEM_HI or DEM_ROW_DONE and judge the response by the STATUS read just before
    task automatic dem_write(input logic [11:0] addr, input logic [31:0] data, input string what, input bit show,
                             output logic [1:0] resp);
        logic [31:0] status;
        int free_rows;

        read_free_rows($sformatf("before %s", what), show, free_rows, status);
        axi_write(addr, data, resp);
        if (show)
            $display("[%0t] %s answered %s", $time, what, response_name(resp));
        if (resp !== (free_rows == 0 ? SLVERR : OKAY))
            fail($sformatf("%s answered %s while STATUS showed %0d free DEM rows just before", what, response_name(resp),
                           free_rows));
    endtask

    // Write post 0 of the row being filled
    task automatic try_post(input int variant, input bit show);
        logic [63:0] post;
        logic [1:0] resp;
        int row;

        row = rows_written;
        post = dem_post(variant, row, 0);
        axi_write_expect(A_DEM_POS, 32'h0, OKAY, "DEM_POS");
        axi_write_expect(A_DEM_LO, post[31:0], OKAY, "DEM_LO");
        dem_write(A_DEM_HI, post[63:32], $sformatf("DEM_HI of row %0d", row), show, resp);
        if (resp === OKAY)
            ring_model[row % 32][0] = post;
    endtask

    // Mark the row being filled complete and read STATUS after it
    task automatic try_mark(input bit show, output bit busy);
        logic [31:0] status;
        logic [1:0] resp;
        int free_rows;
        int row;

        row = rows_written;
        dem_write(A_DEM_ROW_DONE, 32'h1, $sformatf("DEM_ROW_DONE of row %0d", row), show, resp);
        if (resp === OKAY) begin
            rows_written++;
            complete_rows++;
        end
        read_free_rows($sformatf("after DEM_ROW_DONE of row %0d", row), show, free_rows, status);
        busy = status[2];
    endtask

    // Send a full line, moving the window as a row sweep does
    // A line that could meet a running hold fails the run, because its sweep would wait and move
    // Dbase later than the bench assumes.
    task automatic send_window_line(input int variant);
        if (lines_sent % 8 == 1) begin
            if (cycle < hold_end)
                fail($sformatf("bench: line %0d starts before cycle %0d, while a sweep hold may still run", lines_sent,
                               hold_end));
            window_base = lines_sent / 8 + 1;
            hold_end = cycle + 1 + SWEEP_LATENCY + sweep_bound() + 8;
        end
        send_line(variant, 512);
    endtask

    // Fill one row while a row sweep holds the banks, starting 140 cycles after the line's start
    task automatic fill_in_sweep(input int variant, input int line);
        bit busy;

        wait (lines_sent == line + 1);
        repeat (140)
            @(posedge clk);
        $display("[%0t] row %0d, 140 cycles after line %0d started the sweep with Dbase %0d", $time, rows_written, line,
                 window_base);
        try_post(variant, 1);
        try_mark(1, busy);
        if (!busy)
            fail($sformatf("bench: STATUS showed no sweep busy after the mark of row %0d, so no queued mark was judged",
                           rows_written - 1));
    endtask

    task automatic run_dem_free();
        logic [31:0] status;
        logic [31:0] position;
        logic [1:0] resp;
        int variant;
        int polls;
        bit busy;

        variant = 12;
        sun_plan[1] = sun_word(variant, 1, 1, 0, 0, 40, 10, 200);
        sun_plan[9] = sun_word(variant, 9, 1, 1, 0, 60, 20, 200);
        load_sun(variant, 16);

        // Mark rows 0 to 30 before the scene
        for (int row = 0; row < 31; row++)
            try_mark(0, busy);
        $display("[%0t] rows 0 to 30 marked, W %0d", $time, rows_written);
        start_scene();

        // Wait for the priming hold to end, so that line 1 starts its sweep at once
        polls = 0;
        do begin
            read_status(status);
            polls++;
        end while (status[2] && polls < 200);
        if (status[2])
            fail($sformatf("bench: STATUS 0x%08x still shows the priming sweep busy after %0d reads", status, polls));
        idle(4);

        fork
            begin
                send_window_line(variant);
                send_window_line(variant);
                while (!more_lines)
                    idle(1);
                repeat (8)
                    send_window_line(variant);
                idle(40);
                drain();
            end
            begin
                // Fill rows 31 and 32, then meet the full ring
                fill_in_sweep(variant, 1);
                try_post(variant, 1);
                try_mark(1, busy);
                dem_write(A_DEM_HI, 32'h0, "a DEM_HI with the ring full", 1, resp);
                axi_read_ok(A_DEM_POS, position);
                if (position[7:0] !== 8'd1)
                    fail($sformatf("DEM_POS reads %0d after a refused DEM_HI, expected 1", position[7:0]));
                try_mark(1, busy);
                more_lines = 1;

                // Fill row 33 in the sweep of pixel row 1, then meet the full ring again
                fill_in_sweep(variant, 9);
                dem_write(A_DEM_HI, 32'h0, "a DEM_HI with the ring full", 1, resp);
            end
        join
        $display("[%0t] %0d lines sent, W %0d, Dbase %0d", $time, lines_sent, rows_written, window_base);
        if (lines_sent != 10 || rows_written != 34)
            fail($sformatf("bench: %0d lines and %0d rows at the end, expected 10 and 34", lines_sent, rows_written));
    endtask

    //------------------------------------------------------------------
    // Run
    //------------------------------------------------------------------
    initial begin
        logic [31:0] id;

        void'($value$plusargs("test=%s", test_name));
        $display("scd_repair_tb: test %s", test_name);
        foreach (ring_model[slot, column])
            ring_model[slot][column] = '0;
        foreach (sun_model[table_index, index])
            sun_model[table_index][index] = '0;

        // Leave STATUS to each run's own checks
        mbist_unknown = 1;
        status_unsure_until = 64'h7fff_ffff_ffff_ffff;

        // Reset every domain together, asserted with a falling edge
        #100ps;
        {rst_n, aresetn, trst_n} = '0;
        repeat (10)
            @(posedge clk);
        #2ns;
        {rst_n, aresetn, trst_n} = '1;
        repeat (4)
            @(posedge clk);

        // Take the lane count from ID
        axi_read_ok(A_ID, id);
        lanes = int'(id[7:0]);
        $display("ID 0x%08x: %0d lanes", id, lanes);
        if (id[31:16] !== 16'h5CD0 || !(lanes inside {2, 4})) begin
            fail($sformatf("ID reads 0x%08x, expected 0x5CD0 with 2 or 4 lanes", id));
            lanes = 4;
        end

        case (test_name)
            "pre_sol": run_pre_sol();
            "tag_burst": run_tag_burst();
            "sweep_wait": run_sweep_wait();
            "refused_status": run_refused_status();
            "axi_reset": run_axi_reset();
            "tap_reset": run_tap_reset();
            "dem_free": run_dem_free();
            default: fail($sformatf("no test named %s", test_name));
        endcase

        $display("[%0t] %0d beats left the block as expected, %0d of them compared with the model", $time, marked_beats,
                 judged_beats);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures, first: %s", test_name, errors, first_failure);
        $finish;
    end

endmodule
