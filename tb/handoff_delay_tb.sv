// Hand-off timing bench
`timescale 1ns / 1ps

module handoff_delay_tb;

    scd_tb bench ();

    bit delay = 0;
    int handoffs = 0;

    // Copy strip 1's hand-off inputs two cycles late, one cycle behind its own input registers
    logic [63:0] north_max_late [0:1];
    logic [3:0]  north_valid_late [0:1];
    logic [63:0] south_max_late [0:1];
    logic [3:0]  south_valid_late [0:1];

    always @(posedge bench.clk) begin
        north_max_late[0] <= bench.dut.u_strip1.hn_max_in;
        north_valid_late[0] <= bench.dut.u_strip1.hn_valid_in;
        south_max_late[0] <= bench.dut.u_strip1.hs_max_in;
        south_valid_late[0] <= bench.dut.u_strip1.hs_valid_in;
        north_max_late[1] <= north_max_late[0];
        north_valid_late[1] <= north_valid_late[0];
        south_max_late[1] <= south_max_late[0];
        south_valid_late[1] <= south_valid_late[0];
    end

    // Count the hand-offs that reach strip 1 from either neighbour
    always @(posedge bench.clk) begin
        if (bench.rst_n)
            handoffs <= handoffs + $countones(bench.dut.u_strip1.hn_valid_in) + $countones(bench.dut.u_strip1.hs_valid_in);
    end

    // Run strip 1's first sweep, with its hand-off inputs one cycle late when asked, then stop.
    // Strip 1 always has an upwind neighbour, so its sweep takes hand-offs whatever the sun azimuth.
    initial begin
        delay = $test$plusargs("delay_handoff");
        if (delay)
            $display("handoff_delay_tb: hand-offs into strip 1 one cycle late");
        else
            $display("handoff_delay_tb: hand-offs into strip 1 on time");
        for (int index = 0; index < 2; index++) begin
            north_max_late[index] = '0;
            north_valid_late[index] = '0;
            south_max_late[index] = '0;
            south_valid_late[index] = '0;
        end

        wait (bench.run_go);
        @(posedge bench.clk iff bench.dut.u_strip1.sweep_busy === 1'b1);
        $display("[%0t] strip 1 sweep starts", $time);
        // Force strip 1's input registers and not its ports, because a port is one net with the
        // neighbour's output, which the late copy reads
        if (delay) begin
            force bench.dut.u_strip1.hn_max_in_q = north_max_late[1];
            force bench.dut.u_strip1.hn_valid_in_q = north_valid_late[1];
            force bench.dut.u_strip1.hs_max_in_q = south_max_late[1];
            force bench.dut.u_strip1.hs_valid_in_q = south_valid_late[1];
        end

        @(posedge bench.clk iff bench.dut.u_strip1.sweep_busy === 1'b0);
        release bench.dut.u_strip1.hn_max_in_q;
        release bench.dut.u_strip1.hn_valid_in_q;
        release bench.dut.u_strip1.hs_max_in_q;
        release bench.dut.u_strip1.hs_valid_in_q;
        repeat (4)
            @(posedge bench.clk);

        // Judge the run: hand-offs must have arrived, and the bench must have seen no fault
        $display("[%0t] strip 1 sweep ends, %0d hand-offs taken, %0d bench failures", $time, handoffs, bench.errors);
        if (handoffs > 0 && bench.errors == 0)
            $display("HANDOFF SWEEP PASS");
        else
            $display("HANDOFF SWEEP FAIL");
        $finish;
    end

endmodule
