// Line tag queue
module scd_tag_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [31:0] push_tag,
    input  wire        pop,
    output wire [31:0] head_tag
);

    localparam DEPTH = 4;

    reg  [2:0]  write_pointer_q;
    reg  [2:0]  read_pointer_q;
    wire [31:0] entry_value [0:DEPTH-1];
    wire [DEPTH-1:0] entry_clock;
    wire [DEPTH-1:0] entry_select;
    wire        full;
    wire        write;

    // Drop the tag of a line that finds the queue full, since only lines far shorter than the pipeline can fill it
    assign full  = (write_pointer_q[1:0] == read_pointer_q[1:0]) && (write_pointer_q[2] != read_pointer_q[2]);
    assign write = push & ~full;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 3'd0;
        end else if (write) begin
            write_pointer_q <= write_pointer_q + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer_q <= 3'd0;
        end else if (pop && write_pointer_q != read_pointer_q) begin
            read_pointer_q <= read_pointer_q + 3'd1;
        end
    end

    // Store each entry behind its own clock gate
    assign entry_select = write ? (4'd1 << write_pointer_q[1:0]) : 4'd0;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            scd_clkgate u_gate (
                .clk     (clk),
                .en      (entry_select[index]),
                .test_en (scan_en),
                .gclk    (entry_clock[index])
            );

            reg [31:0] entry_q;

            always @(posedge entry_clock[index]) begin
                entry_q <= push_tag;
            end

            assign entry_value[index] = entry_q;
        end
    endgenerate

    assign head_tag = entry_value[read_pointer_q[1:0]];

endmodule
