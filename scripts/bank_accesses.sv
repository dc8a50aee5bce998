// Bank access counter
module bank_accesses (
    input wire clk,
    input wire en,
    input wire we
);

    real    from_ns;
    real    to_ns;
    longint cycles;
    longint reads;
    longint writes;
    longint all_cycles;
    longint all_reads;
    longint all_writes;

    // Take the window from the workload's sweep figures
    initial begin
        cycles = 0;
        reads = 0;
        writes = 0;
        all_cycles = 0;
        all_reads = 0;
        all_writes = 0;
        if (!$value$plusargs("from_ns=%f", from_ns))
            $fatal(1, "bank_accesses: +from_ns missing");
        if (!$value$plusargs("to_ns=%f", to_ns))
            $fatal(1, "bank_accesses: +to_ns missing");
    end

    // Count the clock edges in the window, as the power run counts toggles (after from, up to to)
    always @(posedge clk) begin
        all_cycles = all_cycles + 1;
        if (en && !we)
            all_reads = all_reads + 1;
        if (en && we)
            all_writes = all_writes + 1;
        if ($realtime > from_ns && $realtime <= to_ns) begin
            cycles = cycles + 1;
            if (en && !we)
                reads = reads + 1;
            if (en && we)
                writes = writes + 1;
        end
    end

    final
        $display("BANK %m window cycles %0d reads %0d writes %0d run cycles %0d reads %0d writes %0d",
                 cycles, reads, writes, all_cycles, all_reads, all_writes);

endmodule

bind scd_sram bank_accesses u_accesses (
    .clk (clk),
    .en  (en),
    .we  (we)
);
