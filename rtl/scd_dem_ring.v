// DEM ring
module scd_dem_ring (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          bist_en,
    input  wire          bist_we,
    input  wire          bist_re,
    input  wire [8:0]    bist_addr,
    input  wire          bist_data,
    input  wire          bist_check,
    input  wire          bist_expect,
    input  wire          bist_clear,
    output wire [3:0]    bist_fail,
    input  wire          dem_valid,
    input  wire [4:0]    dem_slot,
    input  wire [5:0]    dem_col,
    input  wire [63:0]   dem_data,
    output wire          dem_ready,
    input  wire [3:0]    sweep_req,
    input  wire [35:0]   sweep_addr,
    input  wire          sweep_busy,
    input  wire          fill_req,
    input  wire [1:0]    fill_bank,
    input  wire [8:0]    fill_addr,
    input  wire          fill_busy,
    output wire          fill_grant,
    output wire [255:0]  bank_rdata
);

    reg  ready_q;
    reg  ready_seen_q;
    reg  [15:0] reset_mark_q;
    wire load_write;
    wire test_access;
    wire test_write;
    wire [8:0]  test_addr;
    wire [63:0] test_wdata;
    wire [3:0]  grant_sweep;
    wire [3:0]  grant_fill;
    wire [3:0]  grant_load;

    // Memory test collar
    scd_bist_collar u_collar (
        .clk         (clk),
        .rst_n       (rst_n),
        .bist_en     (bist_en),
        .bist_we     (bist_we),
        .bist_re     (bist_re),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bank_rdata  (bank_rdata),
        .test_access (test_access),
        .test_write  (test_write),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata),
        .bist_fail   (bist_fail)
    );

    // Offer the loader a slot only while no other user may need the banks.
    // A write taken in the last ready cycle reaches the banks one cycle after the input stage,
    // and the sweep and the corrector start their own accesses a cycle later than that.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            ready_seen_q <= 1'b0;
        end else begin
            ready_q <= ~(bist_en | sweep_busy | fill_busy);
            ready_seen_q <= ready_q;
        end
    end

    assign dem_ready = ready_q;

    // Take the write that met ready at the port
    assign load_write = dem_valid & ready_seen_q;

    // Bank ports
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire        load_hit;
            wire        fill_hit;
            wire        write_load;
            reg         next_en;
            reg         next_we;
            reg  [8:0]  next_addr;
            reg         en_q;
            reg         we_q;
            reg  [8:0]  addr_q;
            reg  [63:0] wdata_q;
            wire        wdata_clk;

            assign load_hit = load_write & (dem_col[1:0] == bank);
            assign fill_hit = fill_req & (fill_bank == bank);

            // Grant by priority: memory test, sweep, corrector, loader
            assign grant_sweep[bank] = ~bist_en & sweep_req[bank];
            assign grant_fill[bank] = ~bist_en & ~sweep_req[bank] & fill_hit;
            assign grant_load[bank] = ~bist_en & ~sweep_req[bank] & ~fill_hit & load_hit;
            assign write_load = bist_en ? test_access & test_write : grant_load[bank];

            // Select the access
            always @(*) begin
                if (bist_en) begin
                    next_en = test_access;
                    next_we = test_write;
                    next_addr = test_addr;
                end else if (sweep_req[bank]) begin
                    next_en = 1'b1;
                    next_we = 1'b0;
                    next_addr = sweep_addr[9*bank +: 9];
                end else if (fill_hit) begin
                    next_en = 1'b1;
                    next_we = 1'b0;
                    next_addr = fill_addr;
                end else begin
                    next_en = load_hit;
                    next_we = 1'b1;
                    next_addr = {dem_slot, dem_col[5:2]};
                end
            end

            // Register the macro inputs
            always @(posedge clk) begin
                if (!rst_n) begin
                    en_q <= 1'b0;
                    we_q <= 1'b0;
                end else begin
                    en_q <= next_en;
                    we_q <= next_we;
                end
            end

            always @(posedge clk) begin
                addr_q <= next_addr;
            end

            // Load write data only for a write
            scd_clkgate u_wdata_gate (
                .clk     (clk),
                .en      (write_load),
                .test_en (scan_en),
                .gclk    (wdata_clk)
            );

            always @(posedge wdata_clk) begin
                wdata_q <= bist_en ? test_wdata : dem_data;
            end

            // Bank macro
            scd_sram u_sram (
                .clk   (clk),
                .en    (en_q),
                .we    (we_q),
                .addr  (addr_q),
                .wdata (wdata_q),
                .rdata (bank_rdata[64*bank +: 64])
            );

            // Check that the banks serve one user per cycle and that a taken write is never refused
            always @(posedge clk) begin
                if (rst_n && reset_mark_q == 16'hA5C3) begin
`ifndef __ICARUS__
                    assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || ({1'b0, grant_sweep[bank]} + {1'b0, grant_fill[bank]} + {1'b0, grant_load[bank]} <= 2'd1));
`endif
`ifndef __ICARUS__
                    assert (!($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) || (bist_en | ~load_hit | grant_load[bank]));
`endif
                end
            end
        end
    endgenerate

    // Hold the bank checks until a reset has been seen
    // A two-state gate-level start can show rst_n high on the first edge with every flop at a
    // random value, a single flag too, so the checks wait for a 16-bit mark that only the
    // reset writes. The reset pipeline's own registers start at random values too, and can give
    // the strip a cycle of reset and then up to two of release before the real reset reaches it,
    // so each check also waits until rst_n has been high for four cycles ($past, in the
    // assertion itself, which synthesis leaves out).
    // Icarus, which runs the four-state check (scripts/xcheck.sh), has no $past and skips
    // these assertions.
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_mark_q <= 16'hA5C3;
        end
    end

    // Tell the corrector whether its read went out
    assign fill_grant = |grant_fill;

endmodule
