// Unit test of rch_gain against a per-track model of the gain register and its update
`timescale 1ns/1ps

module tb_gain;

    localparam int LATENCY = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] track_enable = '0;
    logic [9:0]  initial_gain = 10'h100;
    logic [3:0]  gain_shift = 4'd8;
    logic        ip_valid = 1'b0;
    logic [3:0]  ip_track = '0;
    logic [9:0]  ip_x = '0;
    logic        ge_valid = 1'b0;
    logic [3:0]  ge_track = '0;
    logic [10:0] ge_err = '0;
    logic        gn_valid;
    logic [3:0]  gn_track;
    logic [9:0]  gn_y;

    // {valid, track, y} of each driven slot
    logic [14:0] expected [$];
    int          model_gain [16];
    int          errors = 0;
    int          checked = 0;
    int          saturated = 0;
    int          clamped = 0;

    always #6 clk = ~clk;

    rch_gain dut (.*);

    function automatic logic [9:0] model_y(int x, int gain);
        int y;
        y = (x * (gain >> 6) + 128) >>> 8;
        if (y > 511)
            y = 511;
        if (y < -512)
            y = -512;
        return 10'(y);
    endfunction

    // Called once a cycle after the falling edge, before the new slot is queued
    task automatic check_output();
        if (expected.size() >= LATENCY) begin
            logic [14:0] entry;
            entry = expected.pop_front();
            if (gn_valid !== entry[14]) begin
                $display("FAIL valid: got %b, want %b", gn_valid, entry[14]);
                errors++;
            end else if (entry[14] && {gn_track, gn_y} !== entry[13:0]) begin
                $display("FAIL track %0d y %0d, want track %0d y %0d", gn_track, $signed(gn_y),
                         entry[13:10], $signed(entry[9:0]));
                errors++;
            end
            checked++;
        end
    endtask

    // One rotation: track k enters in cycle k, its gain error follows 3 cycles later.
    // Enables and settings change only in the idle tail, as the engine allows.
    task automatic rotation(int x_low, int x_high, int err_low, int err_high);
        int x;
        int err;
        int step;
        for (int cycle = 0; cycle < 24; cycle++) begin
            @(negedge clk);
            check_output();
            ip_valid = 1'b0;
            ge_valid = 1'b0;
            if (cycle < 16) begin
                x = $urandom_range(0, x_high - x_low) + x_low;
                ip_valid = track_enable[cycle];
                ip_track = 4'(cycle);
                ip_x = 10'(x);
                expected.push_back({ip_valid, 4'(cycle), model_y(x, model_gain[cycle])});
                if (ip_valid && $signed(model_y(x, model_gain[cycle])) != (x * (model_gain[cycle] >> 6) + 128) >>> 8)
                    saturated++;
            end else begin
                expected.push_back(15'd0);
            end
            if (cycle >= 3 && cycle < 19 && track_enable[cycle-3]) begin
                err = $urandom_range(0, err_high - err_low) + err_low;
                ge_valid = 1'b1;
                ge_track = 4'(cycle - 3);
                ge_err = 11'(err);
                step = (err * 256) >>> gain_shift;
                model_gain[cycle-3] -= step;
                if (model_gain[cycle-3] < 0 || model_gain[cycle-3] > 65535)
                    clamped++;
                if (model_gain[cycle-3] < 0)
                    model_gain[cycle-3] = 0;
                if (model_gain[cycle-3] > 65535)
                    model_gain[cycle-3] = 65535;
            end
        end
    endtask

    task automatic idle();
        @(negedge clk);
        check_output();
        ip_valid = 1'b0;
        ge_valid = 1'b0;
        expected.push_back(15'd0);
    endtask

    task automatic set_tracks(logic [15:0] enable, logic [9:0] gain, logic [3:0] shift);
        for (int t = 0; t < 16; t++) begin
            if (!enable[t] || !track_enable[t])
                model_gain[t] = int'(gain) << 6;
        end
        track_enable = enable;
        initial_gain = gain;
        gain_shift = shift;
    endtask

    initial begin
        for (int t = 0; t < 16; t++) begin
            model_gain[t] = 0;
        end
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // Unity gain passes the sample
        set_tracks(16'h0000, 10'h100, 4'd8);
        idle();
        set_tracks(16'hffff, 10'h100, 4'd8);
        rotation(-512, 511, 0, 0);

        // Saturation at 4x gain
        set_tracks(16'h0000, 10'h3ff, 4'd8);
        idle();
        set_tracks(16'hffff, 10'h3ff, 4'd8);
        repeat (4) rotation(-512, 511, 0, 0);

        // Clamp to 0 and 65535 with the shortest shift
        set_tracks(16'hffff, 10'h3ff, 4'd0);
        repeat (2) rotation(-512, 511, -1024, -1024);
        repeat (4) rotation(-512, 511, 1023, 1023);

        // Disabled tracks reload the initial gain and send no slots
        set_tracks(16'h0f0f, 10'h0c0, 4'd8);
        idle();
        set_tracks(16'hffff, 10'h0c0, 4'd8);
        rotation(-512, 511, 0, 0);

        // Random errors, enables and settings
        for (int n = 0; n < 300; n++) begin
            if ($urandom_range(0, 3) == 0)
                set_tracks(16'($urandom()), 10'($urandom()), 4'($urandom_range(0, 12)));
            rotation(-512, 511, -200, 200);
        end

        repeat (LATENCY + 1) idle();
        if (errors == 0 && saturated > 0 && clamped > 0)
            $display("PASS tb_gain (%0d slots, %0d saturated, %0d clamped updates)", checked, saturated, clamped);
        else
            $fatal(1, "tb_gain: %0d errors, %0d saturated, %0d clamped", errors, saturated, clamped);
        $finish;
    end

endmodule
