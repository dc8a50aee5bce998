// Class output and line tag
module scd_egress (
    input  wire         clk,
    input  wire         rst_n,

    // class lanes from the strips
    input  wire         cl_valid,
    input  wire         cl_sol,
    input  wire         cl_eol,
    input  wire [111:0] cl_data,

    // line tag queue
    input  wire [31:0]  tag_head,
    output wire         tag_pop,

    // class stream to the east edge
    output wire         out_valid,
    output wire         out_sol,
    output wire         out_eol,
    output wire [111:0] out_data,
    output wire [31:0]  out_tag
);

    reg         e1_valid_q;
    reg         e1_sol_q;
    reg         e1_eol_q;
    reg [111:0] e1_data_q;

    reg         out_valid_q;
    reg         out_sol_q;
    reg         out_eol_q;
    reg [111:0] out_data_q;
    reg [31:0]  out_tag_q;

    wire        line_out;

    // Register the strips' lanes
    always @(posedge clk) begin
        if (!rst_n) begin
            e1_valid_q <= 1'b0;
            e1_sol_q   <= 1'b0;
            e1_eol_q   <= 1'b0;
        end else begin
            e1_valid_q <= cl_valid;
            e1_sol_q   <= cl_sol;
            e1_eol_q   <= cl_eol;
        end
    end

    always @(posedge clk) begin
        e1_data_q <= cl_data;
    end

    // Register the output beat at the east edge. The beat flags take the asynchronous
    // assertion of the reset, so that no beat leaves from the moment rst_n falls.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_sol_q   <= 1'b0;
            out_eol_q   <= 1'b0;
        end else begin
            out_valid_q <= e1_valid_q;
            out_sol_q   <= e1_sol_q;
            out_eol_q   <= e1_eol_q;
        end
    end

    always @(posedge clk) begin
        out_data_q <= e1_data_q;
    end

    // Take the next line's tag with its first beat
    assign line_out = e1_valid_q & e1_sol_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_tag_q <= 32'd0;
        end else if (line_out) begin
            out_tag_q <= tag_head;
        end
    end

    assign tag_pop = line_out;

    assign out_valid = out_valid_q;
    assign out_sol   = out_sol_q;
    assign out_eol   = out_eol_q;
    assign out_data  = out_data_q;
    assign out_tag   = out_tag_q;

endmodule
