// Register commands in the clk domain
module scd_host_cmd (
    input  wire        clk,
    input  wire        rst_n,

    // commands from the register file
    input  wire        aclk_running,
    input  wire        command_toggle,
    input  wire [3:0]  command_address,
    input  wire [31:0] command_data,
    input  wire [31:0] dem_low,
    input  wire [7:0]  dem_position,
    input  wire [31:0] sun_low,
    input  wire [9:0]  sun_address,
    output wire        command_error,

    // state that decides acceptance
    input  wire        scene_active,
    input  wire        sweep_busy,
    input  wire        mbist_busy,
    input  wire        rows_ready,
    input  wire        push_allowed,
    input  wire        table0_loaded,
    input  wire [1:0]  table_writable,

    // actions
    output wire        scene_start,
    output wire        scene_end,
    output wire        post_push,
    output wire        row_mark,
    output wire [7:0]  push_position,
    output wire [63:0] post_word,
    output wire        table_write,
    output wire        table_done,
    output wire        command_table,
    output wire [8:0]  command_index,
    output wire [63:0] sun_word,

    // sticky errors
    input  wire        error_early,
    input  wire        error_length,
    input  wire        error_sun_underrun,
    input  wire        error_dem_underrun,
    input  wire        error_mbist,
    output wire [4:0]  error_word
);

    localparam [3:0] ADDR_CTRL     = 4'd1;
    localparam [3:0] ADDR_ERROR    = 4'd3;
    localparam [3:0] ADDR_DEM_HI   = 4'd10;
    localparam [3:0] ADDR_DEM_DONE = 4'd11;
    localparam [3:0] ADDR_SUN_HI   = 4'd14;
    localparam [3:0] ADDR_SUN_DONE = 4'd15;

    reg         seen_q;
    reg         error_q;
    reg  [4:0]  sticky_q;

    wire        command;
    wire        control;
    wire        end_request;
    wire        start_request;
    wire        start_allowed;
    wire        dem_request;
    wire        sun_request;
    wire        table_select;
    wire        refused;
    wire [4:0]  clear_mask;
    wire [4:0]  error_set;

    // Follow the toggle every cycle, so that a reset of either domain leaves no command behind
    always @(posedge clk) begin
        seen_q <= command_toggle;
    end

    assign command = aclk_running & (command_toggle != seen_q);

    // Decode the command
    assign control       = command & (command_address == ADDR_CTRL);
    assign end_request   = control & command_data[1];
    assign start_request = control & command_data[0] & ~command_data[1];
    assign dem_request   = command & ((command_address == ADDR_DEM_HI) | (command_address == ADDR_DEM_DONE));
    assign sun_request   = command & ((command_address == ADDR_SUN_HI) | (command_address == ADDR_SUN_DONE));
    assign table_select  = (command_address == ADDR_SUN_DONE) ? command_data[0] : sun_address[9];

    // Refuse what the scene, the window or the memory test does not allow
    assign start_allowed = ~scene_active & ~sweep_busy & ~mbist_busy & rows_ready & table0_loaded;

    assign refused = (start_request & ~start_allowed)
                   | (dem_request & (mbist_busy | ~push_allowed))
                   | (sun_request & (mbist_busy | ~table_writable[table_select]));

    // Answer every command, and answer SLVERR while this domain is in reset
    always @(posedge clk) begin
        if (!rst_n) begin
            error_q <= 1'b1;
        end else if (command) begin
            error_q <= refused;
        end
    end

    assign scene_start   = start_request & start_allowed;
    assign scene_end     = end_request;
    assign post_push     = dem_request & ~refused & (command_address == ADDR_DEM_HI);
    assign row_mark      = dem_request & ~refused & (command_address == ADDR_DEM_DONE);
    assign push_position = dem_position;
    assign post_word     = {command_data, dem_low};
    assign table_write   = sun_request & ~refused & (command_address == ADDR_SUN_HI);
    assign table_done    = sun_request & ~refused & (command_address == ADDR_SUN_DONE);
    assign command_table = table_select;
    assign command_index = sun_address[8:0];
    assign sun_word      = {command_data, sun_low};

    // Keep the error bits until a write of one clears them, with a new event winning
    assign clear_mask = (command && command_address == ADDR_ERROR) ? command_data[4:0] : 5'd0;
    assign error_set  = {error_mbist, error_dem_underrun, error_sun_underrun, error_length, error_early};

    always @(posedge clk) begin
        if (!rst_n) begin
            sticky_q <= 5'd0;
        end else begin
            sticky_q <= (sticky_q & ~clear_mask) | error_set;
        end
    end

    assign command_error = error_q;
    assign error_word    = sticky_q;

endmodule
