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

    // Compare each bank with the background
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_compare
            assign mismatch[bank] = bist_check & (bank_rdata[64*bank +: 64] != {64{bist_expect}});
        end
    endgenerate

    // Keep failures until cleared; a mismatch in the clearing cycle still sets its flag
    always @(posedge clk) begin
        if (!rst_n) begin
            fail_q <= 4'b0000;
        end else begin
            fail_q <= (fail_q & {4{~bist_clear}}) | mismatch;
        end
    end

    assign bist_fail = fail_q;

endmodule
