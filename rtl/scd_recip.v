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

    // Stage 2: bits 10 and 9
    wire [13:0] pair10 = divide_pair(rest1_q, den1_q, triple1_q);
    reg  [4:0]  quotient2_q;
    reg  [11:0] rest2_q;
    reg  [11:0] den2_q;
    reg  [13:0] triple2_q;

    always @(posedge clk) begin
        quotient2_q <= {quotient1_q, pair10[13:12]};
        rest2_q <= pair10[11:0];
        den2_q <= den1_q;
        triple2_q <= triple1_q;
    end

    // Stage 3: bits 8 and 7
    wire [13:0] pair8 = divide_pair(rest2_q, den2_q, triple2_q);
    reg  [6:0]  quotient3_q;
    reg  [11:0] rest3_q;
    reg  [11:0] den3_q;
    reg  [13:0] triple3_q;

    always @(posedge clk) begin
        quotient3_q <= {quotient2_q, pair8[13:12]};
        rest3_q <= pair8[11:0];
        den3_q <= den2_q;
        triple3_q <= triple2_q;
    end

    // Stage 4: bits 6 and 5
    wire [13:0] pair6 = divide_pair(rest3_q, den3_q, triple3_q);
    reg  [8:0]  quotient4_q;
    reg  [11:0] rest4_q;
    reg  [11:0] den4_q;
    reg  [13:0] triple4_q;

    always @(posedge clk) begin
        quotient4_q <= {quotient3_q, pair6[13:12]};
        rest4_q <= pair6[11:0];
        den4_q <= den3_q;
        triple4_q <= triple3_q;
    end

    // Stage 5: bits 4 and 3, and five and seven times the divisor for the last stage
    wire [13:0] pair4 = divide_pair(rest4_q, den4_q, triple4_q);
    reg  [10:0] quotient5_q;
    reg  [11:0] rest5_q;
    reg  [11:0] den5_q;
    reg  [13:0] triple5_q;
    reg  [14:0] five5_q;
    reg  [14:0] seven5_q;

    always @(posedge clk) begin
        quotient5_q <= {quotient4_q, pair4[13:12]};
        rest5_q <= pair4[11:0];
        den5_q <= den4_q;
        triple5_q <= triple4_q;
        five5_q <= {1'b0, den4_q, 2'b00} + {3'b000, den4_q};
        seven5_q <= {den4_q, 3'b000} - {3'b000, den4_q};
    end

    // Stage 6: bits 2 to 0 at once, by comparing eight times the remainder with one to seven
    // divisors. No remainder follows, so only the compares are needed.
    wire [14:0] octet = {rest5_q, 3'b000};
    wire [7:1]  fits;

    assign fits[1] = octet >= {3'b000, den5_q};
    assign fits[2] = octet >= {2'b00, den5_q, 1'b0};
    assign fits[3] = octet >= {1'b0, triple5_q};
    assign fits[4] = octet >= {1'b0, den5_q, 2'b00};
    assign fits[5] = octet >= five5_q;
    assign fits[6] = octet >= {triple5_q, 1'b0};
    assign fits[7] = octet >= seven5_q;

    wire [2:0] last_bits;

    assign last_bits[2] = fits[4];
    assign last_bits[1] = fits[6] | (fits[2] & ~fits[4]);
    assign last_bits[0] = fits[7] | (fits[5] & ~fits[6]) | (fits[3] & ~fits[4]) | (fits[1] & ~fits[2]);

    reg  [13:0] quotient6_q;

    always @(posedge clk) begin
        quotient6_q <= {quotient5_q, last_bits};
    end

    assign recip = quotient6_q;

endmodule
