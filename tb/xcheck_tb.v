// Four-state reset check
`timescale 1ns / 1ps

module xcheck_tb;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;
    reg trst_n = 1'b0;
    reg tms = 1'b1;
    wire out_valid;
    wire out_sol;
    wire out_eol;
    wire [111:0] out_data;
    wire [31:0] out_tag;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire tdo;
    wire [35:0] scan_out;
    wire [10:0] controls;
    integer unknown_cycles;

    // Leave every data input unknown, so that only resets can clear the controls
    scd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .in_valid      (1'b0),
        .in_sol        (1'bx),
        .in_eol        (1'bx),
        .in_data       ({192{1'bx}}),
        .in_tag        ({32{1'bx}}),
        .out_valid     (out_valid),
        .out_sol       (out_sol),
        .out_eol       (out_eol),
        .out_data      (out_data),
        .out_tag       (out_tag),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  ({12{1'bx}}),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   ({32{1'bx}}),
        .s_axi_wstrb   ({4{1'bx}}),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  ({12{1'bx}}),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .tck           (tck),
        .tms           (tms),
        .tdi           (1'bx),
        .tdo           (tdo),
        .trst_n        (trst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (36'd0),
        .scan_out      (scan_out)
    );

    assign controls = {out_valid, out_sol, out_eol, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp[1],
                       s_axi_arready, s_axi_rvalid, s_axi_rresp[1], tdo};

    // Run the clocks: aclk is clk / 2 with aligned rising edges, tck apart
    initial begin
        forever begin
            #4.166;
            clk = 1'b1;
            aclk = ~aclk;
            #4.167;
            clk = 1'b0;
        end
    end

    initial begin
        #37.1;
        forever begin
            tck = 1'b1;
            #50;
            tck = 1'b0;
            #50;
        end
    end

    // Hold every reset for its minimum length, then watch the controls
    initial begin
        unknown_cycles = 0;
        $display("xcheck: resets held for 250 ns, longer than each minimum (rst_n 8 clk, aresetn 4 aclk, trst_n 2 tck)");
        #250;
        rst_n = 1'b1;
        aresetn = 1'b1;
        trst_n = 1'b1;
        #200;
        $display("xcheck: watching the control outputs for 2000 cycles");
        repeat (2000) begin
            @(posedge clk);
            if (^controls === 1'bx || ^s_axi_bresp === 1'bx || ^s_axi_rresp === 1'bx) begin
                if (unknown_cycles < 5)
                    $display("xcheck: unknown control at %0t: out_valid %b sol %b eol %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b tdo %b",
                             $time, out_valid, out_sol, out_eol, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                             s_axi_arready, s_axi_rvalid, s_axi_rresp, tdo);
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
