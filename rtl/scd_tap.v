// Test access port
module scd_tap (
    input  wire        tck,
    input  wire        rst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,

    // memory test handshake
    output wire        mbist_request,
    input  wire        mbist_done,
    input  wire        mbist_refused,
    input  wire [17:0] mbist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST  = 4'b1000;

    // Version 1, part number 0x5CD0, manufacturer field 0x000, bit 0 set
    localparam [31:0] IDCODE = 32'h15CD_0001;

    reg  [3:0]  state_q;
    reg  [3:0]  ir_shift_q;
    reg  [3:0]  ir_q;
    reg  [31:0] dr_shift_q;
    reg         tdo_q;

    reg         request_q;
    reg         done_seen_q;
    reg         done_copy_q;
    reg         refused_copy_q;
    reg  [17:0] fail_copy_q;

    reg  [3:0]  state_next;
    reg  [31:0] dr_shifted;
    wire        done_sync;
    wire        done_rise;
    wire        select_idcode;
    wire        select_mbist;

    // Step the TAP controller
    always @(*) begin
        case (state_q)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= TEST_LOGIC_RESET;
        end else begin
            state_q <= state_next;
        end
    end

    // Shift and update the instruction
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift_q <= 4'd0;
        end else if (state_q == CAPTURE_IR) begin
            ir_shift_q <= 4'b0001;
        end else if (state_q == SHIFT_IR) begin
            ir_shift_q <= {tdi, ir_shift_q[3:1]};
        end
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_q <= IR_IDCODE;
        end else if (state_q == TEST_LOGIC_RESET) begin
            ir_q <= IR_IDCODE;
        end else if (state_q == UPDATE_IR) begin
            ir_q <= ir_shift_q;
        end
    end

    // Treat every other instruction as BYPASS
    assign select_idcode = ir_q == IR_IDCODE;
    assign select_mbist  = ir_q == IR_MBIST;

    // Shift the selected data register from its own top bit
    always @(*) begin
        dr_shifted = {1'b0, dr_shift_q[31:1]};
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end else if (select_mbist) begin
            dr_shifted[20] = tdi;
        end else begin
            dr_shifted[0] = tdi;
        end
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift_q <= 32'd0;
        end else if (state_q == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift_q <= IDCODE;
            end else if (select_mbist) begin
                dr_shift_q <= {11'd0, request_q, refused_copy_q, done_copy_q, fail_copy_q};
            end else begin
                dr_shift_q <= 32'd0;
            end
        end else if (state_q == SHIFT_DR) begin
            dr_shift_q <= dr_shifted;
        end
    end

    // Drive TDO from the falling edge, and 0 outside the shift states
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo_q <= 1'b0;
        end else begin
            tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : (state_q == SHIFT_DR) ? dr_shift_q[0] : 1'b0;
        end
    end

    assign tdo = tdo_q;

    // Hold the test request until the synchronized done rises
    scd_sync u_done_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            done_seen_q <= 1'b0;
        end else begin
            done_seen_q <= done_sync;
        end
    end

    assign done_rise = done_sync & ~done_seen_q;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else if (state_q == TEST_LOGIC_RESET || (request_q && done_rise)) begin
            request_q <= 1'b0;
        end else if (state_q == UPDATE_DR && select_mbist && dr_shift_q[20]) begin
            request_q <= 1'b1;
        end
    end

    // Copy the result when the synchronized done rises, since it stays still while done is high
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            done_copy_q    <= 1'b0;
            refused_copy_q <= 1'b0;
            fail_copy_q    <= 18'd0;
        end else if (request_q && done_rise) begin
            done_copy_q    <= 1'b1;
            refused_copy_q <= mbist_refused;
            fail_copy_q    <= mbist_fail;
        end else if (state_q == UPDATE_DR && select_mbist && dr_shift_q[20] && !request_q) begin
            done_copy_q    <= 1'b0;
            refused_copy_q <= 1'b0;
            fail_copy_q    <= 18'd0;
        end
    end

    assign mbist_request = request_q;

endmodule
