// Reciprocal of the illumination denominator
module scd_recip (
    input  wire         clk,
    input  wire [11:0]  den,
    output wire [13:0]  recip
);

    // One radix-2 step: double the remainder and subtract the divisor if it fits
    function [12:0] divide_step;
        input [11:0] remainder;
        input [11:0] divisor;
        reg   [12:0] doubled;
        reg   [13:0] trial;
        begin
            doubled = {remainder, 1'b0};
            trial = {1'b0, doubled} - {2'b00, divisor};
            divide_step = trial[13] ? {1'b0, doubled[11:0]} : {1'b1, trial[11:0]};
        end
    endfunction

    // One radix-4 step: compare four times the remainder with one, two and three divisors at once
    function [13:0] divide_pair;
        input [11:0] remainder;
        input [11:0] divisor;
        input [13:0] triple;
        reg   [13:0] quad;
        reg   [14:0] trial1;
        reg   [14:0] trial2;
        reg   [14:0] trial3;
        begin
            quad = {remainder, 2'b00};
            trial1 = {1'b0, quad} - {3'b000, divisor};
            trial2 = {1'b0, quad} - {2'b00, divisor, 1'b0};
            trial3 = {1'b0, quad} - {1'b0, triple};
            if (!trial3[14]) begin
                divide_pair = {2'd3, trial3[11:0]};
            end else if (!trial2[14]) begin
                divide_pair = {2'd2, trial2[11:0]};
            end else if (!trial1[14]) begin
                divide_pair = {2'd1, trial1[11:0]};
            end else begin
                divide_pair = {2'd0, quad[11:0]};
            end
        end
    endfunction

    // Stage 1: quotient bits 13 to 11, and three times the divisor. The dividend 2^20 leaves a
    // remainder of 128 at bit 13, and the denominator is at least 128, so bit 13 is set only
    // for a denominator of 128.
    wire        top_bit = den == 12'd128;
    wire [11:0] top_rest = top_bit ? 12'd0 : 12'd128;
    wire [12:0] step12 = divide_step(top_rest, den);
    wire [12:0] step11 = divide_step(step12[11:0], den);
    reg  [2:0]  quotient1_q;
    reg  [11:0] rest1_q;
    reg  [11:0] den1_q;
    reg  [13:0] triple1_q;

    always @(posedge clk) begin
        quotient1_q <= {top_bit, step12[12], step11[12]};
        rest1_q <= step11[11:0];
        den1_q <= den;
        triple1_q <= {2'b00, den} + {1'b0, den, 1'b0};
    end

    // Stage 2: bits 10 to 7
    wire [13:0] pair10 = divide_pair(rest1_q, den1_q, triple1_q);
    wire [13:0] pair8 = divide_pair(pair10[11:0], den1_q, triple1_q);
    reg  [6:0]  quotient2_q;
    reg  [11:0] rest2_q;
    reg  [11:0] den2_q;
    reg  [13:0] triple2_q;

    always @(posedge clk) begin
        quotient2_q <= {quotient1_q, pair10[13:12], pair8[13:12]};
        rest2_q <= pair8[11:0];
        den2_q <= den1_q;
        triple2_q <= triple1_q;
    end

    // Stage 3: bits 6 to 3
    wire [13:0] pair6 = divide_pair(rest2_q, den2_q, triple2_q);
    wire [13:0] pair4 = divide_pair(pair6[11:0], den2_q, triple2_q);
    reg  [10:0] quotient3_q;
    reg  [11:0] rest3_q;
    reg  [11:0] den3_q;
    reg  [13:0] triple3_q;

    always @(posedge clk) begin
        quotient3_q <= {quotient2_q, pair6[13:12], pair4[13:12]};
        rest3_q <= pair4[11:0];
        den3_q <= den2_q;
        triple3_q <= triple2_q;
    end

    // Stage 4: bits 2 to 0; only the last bit's compare is needed, since no remainder follows
    wire [13:0] pair2 = divide_pair(rest3_q, den3_q, triple3_q);
    wire        fits0 = {pair2[11:0], 1'b0} >= {1'b0, den3_q};
    reg  [13:0] quotient4_q;

    always @(posedge clk) begin
        quotient4_q <= {quotient3_q, pair2[13:12], fits0};
    end

    assign recip = quotient4_q;

endmodule
