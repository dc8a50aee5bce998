// Post row copy
module scd_row_copy (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          write_en,
    input  wire [5:0]    write_index,
    input  wire [47:0]   write_data,
    input  wire [5:0]    read_index,
    output wire [47:0]   read_data,
    output wire [47:0]   first_data
);

    // Register the write once more, so that the broadcast to the entries has a whole cycle
    reg        write_en_q;
    reg [5:0]  write_index_q;
    reg [47:0] write_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
        end else begin
            write_en_q <= write_en;
        end
    end

    always @(posedge clk) begin
        write_index_q <= write_index;
        write_data_q <= write_data;
    end

    // Entries, each behind its own clock gate
    wire [47:0] entry [0:63];

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_entry
            wire       entry_clk;
            reg [47:0] entry_q;

            scd_clkgate u_gate (
                .clk     (clk),
                .en      (write_en_q && write_index_q == index),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= write_data_q;
            end

            assign entry[index] = entry_q;
        end
    endgenerate

    // Read in two registered levels: eight groups of eight entries, then the group
    reg  [47:0] group_q [0:7];
    reg  [2:0]  member_select_q;
    reg  [2:0]  group_select_q;
    reg  [2:0]  group_select_late_q;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_group
            wire [47:0] member [0:7];

            genvar position;
            for (position = 0; position < 8; position = position + 1) begin : g_member
                assign member[position] = entry[8*index + position];
            end

            always @(posedge clk) begin
                group_q[index] <= member[member_select_q];
            end
        end
    endgenerate

    always @(posedge clk) begin
        member_select_q <= read_index[2:0];
        group_select_q <= read_index[5:3];
        group_select_late_q <= group_select_q;
    end

    assign read_data = group_q[group_select_late_q];
    assign first_data = entry[0];

endmodule
