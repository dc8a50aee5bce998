// TAP driver tasks

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST = 4'b1000;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [31:0] IDCODE = 32'h15CD_0001;

    // Set while trst_n is low and for two tck edges after, when the host holds TMS at 1
    bit tap_hold = 0;
    bit tap_cut = 0;

    // Clock the TAP once: inputs change on the falling edge, TDO is taken on the rising edge
    task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
        @(negedge tck);
        tms <= tap_hold ? 1'b1 : tms_value;
        tdi <= tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    // Serve TAP requests one at a time: a shift, or a number of cycles at a fixed TMS
    bit tap_request = 0;
    bit tap_request_ir;
    int tap_request_length;
    int tap_request_cycles;
    bit tap_request_tms;
    logic [63:0] tap_request_in;
    logic [63:0] tap_request_out;
    bit tap_request_cut;

    // A request that meets trst_n is cut short, and its caller is told
    initial forever begin
        logic unused;

        wait (tap_request);
        tap_request_cut = tap_cut;
        if (tap_cut)
            ;
        else if (tap_request_length > 0)
            tap_do_shift(tap_request_ir, tap_request_length, tap_request_in, tap_request_out);
        else
            for (int i = 0; i < tap_request_cycles && !tap_cut; i++)
                tap_clock(tap_request_tms, 0, unused);
        if (tap_cut)
            tap_request_cut = 1;
        tap_request = 0;
    end

    // Hand one request to the server and wait for it
    task automatic tap_serve(input bit is_ir, input int length, input int cycles, input bit tms_value,
                             input logic [63:0] data_in, output logic [63:0] data_out);
        tap_request_ir = is_ir;
        tap_request_length = length;
        tap_request_cycles = cycles;
        tap_request_tms = tms_value;
        tap_request_in = data_in;
        tap_request = 1;
        wait (!tap_request);
        data_out = tap_request_out;
    endtask

    // Whether the last request was cut by trst_n
    function automatic bit tap_was_cut();
        return tap_request_cut;
    endfunction

    // Shift a register from Run-Test/Idle back to Run-Test/Idle
    task automatic tap_shift(input bit is_ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        tap_serve(is_ir, length, 0, 0, data_in, data_out);
    endtask

    // Go to Test-Logic-Reset and then Run-Test/Idle
    task automatic tap_reset();
        logic [63:0] unused;

        tap_serve(0, 0, 5, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 0, 64'h0, unused);
    endtask

    // Wait in Run-Test/Idle
    task automatic tap_idle(input int cycles);
        logic [63:0] unused;

        tap_serve(0, 0, cycles, 0, 64'h0, unused);
    endtask

    // Shift a register from Run-Test/Idle back to Run-Test/Idle
    task automatic tap_do_shift(input bit is_ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic bit_out;

        data_out = '0;
        tap_clock(1, 0, bit_out);
        if (is_ir)
            tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
        tap_clock(0, 0, bit_out);
        for (int i = 0; i < length && !tap_cut; i++) begin
            tap_clock(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        if (tap_cut)
            return;
        tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
    endtask

    // Load the instruction register and check its capture pattern
    task automatic tap_instruction(input logic [3:0] instruction);
        logic [63:0] captured;

        tap_shift(1, 4, 64'(instruction), captured);
        if (!tap_was_cut() && captured[1:0] !== 2'b01)
            fail($sformatf("IR capture gave %b, the standard requires 01 in its two low bits", captured[3:0]));
    endtask

    // Read the identification code
    task automatic tap_check_idcode(input string what);
        logic [63:0] captured;

        tap_shift(0, 32, 64'h0, captured);
        if (captured[31:0] !== IDCODE)
            fail($sformatf("%s: IDCODE read 0x%08x, expected 0x%08x", what, captured[31:0], IDCODE));
        else
            $display("[%0t] %s: IDCODE 0x%08x", $time, what, captured[31:0]);
    endtask

    // Check that BYPASS delays TDI by one bit
    task automatic tap_check_bypass();
        logic [63:0] pattern;
        logic [63:0] captured;

        pattern = 64'hA5C3_0F96_3C5A_E718;
        tap_instruction(IR_BYPASS);
        tap_shift(0, 40, pattern, captured);
        if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
            fail($sformatf("BYPASS shifted out 0x%010x for 0x%010x", captured[39:0], pattern[39:0]));
        else
            $display("[%0t] BYPASS delays TDI by one bit", $time);
    endtask

    // Read the MBIST status: {busy, refused, done, fail[17:0]}
    task automatic tap_mbist_status(input bit request, output logic [20:0] status);
        logic [63:0] captured;

        tap_shift(0, 21, {43'h0, request, 20'h0}, captured);
        status = captured[20:0];
    endtask

    // Start MBIST from the TAP and wait for its copied result
    task automatic tap_run_mbist(output logic [20:0] status, input int timeout_tck);
        int waited;

        tap_instruction(IR_MBIST);
        tap_mbist_status(1, status);
        waited = 0;
        do begin
            tap_idle(20);
            tap_mbist_status(0, status);
            waited += 50;
            if (waited > timeout_tck) begin
                fail($sformatf("MBIST status still 0x%06x after %0d tck cycles", status, waited));
                return;
            end
        end while (!(status[18] && !status[20]));
        if (!status[19])
            mbist_done_model = 1;
    endtask
