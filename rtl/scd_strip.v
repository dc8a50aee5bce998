// Strip partition
module scd_strip (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   strip_id,
    input  wire         px_valid,
    input  wire         px_sol,
    input  wire         px_eol,
    input  wire         px_row,
    input  wire [47:0]  px_data,
    output wire         cl_valid,
    output wire         cl_sol,
    output wire         cl_eol,
    output wire [27:0]  cl_data,
    input  wire [35:0]  sun_vec,
    input  wire         sun_start,
    input  wire [27:0]  sun_sweep,
    input  wire [4:0]   sun_base,
    input  wire         dem_valid,
    output wire         dem_ready,
    input  wire [4:0]   dem_slot,
    input  wire [5:0]   dem_col,
    input  wire [63:0]  dem_data,
    input  wire [47:0]  cfg_thresh,
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output wire [3:0]   bist_fail,
    input  wire [63:0]  hn_max_in,
    input  wire [3:0]   hn_valid_in,
    output wire [63:0]  hn_max_out,
    output wire [3:0]   hn_valid_out,
    input  wire [63:0]  hs_max_in,
    input  wire [3:0]   hs_valid_in,
    output wire [63:0]  hs_max_out,
    output wire [3:0]   hs_valid_out,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Input stage
    reg         rst_n_q;
    reg [1:0]   strip_id_q;
    reg         px_valid_q;
    reg         px_sol_q;
    reg         px_eol_q;
    reg         px_row_q;
    reg [47:0]  px_data_q;
    reg [35:0]  sun_vec_q;
    reg         sun_start_q;
    reg [27:0]  sun_sweep_q;
    reg [4:0]   sun_base_q;
    reg         dem_valid_q;
    reg [4:0]   dem_slot_q;
    reg [5:0]   dem_col_q;
    reg [63:0]  dem_data_q;
    reg [47:0]  cfg_thresh_q;
    reg         bist_en_q;
    reg         bist_we_q;
    reg         bist_re_q;
    reg [8:0]   bist_addr_q;
    reg         bist_data_q;
    reg         bist_check_q;
    reg         bist_expect_q;
    reg         bist_clear_q;
    reg [63:0]  hn_max_in_q;
    reg [3:0]   hn_valid_in_q;
    reg [63:0]  hs_max_in_q;
    reg [3:0]   hs_valid_in_q;

    // Register every port with no logic in front, so that the partition boundary is flop to flop.
    // These flops take no reset, because every register that they feed is held in reset by rst_n_q,
    // which lags the port by the same cycle.
    always @(posedge clk) begin
        rst_n_q <= rst_n;
        strip_id_q <= strip_id;
        px_valid_q <= px_valid;
        px_sol_q <= px_sol;
        px_eol_q <= px_eol;
        px_row_q <= px_row;
        px_data_q <= px_data;
        sun_vec_q <= sun_vec;
        sun_start_q <= sun_start;
        sun_sweep_q <= sun_sweep;
        sun_base_q <= sun_base;
        dem_valid_q <= dem_valid;
        dem_slot_q <= dem_slot;
        dem_col_q <= dem_col;
        dem_data_q <= dem_data;
        cfg_thresh_q <= cfg_thresh;
        bist_en_q <= bist_en;
        bist_we_q <= bist_we;
        bist_re_q <= bist_re;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
        bist_check_q <= bist_check;
        bist_expect_q <= bist_expect;
        bist_clear_q <= bist_clear;
        hn_max_in_q <= hn_max_in;
        hn_valid_in_q <= hn_valid_in;
        hs_max_in_q <= hs_max_in;
        hs_valid_in_q <= hs_valid_in;
    end

    // Internal connections
    wire [255:0] bank_rdata;
    wire [3:0]   sweep_req;
    wire [35:0]  sweep_addr;
    wire         sweep_busy;
    wire         fill_req;
    wire [1:0]   fill_bank;
    wire [8:0]   fill_addr;
    wire         fill_busy;
    wire         fill_grant;
    wire         band_valid;
    wire         band_sol;
    wire         band_eol;
    wire         band_row;
    wire [5:0]   band_post;
    wire [11:0]  band_green;
    wire [11:0]  band_nir;
    wire [11:0]  band_swir;
    wire         band_cold;
    wire [35:0]  line_limits;
    wire         row_swap;
    wire [63:0]  shadow_row;

    // DEM ring
    scd_dem_ring u_ring (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .bist_en     (bist_en_q),
        .bist_we     (bist_we_q),
        .bist_re     (bist_re_q),
        .bist_addr   (bist_addr_q),
        .bist_data   (bist_data_q),
        .bist_check  (bist_check_q),
        .bist_expect (bist_expect_q),
        .bist_clear  (bist_clear_q),
        .bist_fail   (bist_fail),
        .dem_valid   (dem_valid_q),
        .dem_slot    (dem_slot_q),
        .dem_col     (dem_col_q),
        .dem_data    (dem_data_q),
        .dem_ready   (dem_ready),
        .sweep_req   (sweep_req),
        .sweep_addr  (sweep_addr),
        .sweep_busy  (sweep_busy),
        .fill_req    (fill_req),
        .fill_bank   (fill_bank),
        .fill_addr   (fill_addr),
        .fill_busy   (fill_busy),
        .fill_grant  (fill_grant),
        .bank_rdata  (bank_rdata)
    );

    // Horizon sweep
    scd_horizon u_horizon (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .scan_en         (scan_en),
        .strip_id        (strip_id_q),
        .sweep_start     (sun_start_q),
        .sweep_word      (sun_sweep_q),
        .sweep_base      (sun_base_q),
        .bist_en         (bist_en_q),
        .bank_rdata      (bank_rdata),
        .sweep_req       (sweep_req),
        .sweep_addr      (sweep_addr),
        .sweep_busy      (sweep_busy),
        .north_max_in    (hn_max_in_q),
        .north_valid_in  (hn_valid_in_q),
        .south_max_in    (hs_max_in_q),
        .south_valid_in  (hs_valid_in_q),
        .north_max_out   (hn_max_out),
        .north_valid_out (hn_valid_out),
        .south_max_out   (hs_max_out),
        .south_valid_out (hs_valid_out),
        .row_swap        (row_swap),
        .shadow_row      (shadow_row)
    );

    // Illumination corrector
    scd_illum u_illum (
        .clk          (clk),
        .rst_n        (rst_n_q),
        .scan_en      (scan_en),
        .px_valid     (px_valid_q),
        .px_sol       (px_sol_q),
        .px_eol       (px_eol_q),
        .px_row       (px_row_q),
        .px_data      (px_data_q),
        .sun_vec      (sun_vec_q),
        .cfg_thresh   (cfg_thresh_q),
        .sweep_start  (sun_start_q),
        .sweep_base   (sun_base_q),
        .bist_en      (bist_en_q),
        .fill_req     (fill_req),
        .fill_bank    (fill_bank),
        .fill_addr    (fill_addr),
        .fill_busy    (fill_busy),
        .fill_grant   (fill_grant),
        .bank_rdata   (bank_rdata),
        .band_valid   (band_valid),
        .band_sol     (band_sol),
        .band_eol     (band_eol),
        .band_row     (band_row),
        .band_post    (band_post),
        .band_green   (band_green),
        .band_nir     (band_nir),
        .band_swir    (band_swir),
        .band_cold    (band_cold),
        .line_limits  (line_limits)
    );

    // Classifier
    scd_classify u_classify (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .band_valid  (band_valid),
        .band_sol    (band_sol),
        .band_eol    (band_eol),
        .band_row    (band_row),
        .band_post   (band_post),
        .band_green  (band_green),
        .band_nir    (band_nir),
        .band_swir   (band_swir),
        .band_cold   (band_cold),
        .line_limits (line_limits),
        .shadow_row  (shadow_row),
        .row_swap    (row_swap),
        .cl_valid    (cl_valid),
        .cl_sol      (cl_sol),
        .cl_eol      (cl_eol),
        .cl_data     (cl_data)
    );

    // Leave the chains to scan insertion
    assign scan_out = 8'd0;

endmodule
