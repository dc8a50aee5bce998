// DEM loader queue and row bookkeeping
module scd_dem_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // host commands
    input  wire         post_push,
    input  wire         row_mark,
    input  wire [7:0]   push_position,
    input  wire [63:0]  push_word,
    input  wire         scene_end,
    input  wire         mbist_clear,

    // window base from the sequencer
    input  wire [7:0]   dem_base,
    input  wire         row_sweep,

    // strip writes
    output wire [3:0]   dem_valid,
    input  wire [3:0]   dem_ready,
    output wire [4:0]   dem_slot,
    output wire [5:0]   dem_col,
    output wire [63:0]  dem_data,

    // state
    output wire         push_allowed,
    output wire         rows_ready,
    output wire [5:0]   free_rows,
    output wire         queue_space,
    output wire         dem_underrun
);

    localparam DEPTH = 8;
    localparam WIDTH = 78;

    reg  [3:0]       write_pointer_q;
    reg  [3:0]       read_pointer_q;
    wire [WIDTH-1:0] entry_value [0:DEPTH-1];
    wire [DEPTH-1:0] entry_clock;
    wire [DEPTH-1:0] entry_select;

    reg  [7:0]       complete_rows_q;
    reg  [7:0]       fill_row_q;

    reg  [3:0]       out_valid_q;
    reg  [4:0]       out_slot_q;
    reg  [5:0]       out_col_q;
    reg  [63:0]      out_data_q;
    reg              underrun_q;

    wire             discard;
    wire             push;
    wire             empty;
    wire             full;
    wire [WIDTH-1:0] push_entry;
    wire [WIDTH-1:0] head_entry;
    wire             head_mark;
    wire [1:0]       head_strip;
    wire             taken;
    wire             pop;
    wire [7:0]       window_rows;
    wire [7:0]       fill_ahead;

    // Drop queued work when the scene ends or a memory test starts
    assign discard = scene_end | mbist_clear;

    // Queue posts and row marks in order
    assign push       = post_push | row_mark;
    assign push_entry = {row_mark, push_position, fill_row_q[4:0], push_word};
    assign empty      = write_pointer_q == read_pointer_q;
    assign full       = (write_pointer_q[2:0] == read_pointer_q[2:0]) && (write_pointer_q[3] != read_pointer_q[3]);

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            write_pointer_q <= 4'd0;
        end else if (push) begin
            write_pointer_q <= write_pointer_q + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            read_pointer_q <= 4'd0;
        end else if (pop) begin
            read_pointer_q <= read_pointer_q + 4'd1;
        end
    end

    // Store each entry behind its own clock gate
    assign entry_select = push ? (8'd1 << write_pointer_q[2:0]) : 8'd0;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            scd_clkgate u_gate (
                .clk     (clk),
                .en      (entry_select[index]),
                .test_en (scan_en),
                .gclk    (entry_clock[index])
            );

            reg [WIDTH-1:0] entry_q;

            always @(posedge entry_clock[index]) begin
                entry_q <= push_entry;
            end

            assign entry_value[index] = entry_q;
        end
    endgenerate

    // Count rows pushed and rows complete
    always @(posedge clk) begin
        if (!rst_n || discard) begin
            fill_row_q <= 8'd0;
        end else if (row_mark) begin
            fill_row_q <= fill_row_q + 8'd1;
        end
    end

    assign head_entry = entry_value[read_pointer_q[2:0]];
    assign head_mark  = head_entry[77];
    assign head_strip = head_entry[76:75];

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            complete_rows_q <= 8'd0;
        end else if (pop && head_mark) begin
            complete_rows_q <= complete_rows_q + 8'd1;
        end
    end

    // Hand the head post to its strip and hold it until the strip takes it
    assign taken = |(out_valid_q & dem_ready);
    assign pop   = ~empty & (~|out_valid_q | taken);

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            out_valid_q <= 4'd0;
        end else if (pop) begin
            out_valid_q <= head_mark ? 4'd0 : (4'd1 << head_strip);
        end else if (taken) begin
            out_valid_q <= 4'd0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            out_col_q  <= head_entry[74:69];
            out_slot_q <= head_entry[68:64];
            out_data_q <= head_entry[63:0];
        end
    end

    // Accept posts of the filling row while its slot is outside the window
    assign fill_ahead   = fill_row_q - dem_base;
    assign push_allowed = fill_ahead[7] | (fill_ahead <= 8'd31);

    // Compare complete rows with the window base
    assign window_rows = complete_rows_q - dem_base;
    assign rows_ready  = ~window_rows[7] & (window_rows >= 8'd31);
    assign free_rows   = window_rows[7] ? 6'd32 : (window_rows >= 8'd32) ? 6'd0 : 6'd32 - window_rows[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            underrun_q <= 1'b0;
        end else begin
            underrun_q <= row_sweep & ~rows_ready;
        end
    end

    assign queue_space  = ~full;
    assign dem_underrun = underrun_q;

    assign dem_valid = out_valid_q;
    assign dem_slot  = out_slot_q;
    assign dem_col   = out_col_q;
    assign dem_data  = out_data_q;

endmodule
