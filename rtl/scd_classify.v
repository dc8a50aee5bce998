// Pixel classifier
module scd_classify (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          band_valid,
    input  wire          band_sol,
    input  wire          band_eol,
    input  wire          band_row,
    input  wire [5:0]    band_post,
    input  wire [11:0]   band_green,
    input  wire [11:0]   band_nir,
    input  wire [11:0]   band_swir,
    input  wire          band_cold,
    input  wire [35:0]   line_limits,
    input  wire [63:0]   shadow_row,
    output wire          row_swap,
    output wire          cl_valid,
    output wire          cl_sol,
    output wire          cl_eol,
    output wire [27:0]   cl_data
);

    // Thresholds of this stage: the line's first beat takes them from the line copy
    reg  [23:0] limit_q;
    wire        limit_clk;
    wire        line_start = band_valid & band_sol;
    wire [11:0] limit_nir = line_start ? line_limits[23:12] : limit_q[11:0];
    wire [11:0] limit_bright = line_start ? line_limits[35:24] : limit_q[23:12];

    scd_clkgate u_limit_gate (
        .clk     (clk),
        .en      (line_start),
        .test_en (scan_en),
        .gclk    (limit_clk)
    );

    always @(posedge limit_clk) begin
        limit_q <= {line_limits[35:24], line_limits[23:12]};
    end

    // Stage 1: sum, difference and the single-band tests
    reg                test1_valid_q;
    reg                test1_sol_q;
    reg                test1_eol_q;
    reg                test1_row_q;
    reg         [5:0]  test1_post_q;
    reg         [12:0] test1_sum_q;
    reg  signed [12:0] test1_diff_q;
    reg                test1_nir_q;
    reg                test1_bright_q;
    reg                test1_cold_q;
    reg         [11:0] test1_green_q;
    reg         [11:0] test1_nir_value_q;
    reg  signed [11:0] ndsi_limit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            test1_valid_q <= 1'b0;
            test1_sol_q <= 1'b0;
            test1_eol_q <= 1'b0;
            test1_row_q <= 1'b0;
        end else begin
            test1_valid_q <= band_valid;
            test1_sol_q <= band_sol;
            test1_eol_q <= band_eol;
            test1_row_q <= band_row;
        end
    end

    always @(posedge clk) begin
        test1_post_q <= band_post;
        test1_sum_q <= {1'b0, band_green} + {1'b0, band_swir};
        test1_diff_q <= $signed({1'b0, band_green}) - $signed({1'b0, band_swir});
        test1_nir_q <= band_nir > limit_nir;
        test1_bright_q <= band_green > limit_bright;
        test1_cold_q <= band_cold;
        test1_green_q <= band_green;
        test1_nir_value_q <= band_nir;
    end

    // Load the NDSI threshold as the line's first beat enters stage 1
    wire ndsi_clk;

    scd_clkgate u_ndsi_gate (
        .clk     (clk),
        .en      (line_start),
        .test_en (scan_en),
        .gclk    (ndsi_clk)
    );

    always @(posedge ndsi_clk) begin
        ndsi_limit_q <= line_limits[11:0];
    end

    // Swap the shadow row as a row's first beat leaves stage 1
    assign row_swap = test1_valid_q & test1_sol_q & test1_row_q;

    // Stage 2: NDSI threshold times the sum, in two halves
    reg                test2_valid_q;
    reg                test2_sol_q;
    reg                test2_eol_q;
    reg         [5:0]  test2_post_q;
    reg  signed [18:0] test2_low_q;
    reg  signed [18:0] test2_high_q;
    reg  signed [12:0] test2_diff_q;
    reg                test2_nonzero_q;
    reg                test2_nir_q;
    reg                test2_bright_q;
    reg                test2_cold_q;
    reg         [11:0] test2_green_q;
    reg         [11:0] test2_nir_value_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            test2_valid_q <= 1'b0;
            test2_sol_q <= 1'b0;
            test2_eol_q <= 1'b0;
        end else begin
            test2_valid_q <= test1_valid_q;
            test2_sol_q <= test1_sol_q;
            test2_eol_q <= test1_eol_q;
        end
    end

    always @(posedge clk) begin
        test2_post_q <= test1_post_q;
        test2_low_q <= ndsi_limit_q * $signed({1'b0, test1_sum_q[6:0]});
        test2_high_q <= ndsi_limit_q * $signed({1'b0, test1_sum_q[12:7]});
        test2_diff_q <= test1_diff_q;
        test2_nonzero_q <= test1_sum_q != 13'd0;
        test2_nir_q <= test1_nir_q;
        test2_bright_q <= test1_bright_q;
        test2_cold_q <= test1_cold_q;
        test2_green_q <= test1_green_q;
        test2_nir_value_q <= test1_nir_value_q;
    end

    // NDSI test: (g - s) * 1024 > t * (g + s), taken from the sign of t * (g + s) - (g - s) * 1024
    wire signed [26:0] margin_low = {{8{test2_low_q[18]}}, test2_low_q};
    wire signed [26:0] margin_high = {test2_high_q[18], test2_high_q, 7'd0};
    wire signed [26:0] margin_diff = {{4{test2_diff_q[12]}}, test2_diff_q, 10'd0};
    wire signed [26:0] ndsi_margin = margin_low + margin_high - margin_diff;
    wire               ndsi = test2_nonzero_q & ndsi_margin[26];

    // Class code
    wire snow = ndsi & test2_nir_q & test2_cold_q;
    wire cloud = test2_bright_q & test2_cold_q;
    wire water = ndsi & ~test2_nir_q;
    wire bright_warm = test2_bright_q & ~test2_cold_q;
    wire [2:0] code = snow ? 3'd1 : cloud ? 3'd2 : water ? 3'd3 : bright_warm ? 3'd4 : 3'd0;
    wire shadow = shadow_row[test2_post_q];

    // Output register
    reg        out_valid_q;
    reg        out_sol_q;
    reg        out_eol_q;
    reg [27:0] out_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_sol_q <= 1'b0;
            out_eol_q <= 1'b0;
        end else begin
            out_valid_q <= test2_valid_q;
            out_sol_q <= test2_sol_q;
            out_eol_q <= test2_eol_q;
        end
    end

    always @(posedge clk) begin
        out_data_q <= {shadow, code, test2_green_q, test2_nir_value_q};
    end

    assign cl_valid = out_valid_q;
    assign cl_sol = out_sol_q;
    assign cl_eol = out_eol_q;
    assign cl_data = out_data_q;

endmodule
