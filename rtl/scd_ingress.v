// Pixel input and lane distribution
module scd_ingress (
    input  wire         clk,
    input  wire         rst_n,

    // pixel stream from the west edge
    input  wire         in_valid,
    input  wire         in_sol,
    input  wire         in_eol,
    input  wire [191:0] in_data,
    input  wire [31:0]  in_tag,

    // scene state
    input  wire         scene_ready,
    input  wire         mbist_busy,
    input  wire         scene_start,
    input  wire         scene_end,

    // strip lanes
    output wire [3:0]   px_valid,
    output wire [3:0]   px_sol,
    output wire [3:0]   px_eol,
    output wire [3:0]   px_row,
    output wire [191:0] px_data,

    // line events for the sequencer and the tag queue
    output wire         sol_seen,
    output wire         sol_taken,
    output wire [10:0]  sol_line,
    output wire [11:0]  line_index,
    output wire [31:0]  sol_tag,

    // sticky error events
    output wire         error_early,
    output wire         error_length,
    output wire         error_mbist
);

    localparam [9:0] NO_LINE = 10'd512;

    reg         s1_valid_q;
    reg         s1_sol_q;
    reg         s1_eol_q;
    reg [191:0] s1_data_q;
    reg [31:0]  s1_tag_q;

    reg [3:0]   lane_valid_q;
    reg [3:0]   lane_sol_q;
    reg [3:0]   lane_eol_q;
    reg [3:0]   lane_row_q;
    reg [191:0] lane_data_q;

    reg [11:0]  line_next_q;
    reg [11:0]  line_current_q;
    reg [9:0]   beat_count_q;

    reg         error_early_q;
    reg         error_length_q;
    reg         error_mbist_q;

    wire        line_clear;
    wire        beat_taken;
    wire        line_start;
    wire        row_start;
    wire [9:0]  beat_index;
    wire        length_fault;

    // Register the input beat at the west edge
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
        end else begin
            s1_valid_q <= in_valid;
        end
    end

    always @(posedge clk) begin
        s1_sol_q  <= in_sol;
        s1_eol_q  <= in_eol;
        s1_data_q <= in_data;
        s1_tag_q  <= in_tag;
    end

    // Restart line counting with each scene
    assign line_clear = scene_start | scene_end;

    // Take beats only in a ready scene with no memory test
    assign beat_taken = s1_valid_q & scene_ready & ~mbist_busy;
    assign line_start = beat_taken & s1_sol_q;
    assign row_start  = line_next_q[2:0] == 3'd0;

    // Count lines and beats
    assign beat_index = s1_sol_q ? 10'd0 : beat_count_q;

    always @(posedge clk) begin
        if (!rst_n || line_clear) begin
            line_next_q    <= 12'd0;
            line_current_q <= 12'd0;
        end else if (line_start) begin
            line_next_q    <= line_next_q + 12'd1;
            line_current_q <= line_next_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || line_clear) begin
            beat_count_q <= NO_LINE;
        end else if (beat_taken && beat_index != NO_LINE) begin
            beat_count_q <= beat_index + 10'd1;
        end
    end

    // Flag a short line, a beat past 511 and a misplaced end of line
    assign length_fault = (s1_sol_q && beat_count_q != NO_LINE)
                        | (!s1_sol_q && beat_count_q == NO_LINE)
                        | (s1_eol_q && beat_index != 10'd511);

    always @(posedge clk) begin
        if (!rst_n) begin
            error_early_q  <= 1'b0;
            error_length_q <= 1'b0;
            error_mbist_q  <= 1'b0;
        end else begin
            error_early_q  <= s1_valid_q & ~scene_ready & ~mbist_busy;
            error_length_q <= beat_taken & length_fault;
            error_mbist_q  <= s1_valid_q & mbist_busy;
        end
    end

    // Drive each strip's lane from its own registers
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid_q <= 4'd0;
        end else begin
            lane_valid_q <= {4{beat_taken}};
        end
    end

    always @(posedge clk) begin
        lane_sol_q  <= {4{s1_sol_q}};
        lane_eol_q  <= {4{s1_eol_q}};
        lane_row_q  <= {4{s1_sol_q & row_start}};
        lane_data_q <= s1_data_q;
    end

    assign px_valid = lane_valid_q;
    assign px_sol   = lane_sol_q;
    assign px_eol   = lane_eol_q;
    assign px_row   = lane_row_q;
    assign px_data  = lane_data_q;

    assign sol_seen   = s1_valid_q & s1_sol_q;
    assign sol_taken  = line_start;
    assign sol_line   = line_next_q[10:0];
    assign line_index = line_current_q;
    assign sol_tag    = s1_tag_q;

    assign error_early  = error_early_q;
    assign error_length = error_length_q;
    assign error_mbist  = error_mbist_q;

endmodule
