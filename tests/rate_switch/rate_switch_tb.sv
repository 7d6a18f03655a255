// Asynchronous rate switches on walvis_rch: clk_rc phases and switch times
`timescale 1ns/1ps

module rate_switch_tb;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_legacy = 1'b0;
    logic rst_n = 1'bx;
    logic aresetn = 1'bx;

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
        .afe_valid     (1'b0),
        .afe_track     (5'd0),
        .afe_data      (32'd0),
        .fmt_valid     (fmt_valid),
        .fmt_ready     (1'b0),
        .fmt_first     (fmt_first),
        .fmt_track     (fmt_track),
        .fmt_data      (fmt_data),
        .s_axi_awaddr  (12'h000),
        .s_axi_awprot  (3'b000),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'h0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'h000),
        .s_axi_arprot  (3'b000),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .irq           (irq)
    );

    wire clk_rc = dut.clk_rc;

    // clk_lo runs 0.01% slow against its nominal 18 ns and the switch instants are
    // drawn to the picosecond, so the select meets every phase of both clocks.
    real period_hi = 12.0;
    real period_lo = 18.0018;

    initial begin
        forever begin
            #(period_hi / 2.0);
            clk_hi = ~clk_hi;
        end
    end

    always @(posedge clk_hi) aclk <= ~aclk;

    initial begin
        #4.321;
        forever begin
            #(period_lo / 2.0);
            clk_lo = ~clk_lo;
        end
    end

    always #20.0 scan_clk = ~scan_clk;

    // Phases of clk_rc
    bit  measuring = 1'b0;
    real last_change = 0.0;
    bit  have_change = 1'b0;
    real min_high = 1.0e9;
    real min_low = 1.0e9;
    int  short_phases = 0;
    int  unknown_edges = 0;

    always @(clk_rc) begin
        if (measuring) begin
            if (clk_rc !== 1'b0 && clk_rc !== 1'b1) begin
                unknown_edges++;
            end else if (have_change) begin
                if (clk_rc === 1'b0 && $realtime - last_change < min_high) begin
                    min_high = $realtime - last_change;
                end
                if (clk_rc === 1'b1 && $realtime - last_change < min_low) begin
                    min_low = $realtime - last_change;
                end
                if ($realtime - last_change < 6.0) begin
                    short_phases++;
                    if (short_phases <= 10) begin
                        $display("short %s phase of %0.3f ns ending at %0.3f ns", clk_rc ? "low" : "high",
                                 $realtime - last_change, $realtime);
                    end
                end
            end
            last_change = $realtime;
            have_change = 1'b1;
        end
    end

    // Source of every clk_rc rising edge
    // Times are kept in whole picoseconds. An edge is judged 1 ps after it, once both
    // source clocks have settled. It must come from one of the two clocks, and from
    // the selected one once the switch is done.
    longint last_hi_rise = -1;
    longint last_lo_rise = -1;
    bit     switching = 1'b0;
    bit     target_legacy = 1'b0;
    longint switch_time = 0;
    longint max_switch [2] = '{0, 0};
    int     switches [2] = '{0, 0};
    int     foreign_edges = 0;
    int     missed_edges = 0;
    int     rc_rises = 0;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    always @(posedge clk_hi) last_hi_rise = now_ps();
    always @(posedge clk_lo) last_lo_rise = now_ps();

    always @(posedge clk_rc) begin
        longint edge_time;
        bit from_selected;
        bit from_other;
        if (measuring) begin
            rc_rises++;
            edge_time = now_ps();
            #0.001;
            from_selected = (target_legacy ? last_lo_rise : last_hi_rise) == edge_time;
            from_other = (target_legacy ? last_hi_rise : last_lo_rise) == edge_time;
            if (!from_selected && !from_other) begin
                foreign_edges++;
                if (foreign_edges <= 10) begin
                    $display("clk_rc edge at %0d ps from neither clock", edge_time);
                end
            end else if (switching) begin
                if (from_selected && !from_other) begin
                    switching = 1'b0;
                    if (edge_time - switch_time > max_switch[target_legacy]) begin
                        max_switch[target_legacy] = edge_time - switch_time;
                    end
                end
            end else if (!from_selected) begin
                foreign_edges++;
                if (foreign_edges <= 10) begin
                    $display("clk_rc edge at %0d ps from the clock not selected", edge_time);
                end
            end
        end
    end

    // Every edge of the selected clock outside a switch must reach clk_rc
    always @(posedge clk_hi) begin
        if (measuring && !switching && !target_legacy) begin
            #0.002;
            if (clk_rc !== 1'b1) begin
                missed_edges++;
            end
        end
    end

    always @(posedge clk_lo) begin
        if (measuring && !switching && target_legacy) begin
            #0.002;
            if (clk_rc !== 1'b1) begin
                missed_edges++;
            end
        end
    end

    // Restart after rst_n
    // clk_rc stops while rst_n is low and its first edge afterwards comes from the
    // clock that rate_legacy selects.
    bit     restarting = 1'b0;
    bit     in_reset = 1'b0;
    int     edges_in_reset = 0;
    int     wrong_restarts = 0;
    int     restarts [2] = '{0, 0};

    always @(posedge clk_rc) begin
        longint edge_time;
        if (in_reset) begin
            edges_in_reset++;
        end else if (restarting) begin
            edge_time = now_ps();
            #0.001;
            restarting = 1'b0;
            if ((rate_legacy ? last_lo_rise : last_hi_rise) != edge_time
                || (rate_legacy ? last_hi_rise : last_lo_rise) == edge_time) begin
                wrong_restarts++;
                $display("first clk_rc edge after rst_n at %0d ps not from %s", edge_time,
                         rate_legacy ? "clk_lo" : "clk_hi");
            end
        end
    end

    int count = 200;
    int reset_count = 20;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("switches=%d", count));
        void'($value$plusargs("resets=%d", reset_count));
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        #(12 * period_lo);
        aresetn = 1'b1;
        rst_n = 1'b1;
        #(20 * period_hi);
        measuring = 1'b1;

        for (int i = 0; i < 2 * count; i++) begin
            #(0.001 * $urandom_range(200000, 500000));
            if (switching) begin
                $display("switch %0d not done after %0d ps", i, now_ps() - switch_time);
                switching = 1'b0;
                max_switch[target_legacy] = 64'd1_000_000_000;
            end
            target_legacy = !target_legacy;
            switch_time = now_ps();
            switching = 1'b1;
            rate_legacy = target_legacy;
            switches[target_legacy]++;
        end
        #500;
        if (switching) begin
            $display("last switch not done");
            max_switch[target_legacy] = 64'd1_000_000_000;
        end

        // An asynchronous reset may cut a phase short, so phases are not judged here.
        measuring = 1'b0;
        for (int i = 0; i < 2 * reset_count; i++) begin
            rst_n = 1'b0;
            #0.1;
            in_reset = 1'b1;
            rate_legacy = i % 2;
            #(0.001 * $urandom_range(8 * 18000, 12 * 18000));
            in_reset = 1'b0;
            restarting = 1'b1;
            rst_n = 1'b1;
            restarts[rate_legacy]++;
            #(0.001 * $urandom_range(200000, 400000));
            if (restarting) begin
                wrong_restarts++;
                $display("no clk_rc edge after rst_n rose at rate_legacy %0b", rate_legacy);
                restarting = 1'b0;
            end
        end

        $display("FIGURE switches_to_legacy %0d", switches[1]);
        $display("FIGURE switches_to_full %0d", switches[0]);
        $display("FIGURE clk_rc_rising_edges %0d", rc_rises);
        $display("FIGURE min_high_ns %0.3f", min_high);
        $display("FIGURE min_low_ns %0.3f", min_low);
        $display("FIGURE max_switch_to_legacy_ns %0.3f", max_switch[1] / 1000.0);
        $display("FIGURE max_switch_to_full_ns %0.3f", max_switch[0] / 1000.0);
        $display("FIGURE foreign_edges %0d", foreign_edges);
        $display("FIGURE missed_edges %0d", missed_edges);
        $display("FIGURE unknown_edges %0d", unknown_edges);
        $display("FIGURE restarts_legacy %0d", restarts[1]);
        $display("FIGURE restarts_full %0d", restarts[0]);
        $display("FIGURE edges_in_reset %0d", edges_in_reset);
        $display("FIGURE wrong_restarts %0d", wrong_restarts);
        $finish;
    end

endmodule
