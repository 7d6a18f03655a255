// Four-state check that no control output of walvis_rch is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_tb;

    logic        clk_hi = 1'b0;
    logic        clk_lo = 1'b0;
    logic        aclk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rate_legacy = 1'b0;
    logic        rst_n = 1'bx;
    logic        aresetn = 1'bx;
    logic        afe_valid = 1'b0;
    logic [4:0]  afe_track = '0;
    logic [31:0] afe_data = '0;
    logic        fmt_ready = 1'b0;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_rready = 1'b0;

    wire [15:0] scan_out;
    wire        fmt_valid;
    wire        fmt_first;
    wire [4:0]  fmt_track;
    wire [31:0] fmt_data;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire        irq;

    walvis_rch dut (
        .clk_hi        (clk_hi),
        .clk_lo        (clk_lo),
        .aclk          (aclk),
        .scan_clk      (scan_clk),
        .rate_legacy   (rate_legacy),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .afe_valid     (afe_valid),
        .afe_track     (afe_track),
        .afe_data      (afe_data),
        .fmt_valid     (fmt_valid),
        .fmt_ready     (fmt_ready),
        .fmt_first     (fmt_first),
        .fmt_track     (fmt_track),
        .fmt_data      (fmt_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'b000),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'b000),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq)
    );

    // Clocks, aclk as clk_hi halved
    always #6.0 clk_hi = ~clk_hi;
    always @(posedge clk_hi) aclk <= ~aclk;
    initial begin
        #3.7;
        forever #9.0 clk_lo = ~clk_lo;
    end
    always #20.0 scan_clk = ~scan_clk;

    // Checks
    // Outputs are judged from 4 clk_lo cycles into reset. The bad-input run +skip_aresetn
    // never asserts aresetn, which must make the check fail.
    bit judging = 1'b0;
    int checks = 0;
    int unknown = 0;

    task automatic judge(input string name, input logic [63:0] value, input int width);
        checks++;
        for (int i = 0; i < width; i++) begin
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                unknown++;
                if (unknown <= 20) begin
                    $display("unknown %s = %h at %0t ns", name, value, $realtime);
                end
                break;
            end
        end
    endtask

    always @(negedge clk_hi) begin
        if (judging) begin
            judge("fmt_valid", 64'(fmt_valid), 1);
            if (fmt_valid === 1'b1) begin
                judge("fmt_first", 64'(fmt_first), 1);
                judge("fmt_track", 64'(fmt_track), 5);
            end
        end
    end

    always @(negedge aclk) begin
        if (judging) begin
            judge("s_axi_awready", 64'(s_axi_awready), 1);
            judge("s_axi_wready", 64'(s_axi_wready), 1);
            judge("s_axi_bvalid", 64'(s_axi_bvalid), 1);
            judge("s_axi_arready", 64'(s_axi_arready), 1);
            judge("s_axi_rvalid", 64'(s_axi_rvalid), 1);
            judge("irq", 64'(irq), 1);
            judge("scan_out", 64'(scan_out), 16);
            if (s_axi_bvalid === 1'b1) begin
                judge("s_axi_bresp", 64'(s_axi_bresp), 2);
            end
            if (s_axi_rvalid === 1'b1) begin
                judge("s_axi_rresp", 64'(s_axi_rresp), 2);
                judge("s_axi_rdata", 64'(s_axi_rdata), 32);
            end
        end
    end

    // One AXI read, with the handshake bounded so that an unknown ready cannot hang the run
    task automatic read(input logic [11:0] address);
        int waited;
        @(posedge aclk);
        #1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
        while (s_axi_arready !== 1'b1 && waited < 100) begin
            @(posedge aclk);
            #1;
            waited++;
        end
        @(posedge aclk);
        #1;
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1 && waited < 100) begin
            @(posedge aclk);
            #1;
            waited++;
        end
        if (waited >= 100) begin
            $display("read of %03h did not complete", address);
            unknown++;
        end
        @(posedge aclk);
        #1;
        s_axi_rready = 1'b0;
    endtask

    // Both resets start unknown and assert at 1 ns, as at power-up, so that the cell
    // models see an edge on their reset pins.
    initial begin
        #1;
        rst_n = 1'b0;
        aresetn = $test$plusargs("skip_aresetn") ? 1'b1 : 1'b0;
        repeat (4) @(posedge clk_lo);
        judging = 1'b1;
        repeat (8) @(posedge clk_lo);
        #2.3;
        aresetn = 1'b1;
        rst_n = 1'b1;
        repeat (64) @(posedge clk_hi);

        fmt_ready = 1'b1;
        read(12'h000);
        read(12'h004);
        read(12'h100);
        read(12'h410);
        repeat (32) @(posedge clk_hi);

        $display("reset_x: %0d checks, %0d unknown", checks, unknown);
        if (unknown == 0 && checks > 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL");
        end
        $finish;
    end

    initial begin
        #100000;
        $display("reset_x: watchdog");
        $display("RESET_X FAIL");
        $finish;
    end

endmodule
