// AXI4-Lite register file
module scd_axi_regs (
    input  wire        aclk,
    input  wire        rst_n,

    // AXI4-Lite slave
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    // commands to the clk domain
    output wire        aclk_running,
    output wire        command_toggle,
    output wire [3:0]  command_address,
    output wire [31:0] command_data,
    output wire [31:0] dem_low,
    output wire [7:0]  dem_position,
    output wire [31:0] sun_low,
    output wire [9:0]  sun_address,
    output wire [47:0] thresholds,

    // state of the clk domain
    input  wire        clk_reset_n,
    input  wire        clk_running,
    input  wire        queue_space,
    input  wire        command_error,
    input  wire [31:0] status_word,
    input  wire [4:0]  error_word,
    input  wire [17:0] mbist_fail
);

    localparam [9:0] ADDR_ID         = 10'd0;
    localparam [9:0] ADDR_CTRL       = 10'd1;
    localparam [9:0] ADDR_STATUS     = 10'd2;
    localparam [9:0] ADDR_ERROR      = 10'd3;
    localparam [9:0] ADDR_THR_NDSI   = 10'd4;
    localparam [9:0] ADDR_THR_NIR    = 10'd5;
    localparam [9:0] ADDR_THR_COLD   = 10'd6;
    localparam [9:0] ADDR_THR_BRIGHT = 10'd7;
    localparam [9:0] ADDR_DEM_POS    = 10'd8;
    localparam [9:0] ADDR_DEM_LO     = 10'd9;
    localparam [9:0] ADDR_DEM_HI     = 10'd10;
    localparam [9:0] ADDR_DEM_DONE   = 10'd11;
    localparam [9:0] ADDR_SUN_ADDR   = 10'd12;
    localparam [9:0] ADDR_SUN_LO     = 10'd13;
    localparam [9:0] ADDR_SUN_HI     = 10'd14;
    localparam [9:0] ADDR_SUN_DONE   = 10'd15;
    localparam [9:0] ADDR_MBIST_FAIL = 10'd16;

    localparam [31:0] ID_VALUE = 32'h5CD0_0104;

    localparam [11:0] RESET_NDSI   = 12'd410;
    localparam [11:0] RESET_NIR    = 12'd450;
    localparam [11:0] RESET_COLD   = 12'd2800;
    localparam [11:0] RESET_BRIGHT = 12'd1600;

    reg         awready_q;
    reg         wready_q;
    reg         arready_q;
    reg         bvalid_q;
    reg         rvalid_q;

    reg         aw_full_q;
    reg  [9:0]  aw_index_q;
    reg         aw_aligned_q;
    reg         w_full_q;
    reg  [31:0] w_data_q;
    reg         w_strobe_q;
    reg         issued_q;
    reg         issued_local_q;
    reg         issued_error_q;

    reg  [1:0]  b_count_q;
    reg         b_head_q;
    reg         b_tail_q;

    reg         ar_full_q;
    reg  [9:0]  ar_index_q;
    reg         ar_aligned_q;
    reg  [31:0] rdata_q;
    reg         rresp_q;

    reg         aclk_running_q;
    reg         clk_open_q;
    reg         toggle_q;
    reg  [11:0] thr_ndsi_q;
    reg  [11:0] thr_nir_q;
    reg  [11:0] thr_cold_q;
    reg  [11:0] thr_bright_q;
    reg  [7:0]  dem_position_q;
    reg  [31:0] dem_low_q;
    reg         dem_low_valid_q;
    reg  [9:0]  sun_address_q;
    reg  [31:0] sun_low_q;
    reg         sun_low_valid_q;

    wire        awready_port;
    wire        wready_port;
    wire        aw_take;
    wire        w_take;
    wire        ar_take;
    wire        aw_full_next;
    wire        w_full_next;
    wire [9:0]  issue_index;
    wire        issue_aligned;
    wire        issue_strobe;
    wire        issue;
    wire        issue_mapped;
    wire        issue_remote;
    wire        issue_error;
    wire        issue_unpaired;
    wire        finish;
    wire        finish_error;
    wire        finish_write;
    wire        b_pop;
    reg  [1:0]  b_count_next;
    wire        can_accept;
    wire        read_serve;
    reg  [31:0] read_value;
    reg         read_error;

    // Sample the reset into one plain register. Every synchronous reset below comes from it,
    // so that the registers read by the clk domain enter and leave reset at one aclk edge,
    // together with the command mask that the clk domain sees.
    always @(posedge aclk) begin
        aclk_running_q <= rst_n;
    end

    // Follow the clk domain's state in an aclk flop that rst_n clears at once
    // The port path then starts on an aclk flop and keeps its whole budget.
    always @(posedge aclk or negedge clk_reset_n) begin
        if (!clk_reset_n) begin
            clk_open_q <= 1'b0;
        end else begin
            clk_open_q <= clk_running;
        end
    end

    // Hold write ready low while the clk domain is in reset
    assign awready_port = awready_q & clk_open_q;
    assign wready_port  = wready_q & clk_open_q;

    // Take AW and W independently
    assign aw_take = s_axi_awvalid & awready_port;
    assign w_take  = s_axi_wvalid & wready_port;
    assign ar_take = s_axi_arvalid & arready_q;

    always @(posedge aclk) begin
        if (aw_take) begin
            aw_index_q   <= s_axi_awaddr[11:2];
            aw_aligned_q <= s_axi_awaddr[1:0] == 2'd0;
        end
        if (w_take) begin
            w_data_q   <= s_axi_wdata;
            w_strobe_q <= &s_axi_wstrb;
        end
    end

    // Issue a write in the cycle that completes its address and data
    assign issue_index  = aw_take ? s_axi_awaddr[11:2] : aw_index_q;
    assign issue_aligned = aw_take ? (s_axi_awaddr[1:0] == 2'd0) : aw_aligned_q;
    assign issue_strobe = w_take ? &s_axi_wstrb : w_strobe_q;
    assign issue        = (aw_full_q | aw_take) & (w_full_q | w_take) & ~issued_q;
    assign issue_mapped = issue_aligned & (issue_index <= ADDR_MBIST_FAIL);
    assign issue_error  = ~issue_strobe | ~issue_mapped | issue_unpaired;

    // Refuse a high word that has no low word written since the register file's reset
    assign issue_unpaired = ((issue_index == ADDR_DEM_HI) & ~dem_low_valid_q)
                          | ((issue_index == ADDR_SUN_HI) & ~sun_low_valid_q);
    assign issue_remote = (issue_index == ADDR_CTRL) | (issue_index == ADDR_ERROR)
                        | (issue_index == ADDR_DEM_HI) | (issue_index == ADDR_DEM_DONE)
                        | (issue_index == ADDR_SUN_HI) | (issue_index == ADDR_SUN_DONE);

    // Finish it one cycle later, when the clk domain has answered
    assign finish       = issued_q;
    assign finish_error = issued_local_q ? issued_error_q : command_error;
    assign finish_write = finish & ~finish_error;

    assign aw_full_next = (aw_full_q & ~finish) | aw_take;
    assign w_full_next  = (w_full_q & ~finish) | w_take;

    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            aw_full_q      <= 1'b0;
            w_full_q       <= 1'b0;
            issued_q       <= 1'b0;
            issued_local_q <= 1'b0;
            issued_error_q <= 1'b0;
            toggle_q       <= 1'b0;
        end else begin
            aw_full_q <= aw_full_next;
            w_full_q  <= w_full_next;
            issued_q  <= issue;
            if (issue) begin
                issued_local_q <= issue_error | ~issue_remote;
                issued_error_q <= issue_error;
                toggle_q       <= toggle_q ^ (issue_remote & ~issue_error);
            end
        end
    end

    // Queue up to two write responses
    assign b_pop = bvalid_q & s_axi_bready;

    always @(*) begin
        b_count_next = b_count_q;
        if (finish && !b_pop) begin
            b_count_next = b_count_q + 2'd1;
        end else if (!finish && b_pop) begin
            b_count_next = b_count_q - 2'd1;
        end
    end

    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            b_count_q <= 2'd0;
            b_head_q  <= 1'b0;
            b_tail_q  <= 1'b0;
        end else begin
            b_count_q <= b_count_next;
            if (finish && (b_count_q == 2'd0 || (b_count_q == 2'd1 && b_pop))) begin
                b_head_q <= finish_error;
            end else if (b_pop) begin
                b_head_q <= b_tail_q;
            end
            if (finish) begin
                b_tail_q <= finish_error;
            end
        end
    end

    // Accept writes only with room for the response, a running clk domain and room in the DEM queue
    assign can_accept = (b_count_next != 2'd2) & clk_open_q & queue_space & aclk_running_q;

    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            bvalid_q  <= 1'b0;
        end else begin
            awready_q <= ~aw_full_next & can_accept;
            wready_q  <= ~w_full_next & can_accept;
            bvalid_q  <= b_count_next != 2'd0;
        end
    end

    // Write the register file's own registers
    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            thr_ndsi_q     <= RESET_NDSI;
            thr_nir_q      <= RESET_NIR;
            thr_cold_q     <= RESET_COLD;
            thr_bright_q   <= RESET_BRIGHT;
            dem_position_q <= 8'd0;
            dem_low_q      <= 32'd0;
            sun_address_q  <= 10'd0;
            sun_low_q      <= 32'd0;
        end else if (finish_write) begin
            case (aw_index_q)
                ADDR_THR_NDSI:   thr_ndsi_q          <= w_data_q[11:0];
                ADDR_THR_NIR:    thr_nir_q           <= w_data_q[11:0];
                ADDR_THR_COLD:   thr_cold_q          <= w_data_q[11:0];
                ADDR_THR_BRIGHT: thr_bright_q        <= w_data_q[11:0];
                ADDR_DEM_POS:    dem_position_q      <= w_data_q[7:0];
                ADDR_DEM_LO:     dem_low_q           <= w_data_q;
                ADDR_DEM_HI:     dem_position_q      <= dem_position_q + 8'd1;
                ADDR_SUN_ADDR:   sun_address_q       <= w_data_q[9:0];
                ADDR_SUN_LO:     sun_low_q           <= w_data_q;
                ADDR_SUN_HI:     sun_address_q[8:0]  <= sun_address_q[8:0] + 9'd1;
                default:         ;
            endcase
        end
    end

    // Mark the low words written since the reset
    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            dem_low_valid_q <= 1'b0;
            sun_low_valid_q <= 1'b0;
        end else if (finish_write) begin
            if (aw_index_q == ADDR_DEM_LO) begin
                dem_low_valid_q <= 1'b1;
            end
            if (aw_index_q == ADDR_SUN_LO) begin
                sun_low_valid_q <= 1'b1;
            end
        end
    end

    // Serve a read when no write is issuing or waiting for the clk domain
    assign read_serve = ar_full_q & ~issued_q & ~issue & (~rvalid_q | s_axi_rready);

    always @(posedge aclk) begin
        if (ar_take) begin
            ar_index_q   <= s_axi_araddr[11:2];
            ar_aligned_q <= s_axi_araddr[1:0] == 2'd0;
        end
    end

    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            ar_full_q <= 1'b0;
        end else if (ar_take) begin
            ar_full_q <= 1'b1;
        end else if (read_serve) begin
            ar_full_q <= 1'b0;
        end
    end

    always @(*) begin
        read_value = 32'd0;
        read_error = ~ar_aligned_q;
        case (ar_index_q)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = status_word;
            ADDR_ERROR:      read_value = {27'd0, error_word};
            ADDR_THR_NDSI:   read_value = {20'd0, thr_ndsi_q};
            ADDR_THR_NIR:    read_value = {20'd0, thr_nir_q};
            ADDR_THR_COLD:   read_value = {20'd0, thr_cold_q};
            ADDR_THR_BRIGHT: read_value = {20'd0, thr_bright_q};
            ADDR_DEM_POS:    read_value = {24'd0, dem_position_q};
            ADDR_SUN_ADDR:   read_value = {22'd0, sun_address_q};
            ADDR_MBIST_FAIL: read_value = {14'd0, mbist_fail};
            default:         read_error = ~ar_aligned_q | (ar_index_q > ADDR_MBIST_FAIL);
        endcase
        if (read_error) begin
            read_value = 32'd0;
        end
    end

    always @(posedge aclk) begin
        if (!aclk_running_q) begin
            rdata_q <= 32'd0;
            rresp_q <= 1'b0;
        end else if (read_serve) begin
            rdata_q <= read_value;
            rresp_q <= read_error;
        end
    end

    always @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
        end else begin
            arready_q <= ~(ar_full_q & ~read_serve) & ~ar_take & aclk_running_q;
            if (read_serve) begin
                rvalid_q <= 1'b1;
            end else if (s_axi_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    assign s_axi_awready = awready_port;
    assign s_axi_wready  = wready_port;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = {b_head_q, 1'b0};
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rdata   = rdata_q;
    assign s_axi_rresp   = {rresp_q, 1'b0};

    assign aclk_running    = aclk_running_q;
    assign command_toggle  = toggle_q;
    assign command_address = aw_index_q[3:0];
    assign command_data    = w_data_q;
    assign dem_low         = dem_low_q;
    assign dem_position    = dem_position_q;
    assign sun_low         = sun_low_q;
    assign sun_address     = sun_address_q;
    assign thresholds      = {thr_bright_q, thr_cold_q, thr_nir_q, thr_ndsi_q};

endmodule
