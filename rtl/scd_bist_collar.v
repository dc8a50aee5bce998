// Memory test collar
module scd_bist_collar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          bist_en,
    input  wire          bist_we,
    input  wire          bist_re,
    input  wire [8:0]    bist_addr,
    input  wire          bist_data,
    input  wire          bist_check,
    input  wire          bist_expect,
    input  wire          bist_clear,
    input  wire [255:0]  bank_rdata,
    output wire          test_access,
    output wire          test_write,
    output wire [8:0]    test_addr,
    output wire [63:0]   test_wdata,
    output wire [3:0]    bist_fail
);

    reg  [3:0] fail_q;
    wire [3:0] mismatch;

    // Drive all four banks with one access
    assign test_access = bist_en & (bist_we | bist_re);
    assign test_write = bist_we;
    assign test_addr = bist_addr;
    assign test_wdata = {64{bist_data}};

    // Reduce each bank's word to all ones and all zeros next to the bank, and delay the check,
    // the background and the clear with it, so that the compare has registered inputs
    reg  [3:0] ones_q;
    reg  [3:0] zeros_q;
    reg        check_q;
    reg        expect_q;
    reg        clear_q;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_reduce
            always @(posedge clk) begin
                ones_q[bank] <= &bank_rdata[64*bank +: 64];
                zeros_q[bank] <= ~|bank_rdata[64*bank +: 64];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            check_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            check_q <= bist_check;
            clear_q <= bist_clear;
        end
    end

    always @(posedge clk) begin
        expect_q <= bist_expect;
    end

    // Compare each bank with the background
    assign mismatch = {4{check_q}} & (expect_q ? ~ones_q : ~zeros_q);

    // Keep failures until cleared; a mismatch in the clearing cycle still sets its flag
    always @(posedge clk) begin
        if (!rst_n) begin
            fail_q <= 4'b0000;
        end else begin
            fail_q <= (fail_q & {4{~clear_q}}) | mismatch;
        end
    end

    assign bist_fail = fail_q;

endmodule
