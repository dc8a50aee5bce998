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
    bit tap_request_idle;
    int tap_request_pause;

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
            for (int i = 0; i < tap_request_cycles && !tap_cut; i++) begin
                tap_clock(tap_request_tms, 0, unused);
                if (tap_request_idle)
                    tap_quiet_tdo(unused, "Run-Test/Idle");
            end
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
        tap_request_idle = 0;
        tap_request_pause = 0;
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

        tap_request_ir = 0;
        tap_request_length = 0;
        tap_request_cycles = cycles;
        tap_request_tms = 0;
        tap_request_idle = 1;
        tap_request_pause = 0;
        tap_request = 1;
        wait (!tap_request);
    endtask

    // Check that TDO is 0 outside Shift-IR and Shift-DR
    task automatic tap_quiet_tdo(input logic tdo_value, input string state);
        if (!tap_cut && tdo_value !== 1'b0)
            fail($sformatf("tdo is %b in %s, expected 0 outside Shift-IR and Shift-DR", tdo_value, state));
    endtask

    // Shift a register from Run-Test/Idle back to Run-Test/Idle
    task automatic tap_do_shift(input bit is_ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic bit_out;

        data_out = '0;
        tap_clock(1, 0, bit_out);
        tap_quiet_tdo(bit_out, "Run-Test/Idle");
        if (is_ir) begin
            tap_clock(1, 0, bit_out);
            tap_quiet_tdo(bit_out, "Select-DR-Scan");
        end
        tap_clock(0, 0, bit_out);
        tap_quiet_tdo(bit_out, is_ir ? "Select-IR-Scan" : "Select-DR-Scan");
        tap_clock(0, 0, bit_out);
        tap_quiet_tdo(bit_out, "Capture");
        for (int i = 0; i < length && !tap_cut; i++) begin
            tap_clock(i == length - 1 || i == tap_request_pause - 1, data_in[i], bit_out);
            data_out[i] = bit_out;

            // Pause in the middle of the shift if asked: Exit1, Pause twice, Exit2, back to Shift
            if (i == tap_request_pause - 1 && i != length - 1) begin
                tap_clock(0, 0, bit_out);
                tap_quiet_tdo(bit_out, "Exit1");
                tap_clock(0, 0, bit_out);
                tap_quiet_tdo(bit_out, "Pause");
                tap_clock(1, 0, bit_out);
                tap_quiet_tdo(bit_out, "Pause");
                tap_clock(0, 0, bit_out);
                tap_quiet_tdo(bit_out, "Exit2");
            end
        end
        if (tap_cut)
            return;
        tap_clock(1, 0, bit_out);
        tap_quiet_tdo(bit_out, "Exit1");
        tap_clock(0, 0, bit_out);
        tap_quiet_tdo(bit_out, "Update");
    endtask

    // Shift a register with a pause after some bits
    task automatic tap_shift_paused(input bit is_ir, input int length, input int pause_after, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
        tap_request_ir = is_ir;
        tap_request_length = length;
        tap_request_cycles = 0;
        tap_request_tms = 0;
        tap_request_in = data_in;
        tap_request_idle = 0;
        tap_request_pause = pause_after;
        tap_request = 1;
        wait (!tap_request);
        data_out = tap_request_out;
    endtask

    // Shift through the pause states and pass Capture and Update without a shift
    task automatic tap_check_pauses();
        logic [63:0] captured;
        logic [63:0] unused;

        // Instruction in two halves: BYPASS
        tap_shift_paused(1, 4, 2, 64'(IR_BYPASS), captured);
        if (captured[1:0] !== 2'b01)
            fail($sformatf("IR capture gave %b across a pause", captured[3:0]));
        tap_shift_paused(0, 24, 9, 64'h00A5_5A3C, captured);
        if (captured[0] !== 1'b0 || captured[23:1] !== 23'(64'h00A5_5A3C))
            fail($sformatf("BYPASS across a pause shifted out 0x%06x", captured[23:0]));

        // IDCODE in two halves, then Capture-DR straight to Exit1 and Update keeps IDCODE selected
        tap_instruction(IR_IDCODE);
        tap_shift_paused(0, 32, 16, 64'h0, captured);
        if (captured[31:0] !== IDCODE)
            fail($sformatf("IDCODE across a pause read 0x%08x", captured[31:0]));
        tap_serve(0, 0, 1, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 0, 64'h0, unused);
        tap_serve(0, 0, 1, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 0, 64'h0, unused);
        tap_check_idcode("after Capture-DR, Exit1-DR and Update-DR with no shift");

        // Capture-IR straight to Exit1 and Update loads the captured 0001, which is IDCODE
        tap_instruction(IR_BYPASS);
        tap_serve(0, 0, 2, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 0, 64'h0, unused);
        tap_serve(0, 0, 2, 1, 64'h0, unused);
        tap_serve(0, 0, 1, 0, 64'h0, unused);
        tap_check_idcode("after Capture-IR, Exit1-IR and Update-IR with no shift");
        $display("[%0t] TAP pause states, capture and update without a shift checked", $time);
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
        tap_instruction(IR_MBIST);
        tap_mbist_request(status, timeout_tck);
    endtask

    // Raise the MBIST request with the MBIST instruction loaded, and wait for the copied result
    task automatic tap_mbist_request(output logic [20:0] status, input int timeout_tck);
        int waited;
        int raised;

        tap_mbist_status(1, status);
        waited = 0;
        raised = 0;
        do begin
            tap_idle(20);
            tap_mbist_status(0, status);
            if (status[20])
                raised++;
            if (status[20] && status[18])
                fail($sformatf("MBIST status 0x%06x: done still set while the new request waits", status));
            if (status[20] && (status[19] || status[17:0] !== '0))
                fail($sformatf("MBIST status 0x%06x: refused or fail copy still set while the new request waits", status));
            waited += 50;
            if (waited > timeout_tck) begin
                fail($sformatf("MBIST status still 0x%06x after %0d tck cycles", status, waited));
                return;
            end
        end while (!(status[18] && !status[20]));

        // A test lasts over 400 tck cycles, so some read must find the request still raised
        if (raised == 0)
            fail("MBIST request never read back as raised, so its cleared done went unchecked");
        if (!status[19])
            mbist_done_model = 1;
    endtask
