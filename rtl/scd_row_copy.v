// Post row copy
module scd_row_copy (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          write_en,
    input  wire [5:0]    write_index,
    input  wire [47:0]   write_data,
    input  wire [5:0]    read_index,
    output wire [47:0]   read_data,
    output wire [47:0]   first_data
);

    // Entries, each behind its own clock gate
    wire [47:0] entry [0:63];

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_entry
            wire       entry_clk;
            reg [47:0] entry_q;

            scd_clkgate u_gate (
                .clk     (clk),
                .en      (write_en && write_index == index),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= write_data;
            end

            assign entry[index] = entry_q;
        end
    endgenerate

    // Read through a tree of 2:1 selects, one level per index bit
    wire [47:0] level1 [0:31];
    wire [47:0] level2 [0:15];
    wire [47:0] level3 [0:7];
    wire [47:0] level4 [0:3];
    wire [47:0] level5 [0:1];

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_level1
            assign level1[index] = read_index[0] ? entry[2*index+1] : entry[2*index];
        end
        for (index = 0; index < 16; index = index + 1) begin : g_level2
            assign level2[index] = read_index[1] ? level1[2*index+1] : level1[2*index];
        end
        for (index = 0; index < 8; index = index + 1) begin : g_level3
            assign level3[index] = read_index[2] ? level2[2*index+1] : level2[2*index];
        end
        for (index = 0; index < 4; index = index + 1) begin : g_level4
            assign level4[index] = read_index[3] ? level3[2*index+1] : level3[2*index];
        end
        for (index = 0; index < 2; index = index + 1) begin : g_level5
            assign level5[index] = read_index[4] ? level4[2*index+1] : level4[2*index];
        end
    endgenerate

    assign read_data = read_index[5] ? level5[1] : level5[0];
    assign first_data = entry[0];

endmodule
