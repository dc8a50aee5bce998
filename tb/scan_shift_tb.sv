// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chains.svh"

    // Shift at 25 MHz, the rate of the shift mode
    localparam time HALF_PERIOD = 20ns;
    localparam int STREAM = 2 * LONGEST_CHAIN + 64;
    localparam int PREFIX = 16;

    logic clk = 0;
    logic scan_en = 1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    bit sent [CHAINS][STREAM];
    bit seen [CHAINS][STREAM];

`ifdef SCAN_TOP
    // Top: aclk shifts with clk, resets held off, test_mode passes the reset pins through
    scd dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .aclk          (clk),
        .aresetn       (1'b1),
        .in_valid      (1'b0),
        .in_sol        (1'b0),
        .in_eol        (1'b0),
        .in_data       (192'd0),
        .in_tag        (32'd0),
        .out_valid     (),
        .out_sol       (),
        .out_eol       (),
        .out_data      (),
        .out_tag       (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .tck           (1'b0),
        .tms           (1'b1),
        .tdi           (1'b0),
        .trst_n        (1'b1),
        .tdo           (),
        .scan_en       (scan_en),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    // Strip: its reset is synchronous, so scan_en alone selects the chains
    scd_strip dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .strip_id     (2'd0),
        .px_valid     (1'b0),
        .px_sol       (1'b0),
        .px_eol       (1'b0),
        .px_row       (1'b0),
        .px_data      (48'd0),
        .cl_valid     (),
        .cl_sol       (),
        .cl_eol       (),
        .cl_data      (),
        .sun_vec      (36'd0),
        .sun_start    (1'b0),
        .sun_sweep    (28'd0),
        .sun_base     (5'd0),
        .dem_valid    (1'b0),
        .dem_ready    (),
        .dem_slot     (5'd0),
        .dem_col      (6'd0),
        .dem_data     (64'd0),
        .cfg_thresh   (48'd0),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_re      (1'b0),
        .bist_addr    (9'd0),
        .bist_data    (1'b0),
        .bist_check   (1'b0),
        .bist_expect  (1'b0),
        .bist_clear   (1'b0),
        .bist_fail    (),
        .hn_max_in    (64'd0),
        .hn_valid_in  (4'd0),
        .hn_max_out   (),
        .hn_valid_out (),
        .hs_max_in    (64'd0),
        .hs_valid_in  (4'd0),
        .hs_max_out   (),
        .hs_valid_out (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    always #(HALF_PERIOD) clk = ~clk;

    // Build each chain's stream: 0011 four times, then a sequence of the chain's own
    task automatic build_streams();
        logic [30:0] state;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 31'(32'h9E37_79B1 * (chain + 1)) | 31'd1;
            for (int n = 0; n < STREAM; n++) begin
                if (n < PREFIX)
                    sent[chain][n] = n[1];
                else begin
                    sent[chain][n] = state[30];
                    state = {state[29:0], state[30] ^ state[27]};
                end
            end
        end
    endtask

    // Find which chain's sequence comes out of a chain, and after how many cycles
    task automatic find_arrival(input int chain, output int source, output int delay);
        for (int offset = 0; offset < CHAINS; offset++) begin
            source = (chain + offset) % CHAINS;
            for (delay = 1; delay <= LONGEST_CHAIN + 32; delay++) begin
                bit match;

                match = 1;
                for (int n = PREFIX + delay; n < STREAM && match; n++)
                    match = seen[chain][n] == sent[source][n - delay];
                if (match)
                    return;
            end
        end
        source = -1;
        delay = -1;
    endtask

    // Shift, then judge every chain
    initial begin
        int failed;
        longint checked;

        build_streams();
        $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at 25 MHz", CHAINS, LONGEST_CHAIN, STREAM);
        for (int n = 0; n < STREAM; n++) begin
            if (n > 0)
                @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][n] = scan_out[chain];
                scan_in[chain] = sent[chain][n];
            end
            if (n % 500 == 0)
                $display("scan: cycle %0d of %0d", n, STREAM);
        end

        failed = 0;
        checked = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int mismatches;
            int first;
            int ones;
            int source;
            int delay;
            string stuck;

            length = CHAIN_LENGTHS[16 * chain +: 16];
            mismatches = 0;
            first = -1;
            ones = 0;
            if (length <= 0 || length >= STREAM) begin
                $display("scan: chain %2d FAIL: no stitched length to expect", chain);
                failed++;
                continue;
            end
            for (int n = length; n < STREAM; n++) begin
                ones += seen[chain][n];
                if (seen[chain][n] != sent[chain][n - length]) begin
                    mismatches++;
                    if (first < 0)
                        first = n;
                end
            end
            checked += STREAM - length;
            if (mismatches == 0) begin
                $display("scan: chain %2d pass: %0d flops, %0d bits out in order", chain, length, STREAM - length);
                continue;
            end
            failed++;
            find_arrival(chain, source, delay);
            stuck = "";
            if (ones == 0)
                stuck = ", output stuck at 0";
            else if (ones == STREAM - length)
                stuck = ", output stuck at 1";
            if (source < 0)
                $display("scan: chain %2d FAIL: %0d flops expected, %0d of %0d bits wrong, first in cycle %0d%s; no chain's pattern comes out",
                         chain, length, mismatches, STREAM - length, first, stuck);
            else if (source == chain)
                $display("scan: chain %2d FAIL: %0d flops expected, %0d of %0d bits wrong, first in cycle %0d%s; its pattern comes out after %0d cycles",
                         chain, length, mismatches, STREAM - length, first, stuck, delay);
            else
                $display("scan: chain %2d FAIL: %0d flops expected, %0d of %0d bits wrong, first in cycle %0d%s; the pattern of chain %0d comes out after %0d cycles",
                         chain, length, mismatches, STREAM - length, first, stuck, source, delay);
        end
        if (failed == 0)
            $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, checked);
        else
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
