// AXI4-Lite master tasks

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] ABORTED = 2'b11;
    localparam int AXI_TIMEOUT = 4000;

    bit axi_busy = 0;
    realtime axi_last_edge = -1.0;
    longint axi_writes = 0;
    longint axi_write_cycles = 0;

    // Start a transaction at an aclk edge, or at once if the last one just ended on one
    task automatic axi_claim();
        if ($realtime != axi_last_edge)
            @(posedge aclk);
    endtask

    // Note the edge on which a transaction ended
    task automatic axi_release();
        axi_last_edge = $realtime;
    endtask

    // Drop every master signal, as a master does in reset
    task automatic axi_idle();
        s_axi_awvalid <= #(EDGE_SKEW) 0;
        s_axi_wvalid <= #(EDGE_SKEW) 0;
        s_axi_arvalid <= #(EDGE_SKEW) 0;
    endtask

    // Write one register and wait for its response
    task automatic axi_do_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
        bit aw_done;
        bit w_done;
        int waited;

        axi_claim();
        s_axi_awvalid <= #(EDGE_SKEW) 1;
        s_axi_awaddr <= #(EDGE_SKEW) addr;
        s_axi_wvalid <= #(EDGE_SKEW) 1;
        s_axi_wdata <= #(EDGE_SKEW) data;
        s_axi_wstrb <= #(EDGE_SKEW) strb;
        aw_done = 0;
        w_done = 0;
        waited = 0;
        resp = ABORTED;

        // Hand over address and data
        while (!(aw_done && w_done)) begin
            @(posedge aclk);
            if (!aresetn) begin
                axi_idle();
                axi_release();
                return;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                aw_done = 1;
                s_axi_awvalid <= #(EDGE_SKEW) 0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                w_done = 1;
                s_axi_wvalid <= #(EDGE_SKEW) 0;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to 0x%03x not accepted in %0d aclk cycles", addr, AXI_TIMEOUT));
                axi_idle();
                axi_release();
                return;
            end
        end

        // Take the response
        waited = 0;
        forever begin
            if (s_axi_bvalid && s_axi_bready) begin
                resp = s_axi_bresp;
                break;
            end
            @(posedge aclk);
            if (!aresetn) begin
                axi_idle();
                axi_release();
                return;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to 0x%03x got no response in %0d aclk cycles", addr, AXI_TIMEOUT));
                axi_release();
                return;
            end
        end
        axi_writes++;
        axi_release();
    endtask

    // Write one register with all byte lanes
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
        axi_write_strb(addr, data, 4'hF, resp);
    endtask

    // Write and require a given response
    task automatic axi_write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected, input string what);
        logic [1:0] resp;

        axi_write(addr, data, resp);
        if (resp !== expected)
            fail($sformatf("%s: write 0x%08x to 0x%03x answered %0d, expected %0d", what, data, addr, resp, expected));
    endtask

    // Read one register
    task automatic axi_do_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int waited;

        axi_claim();
        s_axi_arvalid <= #(EDGE_SKEW) 1;
        s_axi_araddr <= #(EDGE_SKEW) addr;
        waited = 0;
        resp = ABORTED;
        data = 'x;

        // Hand over the address
        forever begin
            @(posedge aclk);
            if (!aresetn) begin
                axi_idle();
                axi_release();
                return;
            end
            waited++;
            if (s_axi_arvalid && s_axi_arready) begin
                s_axi_arvalid <= #(EDGE_SKEW) 0;
                break;
            end
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03x not accepted", addr));
                axi_idle();
                axi_release();
                return;
            end
        end

        // Take the data
        waited = 0;
        forever begin
            if (s_axi_rvalid && s_axi_rready) begin
                data = s_axi_rdata;
                resp = s_axi_rresp;
                break;
            end
            @(posedge aclk);
            if (!aresetn) begin
                axi_idle();
                axi_release();
                return;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03x got no data", addr));
                axi_release();
                return;
            end
        end
        axi_release();
    endtask

    // Read and require OKAY; a STATUS read is held to the model
    task automatic axi_read_ok(input logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        longint from;

        from = cycle;
        axi_read(addr, data, resp);
        if (resp !== OKAY)
            fail($sformatf("read of 0x%03x answered %0d", addr, resp));
        else if (addr == 12'h008)
            status_check(data, from, cycle);
    endtask

    // Read and compare under a mask
    task automatic axi_read_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
        logic [31:0] data;

        axi_read_ok(addr, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: read 0x%08x from 0x%03x, expected 0x%08x under mask 0x%08x", what, data, addr, expected, mask));
    endtask

    // Serve requests one at a time, so that the channel code exists once
    bit axi_request = 0;
    bit axi_request_write;
    logic [11:0] axi_request_addr;
    logic [31:0] axi_request_data;
    logic [3:0] axi_request_strb;
    logic [1:0] axi_request_resp;
    logic [31:0] axi_request_rdata;

    initial forever begin
        wait (axi_request);
        if (axi_request_write)
            axi_do_write(axi_request_addr, axi_request_data, axi_request_strb, axi_request_resp);
        else
            axi_do_read(axi_request_addr, axi_request_rdata, axi_request_resp);
        axi_request = 0;
    end

    // Hand one transaction to the server and wait for it
    task automatic axi_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [31:0] rdata, output logic [1:0] resp);
        while (axi_busy)
            @(posedge aclk);
        axi_busy = 1;
        axi_request_write = write;
        axi_request_addr = addr;
        axi_request_data = data;
        axi_request_strb = strb;
        axi_request = 1;
        wait (!axi_request);
        rdata = axi_request_rdata;
        resp = axi_request_resp;
        axi_busy = 0;
    endtask

    // Write one register with some byte lanes
    task automatic axi_write_strb(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
        logic [31:0] unused;

        axi_transfer(1, addr, data, strb, unused, resp);
    endtask

    // Read one register
    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        axi_transfer(0, addr, 32'h0, 4'h0, data, resp);
    endtask
