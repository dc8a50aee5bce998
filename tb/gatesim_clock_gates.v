// Clock gate models for gate-level simulation

// Latch the enable while the clock is low, pass the clock while it is latched high
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
    output GCLK;
    input CLK;
    input GATE;
    reg enable;

    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;
endmodule

// Same with the scan enable ORed into the latched enable
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;
    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
