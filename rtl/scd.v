// Snow and cloud discriminator
module scd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,

    // pixel input
    input  wire         in_valid,
    input  wire         in_sol,
    input  wire         in_eol,
    input  wire [191:0] in_data,
    input  wire [31:0]  in_tag,

    // class output
    output wire         out_valid,
    output wire         out_sol,
    output wire         out_eol,
    output wire [111:0] out_data,
    output wire [31:0]  out_tag,

    // register file
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    // test access
    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    input  wire         trst_n,
    output wire         tdo,

    // scan
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // Ray lanes per strip and hand-off depth between strips. LANES must equal the LANES
    // localparam of scd_horizon, because the strip takes no parameter override.
    localparam integer LANES = 4;
    localparam integer HANDOFF_DEPTH = 2;

    // Hold the sweep word until the last strip's lanes are idle: the lane steps, the last
    // strip's skew and 8 cycles for the strip's input register, its sweep start and the lane
    // pipeline. Across track, the lane stagger and the final hand-off add LANES cycles.
    // With four lanes this is 526 cycles along track and 722 across.
    localparam integer SWEEP_ALONG  = 2048 / LANES + 3 * HANDOFF_DEPTH + 8;
    localparam integer SWEEP_ACROSS = 2048 / LANES + 3 * (64 + HANDOFF_DEPTH) + LANES + 8;

    // resets
    wire         rst_clk_n;
    wire         rst_aclk_n;
    wire         rst_tck_n;
    wire         clk_running;
    wire [3:0]   strip_rst_n;

    // pixel lanes
    wire [3:0]   px_valid;
    wire [3:0]   px_sol;
    wire [3:0]   px_eol;
    wire [3:0]   px_row;
    wire [191:0] px_data;
    wire         cl_valid;
    wire         cl_sol;
    wire         cl_eol;
    wire [111:0] cl_data;

    // line events
    wire         sol_seen;
    wire         sol_taken;
    wire [10:0]  sol_line;
    wire [11:0]  line_index;
    wire [31:0]  sol_tag;
    wire [31:0]  tag_head;
    wire         tag_pop;
    wire         error_early;
    wire         error_length;
    wire         error_mbist;

    // sequencer
    wire [35:0]  sun_vec;
    wire         sun_start;
    wire [27:0]  sun_sweep;
    wire [4:0]   sun_base;
    wire [47:0]  cfg_thresh;
    wire         scene_active;
    wire         scene_ready;
    wire         scene_priming;
    wire         sweep_busy;
    wire         row_sweep;
    wire [7:0]   dem_base;
    wire [1:0]   table_loaded;
    wire         active_table;
    wire [1:0]   table_writable;
    wire         sun_underrun;
    wire [127:0] sun_rdata;

    // DEM loader
    wire [3:0]   dem_valid;
    wire [3:0]   dem_ready;
    wire [4:0]   dem_slot;
    wire [5:0]   dem_col;
    wire [63:0]  dem_data;
    wire         push_allowed;
    wire         rows_ready;
    wire [5:0]   free_rows;
    wire         queue_space;
    wire         dem_underrun;

    // register commands
    wire         aclk_running;
    wire         command_toggle;
    wire [3:0]   command_address;
    wire [31:0]  command_data;
    wire [31:0]  dem_low;
    wire [7:0]   dem_position;
    wire [31:0]  sun_low;
    wire [9:0]   sun_address;
    wire [47:0]  thresholds;
    wire         command_error;
    wire         scene_start;
    wire         scene_end;
    wire         post_push;
    wire         row_mark;
    wire [7:0]   push_position;
    wire [63:0]  post_word;
    wire         table_write;
    wire         table_done;
    wire         command_table;
    wire [8:0]   command_index;
    wire [63:0]  sun_word;
    wire [4:0]   error_word;
    wire [31:0]  status_word;

    // memory test
    wire         mbist_request;
    wire         mbist_done;
    wire         mbist_busy;
    wire         mbist_clear;
    wire         mbist_result;
    wire         mbist_refused;
    wire         mbist_fail_any;
    wire [17:0]  mbist_fail;
    wire         bist_en;
    wire         bist_we;
    wire         bist_re;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear;
    wire [15:0]  bist_fail;

    // hand-off between neighbouring strips
    wire [63:0]  north_max [1:3];
    wire [3:0]   north_valid [1:3];
    wire [63:0]  south_max [0:2];
    wire [3:0]   south_valid [0:2];

    // Synchronize each domain's reset
    scd_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_clk_n)
    );

    scd_reset_sync u_rst_aclk (
        .clk       (aclk),
        .rst_n_in  (aresetn),
        .test_mode (test_mode),
        .rst_n_out (rst_aclk_n)
    );

    scd_reset_sync u_rst_tck (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_tck_n)
    );

    scd_reset_pipe u_reset_pipe (
        .clk         (clk),
        .rst_n_sync  (rst_clk_n),
        .clk_running (clk_running),
        .strip_rst_n (strip_rst_n)
    );

    // Pixel path
    scd_ingress u_ingress (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .in_valid     (in_valid),
        .in_sol       (in_sol),
        .in_eol       (in_eol),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .scene_ready  (scene_ready),
        .mbist_busy   (mbist_busy),
        .scene_start  (scene_start),
        .scene_end    (scene_end),
        .px_valid     (px_valid),
        .px_sol       (px_sol),
        .px_eol       (px_eol),
        .px_row       (px_row),
        .px_data      (px_data),
        .sol_seen     (sol_seen),
        .sol_taken    (sol_taken),
        .sol_line     (sol_line),
        .line_index   (line_index),
        .sol_tag      (sol_tag),
        .error_early  (error_early),
        .error_length (error_length),
        .error_mbist  (error_mbist)
    );

    scd_tag_fifo u_tag_fifo (
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .scan_en   (scan_en),
        .push      (sol_taken),
        .push_tag  (sol_tag),
        .pop       (tag_pop),
        .head_tag  (tag_head)
    );

    scd_egress u_egress (
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .cl_valid  (cl_valid),
        .cl_sol    (cl_sol),
        .cl_eol    (cl_eol),
        .cl_data   (cl_data),
        .tag_head  (tag_head),
        .tag_pop   (tag_pop),
        .out_valid (out_valid),
        .out_sol   (out_sol),
        .out_eol   (out_eol),
        .out_data  (out_data),
        .out_tag   (out_tag)
    );

    // Sun geometry and DEM loading
    scd_sun_seq #(
        .SWEEP_ALONG  (SWEEP_ALONG),
        .SWEEP_ACROSS (SWEEP_ACROSS)
    ) u_sun_seq (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .sol_seen       (sol_seen),
        .sol_taken      (sol_taken),
        .sol_line       (sol_line),
        .scene_start    (scene_start),
        .scene_end      (scene_end),
        .table_write    (table_write),
        .table_done     (table_done),
        .command_table  (command_table),
        .command_index  (command_index),
        .command_word   (sun_word),
        .threshold_in   (thresholds),
        .mbist_clear    (mbist_clear),
        .bist_en        (bist_en),
        .bist_we        (bist_we),
        .bist_re        (bist_re),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_rdata     (sun_rdata),
        .sun_vec        (sun_vec),
        .sun_start      (sun_start),
        .sun_sweep      (sun_sweep),
        .sun_base       (sun_base),
        .cfg_thresh     (cfg_thresh),
        .scene_active   (scene_active),
        .scene_ready    (scene_ready),
        .scene_priming  (scene_priming),
        .sweep_busy     (sweep_busy),
        .row_sweep      (row_sweep),
        .dem_base       (dem_base),
        .table_loaded   (table_loaded),
        .active_table   (active_table),
        .table_writable (table_writable),
        .sun_underrun   (sun_underrun)
    );

    scd_dem_loader u_dem_loader (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .scan_en       (scan_en),
        .post_push     (post_push),
        .row_mark      (row_mark),
        .push_position (push_position),
        .push_word     (post_word),
        .scene_end     (scene_end),
        .mbist_clear   (mbist_clear),
        .dem_base      (dem_base),
        .row_sweep     (row_sweep),
        .dem_valid     (dem_valid),
        .dem_ready     (dem_ready),
        .dem_slot      (dem_slot),
        .dem_col       (dem_col),
        .dem_data      (dem_data),
        .push_allowed  (push_allowed),
        .rows_ready    (rows_ready),
        .free_rows     (free_rows),
        .queue_space   (queue_space),
        .dem_underrun  (dem_underrun)
    );

    // Register file and its commands
    scd_axi_regs u_axi_regs (
        .aclk            (aclk),
        .rst_n           (rst_aclk_n),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .aclk_running    (aclk_running),
        .command_toggle  (command_toggle),
        .command_address (command_address),
        .command_data    (command_data),
        .dem_low         (dem_low),
        .dem_position    (dem_position),
        .sun_low         (sun_low),
        .sun_address     (sun_address),
        .thresholds      (thresholds),
        .clk_reset_n     (rst_clk_n),
        .clk_running     (clk_running),
        .queue_space     (queue_space),
        .command_error   (command_error),
        .status_word     (status_word),
        .error_word      (error_word),
        .mbist_fail      (mbist_fail)
    );

    assign status_word = {line_index, 1'b0, active_table, table_loaded, 2'b00, free_rows,
                          2'b00, mbist_fail_any, mbist_result, mbist_busy, sweep_busy, scene_priming, scene_ready};

    scd_host_cmd u_host_cmd (
        .clk                (clk),
        .rst_n              (rst_clk_n),
        .aclk_running       (aclk_running),
        .command_toggle     (command_toggle),
        .command_address    (command_address),
        .command_data       (command_data),
        .dem_low            (dem_low),
        .dem_position       (dem_position),
        .sun_low            (sun_low),
        .sun_address        (sun_address),
        .command_error      (command_error),
        .scene_active       (scene_active),
        .sweep_busy         (sweep_busy),
        .mbist_busy         (mbist_busy),
        .rows_ready         (rows_ready),
        .push_allowed       (push_allowed),
        .table0_loaded      (table_loaded[0]),
        .table_writable     (table_writable),
        .scene_start        (scene_start),
        .scene_end          (scene_end),
        .post_push          (post_push),
        .row_mark           (row_mark),
        .push_position      (push_position),
        .post_word          (post_word),
        .table_write        (table_write),
        .table_done         (table_done),
        .command_table      (command_table),
        .command_index      (command_index),
        .sun_word           (sun_word),
        .error_early        (error_early),
        .error_length       (error_length),
        .error_sun_underrun (sun_underrun),
        .error_dem_underrun (dem_underrun),
        .error_mbist        (error_mbist),
        .error_word         (error_word)
    );

    // Memory test and test access
    scd_mbist u_mbist (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .request      (mbist_request),
        .done         (mbist_done),
        .scene_active (scene_active),
        .sweep_busy   (sweep_busy),
        .memory_clear (mbist_clear),
        .bist_en      (bist_en),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .strip_fail   (bist_fail),
        .sun_rdata    (sun_rdata),
        .busy         (mbist_busy),
        .result_valid (mbist_result),
        .refused      (mbist_refused),
        .fail_any     (mbist_fail_any),
        .fail         (mbist_fail)
    );

    scd_tap u_tap (
        .tck           (tck),
        .rst_n         (rst_tck_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .mbist_request (mbist_request),
        .mbist_done    (mbist_done),
        .mbist_refused (mbist_refused),
        .mbist_fail    (mbist_fail)
    );

    // Strips, north to south, with the hand-off wired straight between neighbours
    scd_strip u_strip0 (
        .clk          (clk),
        .rst_n        (strip_rst_n[0]),
        .strip_id     (2'd0),
        .px_valid     (px_valid[0]),
        .px_sol       (px_sol[0]),
        .px_eol       (px_eol[0]),
        .px_row       (px_row[0]),
        .px_data      (px_data[47:0]),
        .cl_valid     (cl_valid),
        .cl_sol       (cl_sol),
        .cl_eol       (cl_eol),
        .cl_data      (cl_data[27:0]),
        .sun_vec      (sun_vec),
        .sun_start    (sun_start),
        .sun_sweep    (sun_sweep),
        .sun_base     (sun_base),
        .dem_valid    (dem_valid[0]),
        .dem_ready    (dem_ready[0]),
        .dem_slot     (dem_slot),
        .dem_col      (dem_col),
        .dem_data     (dem_data),
        .cfg_thresh   (cfg_thresh),
        .bist_en      (bist_en),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3:0]),
        .hn_max_in    (64'd0),
        .hn_valid_in  (4'd0),
        .hn_max_out   (),
        .hn_valid_out (),
        .hs_max_in    (north_max[1]),
        .hs_valid_in  (north_valid[1]),
        .hs_max_out   (south_max[0]),
        .hs_valid_out (south_valid[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    scd_strip u_strip1 (
        .clk          (clk),
        .rst_n        (strip_rst_n[1]),
        .strip_id     (2'd1),
        .px_valid     (px_valid[1]),
        .px_sol       (px_sol[1]),
        .px_eol       (px_eol[1]),
        .px_row       (px_row[1]),
        .px_data      (px_data[95:48]),
        .cl_valid     (),
        .cl_sol       (),
        .cl_eol       (),
        .cl_data      (cl_data[55:28]),
        .sun_vec      (sun_vec),
        .sun_start    (sun_start),
        .sun_sweep    (sun_sweep),
        .sun_base     (sun_base),
        .dem_valid    (dem_valid[1]),
        .dem_ready    (dem_ready[1]),
        .dem_slot     (dem_slot),
        .dem_col      (dem_col),
        .dem_data     (dem_data),
        .cfg_thresh   (cfg_thresh),
        .bist_en      (bist_en),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[7:4]),
        .hn_max_in    (south_max[0]),
        .hn_valid_in  (south_valid[0]),
        .hn_max_out   (north_max[1]),
        .hn_valid_out (north_valid[1]),
        .hs_max_in    (north_max[2]),
        .hs_valid_in  (north_valid[2]),
        .hs_max_out   (south_max[1]),
        .hs_valid_out (south_valid[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    scd_strip u_strip2 (
        .clk          (clk),
        .rst_n        (strip_rst_n[2]),
        .strip_id     (2'd2),
        .px_valid     (px_valid[2]),
        .px_sol       (px_sol[2]),
        .px_eol       (px_eol[2]),
        .px_row       (px_row[2]),
        .px_data      (px_data[143:96]),
        .cl_valid     (),
        .cl_sol       (),
        .cl_eol       (),
        .cl_data      (cl_data[83:56]),
        .sun_vec      (sun_vec),
        .sun_start    (sun_start),
        .sun_sweep    (sun_sweep),
        .sun_base     (sun_base),
        .dem_valid    (dem_valid[2]),
        .dem_ready    (dem_ready[2]),
        .dem_slot     (dem_slot),
        .dem_col      (dem_col),
        .dem_data     (dem_data),
        .cfg_thresh   (cfg_thresh),
        .bist_en      (bist_en),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[11:8]),
        .hn_max_in    (south_max[1]),
        .hn_valid_in  (south_valid[1]),
        .hn_max_out   (north_max[2]),
        .hn_valid_out (north_valid[2]),
        .hs_max_in    (north_max[3]),
        .hs_valid_in  (north_valid[3]),
        .hs_max_out   (south_max[2]),
        .hs_valid_out (south_valid[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    scd_strip u_strip3 (
        .clk          (clk),
        .rst_n        (strip_rst_n[3]),
        .strip_id     (2'd3),
        .px_valid     (px_valid[3]),
        .px_sol       (px_sol[3]),
        .px_eol       (px_eol[3]),
        .px_row       (px_row[3]),
        .px_data      (px_data[191:144]),
        .cl_valid     (),
        .cl_sol       (),
        .cl_eol       (),
        .cl_data      (cl_data[111:84]),
        .sun_vec      (sun_vec),
        .sun_start    (sun_start),
        .sun_sweep    (sun_sweep),
        .sun_base     (sun_base),
        .dem_valid    (dem_valid[3]),
        .dem_ready    (dem_ready[3]),
        .dem_slot     (dem_slot),
        .dem_col      (dem_col),
        .dem_data     (dem_data),
        .cfg_thresh   (cfg_thresh),
        .bist_en      (bist_en),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[15:12]),
        .hn_max_in    (south_max[2]),
        .hn_valid_in  (south_valid[2]),
        .hn_max_out   (north_max[3]),
        .hn_valid_out (north_valid[3]),
        .hs_max_in    (64'd0),
        .hs_valid_in  (4'd0),
        .hs_max_out   (),
        .hs_valid_out (),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

    // Check that no strip still sweeps in the first cycle after the hold. A strip shows its sweep
    // only through dem_ready, which the corrector fill and the memory test also drop, so the check
    // waits until every strip has been ready once since the last row fill or test cycle.
    reg         hold_seen_q;
    reg         hold_ended_q;
    reg  [2:0]  other_recent_q;
    reg         other_user_q;
    wire        other_start;

    assign other_start = (px_valid[0] & px_sol[0] & px_row[0]) | bist_en;

    always @(posedge clk) begin
        hold_seen_q    <= sweep_busy;
        hold_ended_q   <= hold_seen_q & ~sweep_busy;
        other_recent_q <= {other_recent_q[1:0], other_start};
    end

    always @(posedge clk) begin
        if (!clk_running || other_start || |other_recent_q) begin
            other_user_q <= 1'b1;
        end else if (&dem_ready) begin
            other_user_q <= 1'b0;
        end
    end

    // A two-state gate-level start shows clk_running and these flags at random values on the
    // first clk edge, before the reset has cleared them (in one draw of the RTL bench, the check
    // fired there), so the check also waits until the synchronized reset has been high for eight
    // cycles ($past, in the assertion itself, which synthesis leaves out; on the first edge
    // eight random start values must all be 1 to let it judge).
    // Icarus, which runs the four-state check (scripts/xcheck.sh), has no $past and skips
    // these assertions.
    always @(posedge clk) begin
        if (clk_running && hold_ended_q && !other_user_q) begin
`ifndef __ICARUS__
            assert (!($past(rst_clk_n, 1) && $past(rst_clk_n, 2) && $past(rst_clk_n, 3) && $past(rst_clk_n, 4)
                      && $past(rst_clk_n, 5) && $past(rst_clk_n, 6) && $past(rst_clk_n, 7) && $past(rst_clk_n, 8))
                    || &dem_ready);
`endif
        end
    end

    // Leave the top's own chains to scan insertion
    assign scan_out[35:32] = 4'd0;

endmodule
