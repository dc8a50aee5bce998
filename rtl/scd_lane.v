// Horizon ray lane
module scd_lane #(
    parameter INDEX = 0,
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          abort,
    input  wire          axis,
    input  wire          major_dec,
    input  wire          minor_dec,
    input  wire [10:0]   drop,
    input  wire [4:0]    base,
    input  wire          step_valid,
    input  wire [4:0]    step_group,
    input  wire [5:0]    step_major,
    input  wire [4:0]    step_minor,
    input  wire          step_carry,
    input  wire [255:0]  bank_rdata,
    input  wire [15:0]   handoff_max,
    output wire          req,
    output wire [1:0]    bank,
    output wire [8:0]    addr,
    output wire          capture_we,
    output wire [5:0]    capture_col,
    output wire          capture_bit,
    output wire          send,
    output wire [15:0]   max_value,
    output wire          update,
    output wire          handoff_use,
    output wire          busy
);

    localparam [5:0] LANE_COUNT = LANES;
    localparam [5:0] LANE_INDEX = INDEX;

    // Ray start and minor position
    wire [5:0] ray_start = {1'b0, step_group} * LANE_COUNT + LANE_INDEX;
    wire [5:0] minor_step = minor_dec ? 6'd0 - {1'b0, step_minor} : {1'b0, step_minor};
    wire [5:0] minor_pos = ray_start + minor_step;

    // Major position: window row along track, column across track
    wire [4:0] along_row = major_dec ? 5'd31 - step_major[4:0] : step_major[4:0] - 5'd1;
    wire [5:0] across_col = major_dec ? 6'd63 - step_major : step_major;

    // Post of this step
    wire [4:0] position = axis ? minor_pos[4:0] : along_row;
    wire [5:0] column = axis ? across_col : minor_pos;
    wire [4:0] slot = base + position;
    wire       excluded = position == 5'd31;
    wire       capture = position == 5'd15;
    wire       wrapped = minor_dec ? column == 6'd63 : column == 6'd0;
    wire       take = axis ? step_major == 6'd0 : step_carry & wrapped;
    wire       last = axis & (step_major == 6'd63);

    // Register the read request, unless the post lies in the excluded slot, so that the bank
    // arbiter starts from flops
    reg        req_q;
    reg [8:0]  addr_q;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            req_q <= 1'b0;
        end else begin
            req_q <= step_valid & ~excluded;
        end
    end

    always @(posedge clk) begin
        addr_q <= {slot, column[5:2]};
    end

    // Step flags, one set per cycle from address to update
    reg [3:0]  valid_q;
    reg        excluded_q [0:3];
    reg        capture_q [0:3];
    reg        take_q [0:3];
    reg        last_q [0:3];
    reg [5:0]  column_q [0:3];
    integer    stage;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            valid_q <= 4'b0000;
        end else begin
            valid_q <= {valid_q[2:0], step_valid};
        end
    end

    always @(posedge clk) begin
        excluded_q[0] <= excluded;
        capture_q[0] <= capture;
        take_q[0] <= take;
        last_q[0] <= last;
        column_q[0] <= column;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            excluded_q[stage] <= excluded_q[stage-1];
            capture_q[stage] <= capture_q[stage-1];
            take_q[stage] <= take_q[stage-1];
            last_q[stage] <= last_q[stage-1];
            column_q[stage] <= column_q[stage-1];
        end
    end

    assign req = req_q;
    assign bank = column_q[0][1:0];
    assign addr = addr_q;

    // Pick the height from this lane's bank and add the drop ahead of the update
    wire [15:0] height = bank_rdata[64*column_q[3][1:0] +: 16];
    reg         update_valid_q;
    reg         update_excluded_q;
    reg         update_capture_q;
    reg         update_take_q;
    reg         update_last_q;
    reg  [5:0]  update_column_q;
    reg  [15:0] height_q;
    reg  [16:0] raised_q;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            update_valid_q <= 1'b0;
        end else begin
            update_valid_q <= valid_q[3];
        end
    end

    always @(posedge clk) begin
        update_excluded_q <= excluded_q[3];
        update_capture_q <= capture_q[3];
        update_take_q <= take_q[3];
        update_last_q <= last_q[3];
        update_column_q <= column_q[3];
        height_q <= height;
        raised_q <= {1'b0, height} + {6'd0, drop};
    end

    // Update the running maximum: shadow when h < M - d, that is h + d < M. Judge the own and
    // the handed-over maximum side by side, so that no select lies ahead of the compare.
    reg  [15:0] max_q;
    wire        shadow_own = raised_q < {1'b0, max_q};
    wire        shadow_taken = raised_q < {1'b0, handoff_max};
    wire [15:0] lowered_own = max_q - {5'd0, drop};
    wire [15:0] lowered_taken = handoff_max - {5'd0, drop};
    wire        shadow = update_take_q ? shadow_taken : shadow_own;
    wire [15:0] lowered = update_take_q ? lowered_taken : lowered_own;
    wire [15:0] max_next = update_excluded_q ? 16'd0 : shadow ? lowered : height_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            max_q <= 16'd0;
        end else if (update_valid_q) begin
            max_q <= max_next;
        end
    end

    // Capture the shadow of the centre row
    reg        capture_we_q;
    reg [5:0]  capture_col_q;
    reg        capture_bit_q;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            capture_we_q <= 1'b0;
        end else begin
            capture_we_q <= update_valid_q & update_capture_q;
        end
    end

    always @(posedge clk) begin
        capture_col_q <= update_column_q;
        capture_bit_q <= shadow;
    end

    // Send the maximum of a ray that leaves the strip: along track before the wrap step,
    // across track in the cycle after the last step
    reg send_after_q;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            send_after_q <= 1'b0;
        end else begin
            send_after_q <= update_valid_q & update_last_q;
        end
    end

    assign send = axis ? send_after_q : update_valid_q & update_take_q;
    assign max_value = max_q;
    assign capture_we = capture_we_q;
    assign capture_col = capture_col_q;
    assign capture_bit = capture_bit_q;
    assign update = update_valid_q;
    assign handoff_use = update_valid_q & update_take_q;
    assign busy = |valid_q | update_valid_q | send_after_q;

endmodule
