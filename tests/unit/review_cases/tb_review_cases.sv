// Directed cases R2-1 to R2-5 of the second design review on the whole walvis_rch
`timescale 1ns / 1ps

module tb_review_cases;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int WATCHDOG = 400;

    localparam real PERIOD_HI = 12.0;
    localparam real PERIOD_LO = 18.0 * 1.0007;
    localparam real PERIOD_SCAN = 40.0;

    // register addresses and reset values
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_TRACK_ENABLE = 12'h010;
    localparam logic [11:0] ADDR_STEP = 12'h100;
    localparam logic [11:0] ADDR_ACQ = 12'h114;
    localparam logic [11:0] ADDR_EQ0_TRACK2 = 12'h440;
    localparam logic [31:0] RESET_STEP = 32'h0001_4000;
    localparam logic [31:0] RESET_ACQ = 32'h0100_0080;
    localparam logic [31:0] ACQ_WRITTEN = 32'h02aa_0155;
    localparam logic [31:0] EQ_PATTERN_A = 32'h1555_5555;
    localparam logic [31:0] EQ_PATTERN_B = 32'h2aaa_aaaa;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_legacy = 1'b0;
    logic rst_n = 1'b1;
    logic aresetn = 1'b1;
    logic test_mode = 1'b1;

    logic        afe_valid = 1'b0;
    logic [4:0]  afe_track = '0;
    logic [31:0] afe_data = '0;
    logic        fmt_ready = 1'b1;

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
    string case_name;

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
        .afe_valid     (afe_valid),
        .afe_track     (afe_track),
        .afe_data      (afe_data),
        .fmt_valid     (fmt_valid),
        .fmt_ready     (fmt_ready),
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

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0.1f ns: %s", $realtime, message);
        end
    endtask

    // Clocks
    // aclk is clk_hi halved, as in the controller. clk_lo is stretched by 0.07% so that its phase
    // against clk_hi drifts through the run, and scan_clk is offset so that its edges never meet theirs.
    bit functional_clocks_on = 1'b1;

    initial begin
        #(PERIOD_HI / 2.0);
        forever begin
            if (functional_clocks_on) begin
                clk_hi = 1'b1;
                aclk = ~aclk;
            end
            #(PERIOD_HI / 2.0);
            clk_hi = 1'b0;
            #(PERIOD_HI / 2.0);
        end
    end

    initial begin
        #3.7;
        forever begin
            if (functional_clocks_on) begin
                clk_lo = 1'b1;
            end
            #(PERIOD_LO / 2.0);
            clk_lo = 1'b0;
            #(PERIOD_LO / 2.0);
        end
    end

    initial begin
        #7.3;
        forever begin
            scan_clk = 1'b1;
            #(PERIOD_SCAN / 2.0);
            scan_clk = 1'b0;
            #(PERIOD_SCAN / 2.0);
        end
    end

    // Edge times of every clock
    realtime hi_rise = -1.0;
    realtime hi_fall = -1.0;
    realtime lo_rise = -1.0;
    realtime lo_fall = -1.0;
    realtime scan_rise = -1.0;
    realtime scan_fall = -1.0;

    always @(posedge clk_hi) hi_rise = $realtime;
    always @(negedge clk_hi) hi_fall = $realtime;
    always @(posedge clk_lo) lo_rise = $realtime;
    always @(negedge clk_lo) lo_fall = $realtime;
    always @(posedge scan_clk) scan_rise = $realtime;
    always @(negedge scan_clk) scan_fall = $realtime;

    // AXI master
    // Inputs change 1 ns after a rising aclk edge, and the outputs are looked at there as well.
    // An access in progress is dropped when aresetn falls, because its response is lost by rule.
    task automatic step;
        @(posedge aclk);
        #1;
    endtask

    task automatic drop_access;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
    endtask

    task automatic write_access(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp, output bit done, output bit lost, output int cycles);
        done = 1'b0;
        lost = 1'b0;
        cycles = 0;
        resp = 2'bxx;
        awaddr = addr;
        wdata = data;
        wstrb = strb;
        awvalid = 1'b1;
        wvalid = 1'b1;
        while (!(awready && wready) && cycles < WATCHDOG) begin
            step();
            cycles++;
            if (!aresetn) begin
                drop_access();
                lost = 1'b1;
                return;
            end
        end
        step();
        cycles++;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        while (!bvalid && cycles < WATCHDOG) begin
            step();
            cycles++;
            if (!aresetn) begin
                drop_access();
                lost = 1'b1;
                return;
            end
        end
        done = bvalid;
        resp = bresp;
        step();
        bready = 1'b0;
    endtask

    task automatic read_access(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done, output bit lost, output int cycles);
        done = 1'b0;
        lost = 1'b0;
        cycles = 0;
        resp = 2'bxx;
        data = 'x;
        araddr = addr;
        arvalid = 1'b1;
        while (!arready && cycles < WATCHDOG) begin
            step();
            cycles++;
            if (!aresetn) begin
                drop_access();
                lost = 1'b1;
                return;
            end
        end
        step();
        cycles++;
        arvalid = 1'b0;
        rready = 1'b1;
        while (!rvalid && cycles < WATCHDOG) begin
            step();
            cycles++;
            if (!aresetn) begin
                drop_access();
                lost = 1'b1;
                return;
            end
        end
        done = rvalid;
        data = rdata;
        resp = rresp;
        step();
        rready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        write_access(addr, data, 4'hf, resp, done, lost, cycles);
        if (!done) begin
            fail($sformatf("write of %h to %h hung", data, addr));
        end else if (resp !== expected) begin
            fail($sformatf("write to %h ended %b, expected %b", addr, resp, expected));
        end
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected);
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        read_access(addr, data, resp, done, lost, cycles);
        if (!done) begin
            fail($sformatf("read of %h hung", addr));
        end else if (resp !== expected) begin
            fail($sformatf("read of %h ended %b, expected %b", addr, resp, expected));
        end
    endtask

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        axi_read(addr, data, OKAY);
        if (data !== value) begin
            fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
        end
    endtask

    task automatic expect_legacy_active(input bit legacy, input string what);
        logic [31:0] data;
        axi_read(ADDR_STATUS, data, OKAY);
        if (data[0] !== legacy) begin
            fail($sformatf("%s: STATUS reads %h, legacy_active should be %b", what, data, legacy));
        end
    endtask

    // Polls STATUS until the bridge answers OKAY again after a reset.
    task automatic wait_registers(output int polls);
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        polls = 0;
        do begin
            read_access(ADDR_STATUS, data, resp, done, lost, cycles);
            polls++;
        end while (done && resp !== OKAY && polls < 50);
        if (!done || resp !== OKAY) begin
            fail("registers never answered OKAY after reset");
        end
    endtask

    // Power-up
    // test_mode is high at time zero so that both scan muxes start from known enables in a four-state
    // simulation, and the resets fall after time zero for the same reason.
    task automatic power_up(input bit legacy);
        int polls;
        rate_legacy = legacy;
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        #100;
        test_mode = 1'b0;
        repeat (10) @(posedge clk_lo);
        #2.3;
        aresetn = 1'b1;
        #5.1;
        rst_n = 1'b1;
        repeat (20) step();
        wait_registers(polls);
    endtask

    // Configuration bus monitor for R2-3: every access the clk_rc side applies
    int          applied_writes = 0;
    int          stray_accesses = 0;
    logic [11:0] expected_address = ADDR_EQ0_TRACK2;
    logic [11:0] stray_address;
    logic [31:0] applied_data;
    logic [3:0]  applied_strobe;

    always @(posedge dut.clk_rc) begin
        if (dut.cfg_req === 1'b1) begin
            if ({dut.cfg_addr, 2'b00} !== expected_address) begin
                stray_accesses++;
                stray_address = {dut.cfg_addr, 2'b00};
            end else if (dut.cfg_write !== 1'b0) begin
                applied_writes++;
                applied_data = dut.cfg_wdata;
                applied_strobe = dut.cfg_wstrb;
            end
        end
    end

    // R2-2 mechanism: the aclk side raises no request while it sees the clk_rc side not ready
    always @(posedge dut.u_cfg_bridge.req) begin
        if (dut.u_cfg_bridge.rc_ready_seen !== 1'b1 && dut.u_cfg_bridge.a_rst_n === 1'b1) begin
            fail("bridge request raised while the clk_rc side is not ready");
        end
    end

    // R2-1: clk_rc after a reset at legacy rate
    // Every clk_rc edge must be a clk_lo edge of the same instant. The cell models have no delay,
    // so the times are equal exactly.
    bit      watch_legacy = 1'b0;
    bit      rc_started = 1'b0;
    realtime rst_rise = 0.0;
    realtime rc_first_rise = 0.0;
    realtime rc_rise = -1.0;
    realtime rc_fall = -1.0;
    realtime shortest_rc_phase = 1.0e9;
    int      foreign_rc_edges = 0;

    always @(posedge dut.clk_rc) begin
        if (watch_legacy) begin
            if (lo_rise != $realtime) begin
                foreign_rc_edges++;
                fail($sformatf("clk_rc rose off a clk_lo edge (clk_hi rose at %0.2f)", hi_rise));
            end
            if (!rc_started) begin
                rc_started = 1'b1;
                rc_first_rise = $realtime;
            end else if ($realtime - rc_fall < shortest_rc_phase) begin
                shortest_rc_phase = $realtime - rc_fall;
            end
        end
        rc_rise = $realtime;
    end

    always @(negedge dut.clk_rc) begin
        if (watch_legacy && rc_started) begin
            if (lo_fall != $realtime) begin
                foreign_rc_edges++;
                fail("clk_rc fell off a clk_lo edge");
            end
            if ($realtime - rc_rise < shortest_rc_phase) begin
                shortest_rc_phase = $realtime - rc_rise;
            end
        end
        rc_fall = $realtime;
    end

    always @(posedge dut.u_rate_mux.enable_a) begin
        if (watch_legacy) begin
            fail("rate mux enabled clk_hi at legacy rate");
        end
    end

    // Beats driven by the bench and beats seen at the engines' intakes
    logic [36:0] sent_beats [$];
    int          beats_seen = 0;
    bit          watch_beats = 1'b0;

    always @(posedge dut.clk_rc) begin
        logic [36:0] beat;
        if (watch_beats && sent_beats.size() > 0 && dut.u_afe_port.port_valid === 1'b1) begin
            beat = sent_beats.pop_front();
            if (beat[36] ? dut.u_engine1.u_intake.beat_valid !== 1'b1 : dut.u_engine0.u_intake.beat_valid !== 1'b1) begin
                fail($sformatf("beat for track %0d missing at its engine's intake", beat[36:32]));
            end else if (dut.beat_track !== beat[35:32] || dut.beat_data !== beat[31:0]) begin
                fail($sformatf("intake took track %0d data %h, expected track %0d data %h",
                               dut.beat_track, dut.beat_data, beat[36:32], beat[31:0]));
            end
            beats_seen++;
        end else if (watch_beats && dut.u_afe_port.port_valid !== 1'b0) begin
            fail("intake shows a beat that was not sent");
        end
    end

    // Drives one beat per clk_lo cycle, 1 ns after the edge.
    task automatic send_legacy_beats(input int count, input int base_track);
        for (int i = 0; i < count; i++) begin
            @(posedge clk_lo);
            #1;
            afe_valid = 1'b1;
            afe_track = 5'(base_track + 13 * i);
            afe_data = {8'(i), 8'(base_track), 16'hc0de ^ 16'(i * 4099)};
            sent_beats.push_back({afe_track, afe_data});
        end
        @(posedge clk_lo);
        #1;
        afe_valid = 1'b0;
    endtask

    task automatic case_r2_1;
        int polls;
        int writes;
        logic [31:0] data;

        power_up(1'b1);
        expect_legacy_active(1'b1, "before the pulse");
        watch_beats = 1'b1;

        for (int pulse = 0; pulse < 6; pulse++) begin
            repeat (3 + pulse) step();
            #(2.9 * pulse);
            rst_n = 1'b0;
            repeat (4) @(posedge clk_lo);
            #(1.7 + 2.3 * pulse);
            rst_n = 1'b1;
            rst_rise = $realtime;
            rc_started = 1'b0;
            shortest_rc_phase = 1.0e9;
            watch_legacy = 1'b1;

            // first beats allowed by the reset rule, 8 clk_lo cycles after the rise
            #(8.0 * PERIOD_LO);
            send_legacy_beats(8, 3 + pulse);
            if (!rc_started) begin
                fail("clk_rc did not start after rst_n rose");
            end else if (rc_first_rise - rst_rise > 6.0 * PERIOD_LO) begin
                fail($sformatf("clk_rc started %0.1f ns after rst_n rose", rc_first_rise - rst_rise));
            end
            repeat (4) @(posedge clk_lo);
            if (sent_beats.size() != 0) begin
                fail($sformatf("%0d beats never reached the intake", sent_beats.size()));
                sent_beats.delete();
            end

            // first samples into a ring after the registers are back
            wait_registers(polls);
            expect_legacy_active(1'b1, "after the pulse");
            axi_write(ADDR_TRACK_ENABLE, 32'd1 << (5 + pulse), OKAY);
            writes = 0;
            fork
                send_legacy_beats(4, 5 + pulse);
                begin
                    repeat (8) begin
                        @(posedge dut.clk_rc);
                        if (dut.u_engine0.u_intake.write_enable === 1'b1) begin
                            if (dut.u_engine0.u_intake.write_address !== {4'(5 + pulse), 5'(writes)}) begin
                                fail($sformatf("beat %0d written at %h", writes,
                                               dut.u_engine0.u_intake.write_address));
                            end
                            writes++;
                        end
                    end
                end
            join
            if (writes != 1) begin
                // Only the first beat is for the enabled track, the others step the track by 13.
                fail($sformatf("%0d sample words written for the enabled track, expected 1", writes));
            end
            if (fmt_valid !== 1'b0) begin
                fail("stream word offered with no track in DATA");
            end
            watch_legacy = 1'b0;
            $display("r2_1 pulse %0d: clk_rc first edge %0.1f ns after rst_n, shortest phase %0.2f ns, %0d beats at the intake",
                     pulse, rc_first_rise - rst_rise, shortest_rc_phase, beats_seen);
            axi_read(ADDR_STATUS, data, OKAY);
        end
        if (beats_seen != 6 * 12) begin
            fail($sformatf("%0d beats seen at the intakes, expected %0d", beats_seen, 6 * 12));
        end
        if (foreign_rc_edges != 0) begin
            fail($sformatf("%0d clk_rc edges off clk_lo", foreign_rc_edges));
        end
    endtask

    // R2-2: an access waiting while rst_n rises
    int outcome_okay [2];
    int outcome_error [2];
    int longest_access = 0;

    task automatic r2_2_trial(input bit legacy, input bit is_write, input real phase, input int offset);
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        realtime rise_time;
        string label;

        label = $sformatf("%s %s phase %0.1f offset %0d", legacy ? "legacy" : "full", is_write ? "write" : "read",
                          phase, offset);
        step();
        rst_n = 1'b0;
        rate_legacy = legacy;
        repeat (4) step();

        fork
            begin
                repeat (3) @(posedge aclk);
                #(phase);
                rst_n = 1'b1;
                rise_time = $realtime;
            end
            begin
                repeat (3 + offset) step();
                if (is_write) begin
                    write_access(ADDR_ACQ, ACQ_WRITTEN, 4'hf, resp, done, lost, cycles);
                end else begin
                    read_access(ADDR_STEP, data, resp, done, lost, cycles);
                end
            end
        join

        if (cycles > longest_access) begin
            longest_access = cycles;
        end
        if (!done) begin
            fail($sformatf("%s: access hung", label));
            return;
        end
        if (resp === OKAY) begin
            outcome_okay[legacy]++;
        end else if (resp === SLVERR) begin
            outcome_error[legacy]++;
        end else begin
            fail($sformatf("%s: response %b", label, resp));
        end
        if (!is_write && !(resp === OKAY && data === RESET_STEP) && !(resp === SLVERR && data === 32'd0)) begin
            fail($sformatf("%s: read gave %h/%b", label, data, resp));
        end

        // next access, from 16 aclk cycles after the rise
        while ($realtime < rise_time + 16.0 * 2.0 * PERIOD_HI) begin
            step();
        end
        expect_register(ADDR_ACQ, (is_write && resp === OKAY) ? ACQ_WRITTEN : RESET_ACQ, label);
        expect_legacy_active(legacy, label);
    endtask

    task automatic case_r2_2;
        real phases [6] = '{0.0, 3.1, 7.9, 12.4, 17.3, 21.8};
        power_up(1'b1);
        for (int legacy = 1; legacy >= 0; legacy--) begin
            for (int is_write = 0; is_write < 2; is_write++) begin
                foreach (phases[p]) begin
                    for (int offset = -2; offset <= 14; offset++) begin
                        r2_2_trial(legacy[0], is_write[0], phases[p], offset);
                    end
                end
            end
            $display("r2_2 %s: %0d OKAY, %0d SLVERR", legacy ? "legacy" : "full", outcome_okay[legacy],
                     outcome_error[legacy]);
        end
        $display("r2_2: longest access %0d aclk cycles", longest_access);
    endtask

    // R2-3: aresetn pulse during a bridge write, rst_n pulse during a read
    int write_outcomes [3];

    task automatic r2_3_write_trial(input real delay, input logic [31:0] old_value, input logic [31:0] new_value);
        logic [31:0] first_read;
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        string label;

        label = $sformatf("aresetn %0.1f ns after capture, %h to %h", delay, old_value, new_value);
        axi_write(ADDR_EQ0_TRACK2, old_value, OKAY);
        expect_register(ADDR_EQ0_TRACK2, old_value, label);
        repeat (2) step();
        applied_writes = 0;
        stray_accesses = 0;

        fork
            write_access(ADDR_EQ0_TRACK2, new_value, 4'hf, resp, done, lost, cycles);
            begin
                @(posedge dut.u_cfg_bridge.u_req_sync.stage1);
                #(delay);
                aresetn = 1'b0;
                #(2.0 * PERIOD_HI);
                aresetn = 1'b1;
            end
        join
        if (!done && !lost) begin
            fail($sformatf("%s: write hung", label));
        end
        if (done && !lost) begin
            write_outcomes[2]++;
        end

        // read offered in the first cycle after the release
        while (aresetn !== 1'b1) begin
            step();
        end
        step();
        axi_read(ADDR_EQ0_TRACK2, first_read, OKAY);
        if (first_read !== old_value && first_read !== new_value) begin
            fail($sformatf("%s: register reads %h", label, first_read));
        end
        write_outcomes[first_read === new_value]++;
        repeat (10) step();
        expect_register(ADDR_EQ0_TRACK2, first_read, {label, ", late change"});

        if (applied_writes > 1) begin
            fail($sformatf("%s: write applied %0d times", label, applied_writes));
        end
        if (applied_writes == 1 && (applied_data !== new_value || applied_strobe !== 4'hf)) begin
            fail($sformatf("%s: applied %h with strobes %b", label, applied_data, applied_strobe));
        end
        if (stray_accesses != 0) begin
            fail($sformatf("%s: %0d accesses applied elsewhere, last at %h", label, stray_accesses, stray_address));
        end
        if ((applied_writes == 1) != (first_read === new_value)) begin
            fail($sformatf("%s: %0d applied writes but register reads %h", label, applied_writes, first_read));
        end
    endtask

    int read_outcomes [2];

    task automatic r2_3_read_trial(input real delay);
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        bit lost;
        int cycles;
        realtime rise_time;
        string label;

        label = $sformatf("rst_n %0.1f ns after request", delay);
        axi_write(ADDR_EQ0_TRACK2, EQ_PATTERN_A, OKAY);
        repeat (2) step();

        fork
            read_access(ADDR_EQ0_TRACK2, data, resp, done, lost, cycles);
            begin
                @(posedge dut.u_cfg_bridge.req);
                #(delay);
                rst_n = 1'b0;
                #(PERIOD_HI);
                rst_n = 1'b1;
                rise_time = $realtime;
            end
        join
        if (!done) begin
            fail($sformatf("%s: read hung", label));
            return;
        end
        if (resp === OKAY && data === EQ_PATTERN_A) begin
            read_outcomes[0]++;
        end else if (resp === SLVERR && data === 32'd0) begin
            read_outcomes[1]++;
        end else begin
            fail($sformatf("%s: read gave %h/%b", label, data, resp));
        end

        while ($realtime < rise_time + 16.0 * 2.0 * PERIOD_HI) begin
            step();
        end
        expect_register(ADDR_EQ0_TRACK2, 32'd0, {label, ", after reset"});
    endtask

    task automatic case_r2_3;
        power_up(1'b0);
        for (int i = 0; i < 17; i++) begin
            r2_3_write_trial(3.0 * i, i % 2 ? EQ_PATTERN_B : EQ_PATTERN_A, i % 2 ? EQ_PATTERN_A : EQ_PATTERN_B);
        end
        for (int i = 0; i < 17; i++) begin
            r2_3_write_trial(1.5 + 3.0 * i, i % 2 ? EQ_PATTERN_A : EQ_PATTERN_B, i % 2 ? EQ_PATTERN_B : EQ_PATTERN_A);
        end
        $display("r2_3 write: %0d kept the old value, %0d took the new value, %0d responses arrived",
                 write_outcomes[0], write_outcomes[1], write_outcomes[2]);
        for (int i = 0; i < 30; i++) begin
            r2_3_read_trial(2.5 * i);
        end
        $display("r2_3 read: %0d OKAY with data, %0d SLVERR", read_outcomes[0], read_outcomes[1]);
    endtask

    // R2-4: rst_n in test mode and out of it
    int      scan_edges = 0;
    int      rc_edges = 0;
    int      aclk_tree_edges = 0;
    bit      count_edges = 1'b0;

    always @(posedge scan_clk) if (count_edges) scan_edges++;
    always @(posedge dut.clk_rc) if (count_edges) rc_edges++;
    always @(posedge dut.aclk_int) if (count_edges) aclk_tree_edges++;

    always @(posedge dut.clk_rc) begin
        if (count_edges && test_mode && scan_rise != $realtime) begin
            fail("clk_rc rose off a scan_clk edge in test mode");
        end
        if (count_edges && !test_mode && scan_rise == $realtime) begin
            fail("clk_rc rose on a scan_clk edge outside test mode");
        end
    end

    always @(posedge dut.u_rc_scan_mux.enable_b or posedge dut.u_aclk_scan_mux.enable_b) begin
        if (!test_mode) begin
            fail("scan side of a scan mux enabled outside test mode");
        end
    end

    task automatic scan_pulse_window(input real delay, input string label);
        scan_edges = 0;
        rc_edges = 0;
        aclk_tree_edges = 0;
        @(negedge scan_clk);
        count_edges = 1'b1;
        repeat (3) @(posedge scan_clk);
        #(delay);
        rst_n = 1'b0;
        #(2.5 * PERIOD_SCAN);
        rst_n = 1'b1;
        repeat (6) @(posedge scan_clk);
        #1;
        count_edges = 1'b0;
        if (rc_edges != scan_edges || aclk_tree_edges != scan_edges) begin
            fail($sformatf("%s: %0d scan_clk edges, %0d on clk_rc, %0d on the aclk tree", label, scan_edges,
                           rc_edges, aclk_tree_edges));
        end
        $display("r2_4 %s: %0d scan_clk edges, %0d clk_rc, %0d aclk tree", label, scan_edges, rc_edges,
                 aclk_tree_edges);
    endtask

    task automatic case_r2_4;
        int hi_edges;

        // test_mode stays high from power-up, with the functional clocks running and then stopped
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        repeat (4) @(posedge scan_clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (4) @(posedge scan_clk);
        for (int i = 0; i < 4; i++) begin
            scan_pulse_window(3.0 + 9.5 * i, $sformatf("test mode, functional clocks on, offset %0d", i));
        end
        functional_clocks_on = 1'b0;
        for (int i = 0; i < 4; i++) begin
            scan_pulse_window(1.0 + 9.5 * i, $sformatf("test mode, functional clocks off, offset %0d", i));
        end
        functional_clocks_on = 1'b1;

        // functional mode: rst_n must leave the scan side alone
        rst_n = 1'b0;
        aresetn = 1'b0;
        #50;
        test_mode = 1'b0;
        repeat (10) @(posedge clk_lo);
        aresetn = 1'b1;
        rst_n = 1'b1;
        repeat (20) @(posedge clk_hi);
        for (int i = 0; i < 4; i++) begin
            rc_edges = 0;
            hi_edges = 0;
            count_edges = 1'b1;
            @(posedge scan_clk);
            #(4.0 + 9.0 * i);
            rst_n = 1'b0;
            #(2.5 * PERIOD_SCAN);
            rst_n = 1'b1;
            repeat (6) @(posedge scan_clk);
            count_edges = 1'b0;
            if (dut.u_rc_scan_mux.enable_b !== 1'b0 || dut.u_aclk_scan_mux.enable_b !== 1'b0) begin
                fail("scan side of a scan mux not cleared in functional mode");
            end
            if (dut.u_rc_scan_mux.enable_a !== 1'b1 || dut.u_aclk_scan_mux.enable_a !== 1'b1) begin
                fail("functional side of a scan mux lost after rst_n");
            end
            $display("r2_4 functional mode, offset %0d: %0d clk_rc edges over the pulse", i, rc_edges);
        end
    endtask

    // R2-5: correction of the timing loop after the dropout track restarts
    // For every valid symbol of every track, the correction must equal minus the sum of the proportional
    // terms of the last N symbols, or of all symbols since the last restart while fewer than N have passed.
    localparam int MAX_AXI = 256;
    localparam int MAX_AFE = 32768;
    localparam int DROPOUT_TRACK = 9;

    logic [43:0] axi_records [MAX_AXI];
    logic [47:0] afe_records [MAX_AFE];
    logic [31:0] count_records [16];
    int          loop_delay [2] = '{4, 4};
    bit          afe_done = 1'b0;

    int  checks_total = 0;
    int  checks_after_loss = 0;
    int  checks_after_relock = 0;
    int  checks_counting_up = 0;
    int  restarts_after_start = 0;
    bit  dropout_lost = 1'b0;
    bit  dropout_relocked = 1'b0;
    int  first_words_after_loss = 0;

    for (genvar e = 0; e < 2; e++) begin : g_loop_check
        logic [15:0] proportional [16][15];
        int          terms_since_restart [16];
        bit          restart_waiting [16];
        bit          start_waiting [16];

        initial begin
            for (int t = 0; t < 16; t++) begin
                start_waiting[t] = 1'b1;
                restart_waiting[t] = 1'b0;
                terms_since_restart[t] = 0;
            end
        end

        if (e == 0) begin : g_engine
            always @(posedge dut.u_engine0.u_timing_loop.clk) begin
                check_slot(dut.u_engine0.u_timing_loop.track_enable, dut.u_engine0.u_timing_loop.restart,
                           dut.u_engine0.u_timing_loop.eq_valid, dut.u_engine0.u_timing_loop.eq_track,
                           dut.u_engine0.u_timing_loop.correct_valid, dut.u_engine0.u_timing_loop.correct_track,
                           dut.u_engine0.u_timing_loop.correct_correction,
                           dut.u_engine0.u_timing_loop.correct_difference,
                           dut.u_engine0.u_timing_loop.compensated,
                           dut.u_engine0.u_timing_loop.error_valid, dut.u_engine0.u_timing_loop.error_track,
                           dut.u_engine0.u_timing_loop.error_proportional,
                           dut.u_engine0.u_timing_loop.error_proportional_round,
                           dut.u_engine0.u_sync_ctrl.sync_state);
            end
        end else begin : g_engine
            always @(posedge dut.u_engine1.u_timing_loop.clk) begin
                check_slot(dut.u_engine1.u_timing_loop.track_enable, dut.u_engine1.u_timing_loop.restart,
                           dut.u_engine1.u_timing_loop.eq_valid, dut.u_engine1.u_timing_loop.eq_track,
                           dut.u_engine1.u_timing_loop.correct_valid, dut.u_engine1.u_timing_loop.correct_track,
                           dut.u_engine1.u_timing_loop.correct_correction,
                           dut.u_engine1.u_timing_loop.correct_difference,
                           dut.u_engine1.u_timing_loop.compensated,
                           dut.u_engine1.u_timing_loop.error_valid, dut.u_engine1.u_timing_loop.error_track,
                           dut.u_engine1.u_timing_loop.error_proportional,
                           dut.u_engine1.u_timing_loop.error_proportional_round,
                           dut.u_engine1.u_sync_ctrl.sync_state);
            end
        end

        // Called with the values just before the edge. Stage order for one symbol: input (eq_valid),
        // select, term, correct, error, so its own proportional term arrives after its correction.
        task automatic check_slot(input logic [15:0] track_enable, input logic [15:0] restart,
                                  input logic eq_valid, input logic [3:0] eq_track,
                                  input logic correct_valid, input logic [3:0] correct_track,
                                  input logic [12:0] correction, input logic signed [11:0] difference,
                                  input logic signed [17:0] compensated,
                                  input logic error_valid, input logic [3:0] error_track,
                                  input logic signed [17:0] error_proportional, input logic error_round,
                                  input logic [47:0] sync_state);
            int track;
            int global_track;
            logic [15:0] sum;
            logic [15:0] drift;
            logic signed [17:0] wide;
            logic signed [17:0] rounded;
            int terms;

            if (case_name != "r2_5") begin
                return;
            end

            // correction of the symbol in the correct stage
            if (correct_valid === 1'b1) begin
                track = correct_track;
                global_track = 16 * e + track;
                terms = terms_since_restart[track] < loop_delay[e] ? terms_since_restart[track] : loop_delay[e];
                sum = '0;
                for (int j = 0; j < terms; j++) begin
                    sum += proportional[track][j];
                end
                drift = -sum;
                wide = signed'(drift);
                rounded = (wide + 18'sd8) >>> 4;
                if (correction !== drift[15:3]) begin
                    fail($sformatf("track %0d: correction %h, expected %h (minus the sum of %0d terms)",
                                   global_track, correction, drift[15:3], terms));
                end else if (compensated - {difference, 6'd0} !== rounded) begin
                    fail($sformatf("track %0d: error corrected by %0d, expected %0d", global_track,
                                   compensated - {difference, 6'd0}, rounded));
                end
                checks_total++;
                if (terms < loop_delay[e]) begin
                    checks_counting_up++;
                end
                if (global_track == DROPOUT_TRACK && dropout_lost) begin
                    checks_after_loss++;
                    if (dropout_relocked) begin
                        checks_after_relock++;
                    end
                end
            end

            // proportional term added to the phase
            if (error_valid === 1'b1) begin
                // newest first
                for (int j = 14; j > 0; j--) begin
                    proportional[error_track][j] = proportional[error_track][j - 1];
                end
                proportional[error_track][0] = error_proportional[15:0] + 16'(error_round);
                if (terms_since_restart[error_track] < 15) begin
                    terms_since_restart[error_track]++;
                end
            end

            // restarts: a track start, or a loss of sync taken by the track's next valid slot
            for (int t = 0; t < 16; t++) begin
                if (!track_enable[t]) begin
                    start_waiting[t] = 1'b1;
                end
                if (restart[t] && !start_waiting[t]) begin
                    restart_waiting[t] = 1'b1;
                end
            end
            if (eq_valid === 1'b1) begin
                track = eq_track;
                if (start_waiting[track] || restart_waiting[track]) begin
                    terms_since_restart[track] = 0;
                    if (restart_waiting[track]) begin
                        restarts_after_start++;
                        if (16 * e + track == DROPOUT_TRACK) begin
                            dropout_lost = 1'b1;
                        end
                    end
                    start_waiting[track] = 1'b0;
                    restart_waiting[track] = 1'b0;
                end
            end
            if (e == 0 && dropout_lost && sync_state[3 * DROPOUT_TRACK +: 3] == 3'd3) begin
                dropout_relocked = 1'b1;
            end
        endtask
    end

    always @(posedge dut.clk_rc) begin
        if (case_name == "r2_5" && dropout_lost && fmt_valid === 1'b1 && fmt_ready && fmt_first
            && fmt_track == DROPOUT_TRACK) begin
            first_words_after_loss++;
        end
    end

    task automatic case_r2_5;
        string directory;
        int axi_count;
        int afe_count;
        int gap;

        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases";
        end
        directory = {directory, "/dropout/"};
        $readmemh({directory, "counts.hex"}, count_records);
        axi_count = int'(count_records[0]);
        afe_count = int'(count_records[1]);
        if (axi_count <= 0 || axi_count > MAX_AXI || afe_count <= 0 || afe_count > MAX_AFE) begin
            fail($sformatf("dropout case: bad counts %0d %0d", axi_count, afe_count));
            return;
        end
        $readmemh({directory, "axi.hex"}, axi_records, 0, axi_count - 1);
        $readmemh({directory, "afe.hex"}, afe_records, 0, afe_count - 1);

        power_up(1'b0);
        for (int i = 0; i < axi_count; i++) begin
            if (axi_records[i][43:32] == 12'h104) loop_delay[0] = int'(axi_records[i][19:16]);
            if (axi_records[i][43:32] == 12'h184) loop_delay[1] = int'(axi_records[i][19:16]);
            axi_write(axi_records[i][43:32], axi_records[i][31:0], OKAY);
        end
        for (int e = 0; e < 2; e++) begin
            if (loop_delay[e] == 0) loop_delay[e] = 1;
        end

        // Beats leave 1 ns after a clk_rc edge. A wait record (track ff) only adds its gap.
        @(posedge dut.clk_rc);
        #1;
        gap = 0;
        for (int i = 0; i < afe_count; i++) begin
            gap += int'(afe_records[i][47:40]);
            if (afe_records[i][39:32] != 8'hff) begin
                afe_valid = 1'b0;
                repeat (gap) begin
                    @(posedge dut.clk_rc);
                    #1;
                end
                afe_valid = 1'b1;
                afe_track = afe_records[i][36:32];
                afe_data = afe_records[i][31:0];
                @(posedge dut.clk_rc);
                #1;
                gap = 0;
            end
        end
        afe_valid = 1'b0;
        repeat (4000) @(posedge dut.clk_rc);

        $display("r2_5: N = %0d and %0d, %0d corrections checked, %0d of them within N symbols of a restart",
                 loop_delay[0], loop_delay[1], checks_total, checks_counting_up);
        $display("r2_5: %0d restarts after loss of sync, track %0d: %0d checks after its restart, %0d after it found sync again, %0d first words after it",
                 restarts_after_start, DROPOUT_TRACK, checks_after_loss, checks_after_relock,
                 first_words_after_loss);
        if (!dropout_lost) begin
            fail("dropout track never restarted");
        end
        if (!dropout_relocked || first_words_after_loss == 0) begin
            fail("dropout track never found sync again");
        end
        if (restarts_after_start != 1) begin
            fail($sformatf("%0d restarts after a track start, the case loses sync once", restarts_after_start));
        end
        if (checks_after_relock <= 2 * loop_delay[0]) begin
            fail("too few corrections checked after the dropout track found sync again");
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "";
        end
        // Icarus matches a string case item wrongly, so the cases are chosen with if.
        if (case_name == "r2_1") case_r2_1();
        else if (case_name == "r2_2") case_r2_2();
        else if (case_name == "r2_3") case_r2_3();
        else if (case_name == "r2_4") case_r2_4();
        else if (case_name == "r2_5") case_r2_5();
        else fail($sformatf("unknown case '%s'", case_name));
        if (errors == 0) begin
            $display("CASE %s PASS", case_name);
        end else begin
            $display("CASE %s FAIL, %0d errors", case_name, errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        fail("simulation time limit");
        $display("CASE %s FAIL, %0d errors", case_name, errors);
        $finish;
    end

endmodule
