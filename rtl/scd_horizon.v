// Horizon sweep
module scd_horizon #(
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [1:0]    strip_id,
    input  wire          sweep_start,
    input  wire [27:0]   sweep_word,
    input  wire [4:0]    sweep_base,
    input  wire          bist_en,
    input  wire [255:0]  bank_rdata,
    output wire [3:0]    sweep_req,
    output wire [35:0]   sweep_addr,
    output wire          sweep_busy,
    input  wire [63:0]   north_max_in,
    input  wire [3:0]    north_valid_in,
    input  wire [63:0]   south_max_in,
    input  wire [3:0]    south_valid_in,
    output wire [63:0]   north_max_out,
    output wire [3:0]    north_valid_out,
    output wire [63:0]   south_max_out,
    output wire [3:0]    south_valid_out,
    input  wire          row_swap,
    output wire [63:0]   shadow_row
);

    localparam integer ALONG_GROUPS = 64 / LANES;
    localparam integer ACROSS_GROUPS = 32 / LANES;
    localparam integer LANE_STEPS = 2048 / LANES;

    // Sweep word fields
    wire        word_axis = sweep_word[0];
    wire        word_major_dec = sweep_word[1];
    wire        word_minor_dec = sweep_word[2];

    // Upwind order and start skew of this strip: one hand-off depth of two cycles along track,
    // one ray of 64 steps plus that depth across track
    wire        word_south = word_axis ? ~word_major_dec : ~word_minor_dec;
    wire [1:0]  word_order = word_south ? strip_id : ~strip_id;
    wire [7:0]  word_skew = (word_axis ? {word_order, 6'd0} : 8'd0) + {5'd0, word_order, 1'b0};

    // Latch the geometry for the whole sweep
    reg         geo_axis;
    reg         geo_major_dec;
    reg         geo_minor_dec;
    reg  [6:0]  geo_slope;
    reg  [6:0]  geo_frac;
    reg  [10:0] geo_drop;
    reg  [4:0]  geo_base;
    reg         geo_south;
    reg  [1:0]  geo_order;

    always @(posedge clk) begin
        if (!rst_n) begin
            geo_axis <= 1'b0;
            geo_major_dec <= 1'b0;
            geo_minor_dec <= 1'b0;
            geo_south <= 1'b0;
            geo_order <= 2'd0;
        end else if (sweep_start) begin
            geo_axis <= word_axis;
            geo_major_dec <= word_major_dec;
            geo_minor_dec <= word_minor_dec;
            geo_south <= word_south;
            geo_order <= word_order;
        end
    end

    always @(posedge clk) begin
        if (sweep_start) begin
            geo_slope <= sweep_word[9:3];
            geo_frac <= sweep_word[16:10];
            geo_drop <= sweep_word[27:17];
            geo_base <= sweep_base;
        end
    end

    // Start of each ray's minor accumulator: frac0 along track, frac0 + 64 u slope across track
    wire [5:0]  order_slope = (geo_order[0] ? geo_slope[5:0] : 6'd0) + (geo_order[1] ? {geo_slope[4:0], 1'b0} : 6'd0);
    wire [11:0] across_start = {order_slope, 6'd0} + {5'd0, geo_frac};
    wire [6:0]  init_frac = geo_axis ? across_start[6:0] : geo_frac;
    wire [4:0]  init_minor = geo_axis ? across_start[11:7] : 5'd0;

    // Wait for this strip's skew, then step once per cycle
    reg         pending_q;
    reg  [7:0]  wait_q;
    reg         step_valid_q;
    reg  [4:0]  step_group_q;
    reg  [5:0]  step_major_q;
    reg  [6:0]  step_frac_q;
    reg  [4:0]  step_minor_q;
    reg         step_carry_q;
    wire        last_major = geo_axis ? step_major_q == 6'd63 : step_major_q[4:0] == 5'd31;
    wire [31:0] group_number = {27'd0, step_group_q};
    wire        last_group = geo_axis ? group_number == ACROSS_GROUPS - 1 : group_number == ALONG_GROUPS - 1;
    wire [7:0]  frac_sum = {1'b0, step_frac_q} + {1'b0, geo_slope};
    wire        launch = pending_q & (wait_q == 8'd0);

    always @(posedge clk) begin
        if (!rst_n || bist_en) begin
            pending_q <= 1'b0;
            wait_q <= 8'd0;
        end else if (sweep_start) begin
            pending_q <= 1'b1;
            wait_q <= word_skew;
        end else if (launch) begin
            pending_q <= 1'b0;
        end else if (pending_q) begin
            wait_q <= wait_q - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || bist_en || sweep_start) begin
            step_valid_q <= 1'b0;
            step_group_q <= 5'd0;
            step_major_q <= 6'd0;
            step_frac_q <= 7'd0;
            step_minor_q <= 5'd0;
            step_carry_q <= 1'b0;
        end else if (launch) begin
            step_valid_q <= 1'b1;
            step_group_q <= 5'd0;
            step_major_q <= 6'd0;
            step_frac_q <= init_frac;
            step_minor_q <= init_minor;
            step_carry_q <= 1'b0;
        end else if (step_valid_q && last_major) begin
            step_valid_q <= ~last_group;
            step_group_q <= step_group_q + 5'd1;
            step_major_q <= 6'd0;
            step_frac_q <= init_frac;
            step_minor_q <= init_minor;
            step_carry_q <= 1'b0;
        end else if (step_valid_q) begin
            step_major_q <= step_major_q + 6'd1;
            step_frac_q <= frac_sum[6:0];
            step_minor_q <= step_minor_q + {4'd0, frac_sum[7]};
            step_carry_q <= frac_sum[7];
        end
    end

    // Delay the step for each lane across track, so that lanes stand on adjacent columns
    wire [17:0] step_tuple = {step_valid_q, step_group_q, step_major_q, step_minor_q, step_carry_q};
    reg  [17:0] delay_q [0:LANES-2];

    integer     shift;

    always @(posedge clk) begin
        if (!rst_n || bist_en) begin
            for (shift = 0; shift < LANES - 1; shift = shift + 1) begin
                delay_q[shift] <= 18'd0;
            end
        end else begin
            delay_q[0] <= step_tuple;
            for (shift = 1; shift < LANES - 1; shift = shift + 1) begin
                delay_q[shift] <= delay_q[shift-1];
            end
        end
    end

    // Upwind hand-off: the upwind end strip takes no horizon
    wire [63:0] upwind_max = geo_south ? north_max_in : south_max_in;
    wire [3:0]  upwind_valid = geo_south ? north_valid_in : south_valid_in;
    wire        upwind_end = geo_order == 2'd0;

    // Lanes
    wire [LANES-1:0] lane_req;
    wire [1:0]       lane_bank [0:LANES-1];
    wire [8:0]       lane_addr [0:LANES-1];
    wire [LANES-1:0] lane_capture_we;
    wire [5:0]       lane_capture_col [0:LANES-1];
    wire [LANES-1:0] lane_capture_bit;
    wire [LANES-1:0] lane_send;
    wire [15:0]      lane_max [0:LANES-1];
    wire [LANES-1:0] lane_update;
    wire [LANES-1:0] lane_handoff_use;
    wire [LANES-1:0] lane_busy;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [17:0] tuple;

            if (lane == 0) begin : g_lead
                assign tuple = step_tuple;
            end else begin : g_follow
                assign tuple = geo_axis ? delay_q[lane-1] : step_tuple;
            end

            wire [15:0] handoff = (upwind_valid[lane] && !upwind_end) ? upwind_max[16*lane +: 16] : 16'd0;

            scd_lane #(
                .INDEX (lane),
                .LANES (LANES)
            ) u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .abort       (bist_en),
                .axis        (geo_axis),
                .major_dec   (geo_major_dec),
                .minor_dec   (geo_minor_dec),
                .drop        (geo_drop),
                .base        (geo_base),
                .step_valid  (tuple[17]),
                .step_group  (tuple[16:12]),
                .step_major  (tuple[11:6]),
                .step_minor  (tuple[5:1]),
                .step_carry  (tuple[0]),
                .bank_rdata  (bank_rdata),
                .handoff_max (handoff),
                .req         (lane_req[lane]),
                .bank        (lane_bank[lane]),
                .addr        (lane_addr[lane]),
                .capture_we  (lane_capture_we[lane]),
                .capture_col (lane_capture_col[lane]),
                .capture_bit (lane_capture_bit[lane]),
                .send        (lane_send[lane]),
                .max_value   (lane_max[lane]),
                .update      (lane_update[lane]),
                .handoff_use (lane_handoff_use[lane]),
                .busy        (lane_busy[lane])
            );
        end
    endgenerate

    // Route each lane to its bank; lanes stand on distinct banks in every cycle
    reg [3:0]  bank_req;
    reg [35:0] bank_addr;
    integer    route;
    integer    target;

    // Decode each bank from the lanes, with constant indices only
    always @(*) begin
        bank_req = 4'b0000;
        bank_addr = 36'd0;
        for (target = 0; target < 4; target = target + 1) begin
            for (route = 0; route < LANES; route = route + 1) begin
                if (lane_req[route] && lane_bank[route] == target[1:0]) begin
                    bank_req[target] = 1'b1;
                    bank_addr[9*target +: 9] = bank_addr[9*target +: 9] | lane_addr[route];
                end
            end
        end
    end

    assign sweep_req = bank_req;
    assign sweep_addr = bank_addr;
    reg delay_busy;

    always @(*) begin
        delay_busy = 1'b0;
        for (shift = 0; shift < LANES - 1; shift = shift + 1) begin
            delay_busy = delay_busy | delay_q[shift][17];
        end
    end

    assign sweep_busy = sweep_start | pending_q | step_valid_q | delay_busy | (|lane_busy);

    // Hand-off registers toward both neighbours
    reg [63:0] north_max_q;
    reg [3:0]  north_valid_q;
    reg [63:0] south_max_q;
    reg [3:0]  south_valid_q;
    reg [3:0]  send_all;
    reg [63:0] max_all;
    integer    pack;

    always @(*) begin
        send_all = 4'b0000;
        max_all = 64'd0;
        for (pack = 0; pack < LANES; pack = pack + 1) begin
            send_all[pack] = lane_send[pack];
            max_all[16*pack +: 16] = lane_max[pack];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            north_valid_q <= 4'b0000;
            south_valid_q <= 4'b0000;
        end else begin
            north_valid_q <= send_all & {4{~geo_south}};
            south_valid_q <= send_all & {4{geo_south}};
        end
    end

    always @(posedge clk) begin
        north_max_q <= max_all;
        south_max_q <= max_all;
    end

    assign north_max_out = north_max_q;
    assign north_valid_out = north_valid_q;
    assign south_max_out = south_max_q;
    assign south_valid_out = south_valid_q;

    // Write the captured shadow bits into the next row
    reg  [63:0] next_row_q;
    wire [63:0] capture_hit;
    wire [63:0] capture_value;

    genvar column;
    generate
        for (column = 0; column < 64; column = column + 1) begin : g_capture
            wire [LANES-1:0] match;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_match
                assign match[lane] = lane_capture_we[lane] && lane_capture_col[lane] == column;
            end

            assign capture_hit[column] = |match;
            assign capture_value[column] = |(match & lane_capture_bit);
        end
    endgenerate

    always @(posedge clk) begin
        next_row_q <= (next_row_q & ~capture_hit) | capture_value;
    end

    // Swap in the next row when the row's first beat reaches the classifier
    reg  [63:0] current_row_q;
    wire        current_clk;

    scd_clkgate u_current_gate (
        .clk     (clk),
        .en      (row_swap),
        .test_en (scan_en),
        .gclk    (current_clk)
    );

    always @(posedge current_clk) begin
        current_row_q <= next_row_q;
    end

    assign shadow_row = current_row_q;

    // Count each lane's steps of this strip's sweep
    reg [10:0] step_count [0:LANES-1];
    reg        sweep_live;
    reg        sweep_busy_q;
    integer    check;
    integer    other;

    always @(posedge clk) begin
        if (!rst_n || bist_en) begin
            sweep_live <= 1'b0;
        end else if (sweep_start) begin
            sweep_live <= 1'b1;
        end else if (!sweep_busy) begin
            sweep_live <= 1'b0;
        end
    end

    always @(posedge clk) begin
        sweep_busy_q <= sweep_busy;
        for (check = 0; check < LANES; check = check + 1) begin
            if (sweep_start) begin
                step_count[check] <= 11'd0;
            end else if (lane_update[check]) begin
                step_count[check] <= step_count[check] + 11'd1;
            end
        end
    end

    // Hold the checks until a reset has been seen
    // A two-state gate-level start can show rst_n high on the first edge with every flop at a
    // random value, so the checks wait for a 16-bit mark that only the reset writes. The reset
    // pipeline's own registers (two in the top, one in the strip) start at random values too,
    // and can give the strip a cycle of reset and then up to two of release before the real
    // reset reaches it: with one draw, the hand-off check below fired on the third clk edge of
    // every gate-level run of the top, in the released cycle after a one-cycle reset. Each check
    // therefore also waits until rst_n has been high for four cycles ($past, in the assertion
    // itself, which synthesis leaves out).
    // Icarus, which runs the four-state check (scripts/xcheck.sh), has no $past and skips
    // these assertions.
    reg [15:0] reset_mark_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_mark_q <= 16'hA5C3;
        end
    end

    // Check distinct banks, steps on every cycle of a lane's run, the length of the sweep and
    // that every hand-off arrives in the cycle in which its lane uses it
    always @(posedge clk) begin
        if (rst_n && reset_mark_q == 16'hA5C3) begin
            for (check = 0; check < LANES; check = check + 1) begin
`ifndef __ICARUS__
                assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || (!(sweep_live && step_count[check] != 11'd0 && {21'd0, step_count[check]} < LANE_STEPS) || lane_update[check]));
`endif
`ifndef __ICARUS__
                assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || (!(sweep_live && sweep_busy_q && !sweep_busy) || {21'd0, step_count[check]} == LANE_STEPS));
`endif
`ifndef __ICARUS__
                assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || ({21'd0, step_count[check]} <= LANE_STEPS || !sweep_live));
`endif
            end
            for (check = 0; check < LANES; check = check + 1) begin
`ifndef __ICARUS__
                assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || (!sweep_live || upwind_end || upwind_valid[check] == lane_handoff_use[check]));
`endif
            end
            for (check = 0; check < LANES; check = check + 1) begin
                for (other = check + 1; other < LANES; other = other + 1) begin
`ifndef __ICARUS__
                    assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || (!(lane_req[check] && lane_req[other] && lane_bank[check] == lane_bank[other])));
`endif
                end
            end
        end
    end

endmodule
