// Strip reset pipeline
module scd_reset_pipe (
    input  wire       clk,
    input  wire       rst_n_sync,
    output wire       clk_running,
    output wire [3:0] strip_rst_n
);

    reg stage_q;
    reg strip_q;

    // Delay the synchronized reset by two plain registers, so that the strips see a clocked reset
    always @(posedge clk) begin
        stage_q <= rst_n_sync;
        strip_q <= stage_q;
    end

    assign clk_running = stage_q;
    assign strip_rst_n = {4{strip_q}};

endmodule
