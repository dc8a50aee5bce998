// Four-state reset check of the strip
`timescale 1ns / 1ps

module xcheck_strip_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    wire cl_valid;
    wire cl_sol;
    wire cl_eol;
    wire [27:0] cl_data;
    wire dem_ready;
    wire [3:0] bist_fail;
    wire [63:0] hn_max_out;
    wire [3:0] hn_valid_out;
    wire [63:0] hs_max_out;
    wire [3:0] hs_valid_out;
    wire [7:0] scan_out;
    wire [14:0] controls;
    integer unknown_cycles;

    // Leave every data input unknown, so that only the reset can clear the controls
    scd_strip dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .strip_id     (2'd1),
        .px_valid     (1'b0),
        .px_sol       (1'bx),
        .px_eol       (1'bx),
        .px_row       (1'bx),
        .px_data      ({48{1'bx}}),
        .cl_valid     (cl_valid),
        .cl_sol       (cl_sol),
        .cl_eol       (cl_eol),
        .cl_data      (cl_data),
        .sun_vec      ({36{1'bx}}),
        .sun_start    (1'b0),
        .sun_sweep    ({28{1'bx}}),
        .sun_base     ({5{1'bx}}),
        .dem_valid    (1'b0),
        .dem_ready    (dem_ready),
        .dem_slot     ({5{1'bx}}),
        .dem_col      ({6{1'bx}}),
        .dem_data     ({64{1'bx}}),
        .cfg_thresh   ({48{1'bx}}),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_re      (1'b0),
        .bist_addr    ({9{1'bx}}),
        .bist_data    (1'bx),
        .bist_check   (1'b0),
        .bist_expect  (1'bx),
        .bist_clear   (1'b0),
        .bist_fail    (bist_fail),
        .hn_max_in    ({64{1'bx}}),
        .hn_valid_in  (4'd0),
        .hn_max_out   (hn_max_out),
        .hn_valid_out (hn_valid_out),
        .hs_max_in    ({64{1'bx}}),
        .hs_valid_in  (4'd0),
        .hs_max_out   (hs_max_out),
        .hs_valid_out (hs_valid_out),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    assign controls = {cl_valid, cl_sol, cl_eol, dem_ready, bist_fail, hn_valid_out, hs_valid_out};

    always #4.1665 clk = ~clk;

    // Hold the synchronous reset for its minimum length and more, then watch the controls
    initial begin
        unknown_cycles = 0;
        $display("xcheck: rst_n held for 16 clk cycles, twice the minimum of 8");
        repeat (16)
            @(posedge clk);
        #2;
        rst_n = 1'b1;
        $display("xcheck: watching the control outputs for 2000 cycles");
        repeat (2000) begin
            @(posedge clk);
            if (^controls === 1'bx) begin
                if (unknown_cycles < 5)
                    $display("xcheck: unknown control at %0t: cl_valid %b sol %b eol %b dem_ready %b bist_fail %b hn_valid_out %b hs_valid_out %b",
                             $time, cl_valid, cl_sol, cl_eol, dem_ready, bist_fail, hn_valid_out, hs_valid_out);
                unknown_cycles = unknown_cycles + 1;
            end
        end
        if (unknown_cycles == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
        $finish;
    end

endmodule
