// Illumination corrector
module scd_illum (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          px_valid,
    input  wire          px_sol,
    input  wire          px_eol,
    input  wire          px_row,
    input  wire [47:0]   px_data,
    input  wire [35:0]   sun_vec,
    input  wire [47:0]   cfg_thresh,
    input  wire          sweep_start,
    input  wire [4:0]    sweep_base,
    input  wire          bist_en,
    output wire          fill_req,
    output wire [1:0]    fill_bank,
    output wire [8:0]    fill_addr,
    output wire          fill_busy,
    input  wire          fill_grant,
    input  wire [255:0]  bank_rdata,
    output wire          band_valid,
    output wire          band_sol,
    output wire          band_eol,
    output wire          band_row,
    output wire [5:0]    band_post,
    output wire [11:0]   band_green,
    output wire [11:0]   band_nir,
    output wire [11:0]   band_swir,
    output wire          band_cold,
    output wire [35:0]   line_limits
);

    // Corrector row: window position 15 of the latest sweep
    reg [4:0] row_slot_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_slot_q <= 5'd0;
        end else if (sweep_start) begin
            row_slot_q <= sweep_base + 5'd15;
        end
    end

    // Prefetch posts 0 and 1 of the next row two cycles after a sweep start, once the loader's
    // last write has gone and before the lanes take the banks
    reg prefetch_arm_q;
    reg prefetch_pend_q;
    reg prefetch_second_q;

    always @(posedge clk) begin
        if (!rst_n || bist_en) begin
            prefetch_arm_q <= 1'b0;
            prefetch_pend_q <= 1'b0;
            prefetch_second_q <= 1'b0;
        end else begin
            prefetch_arm_q <= sweep_start;
            if (prefetch_arm_q) begin
                prefetch_pend_q <= 1'b1;
                prefetch_second_q <= 1'b0;
            end else if (prefetch_pend_q && fill_grant) begin
                prefetch_pend_q <= ~prefetch_second_q;
                prefetch_second_q <= 1'b1;
            end
        end
    end

    // Fill the copy in the first line of a row: posts 2 to 63, then posts 0 and 1, one per cycle
    wire       fill_begin = px_valid & px_sol & px_row;
    reg        fill_arm_q;
    reg        fill_active_q;
    reg  [5:0] fill_count_q;
    reg  [4:0] fill_slot_q;
    wire [5:0] fill_post = fill_count_q + 6'd2;
    wire       fill_step = fill_active_q & fill_grant & ~prefetch_pend_q;

    always @(posedge clk) begin
        if (!rst_n || bist_en) begin
            fill_arm_q <= 1'b0;
            fill_active_q <= 1'b0;
            fill_count_q <= 6'd0;
        end else begin
            fill_arm_q <= fill_begin;
            if (fill_arm_q) begin
                fill_active_q <= 1'b1;
                fill_count_q <= 6'd0;
            end else if (fill_step) begin
                fill_active_q <= fill_count_q != 6'd63;
                fill_count_q <= fill_count_q + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_arm_q) begin
            fill_slot_q <= row_slot_q;
        end
    end

    // Bank request
    assign fill_req = prefetch_pend_q | fill_active_q;
    assign fill_bank = prefetch_pend_q ? {1'b0, prefetch_second_q} : fill_post[1:0];
    assign fill_addr = prefetch_pend_q ? {row_slot_q, 4'd0} : {fill_slot_q, fill_post[5:2]};
    assign fill_busy = fill_begin | fill_arm_q | fill_active_q | prefetch_arm_q | prefetch_pend_q;

    // Follow each granted read until its data leaves the bank
    reg [2:0] return_valid_q;
    reg [2:0] return_prefetch_q;
    reg [5:0] return_post_q [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid_q <= 3'b000;
        end else begin
            return_valid_q <= {return_valid_q[1:0], fill_grant};
        end
    end

    always @(posedge clk) begin
        return_prefetch_q <= {return_prefetch_q[1:0], prefetch_pend_q};
        return_post_q[0] <= prefetch_pend_q ? {5'd0, prefetch_second_q} : fill_post;
        return_post_q[1] <= return_post_q[0];
        return_post_q[2] <= return_post_q[1];
    end

    // Illumination fields of the returned post: normal and C factor
    wire [47:0] return_fields = bank_rdata[64*return_post_q[2][1:0] + 16 +: 48];
    wire        copy_write = return_valid_q[2] & ~return_prefetch_q[2];
    wire        first_write = return_valid_q[2] & return_prefetch_q[2] & ~return_post_q[2][0];
    wire        second_write = return_valid_q[2] & return_prefetch_q[2] & return_post_q[2][0];

    // Posts 0 and 1 of the next row
    reg  [47:0] first_post_q;
    reg  [47:0] second_post_q;
    wire        first_clk;
    wire        second_clk;

    scd_clkgate u_first_gate (
        .clk     (clk),
        .en      (first_write),
        .test_en (scan_en),
        .gclk    (first_clk)
    );

    always @(posedge first_clk) begin
        first_post_q <= return_fields;
    end

    scd_clkgate u_second_gate (
        .clk     (clk),
        .en      (second_write),
        .test_en (scan_en),
        .gclk    (second_clk)
    );

    always @(posedge second_clk) begin
        second_post_q <= return_fields;
    end

    // Beat index within the line; beats past 511 stay on post 63
    reg  [8:0] beat_count_q;
    reg        line_row_q;
    wire [8:0] beat_index = px_sol ? 9'd0 : beat_count_q;
    wire [8:0] beat_after = (beat_index == 9'd511) ? 9'd511 : beat_index + 9'd1;
    wire       crossing = px_valid & ~px_sol & (beat_count_q[2:0] == 3'd7) & (beat_count_q != 9'd511);
    wire       second_crossing = crossing & line_row_q & (beat_count_q[8:3] == 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count_q <= 9'd0;
            line_row_q <= 1'b0;
        end else if (px_valid) begin
            beat_count_q <= beat_after;
            line_row_q <= px_sol ? px_row : line_row_q;
        end
    end

    // Read the copy one post ahead of the count. The index comes from the registered count only,
    // and the copy answers three cycles later, well inside the eight beats of a post.
    wire [5:0] count_post = beat_count_q[8:3];
    wire [5:0] ahead_index = (count_post == 6'd63) ? 6'd63 : count_post + 6'd1;

    // Row copy
    wire [47:0] copy_read;
    wire [47:0] copy_first;

    scd_row_copy u_copy (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_en    (copy_write),
        .write_index (return_post_q[2]),
        .write_data  (return_fields),
        .read_index  (ahead_index),
        .read_data   (copy_read),
        .first_data  (copy_first)
    );

    // Post 0 of a row's first line comes from the prefetch registers, and so does post 1,
    // because the fill writes entries 0 and 1 last and post 1 is needed eight beats in
    reg  [47:0] post_ahead_q;
    reg  [47:0] post_next_q;
    wire [47:0] post_first = px_row ? first_post_q : copy_first;

    always @(posedge clk) begin
        post_ahead_q <= copy_read;
    end

    always @(posedge clk) begin
        if (px_valid && px_sol) begin
            post_next_q <= post_first;
        end else if (second_crossing) begin
            post_next_q <= second_post_q;
        end else if (crossing) begin
            post_next_q <= post_ahead_q;
        end
    end

    wire [47:0] post = px_sol ? post_first : post_next_q;

    // Thresholds of the line, taken with its first beat
    reg  [47:0] line_thresh_q;
    wire        line_clk;

    scd_clkgate u_thresh_gate (
        .clk     (clk),
        .en      (px_valid & px_sol),
        .test_en (scan_en),
        .gclk    (line_clk)
    );

    always @(posedge line_clk) begin
        line_thresh_q <= cfg_thresh;
    end

    assign line_limits = {line_thresh_q[47:36], line_thresh_q[23:0]};

    wire [11:0] cold_limit = px_sol ? cfg_thresh[35:24] : line_thresh_q[35:24];

    // Pick stage: register the beat with its post and the cold test
    reg         pick_valid_q;
    reg         pick_sol_q;
    reg         pick_eol_q;
    reg         pick_row_q;
    reg  [5:0]  pick_post_q;
    reg  [47:0] pick_fields_q;
    reg  [35:0] pick_bands_q;
    reg         pick_cold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid_q <= 1'b0;
            pick_sol_q <= 1'b0;
            pick_eol_q <= 1'b0;
            pick_row_q <= 1'b0;
        end else begin
            pick_valid_q <= px_valid;
            pick_sol_q <= px_valid & px_sol;
            pick_eol_q <= px_valid & px_eol;
            pick_row_q <= px_valid & px_sol & px_row;
        end
    end

    always @(posedge clk) begin
        pick_post_q <= beat_index[8:3];
        pick_fields_q <= post;
        pick_bands_q <= px_data[35:0];
        pick_cold_q <= px_data[47:36] < cold_limit;
    end

    // Sun vector of the line, taken with its first beat; the pick stage is one cycle behind the
    // input, so the copy changes exactly when the line's first beat enters the pick stage
    reg  [35:0] sun_q;
    wire        sun_clk;

    scd_clkgate u_sun_gate (
        .clk     (clk),
        .en      (px_valid & px_sol),
        .test_en (scan_en),
        .gclk    (sun_clk)
    );

    always @(posedge sun_clk) begin
        sun_q <= sun_vec;
    end

    // Dot product stage 1: each sun term split into a signed upper and an unsigned lower half
    reg                dot1_valid_q;
    reg                dot1_sol_q;
    reg                dot1_eol_q;
    reg                dot1_row_q;
    reg         [5:0]  dot1_post_q;
    reg  signed [17:0] dot1_x_low_q;
    reg  signed [17:0] dot1_x_high_q;
    reg  signed [17:0] dot1_y_low_q;
    reg  signed [17:0] dot1_y_high_q;
    reg  signed [17:0] dot1_z_low_q;
    reg  signed [17:0] dot1_z_high_q;
    reg         [11:0] dot1_c_q;
    reg         [11:0] dot1_num_q;
    reg         [35:0] dot1_bands_q;
    reg                dot1_cold_q;
    wire signed [13:0] sun_sum = $signed({{2{sun_q[35]}}, sun_q[35:24]}) + $signed({2'b00, pick_fields_q[47:36]});
    wire        [11:0] sun_num = sun_sum[13] ? 12'd0 : sun_sum[12] ? 12'd4095 : sun_sum[11:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            dot1_valid_q <= 1'b0;
            dot1_sol_q <= 1'b0;
            dot1_eol_q <= 1'b0;
            dot1_row_q <= 1'b0;
        end else begin
            dot1_valid_q <= pick_valid_q;
            dot1_sol_q <= pick_sol_q;
            dot1_eol_q <= pick_eol_q;
            dot1_row_q <= pick_row_q;
        end
    end

    always @(posedge clk) begin
        dot1_post_q <= pick_post_q;
        dot1_x_low_q <= $signed(pick_fields_q[11:0]) * $signed({1'b0, sun_q[5:0]});
        dot1_x_high_q <= $signed(pick_fields_q[11:0]) * $signed(sun_q[11:6]);
        dot1_y_low_q <= $signed(pick_fields_q[23:12]) * $signed({1'b0, sun_q[17:12]});
        dot1_y_high_q <= $signed(pick_fields_q[23:12]) * $signed(sun_q[23:18]);
        dot1_z_low_q <= $signed(pick_fields_q[35:24]) * $signed({1'b0, sun_q[29:24]});
        dot1_z_high_q <= $signed(pick_fields_q[35:24]) * $signed(sun_q[35:30]);
        dot1_c_q <= pick_fields_q[47:36];
        dot1_num_q <= sun_num;
        dot1_bands_q <= pick_bands_q;
        dot1_cold_q <= pick_cold_q;
    end

    // Dot product stage 2: the three products, each from its two halves
    reg                dot2_valid_q;
    reg                dot2_sol_q;
    reg                dot2_eol_q;
    reg                dot2_row_q;
    reg         [5:0]  dot2_post_q;
    reg  signed [23:0] dot2_x_q;
    reg  signed [23:0] dot2_y_q;
    reg  signed [23:0] dot2_z_q;
    reg         [11:0] dot2_c_q;
    reg         [11:0] dot2_num_q;
    reg         [35:0] dot2_bands_q;
    reg                dot2_cold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            dot2_valid_q <= 1'b0;
            dot2_sol_q <= 1'b0;
            dot2_eol_q <= 1'b0;
            dot2_row_q <= 1'b0;
        end else begin
            dot2_valid_q <= dot1_valid_q;
            dot2_sol_q <= dot1_sol_q;
            dot2_eol_q <= dot1_eol_q;
            dot2_row_q <= dot1_row_q;
        end
    end

    wire signed [23:0] x_high = {dot1_x_high_q, 6'd0};
    wire signed [23:0] y_high = {dot1_y_high_q, 6'd0};
    wire signed [23:0] z_high = {dot1_z_high_q, 6'd0};
    wire signed [23:0] x_low = {{6{dot1_x_low_q[17]}}, dot1_x_low_q};
    wire signed [23:0] y_low = {{6{dot1_y_low_q[17]}}, dot1_y_low_q};
    wire signed [23:0] z_low = {{6{dot1_z_low_q[17]}}, dot1_z_low_q};

    always @(posedge clk) begin
        dot2_post_q <= dot1_post_q;
        dot2_x_q <= x_high + x_low;
        dot2_y_q <= y_high + y_low;
        dot2_z_q <= z_high + z_low;
        dot2_c_q <= dot1_c_q;
        dot2_num_q <= dot1_num_q;
        dot2_bands_q <= dot1_bands_q;
        dot2_cold_q <= dot1_cold_q;
    end

    // Dot product stage 3: sum of the products and of C in units of 1/1024, so that bits 25 to 10
    // are cos i + C
    reg                dot3_valid_q;
    reg                dot3_sol_q;
    reg                dot3_eol_q;
    reg                dot3_row_q;
    reg         [5:0]  dot3_post_q;
    reg  signed [15:0] dot3_sum_q;
    reg         [11:0] dot3_num_q;
    reg         [35:0] dot3_bands_q;
    reg                dot3_cold_q;
    wire signed [25:0] dot_total = {{2{dot2_x_q[23]}}, dot2_x_q} + {{2{dot2_y_q[23]}}, dot2_y_q}
                                 + {{2{dot2_z_q[23]}}, dot2_z_q} + {4'd0, dot2_c_q, 10'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            dot3_valid_q <= 1'b0;
            dot3_sol_q <= 1'b0;
            dot3_eol_q <= 1'b0;
            dot3_row_q <= 1'b0;
        end else begin
            dot3_valid_q <= dot2_valid_q;
            dot3_sol_q <= dot2_sol_q;
            dot3_eol_q <= dot2_eol_q;
            dot3_row_q <= dot2_row_q;
        end
    end

    always @(posedge clk) begin
        dot3_post_q <= dot2_post_q;
        dot3_sum_q <= dot_total[25:10];
        dot3_num_q <= dot2_num_q;
        dot3_bands_q <= dot2_bands_q;
        dot3_cold_q <= dot2_cold_q;
    end

    // Denominator: cos i + C, held between 128 and 4095
    reg                den_valid_q;
    reg                den_sol_q;
    reg                den_eol_q;
    reg                den_row_q;
    reg         [5:0]  den_post_q;
    reg         [11:0] den_q;
    reg         [11:0] den_num_q;
    reg         [35:0] den_bands_q;
    reg                den_cold_q;
    wire               den_low = dot3_sum_q[15] || dot3_sum_q[14:7] == 8'd0;
    wire               den_high = !dot3_sum_q[15] && dot3_sum_q[14:12] != 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            den_valid_q <= 1'b0;
            den_sol_q <= 1'b0;
            den_eol_q <= 1'b0;
            den_row_q <= 1'b0;
        end else begin
            den_valid_q <= dot3_valid_q;
            den_sol_q <= dot3_sol_q;
            den_eol_q <= dot3_eol_q;
            den_row_q <= dot3_row_q;
        end
    end

    always @(posedge clk) begin
        den_post_q <= dot3_post_q;
        den_q <= den_low ? 12'd128 : den_high ? 12'd4095 : dot3_sum_q[11:0];
        den_num_q <= dot3_num_q;
        den_bands_q <= dot3_bands_q;
        den_cold_q <= dot3_cold_q;
    end

    // Reciprocal, six stages
    wire [13:0] recip;

    scd_recip u_recip (
        .clk   (clk),
        .den   (den_q),
        .recip (recip)
    );

    // Carry the beat alongside the reciprocal
    localparam integer RECIP_STAGES = 6;

    reg  [RECIP_STAGES-1:0] recip_valid_q;
    reg  [RECIP_STAGES-1:0] recip_sol_q;
    reg  [RECIP_STAGES-1:0] recip_eol_q;
    reg  [RECIP_STAGES-1:0] recip_row_q;
    reg  [RECIP_STAGES-1:0] recip_cold_q;
    reg  [5:0]              recip_post_q [0:RECIP_STAGES-1];
    reg  [11:0]             recip_num_q [0:RECIP_STAGES-1];
    reg  [35:0]             recip_bands_q [0:RECIP_STAGES-1];
    integer                 stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            recip_valid_q <= {RECIP_STAGES{1'b0}};
            recip_sol_q <= {RECIP_STAGES{1'b0}};
            recip_eol_q <= {RECIP_STAGES{1'b0}};
            recip_row_q <= {RECIP_STAGES{1'b0}};
        end else begin
            recip_valid_q <= {recip_valid_q[RECIP_STAGES-2:0], den_valid_q};
            recip_sol_q <= {recip_sol_q[RECIP_STAGES-2:0], den_sol_q};
            recip_eol_q <= {recip_eol_q[RECIP_STAGES-2:0], den_eol_q};
            recip_row_q <= {recip_row_q[RECIP_STAGES-2:0], den_row_q};
        end
    end

    always @(posedge clk) begin
        recip_cold_q <= {recip_cold_q[RECIP_STAGES-2:0], den_cold_q};
        recip_post_q[0] <= den_post_q;
        recip_num_q[0] <= den_num_q;
        recip_bands_q[0] <= den_bands_q;
        for (stage = 1; stage < RECIP_STAGES; stage = stage + 1) begin
            recip_post_q[stage] <= recip_post_q[stage-1];
            recip_num_q[stage] <= recip_num_q[stage-1];
            recip_bands_q[stage] <= recip_bands_q[stage-1];
        end
    end

    // Factor stage 1: (cos z + C) times the reciprocal, in two halves
    reg         factor1_valid_q;
    reg         factor1_sol_q;
    reg         factor1_eol_q;
    reg         factor1_row_q;
    reg  [5:0]  factor1_post_q;
    reg  [18:0] factor1_low_q;
    reg  [18:0] factor1_high_q;
    reg  [35:0] factor1_bands_q;
    reg         factor1_cold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            factor1_valid_q <= 1'b0;
            factor1_sol_q <= 1'b0;
            factor1_eol_q <= 1'b0;
            factor1_row_q <= 1'b0;
        end else begin
            factor1_valid_q <= recip_valid_q[RECIP_STAGES-1];
            factor1_sol_q <= recip_sol_q[RECIP_STAGES-1];
            factor1_eol_q <= recip_eol_q[RECIP_STAGES-1];
            factor1_row_q <= recip_row_q[RECIP_STAGES-1];
        end
    end

    always @(posedge clk) begin
        factor1_post_q <= recip_post_q[RECIP_STAGES-1];
        factor1_low_q <= recip_num_q[RECIP_STAGES-1] * recip[6:0];
        factor1_high_q <= recip_num_q[RECIP_STAGES-1] * recip[13:7];
        factor1_bands_q <= recip_bands_q[RECIP_STAGES-1];
        factor1_cold_q <= recip_cold_q[RECIP_STAGES-1];
    end

    // Factor stage 2: sum, scale to Q2.10 and saturate
    reg         factor2_valid_q;
    reg         factor2_sol_q;
    reg         factor2_eol_q;
    reg         factor2_row_q;
    reg  [5:0]  factor2_post_q;
    reg  [11:0] factor2_q;
    reg  [35:0] factor2_bands_q;
    reg         factor2_cold_q;
    wire [25:0] factor_product = {7'd0, factor1_low_q} + {factor1_high_q, 7'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            factor2_valid_q <= 1'b0;
            factor2_sol_q <= 1'b0;
            factor2_eol_q <= 1'b0;
            factor2_row_q <= 1'b0;
        end else begin
            factor2_valid_q <= factor1_valid_q;
            factor2_sol_q <= factor1_sol_q;
            factor2_eol_q <= factor1_eol_q;
            factor2_row_q <= factor1_row_q;
        end
    end

    always @(posedge clk) begin
        factor2_post_q <= factor1_post_q;
        factor2_q <= (factor_product[25:22] != 4'd0) ? 12'd4095 : factor_product[21:10];
        factor2_bands_q <= factor1_bands_q;
        factor2_cold_q <= factor1_cold_q;
    end

    // Band stage 1: green, NIR and SWIR times the factor, in two halves
    reg         band1_valid_q;
    reg         band1_sol_q;
    reg         band1_eol_q;
    reg         band1_row_q;
    reg  [5:0]  band1_post_q;
    reg  [17:0] band1_low_q [0:2];
    reg  [17:0] band1_high_q [0:2];
    reg         band1_cold_q;
    integer     band;

    always @(posedge clk) begin
        if (!rst_n) begin
            band1_valid_q <= 1'b0;
            band1_sol_q <= 1'b0;
            band1_eol_q <= 1'b0;
            band1_row_q <= 1'b0;
        end else begin
            band1_valid_q <= factor2_valid_q;
            band1_sol_q <= factor2_sol_q;
            band1_eol_q <= factor2_eol_q;
            band1_row_q <= factor2_row_q;
        end
    end

    always @(posedge clk) begin
        band1_post_q <= factor2_post_q;
        band1_cold_q <= factor2_cold_q;
        for (band = 0; band < 3; band = band + 1) begin
            band1_low_q[band] <= factor2_bands_q[12*band +: 12] * factor2_q[5:0];
            band1_high_q[band] <= factor2_bands_q[12*band +: 12] * factor2_q[11:6];
        end
    end

    // Band stage 2: sum, scale and saturate
    reg         band2_valid_q;
    reg         band2_sol_q;
    reg         band2_eol_q;
    reg         band2_row_q;
    reg  [5:0]  band2_post_q;
    reg  [11:0] band2_value_q [0:2];
    reg         band2_cold_q;
    reg  [23:0] band_product [0:2];

    always @(*) begin
        for (band = 0; band < 3; band = band + 1) begin
            band_product[band] = {6'd0, band1_low_q[band]} + {band1_high_q[band], 6'd0};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            band2_valid_q <= 1'b0;
            band2_sol_q <= 1'b0;
            band2_eol_q <= 1'b0;
            band2_row_q <= 1'b0;
        end else begin
            band2_valid_q <= band1_valid_q;
            band2_sol_q <= band1_sol_q;
            band2_eol_q <= band1_eol_q;
            band2_row_q <= band1_row_q;
        end
    end

    always @(posedge clk) begin
        band2_post_q <= band1_post_q;
        band2_cold_q <= band1_cold_q;
        for (band = 0; band < 3; band = band + 1) begin
            band2_value_q[band] <= (band_product[band][23:22] != 2'd0) ? 12'd4095 : band_product[band][21:10];
        end
    end

    assign band_valid = band2_valid_q;
    assign band_sol = band2_sol_q;
    assign band_eol = band2_eol_q;
    assign band_row = band2_row_q;
    assign band_post = band2_post_q;
    assign band_green = band2_value_q[0];
    assign band_nir = band2_value_q[1];
    assign band_swir = band2_value_q[2];
    assign band_cold = band2_cold_q;

endmodule
