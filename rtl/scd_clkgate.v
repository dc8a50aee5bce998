// Clock gate
module scd_clkgate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_gate (
        .GCLK (gclk),
        .GATE (en),
        .CLK  (clk),
        .SCE  (test_en)
    );

endmodule
