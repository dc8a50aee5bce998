// Strip reset pipeline
module scd_reset_pipe (
    input  wire       clk,
    input  wire       rst_n_sync,
    output wire       clk_running,
    output wire [3:0] strip_rst_n
);

    reg stage_q;
    reg strip_q;
    reg running_q;

    // Delay the synchronized reset by two plain registers, so that the strips see a clocked reset
    always @(posedge clk) begin
        stage_q <= rst_n_sync;
        strip_q <= stage_q;
    end

    // Report the domain running once the strips have left reset, and stop at once on reset.
    // The register file gates its write ready with this flop, so it must take the asynchronous assertion.
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            running_q <= 1'b0;
        end else begin
            running_q <= strip_q;
        end
    end

    assign clk_running = running_q;
    assign strip_rst_n = {4{strip_q}};

endmodule
