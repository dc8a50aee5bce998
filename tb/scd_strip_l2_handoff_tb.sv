// Strip hand-off and memory test bench, two-lane derivative
`timescale 1ns / 1ps
`include "scd_lanes.vh"

module scd_strip_l2_handoff_tb;

    localparam int LANES = `SCD_LANES;

    // Ports of the strip, by their own names
    logic clk = 0, rst_n = 0;
    logic [1:0] strip_id = 2'd0;
    logic px_valid = 0, px_sol = 0, px_eol = 0, px_row = 0;
    logic [47:0] px_data = '0, cfg_thresh = '0;
    logic [35:0] sun_vec = '0;
    logic sun_start = 0;
    logic [27:0] sun_sweep = '0;
    logic [4:0] sun_base = '0, dem_slot = '0;
    logic dem_valid = 0;
    logic [5:0] dem_col = '0;
    logic [63:0] dem_data = '0;
    logic bist_en = 0, bist_we = 0, bist_re = 0, bist_data = 0;
    logic bist_check = 0, bist_expect = 0, bist_clear = 0;
    logic [8:0] bist_addr = '0;
    logic [16*LANES-1:0] hn_max_in = '0, hs_max_in = '0;
    logic [LANES-1:0] hn_valid_in = '0, hs_valid_in = '0;
    logic scan_en = 0;
    logic [7:0] scan_in = '0;
    wire cl_valid, cl_sol, cl_eol, dem_ready;
    wire [27:0] cl_data;
    wire [3:0] bist_fail;
    wire [16*LANES-1:0] hn_max_out, hs_max_out;
    wire [LANES-1:0] hn_valid_out, hs_valid_out;
    wire [7:0] scan_out;

    // Inputs change 1 ps after the edge that the bench waits on
    localparam realtime EDGE_SKEW = 1ps;

    // Across-track sweep hold H of the interface document, section Strip timing
    localparam int HOLD = 2048 / LANES + 3 * 66 + LANES + 8;

    string test_name = "handoff";
    int seed = 1;
    real period_ns = 8.333;
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("[%0t] FAIL: %s", $time, message);
    endfunction

    scd_strip dut (.*);

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0 * 1ns);
            clk = ~clk;
        end
    end

    initial begin
        #2ms;
        fail("watchdog: no end within 2 ms");
        $display("BENCH FAIL");
        $finish;
    end

    // Count cycles at the strip's ports
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Mix small integers into a hash
    function automatic logic [31:0] hash(input int a, input int b, input int c);
        logic [31:0] x;

        x = 32'(a) * 32'h9e37_79b9 ^ 32'(b) * 32'h85eb_ca6b ^ 32'(c) * 32'hc2b2_ae35 ^ 32'(seed);
        x = x ^ (x >> 15);
        x = x * 32'h2c1b_3c6d;
        x = x ^ (x >> 12);
        return x;
    endfunction

    //------------------------------------------------------------------
    // Hand-off schedule
    //------------------------------------------------------------------

    // Heights of the strip's own ring, by slot and local column
    int unsigned height [0:31][0:63];

    // Write every post of the ring through the loader port
    task automatic load_ring();
        logic [31:0] noise;
        int slot;
        int column;

        for (int post = 0; post < 2048; post++) begin
            slot = post / 64;
            column = post % 64;
            noise = hash(slot, column, 7);
            height[slot][column] = noise[31:30] == 0 ? 3000 + int'(noise[11:0]) : int'(noise[10:0]);
            @(posedge clk);
            dem_valid <= #(EDGE_SKEW) 1;
            dem_slot <= #(EDGE_SKEW) 5'(slot);
            dem_col <= #(EDGE_SKEW) 6'(column);
            dem_data <= #(EDGE_SKEW) {noise, 16'(noise >> 16), 16'(height[slot][column])};
            do
                @(posedge clk);
            while (dem_ready !== 1'b1);
            dem_valid <= #(EDGE_SKEW) 0;
        end
        $display("[%0t] 2048 posts written to the ring", $time);
    endtask

    // Give the minor offset q(n)
    function automatic int minor_offset(input int frac0, input int slope, input int n);
        return (frac0 + n * slope) / 128;
    endfunction

    // Sends of one sweep from the ray schedule of the specification (section Horizon sweep):
    // lane, cycle of the lane's run and the maximum sent
    int expect_lane [$];
    int expect_step [$];
    int unsigned expect_max [$];

    // List the sends of the upwind end strip, whose rays all start with no horizon
    function automatic void schedule(input bit axis, input bit major_dec, input bit minor_dec, input int slope, input int frac0,
                                     input int drop, input int base);
        int unsigned maximum;
        int position;
        int column;
        int lane;
        int group;

        expect_lane.delete();
        expect_step.delete();
        expect_max.delete();

        // Along track: ray c0 by lane c0 mod LANES of group c0 / LANES, sending before the step
        // whose column wraps
        if (!axis) begin
            for (int c0 = 0; c0 < 64; c0++) begin
                maximum = 0;
                lane = c0 % LANES;
                group = c0 / LANES;
                for (int s = 0; s < 32; s++) begin
                    position = major_dec ? 31 - s : (31 + s) % 32;
                    column = minor_dec ? c0 - minor_offset(frac0, slope, s) : c0 + minor_offset(frac0, slope, s);
                    if (column < 0 || column > 63) begin
                        expect_lane.push_back(lane);
                        expect_step.push_back(32 * group + s);
                        expect_max.push_back(maximum);
                        break;
                    end
                    if (position == 31)
                        maximum = 0;
                    else
                        void'(scd_model_pkg::step(maximum, height[(base + position) % 32][column], drop));
                end
            end
        end

        // Across track: ray j by lane j mod LANES, which starts LANES - 1 cycles apart and runs its
        // rays in order, sending after step 63
        else begin
            for (int ray = 0; ray < 32; ray++) begin
                maximum = 0;
                lane = ray % LANES;
                group = ray / LANES;
                for (int s = 0; s < 64; s++) begin
                    column = major_dec ? 63 - s : s;
                    position = minor_dec ? ray - minor_offset(frac0, slope, s) : ray + minor_offset(frac0, slope, s);
                    position = (position % 32 + 32) % 32;
                    if (position == 31)
                        maximum = 0;
                    else
                        void'(scd_model_pkg::step(maximum, height[(base + position) % 32][column], drop));
                end
                expect_lane.push_back(lane);
                expect_step.push_back(lane + 64 * group + 64);
                expect_max.push_back(maximum);
            end
        end
    endfunction

    // Record the hand-off outputs while a sweep runs
    longint pulse_cycle [$];
    int pulse_lane [$];
    bit pulse_south [$];
    int unsigned pulse_max [$];
    bit recording = 0;

    always @(posedge clk) begin
        if (recording) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (hn_valid_out[lane] !== 1'b0 && hn_valid_out[lane] !== 1'b1 || hs_valid_out[lane] !== 1'b0 && hs_valid_out[lane] !== 1'b1)
                    fail($sformatf("lane %0d hand-off valid unknown", lane));
                else if (hn_valid_out[lane] && hs_valid_out[lane])
                    fail($sformatf("lane %0d sends north and south in one cycle", lane));
                else if (hn_valid_out[lane] || hs_valid_out[lane]) begin
                    pulse_cycle.push_back(cycle);
                    pulse_lane.push_back(lane);
                    pulse_south.push_back(hs_valid_out[lane]);
                    pulse_max.push_back(hs_max_out[16 * lane +: 16]);
                    if (hn_max_out[16 * lane +: 16] !== hs_max_out[16 * lane +: 16])
                        fail($sformatf("lane %0d sends 0x%04x north and 0x%04x south", lane, hn_max_out[16 * lane +: 16],
                                       hs_max_out[16 * lane +: 16]));
                end
            end
        end
    end

    longint pipeline_delay = -1;

    // Run one sweep from the upwind end strip and compare its sends with the schedule
    // The schedule fixes the sends relative to each other, and the first send gives the strip's
    // pipeline delay. Every send must come before the sweep is done, at cycle H + 1.
    task automatic sweep(input bit axis, input bit major_dec, input bit minor_dec, input int slope, input int frac0, input int drop);
        longint start;
        longint offset;
        int first;
        int base;
        bit south;
        int found;
        int raised;
        bit matched [$];

        base = (seed * 7 + slope) % 32;
        south = axis ? !major_dec : !minor_dec;
        schedule(axis, major_dec, minor_dec, slope, frac0, drop, base);
        pulse_cycle.delete();
        pulse_lane.delete();
        pulse_south.delete();
        pulse_max.delete();

        // Count from the cycle in which sun_start is at the port
        @(posedge clk);
        start = cycle + 1;
        recording = 1;
        sun_sweep <= #(EDGE_SKEW) {11'(drop), 7'(frac0), 7'(slope), minor_dec, major_dec, axis};
        sun_base <= #(EDGE_SKEW) 5'(base);
        sun_start <= #(EDGE_SKEW) 1;
        @(posedge clk);
        sun_start <= #(EDGE_SKEW) 0;
        repeat (HOLD + 8)
            @(posedge clk);
        recording = 0;

        raised = 0;
        foreach (expect_max[i])
            if (expect_max[i] != 0)
                raised++;
        $display("[%0t] sweep axis %0d major_dec %0d minor_dec %0d slope %0d frac0 %0d, strip %0d: %0d sends, %0d expected, %0d of them above 0",
                 $time, axis, major_dec, minor_dec, slope, frac0, strip_id, pulse_cycle.size(), expect_step.size(), raised);
        if (expect_step.size() < 8 || raised < expect_step.size() / 2)
            fail("bench: the sweep has too few sends with a horizon to judge");
        if (pulse_cycle.size() == 0) begin
            fail("no hand-off in the sweep");
            return;
        end
        first = expect_step[0];
        foreach (expect_step[i])
            if (expect_step[i] < first)
                first = expect_step[i];
        offset = pulse_cycle[0] - start - first;
        $display("[%0t] sends from cycle %0d to %0d after sun_start, pipeline delay %0d cycles", $time, pulse_cycle[0] - start,
                 pulse_cycle[$] - start, offset);
        if (offset < 0)
            fail($sformatf("first hand-off %0d cycles after sun_start, ahead of the schedule", pulse_cycle[0] - start));

        // Hold the delay of every sweep to the first one's, since the upwind end strip starts its
        // lanes with no skew on both axes
        if (pipeline_delay < 0)
            pipeline_delay = offset;
        else if (offset != pipeline_delay)
            fail($sformatf("sends %0d cycles behind the schedule, where the first sweep's were %0d", offset, pipeline_delay));

        // Match every send to one exit of the schedule, with its maximum
        foreach (expect_step[i])
            matched.push_back(0);
        foreach (pulse_cycle[p]) begin
            found = -1;
            foreach (expect_step[i])
                if (!matched[i] && expect_lane[i] == pulse_lane[p] && start + offset + expect_step[i] == pulse_cycle[p])
                    found = i;
            if (pulse_south[p] != south)
                fail($sformatf("lane %0d sends %s in cycle %0d, upwind", pulse_lane[p], pulse_south[p] ? "south" : "north",
                               pulse_cycle[p] - start));
            if (pulse_cycle[p] - start > HOLD + 1)
                fail($sformatf("lane %0d sends in cycle %0d after sun_start, after the sweep's end at %0d", pulse_lane[p],
                               pulse_cycle[p] - start, HOLD + 1));
            if (found < 0)
                fail($sformatf("lane %0d sends in cycle %0d after sun_start, which is no ray's exit", pulse_lane[p],
                               pulse_cycle[p] - start));
            else begin
                matched[found] = 1;
                if (pulse_max[p] != expect_max[found])
                    fail($sformatf("lane %0d sends maximum %0d in cycle %0d, expected %0d", pulse_lane[p], pulse_max[p],
                                   pulse_cycle[p] - start, expect_max[found]));
            end
        end
        foreach (matched[i])
            if (!matched[i])
                fail($sformatf("lane %0d sends nothing at step %0d of its run", expect_lane[i], expect_step[i]));
    endtask

    // Sweep from the upwind end strip, which takes no horizon, so that no neighbour is needed.
    // Strip 0 is upwind for increasing coordinates and strip 3 for decreasing ones.
    task automatic run_handoff();
        load_ring();
        if (strip_id == 2'd0) begin
            sweep(1, 0, 0, 70, 90, 1200);
            sweep(1, 0, 1, 20, 64, 150);
            sweep(0, 0, 0, 40, 17, 900);
            sweep(0, 1, 0, 100, 3, 60);
        end else begin
            sweep(1, 1, 0, 70, 90, 1200);
            sweep(1, 1, 1, 20, 64, 150);
            sweep(0, 0, 1, 40, 17, 900);
            sweep(0, 1, 1, 127, 100, 60);
        end
    endtask

    //------------------------------------------------------------------
    // Memory test writes
    //------------------------------------------------------------------

    // Present one memory test cycle
    task automatic bist_cycle(input bit we, input bit re, input int addr, input bit data, input bit check, input bit expect_one);
        @(posedge clk);
        bist_we <= #(EDGE_SKEW) we;
        bist_re <= #(EDGE_SKEW) re;
        bist_addr <= #(EDGE_SKEW) 9'(addr);
        bist_data <= #(EDGE_SKEW) data;
        bist_check <= #(EDGE_SKEW) check;
        bist_expect <= #(EDGE_SKEW) expect_one;
    endtask

    // Read addresses and compare every bank with a background, 3 cycles after each read
    task automatic bist_read(input int first, input int count, input bit background);
        for (int i = 0; i < count + 3; i++)
            bist_cycle(0, i < count, first + i, !background, i >= 3, background);
        bist_cycle(0, 0, 0, !background, 0, 0);
    endtask

    // Check the sticky fail bits from 6 cycles after the last compared read
    task automatic check_fail(input logic [3:0] expected, input string what);
        repeat (6)
            @(posedge clk);
        #(EDGE_SKEW);
        if (bist_fail !== expected)
            fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
    endtask

    // Each write carries another background than the cycle before it, an idle cycle or a
    // write, so that every bank must store the data of its own write cycle
    task automatic run_bist_write();
        int first;

        @(posedge clk);
        bist_en <= #(EDGE_SKEW) 1;
        repeat (2)
            @(posedge clk);
        #(EDGE_SKEW);
        if (dem_ready !== 1'b0)
            fail("dem_ready is not 0 two cycles after bist_en rises");

        for (int pass = 0; pass < 4; pass++) begin
            first = 64 * pass + 8 * seed;

            // Write background 1 after idle cycles at 0, then alternate backgrounds on consecutive writes
            for (int i = 0; i < 8; i++) begin
                bist_cycle(0, 0, 0, pass[0], 0, 0);
                bist_cycle(1, 0, first + i, !pass[0], 0, 0);
            end
            for (int i = 8; i < 16; i++)
                bist_cycle(1, 0, first + i, i % 2 == 0 ? !pass[0] : pass[0], 0, 0);
            bist_cycle(0, 0, 0, 0, 0, 0);

            // Read each word back against the background that its own write cycle carried
            bist_read(first, 8, !pass[0]);
            for (int i = 8; i < 16; i++)
                bist_read(first + i, 1, i % 2 == 0 ? !pass[0] : pass[0]);
            check_fail(4'b0000, $sformatf("pass %0d", pass));
        end

        // Compare against the other background, which must fail in every bank, then clear
        bist_read(8 * seed, 1, 1'b0);
        check_fail(4'b1111, "read against the wrong background");
        @(posedge clk);
        bist_clear <= #(EDGE_SKEW) 1;
        @(posedge clk);
        bist_clear <= #(EDGE_SKEW) 0;
        repeat (2)
            @(posedge clk);
        #(EDGE_SKEW);
        if (bist_fail !== 4'b0000)
            fail($sformatf("bist_fail %b 3 cycles after bist_clear", bist_fail));
        @(posedge clk);
        bist_en <= #(EDGE_SKEW) 0;
        $display("[%0t] memory test writes: 64 words in 4 passes read back", $time);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        strip_id = seed % 2 == 1 ? 2'd0 : 2'd3;
        $display("scd_strip_l2_handoff_tb: test %s seed %0d, strip %0d, %0d lanes", test_name, seed, strip_id, LANES);

        // Hold the synchronous reset for 10 cycles
        repeat (10)
            @(posedge clk);
        rst_n <= #(EDGE_SKEW) 1;
        repeat (10)
            @(posedge clk);

        case (test_name)
            "handoff": run_handoff();
            "bist_write": run_bist_write();
            default: fail($sformatf("no test named %s", test_name));
        endcase

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", errors);
        $finish;
    end

endmodule
