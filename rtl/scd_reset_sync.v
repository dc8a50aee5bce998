// Reset synchronizer
module scd_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta_q;
    reg sync_q;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // Give the reset pin to the tester in test mode so that scan controls every reset
    assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
