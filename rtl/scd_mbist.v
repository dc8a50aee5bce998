// Memory test controller
module scd_mbist (
    input  wire         clk,
    input  wire         rst_n,

    // test request from the TAP
    input  wire         request,
    output wire         done,

    // scene state and memory clear
    input  wire         scene_active,
    input  wire         sweep_busy,
    output wire         memory_clear,

    // strip collars
    output wire         bist_en,
    output wire         bist_we,
    output wire         bist_re,
    output wire [8:0]   bist_addr,
    output wire         bist_data,
    output wire         bist_check,
    output wire         bist_expect,
    output wire         bist_clear,
    input  wire [15:0]  strip_fail,

    // sun tables
    input  wire [127:0] sun_rdata,

    // result
    output wire         busy,
    output wire         result_valid,
    output wire         refused,
    output wire         fail_any,
    output wire [17:0]  fail
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] CHECK = 3'd1;
    localparam [2:0] START = 3'd2;
    localparam [2:0] RUN   = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] DONE  = 3'd5;

    // Wait for the strip collars' compare pipelines before reading their flags
    localparam [4:0] DRAIN_CYCLES = 5'd16;

    localparam [8:0] LAST_ADDRESS = 9'd511;

    reg  [2:0]  state_q;
    reg  [2:0]  element_q;
    reg  [8:0]  address_q;
    reg         phase_q;
    reg  [4:0]  drain_q;

    reg         clear_q;
    reg         bist_en_q;
    reg         bist_we_q;
    reg         bist_re_q;
    reg  [8:0]  bist_addr_q;
    reg         bist_data_q;
    reg         bist_check_q;
    reg         bist_expect_q;
    reg         bist_clear_q;

    reg  [1:0]  check_delay_q;
    reg  [2:0]  expect_delay_q;
    reg  [1:0]  sun_fail_q;

    reg         done_q;
    reg         result_q;
    reg         refused_q;
    reg  [17:0] fail_q;

    wire        request_sync;
    wire        checking;
    wire        clearing;
    wire        has_read;
    wire        has_write;
    wire        read_value;
    wire        write_value;
    wire        down;
    wire        next_down;
    wire        write_op;
    wire        address_done;
    wire        element_done;
    wire        last_op;
    wire [63:0] sun_rdata0;
    wire [63:0] sun_rdata1;
    wire [1:0]  sun_mismatch;

    scd_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Decode the March C- element
    assign has_read    = element_q != 3'd0;
    assign has_write   = element_q != 3'd5;
    assign read_value  = (element_q == 3'd2) | (element_q == 3'd4);
    assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
    assign down        = (element_q == 3'd3) | (element_q == 3'd4);
    assign next_down   = (element_q == 3'd2) | (element_q == 3'd3);
    assign write_op    = ~has_read | phase_q;

    assign address_done = write_op | ~has_write;
    assign element_done = address_done & (down ? (address_q == 9'd0) : (address_q == LAST_ADDRESS));
    assign last_op      = element_done & (element_q == 3'd5);

    // Step the test
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (request_sync) begin
                        state_q <= CHECK;
                    end
                end
                CHECK: begin
                    if (scene_active) begin
                        state_q <= DONE;
                    end else if (!sweep_busy) begin
                        state_q <= START;
                    end
                end
                START: begin
                    state_q <= RUN;
                end
                RUN: begin
                    if (last_op) begin
                        state_q <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_q == 5'd0) begin
                        state_q <= DONE;
                    end
                end
                DONE: begin
                    if (!request_sync) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Walk addresses and operations
    always @(posedge clk) begin
        if (state_q != RUN) begin
            element_q <= 3'd0;
            address_q <= 9'd0;
            phase_q   <= 1'b0;
        end else if (!address_done) begin
            phase_q <= 1'b1;
        end else begin
            phase_q <= 1'b0;
            if (element_done) begin
                element_q <= element_q + 3'd1;
                address_q <= next_down ? LAST_ADDRESS : 9'd0;
            end else begin
                address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (state_q != DRAIN) begin
            drain_q <= DRAIN_CYCLES;
        end else begin
            drain_q <= drain_q - 5'd1;
        end
    end

    // Refuse the test in a scene. After a scene end, wait in CHECK until the last sweep has
    // ended, because the test takes the banks and clears the window under it.
    assign checking = (state_q == CHECK) & ~scene_active;
    assign clearing = checking & ~sweep_busy;

    // Issue one operation per cycle to every macro. Send each read's check three cycles after the read,
    // so that it meets the read data in the sun tables here and, one input register later, in the strips
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_q       <= 1'b0;
            bist_en_q     <= 1'b0;
            bist_we_q     <= 1'b0;
            bist_re_q     <= 1'b0;
            check_delay_q <= 2'd0;
            bist_check_q  <= 1'b0;
            bist_clear_q  <= 1'b0;
        end else begin
            clear_q       <= clearing;
            bist_en_q     <= (state_q == START) | (state_q == RUN) | ((state_q == DRAIN) & (drain_q != 5'd0));
            bist_we_q     <= (state_q == RUN) & write_op;
            bist_re_q     <= (state_q == RUN) & ~write_op;
            check_delay_q <= {check_delay_q[0], bist_re_q};
            bist_check_q  <= check_delay_q[1];
            bist_clear_q  <= clearing;
        end
    end

    always @(posedge clk) begin
        bist_addr_q    <= address_q;
        bist_data_q    <= write_value;
        expect_delay_q <= {expect_delay_q[1:0], read_value};
        bist_expect_q  <= expect_delay_q[2];
    end

    // Compare the sun tables in the cycle that the check reaches the strips' collars
    assign sun_rdata0 = sun_rdata[63:0];
    assign sun_rdata1 = sun_rdata[127:64];

    assign sun_mismatch[0] = bist_expect_q ? ~&sun_rdata0 : |sun_rdata0;
    assign sun_mismatch[1] = bist_expect_q ? ~&sun_rdata1 : |sun_rdata1;

    always @(posedge clk) begin
        if (!rst_n || state_q == START) begin
            sun_fail_q <= 2'b00;
        end else if (bist_check_q) begin
            sun_fail_q <= sun_fail_q | sun_mismatch;
        end
    end

    // Keep the result until the next test
    always @(posedge clk) begin
        if (!rst_n) begin
            done_q    <= 1'b0;
            result_q  <= 1'b0;
            refused_q <= 1'b0;
            fail_q    <= 18'd0;
        end else begin
            done_q <= (state_q == DONE) & request_sync | (state_q == CHECK) & scene_active | (state_q == DRAIN) & (drain_q == 5'd0);
            if (state_q == CHECK) begin
                result_q  <= scene_active;
                refused_q <= scene_active;
                fail_q    <= 18'd0;
            end else if (state_q == DRAIN && drain_q == 5'd0) begin
                result_q  <= 1'b1;
                fail_q    <= {sun_fail_q, strip_fail};
            end
        end
    end

    assign done         = done_q;
    assign memory_clear = clear_q;
    assign busy         = checking | (state_q == START) | (state_q == RUN) | (state_q == DRAIN);
    assign result_valid = result_q;
    assign refused      = refused_q;
    assign fail         = fail_q;
    assign fail_any     = |fail_q;

    assign bist_en     = bist_en_q;
    assign bist_we     = bist_we_q;
    assign bist_re     = bist_re_q;
    assign bist_addr   = bist_addr_q;
    assign bist_data   = bist_data_q;
    assign bist_check  = bist_check_q;
    assign bist_expect = bist_expect_q;
    assign bist_clear  = bist_clear_q;

endmodule
