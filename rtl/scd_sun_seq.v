// Sun-geometry sequencer
module scd_sun_seq #(
    parameter SWEEP_ALONG  = 526,
    parameter SWEEP_ACROSS = 722
) (
    input  wire         clk,
    input  wire         rst_n,

    // line events from the ingress
    input  wire         sol_seen,
    input  wire         sol_taken,
    input  wire [10:0]  sol_line,

    // host commands
    input  wire         scene_start,
    input  wire         scene_end,
    input  wire         table_write,
    input  wire         table_done,
    input  wire         command_table,
    input  wire [8:0]   command_index,
    input  wire [63:0]  command_word,
    input  wire [47:0]  threshold_in,

    // memory test
    input  wire         mbist_clear,
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    output wire [127:0] bist_rdata,

    // strip geometry and thresholds
    output wire [35:0]  sun_vec,
    output wire         sun_start,
    output wire [27:0]  sun_sweep,
    output wire [4:0]   sun_base,
    output wire [47:0]  cfg_thresh,

    // state
    output wire         scene_active,
    output wire         scene_ready,
    output wire         scene_priming,
    output wire         sweep_busy,
    output wire         row_sweep,
    output wire [7:0]   dem_base,
    output wire [1:0]   table_loaded,
    output wire         active_table,
    output wire [1:0]   table_writable,
    output wire         sun_underrun
);

    localparam [10:0] HOLD_ALONG  = SWEEP_ALONG;
    localparam [10:0] HOLD_ACROSS = SWEEP_ACROSS;

    localparam [47:0] THRESHOLD_RESET = {12'd1600, 12'd2800, 12'd450, 12'd410};

    reg         scene_q;
    reg         ready_q;
    reg         priming_q;
    reg [1:0]   loaded_q;
    reg         active_q;
    reg [7:0]   base_q;
    reg [10:0]  sweep_count_q;

    reg [2:0]   fetch_q;
    reg [2:0]   fetch_table_q;
    reg [2:0]   prime_q;
    reg [63:0]  sun_next_q;

    reg [1:0]   sram_en_q;
    reg [1:0]   sram_we_q;
    reg [8:0]   sram_addr0_q;
    reg [8:0]   sram_addr1_q;
    reg [63:0]  sram_wdata_q;
    wire [63:0] sram_rdata0;
    wire [63:0] sram_rdata1;

    reg [35:0]  sun_vec_q;
    reg         sun_start_q;
    reg [27:0]  sun_sweep_q;
    reg [4:0]   sun_base_q;
    reg         row_sweep_q;
    reg         underrun_q;
    reg [47:0]  thresh_q;

    wire [9:0]  next_line;
    wire        prefetch_table;
    wire        table_switch;
    wire        prefetch;
    wire        prefetch_late;
    wire        row_sweep_start;
    wire        prime_sweep_start;
    wire [7:0]  row_base;
    wire        start_axis;
    wire [63:0] fetched_word;
    wire        write0;
    wire        write1;
    wire        read0;
    wire        read1;

    // Find the table and index of the next line's word
    assign next_line      = sol_line[9:0] + 10'd1;
    assign prefetch_table = next_line[9];
    assign table_switch   = sol_taken & (prefetch_table != active_q);
    assign prefetch       = sol_taken & loaded_q[prefetch_table];
    assign prefetch_late  = sol_taken & ~loaded_q[prefetch_table];

    // Refuse host writes to the active table and to the one that becomes active in this cycle
    assign table_writable[0] = ~scene_q | (active_q & ~(sol_taken & ~prefetch_table));
    assign table_writable[1] = ~scene_q | (~active_q & ~(sol_taken & prefetch_table));

    // Track the scene
    always @(posedge clk) begin
        if (!rst_n || scene_end) begin
            scene_q   <= 1'b0;
            ready_q   <= 1'b0;
            priming_q <= 1'b0;
        end else if (scene_start) begin
            scene_q   <= 1'b1;
            ready_q   <= 1'b0;
            priming_q <= 1'b1;
        end else if (priming_q && sweep_count_q == 11'd1) begin
            ready_q   <= 1'b1;
            priming_q <= 1'b0;
        end
    end

    // Track loaded and active tables
    always @(posedge clk) begin
        if (!rst_n || scene_end || mbist_clear) begin
            loaded_q <= 2'b00;
        end else begin
            if (table_switch) begin
                loaded_q[active_q] <= 1'b0;
            end
            if (table_done) begin
                loaded_q[command_table] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || scene_end || scene_start) begin
            active_q <= 1'b0;
        end else if (table_switch) begin
            active_q <= prefetch_table;
        end
    end

    // Read the sun tables three cycles ahead of use
    always @(posedge clk) begin
        if (!rst_n || scene_end) begin
            fetch_q <= 3'd0;
            prime_q <= 3'd0;
        end else begin
            fetch_q <= {fetch_q[1:0], prefetch | scene_start};
            prime_q <= {prime_q[1:0], scene_start};
        end
    end

    always @(posedge clk) begin
        fetch_table_q <= {fetch_table_q[1:0], prefetch_table & ~scene_start};
    end

    assign fetched_word = fetch_table_q[2] ? sram_rdata1 : sram_rdata0;

    // Keep the previous word when the table was not loaded
    always @(posedge clk) begin
        if (fetch_q[2]) begin
            sun_next_q <= fetched_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            underrun_q <= 1'b0;
        end else begin
            underrun_q <= prefetch_late;
        end
    end

    // Drive the table macros from registers
    assign write0 = table_write & ~command_table;
    assign write1 = table_write & command_table;
    assign read0  = (prefetch & ~prefetch_table) | scene_start;
    assign read1  = prefetch & prefetch_table;

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_en_q <= 2'b00;
            sram_we_q <= 2'b00;
        end else if (bist_en) begin
            sram_en_q <= {2{bist_we | bist_re}};
            sram_we_q <= {2{bist_we}};
        end else begin
            sram_en_q <= {write1 | read1, write0 | read0};
            sram_we_q <= {write1, write0};
        end
    end

    always @(posedge clk) begin
        if (bist_en) begin
            sram_addr0_q <= bist_addr;
            sram_addr1_q <= bist_addr;
            sram_wdata_q <= {64{bist_data}};
        end else begin
            sram_addr0_q <= write0 ? command_index : {9{~scene_start}} & next_line[8:0];
            sram_addr1_q <= write1 ? command_index : next_line[8:0];
            sram_wdata_q <= command_word;
        end
    end

    scd_sram u_table0 (
        .clk   (clk),
        .en    (sram_en_q[0]),
        .we    (sram_we_q[0]),
        .addr  (sram_addr0_q),
        .wdata (sram_wdata_q),
        .rdata (sram_rdata0)
    );

    scd_sram u_table1 (
        .clk   (clk),
        .en    (sram_en_q[1]),
        .we    (sram_we_q[1]),
        .addr  (sram_addr1_q),
        .wdata (sram_wdata_q),
        .rdata (sram_rdata1)
    );

    // Start the priming sweep with line 0's word and a row sweep at line 8R+1
    assign prime_sweep_start = prime_q[2];
    assign row_sweep_start   = sol_taken & (sol_line[2:0] == 3'd1) & (sweep_count_q == 11'd0);
    assign row_base          = sol_line[10:3] + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            sun_start_q <= 1'b0;
            row_sweep_q <= 1'b0;
        end else begin
            sun_start_q <= prime_sweep_start | row_sweep_start;
            row_sweep_q <= row_sweep_start;
        end
    end

    // Hold the word as long as the last strip sweeps along its axis
    assign start_axis = prime_sweep_start ? sram_rdata0[36] : sun_next_q[36];

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_count_q <= 11'd0;
        end else if (prime_sweep_start || row_sweep_start) begin
            sweep_count_q <= start_axis ? HOLD_ACROSS : HOLD_ALONG;
        end else if (sweep_count_q != 11'd0) begin
            sweep_count_q <= sweep_count_q - 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || scene_end || scene_start || mbist_clear) begin
            base_q <= 8'd0;
        end else if (row_sweep_start) begin
            base_q <= row_base;
        end
    end

    // Hold the sweep word and window base until the next sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            sun_sweep_q <= 28'd0;
            sun_base_q  <= 5'd0;
        end else if (prime_sweep_start) begin
            sun_sweep_q <= sram_rdata0[63:36];
            sun_base_q  <= 5'd0;
        end else if (row_sweep_start) begin
            sun_sweep_q <= sun_next_q[63:36];
            sun_base_q  <= row_base[4:0];
        end
    end

    // Give each line its own sun vector and thresholds from its first beat
    always @(posedge clk) begin
        if (!rst_n) begin
            sun_vec_q <= 36'd0;
        end else if (sol_taken) begin
            sun_vec_q <= sun_next_q[35:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            thresh_q <= THRESHOLD_RESET;
        end else if (sol_seen) begin
            thresh_q <= threshold_in;
        end
    end

    assign bist_rdata = {sram_rdata1, sram_rdata0};

    assign sun_vec    = sun_vec_q;
    assign sun_start  = sun_start_q;
    assign sun_sweep  = sun_sweep_q;
    assign sun_base   = sun_base_q;
    assign cfg_thresh = thresh_q;

    assign scene_active  = scene_q;
    assign scene_ready   = ready_q;
    assign scene_priming = priming_q;
    assign sweep_busy    = sweep_count_q != 11'd0;
    assign row_sweep     = row_sweep_q;
    assign dem_base      = base_q;
    assign table_loaded  = loaded_q;
    assign active_table  = active_q;
    assign sun_underrun  = underrun_q;

endmodule
