// Top-level smoke test: register access through the bridge, resets of each domain, rate switch
`timescale 1ns / 1ps

module tb_top_smoke;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int TIMEOUT = 400;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_legacy = 1'b0;
    logic rst_n = 1'b1;
    logic aresetn = 1'b1;
    logic test_mode = 1'b1;

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        rready = 1'b0;

    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    wire        irq;
    wire        fmt_valid;
    wire        fmt_first;
    wire [4:0]  fmt_track;
    wire [31:0] fmt_data;
    wire [15:0] scan_out;

    int errors = 0;

    walvis_rch dut (
        .clk_hi        (clk_hi),
        .clk_lo        (clk_lo),
        .aclk          (aclk),
        .scan_clk      (scan_clk),
        .rate_legacy   (rate_legacy),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .afe_valid     (1'b0),
        .afe_track     (5'd0),
        .afe_data      (32'd0),
        .fmt_valid     (fmt_valid),
        .fmt_ready     (1'b0),
        .fmt_first     (fmt_first),
        .fmt_track     (fmt_track),
        .fmt_data      (fmt_data),
        .s_axi_awaddr  (awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .irq           (irq)
    );

    // clocks
    always #6.0 clk_hi = ~clk_hi;
    always #9.0 clk_lo = ~clk_lo;
    always #12.0 aclk = ~aclk;
    always #20.0 scan_clk = ~scan_clk;

    // AXI master, driving 1 ns after the rising edge and looking at the outputs there
    task automatic step;
        @(posedge aclk);
        #1;
    endtask

    task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
        int waited = 0;
        awaddr = addr;
        wdata = data;
        wstrb = strb;
        awvalid = 1'b1;
        wvalid = 1'b1;
        while (!(awready && wready) && waited < TIMEOUT) begin
            step();
            waited++;
        end
        step();
        awvalid = 1'b0;
        wvalid = 1'b0;
        if (waited >= TIMEOUT) begin
            $display("ERROR: write to %h not accepted", addr);
            errors++;
        end
    endtask

    task automatic finish_write(output logic [1:0] resp, output int cycles);
        cycles = 0;
        bready = 1'b1;
        while (!bvalid && cycles < TIMEOUT) begin
            step();
            cycles++;
        end
        resp = bresp;
        step();
        bready = 1'b0;
        if (cycles >= TIMEOUT) begin
            $display("ERROR: no write response");
            errors++;
        end
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] expected);
        logic [1:0] resp;
        int cycles;
        start_write(addr, data, strb);
        finish_write(resp, cycles);
        if (resp !== expected) begin
            $display("ERROR: write %h response %b, expected %b", addr, resp, expected);
            errors++;
        end
    endtask

    task automatic read_access(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output int cycles);
        int waited = 0;
        araddr = addr;
        arvalid = 1'b1;
        while (!arready && waited < TIMEOUT) begin
            step();
            waited++;
        end
        step();
        arvalid = 1'b0;
        rready = 1'b1;
        cycles = waited;
        while (!rvalid && cycles < TIMEOUT) begin
            step();
            cycles++;
        end
        data = rdata;
        resp = rresp;
        step();
        rready = 1'b0;
        if (cycles >= TIMEOUT) begin
            $display("ERROR: read of %h did not complete", addr);
            errors++;
        end
    endtask

    task automatic axi_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
        logic [31:0] data;
        logic [1:0] resp;
        int cycles;
        read_access(addr, data, resp, cycles);
        if (resp !== expected_resp || data !== expected) begin
            $display("ERROR: read %h gave %h/%b, expected %h/%b", addr, data, resp, expected, expected_resp);
            errors++;
        end
    endtask

    // clk_rc must not start on clk_hi while legacy rate is selected
    bit watch_legacy_start = 1'b0;

    always @(posedge dut.u_rate_mux.enable_a) begin
        if (watch_legacy_start) begin
            $display("ERROR: clk_hi enabled after reset at legacy rate");
            errors++;
        end
    end

    initial begin
        logic [31:0] data;
        logic [1:0] resp;
        int cycles;

        // Test mode at power-up clears the functional side of both scan muxes, so that a
        // four-state simulation starts with known clock-mux enables. The resets are then
        // asserted after time zero, because clk_rc is stopped while rst_n is low.
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        #100;
        test_mode = 1'b0;

        // both resets: no handshake, no stream word
        awaddr = 12'h400;
        awvalid = 1'b1;
        wvalid = 1'b1;
        araddr = 12'h400;
        arvalid = 1'b1;
        repeat (10) begin
            step();
            if (awready || wready || arready || bvalid || rvalid || fmt_valid || irq) begin
                $display("ERROR: handshake or output active in reset");
                errors++;
            end
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;

        // aclk side out of reset, clk_rc side still in it: SLVERR at once, ID answers
        aresetn = 1'b1;
        repeat (8) step();
        read_access(12'h48c, data, resp, cycles);
        if (resp !== SLVERR || data !== 32'd0 || cycles > 6) begin
            $display("ERROR: read during rst_n gave %h/%b after %0d cycles", data, resp, cycles);
            errors++;
        end
        axi_write(12'h46c, 32'd5, 4'hf, SLVERR);
        axi_read(12'h000, 32'h5752_4348, OKAY);

        // reset values
        rst_n = 1'b1;
        repeat (20) step();
        axi_read(12'h100, 32'h0001_4000, OKAY);
        axi_read(12'h104, 32'h0004_7293, OKAY);
        axi_read(12'h108, 32'h0100_0008, OKAY);
        axi_read(12'h110, 32'h0001_f35a, OKAY);
        axi_read(12'h118, 32'h0040_2010, OKAY);
        axi_read(12'h48c, 32'd1, OKAY);
        axi_read(12'h004, 32'd0, OKAY);

        // per-track register through the bridge, with byte strobes
        axi_write(12'h6a0, 32'h1234_5678, 4'hf, OKAY);
        axi_read(12'h6a0, 32'h1234_5678, OKAY);
        axi_write(12'h6a0, 32'hffff_ffff, 4'h2, OKAY);
        axi_read(12'h6a0, 32'h1234_ff78, OKAY);
        axi_read(12'h4a0, 32'd0, OKAY);
        axi_write(12'h6a8, 32'h3fff_ffff, 4'hf, OKAY);
        axi_read(12'h6a8, 32'd0, OKAY);
        axi_write(12'h46c, 32'd7, 4'hf, OKAY);
        axi_read(12'h46c, 32'd7, OKAY);

        // LOOP keeps N and D in range
        axi_write(12'h184, 32'h00f0_0000, 4'hf, OKAY);
        axi_read(12'h184, 32'h0081_0000, OKAY);
        axi_read(12'h104, 32'h0004_7293, OKAY);

        // global registers and unmapped addresses
        axi_write(12'h00c, 32'h0000_000f, 4'hf, OKAY);
        axi_read(12'h00c, 32'h0000_000f, OKAY);
        axi_write(12'h014, 32'h0000_00a1, 4'hf, OKAY);
        axi_read(12'h014, 32'h0000_00a1, OKAY);
        axi_read(12'h0fc, 32'd0, SLVERR);
        axi_read(12'h41c, 32'd0, SLVERR);
        axi_write(12'h1a4, 32'd1, 4'hf, SLVERR);
        axi_write(12'h000, 32'd1, 4'hf, OKAY);

        // rst_n while a write is in flight: SLVERR and not applied later
        start_write(12'h46c, 32'd5, 4'hf);
        #2;
        rst_n = 1'b0;
        finish_write(resp, cycles);
        if (resp !== SLVERR) begin
            $display("ERROR: write caught by rst_n answered %b", resp);
            errors++;
        end
        repeat (6) step();
        rst_n = 1'b1;

        // access in the first cycle after rst_n: it completes, with SLVERR until clk_rc is ready
        read_access(12'h46c, data, resp, cycles);
        $display("read in the first cycle after rst_n: %h/%b after %0d cycles", data, resp, cycles);
        if (!(resp === SLVERR && data === 32'd0) && !(resp === OKAY && data === 32'd1)) begin
            $display("ERROR: read after rst_n gave %h/%b", data, resp);
            errors++;
        end
        repeat (10) step();
        axi_read(12'h46c, 32'd1, OKAY);
        axi_write(12'h6a0, 32'h0000_02aa, 4'hf, OKAY);

        // one-cycle aresetn while a write is in flight, then a read in the first cycle after it
        start_write(12'h46c, 32'd9, 4'hf);
        #2;
        aresetn = 1'b0;
        step();
        if (awready || wready || arready || bvalid || rvalid) begin
            $display("ERROR: AXI outputs active in aresetn");
            errors++;
        end
        aresetn = 1'b1;
        read_access(12'h46c, data, resp, cycles);
        $display("read in the first cycle after aresetn: %h/%b after %0d cycles", data, resp, cycles);
        if (resp !== OKAY || (data !== 32'd1 && data !== 32'd9)) begin
            $display("ERROR: read after aresetn gave %h/%b", data, resp);
            errors++;
        end
        axi_read(12'h46c, data, OKAY);

        // the configuration runs on through aresetn
        axi_read(12'h6a0, 32'h0000_02aa, OKAY);

        // rate switch to legacy and back, keeping the interface rule
        rate_legacy = 1'b1;
        repeat (8) step();
        axi_read(12'h004, 32'd1, OKAY);
        axi_write(12'h400, 32'h0000_0155, 4'hf, OKAY);
        axi_read(12'h400, 32'h0000_0155, OKAY);

        // rst_n at legacy rate restarts clk_rc on clk_lo alone
        watch_legacy_start = 1'b1;
        rst_n = 1'b0;
        repeat (6) step();
        rst_n = 1'b1;
        repeat (40) step();
        watch_legacy_start = 1'b0;
        axi_read(12'h004, 32'd1, OKAY);
        axi_read(12'h400, 32'd0, OKAY);

        rate_legacy = 1'b0;
        repeat (8) step();
        axi_read(12'h004, 32'd0, OKAY);

        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #200000;
        $display("ERROR: watchdog");
        $display("TEST FAIL");
        $finish;
    end

endmodule
