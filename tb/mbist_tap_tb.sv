// MBIST and TAP access on the netlist
`timescale 1ns / 1ps

module mbist_tap_tb;

    logic clk = 0;
    logic aclk = 0;
    logic tck = 0;
    logic rst_n = 1;
    logic aresetn = 1;
    logic trst_n = 1;
    wire out_valid;
    wire out_sol;
    wire out_eol;
    wire [111:0] out_data;
    wire [31:0] out_tag;
    logic s_axi_awvalid = 0;
    wire s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_wvalid = 0;
    wire s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    wire s_axi_bvalid;
    logic s_axi_bready = 1;
    wire [1:0] s_axi_bresp;
    logic s_axi_arvalid = 0;
    wire s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    wire s_axi_rvalid;
    logic s_axi_rready = 1;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    logic tms = 1;
    logic tdi = 0;
    wire tdo;
    wire [35:0] scan_out;

    // Change inputs 1 ps after the edge that the bench waits on, as the RTL bench does
    localparam time EDGE_SKEW = 1ps;
    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_STATUS = 12'h008;
    localparam logic [11:0] A_MBIST_FAIL = 12'h040;
    localparam logic [20:0] MBIST_PASSED = 21'h04_0000;

    int errors = 0;
    longint cycle = 0;
    bit mbist_done_model = 0;

    // Count a failure and say what it was
    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("[%0t] FAIL: %s", $time, message);
    endfunction

    // Only the memory test may run: no scene, no priming, no sweep
    function automatic void status_check(input logic [31:0] status, input longint from, input longint to);
        if (status[2:0] !== 3'b000)
            fail($sformatf("STATUS 0x%08x read in cycles %0d to %0d shows a scene or a sweep", status, from, to));
    endfunction

    scd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .in_valid      (1'b0),
        .in_sol        (1'b0),
        .in_eol        (1'b0),
        .in_data       (192'd0),
        .in_tag        (32'd0),
        .out_valid     (out_valid),
        .out_sol       (out_sol),
        .out_eol       (out_eol),
        .out_data      (out_data),
        .out_tag       (out_tag),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .trst_n        (trst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (36'd0),
        .scan_out      (scan_out)
    );

    `include "scd_tb_axi.svh"
    `include "scd_tb_tap.svh"
    `include "sram_faults.svh"

    // Take the identification to expect, that of releases 1.0 and 1.1 unless given
    logic [31:0] expected_idcode = IDCODE;
    logic [31:0] expected_id = 32'h5CD0_0104;

    initial begin
        if ($value$plusargs("idcode=%h", expected_idcode))
            $display("mbist: expecting IDCODE 0x%08x", expected_idcode);
        if ($value$plusargs("id=%h", expected_id))
            $display("mbist: expecting ID 0x%08x in bits 31 to 8", expected_id);
    end

    // Read the identification code against the expected one
    task automatic check_idcode(input string what);
        logic [63:0] captured;

        tap_shift(0, 32, 64'h0, captured);
        if (captured[31:0] !== expected_idcode)
            fail($sformatf("%s: IDCODE read 0x%08x, expected 0x%08x", what, captured[31:0], expected_idcode));
        else
            $display("[%0t] %s: IDCODE 0x%08x", $time, what, captured[31:0]);
    endtask

    // Run clk at 120 MHz and aclk at half of it with aligned rising edges
    initial begin
        forever begin
            #4166ps;
            clk = 1;
            aclk = ~aclk;
            cycle++;
            #4167ps;
            clk = 0;
        end
    end

    // Run tck at 10 MHz, apart from clk
    initial begin
        #37.119ns;
        forever begin
            tck = 1;
            #50ns;
            tck = 0;
            #50ns;
        end
    end

    // Stop a run that hangs
    initial begin
        #2ms;
        fail("watchdog: the run did not end within 2 ms of simulated time");
        $display("MBIST FAIL");
        $finish;
    end

    // Check that TDO is 0 in TAP reset
    // The cell models clear a flop on the edge of its asynchronous reset, so a reset that holds
    // from the random start clears the tdo register only at its first falling tck edge.
    int tck_edges_in_reset = 0;
    always @(posedge tck) begin
        if (trst_n)
            tck_edges_in_reset = 0;
        else begin
            if (tck_edges_in_reset > 0 && tdo !== 1'b0)
                fail("tdo is not 0 while trst_n is low");
            tck_edges_in_reset++;
        end
    end

    // Hold trst_n low for some tck cycles, with TMS at 1 through its release
    task automatic pulse_trst_n(input int cycles);
        @(posedge tck);
        #10ns;
        tap_cut = 1;
        tap_hold = 1;
        trst_n = 0;
        tms <= 1;
        repeat (cycles)
            @(posedge tck);
        #10ns;
        trst_n = 1;
        repeat (2)
            @(posedge tck);
        tap_hold = 0;
        tap_cut = 0;
    endtask

    // Hold a stuck bit in one macro's array when asked
    int fault_macro = -1;
    int fault_address = 37;
    int fault_bit = 5;
    int fault_value = 1;

    initial begin
        if ($value$plusargs("fault=%d", fault_macro)) begin
            void'($value$plusargs("fault_address=%d", fault_address));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_value=%d", fault_value));
            $display("mbist: macro %0d has bit %0d of word %0d stuck at %0d", fault_macro, fault_bit, fault_address, fault_value);
            forever begin
                @(negedge clk);
                force_sram_bit(fault_macro, fault_address, fault_bit, fault_value[0]);
            end
        end
    end

    // Reset, identify, run the memory test from the TAP and read its result both ways
    initial begin
        logic [20:0] status;
        logic [31:0] data;
        logic unused;

        // Assert the resets after time 0, so that their falling edges clear the flops
        #1ns;
        rst_n = 0;
        aresetn = 0;
        trst_n = 0;
        $display("mbist: resets low for 20 clk cycles");
        repeat (20)
            @(posedge clk);
        #2ns;
        rst_n = 1;
        aresetn = 1;
        @(negedge tck);
        trst_n = 1;
        tap_hold = 1;
        repeat (2)
            @(posedge tck);
        tap_hold = 0;

        // Identification over the TAP and AXI4-Lite
        tap_reset();
        check_idcode("after the TAP reset");
        tap_check_bypass();
        tap_instruction(IR_IDCODE);
        check_idcode("IDCODE instruction");
        axi_read_ok(A_ID, data);
        if (data[31:8] !== expected_id[31:8])
            fail($sformatf("ID reads 0x%08x, expected 0x%06x in bits 31 to 8", data, expected_id[31:8]));
        else
            $display("[%0t] ID register 0x%08x", $time, data);

        // Memory test over all 18 macros from the TAP
        $display("[%0t] mbist: requesting the memory test over the TAP", $time);
        tap_run_mbist(status, 4000);
        $display("[%0t] mbist: TAP status 0x%06x: request %b, refused %b, done %b, fail bits 0x%05x",
                 $time, status, status[20], status[19], status[18], status[17:0]);
        if (status !== MBIST_PASSED)
            fail($sformatf("MBIST status on the TAP 0x%06x, expected 0x%06x (done, no macro failing)", status, MBIST_PASSED));
        for (int macro = 0; macro < 18; macro++)
            if (status[macro])
                $display("mbist: macro %0d (%s) reported failing%s", macro, sram_name(macro),
                         macro == fault_macro ? ", the one with the injected fault" : "");
        if (fault_macro >= 0 && status[17:0] !== 18'(1) << fault_macro)
            $display("mbist: the fail bits 0x%05x do not single out the injected macro %0d", status[17:0], fault_macro);

        // The same result over AXI4-Lite
        axi_read_ok(A_MBIST_FAIL, data);
        if (data[17:0] !== status[17:0])
            fail($sformatf("MBIST_FAIL reads 0x%05x, the TAP 0x%05x", data[17:0], status[17:0]));
        axi_read_ok(A_STATUS, data);
        if (data[5:3] !== {|status[17:0], 2'b10})
            fail($sformatf("STATUS 0x%08x: mbist busy, done, fail %b%b%b, expected 0, 1, %b",
                           data, data[3], data[4], data[5], |status[17:0]));
        $display("[%0t] mbist: MBIST_FAIL 0x%05x, STATUS 0x%08x", $time, status[17:0], data);

        // trst_n alone in the middle of a BYPASS shift, then IDCODE at the first access
        tap_instruction(IR_BYPASS);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        repeat (7)
            tap_clock(0, 1, unused);
        pulse_trst_n(2);
        tap_idle(1);
        check_idcode("first access after trst_n in a shift");

        if (errors == 0)
            $display("MBIST PASS: IDCODE, BYPASS, trst_n and the memory test of all 18 macros over the TAP");
        else
            $display("MBIST FAIL: %0d errors", errors);
        $finish;
    end

endmodule
