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

    // The engine's schedule: gain 2 cycles, equalizer 3, then the timing loop's gain error 2
    localparam int ERROR_DELAY = LATENCY + 3 + 2;

    // Slots in strict rotation, the only order the engine produces. Each slot's {valid, track}
    // comes back as a gain error ERROR_DELAY cycles later. Enables and settings change only
    // between rotations.
    logic [4:0] in_flight [$];
    logic [3:0] slot = '0;
    logic       running = 1'b0;
    int         err_low = 0;
    int         err_high = 0;

    // The gain registers an error with the gain shift of the next clock edge, so the model
    // applies it one step later, when a setting changed between rotations has taken effect
    logic [4:0] applying = '0;
    int         applying_err = 0;

    task automatic apply_update();
        int step_size;
        int t;
        t = int'(applying[3:0]);
        // A disabled track reloads its gain, so an update still in flight has no effect
        if (applying[4] && track_enable[t]) begin
            // Round half up, as the loop shifts do
            step_size = (applying_err * 256 + (gain_shift == 0 ? 0 : 1 << (gain_shift - 1))) >>> gain_shift;
            model_gain[t] -= step_size;
            if (model_gain[t] < 0 || model_gain[t] > 65535)
                clamped++;
            if (model_gain[t] < 0)
                model_gain[t] = 0;
            if (model_gain[t] > 65535)
                model_gain[t] = 65535;
        end
    endtask

    task automatic step(logic valid, int x);
        @(negedge clk);
        check_output();
        apply_update();
        running = 1'b1;
        ip_valid = valid;
        ip_track = slot;
        ip_x = 10'(x);
        expected.push_back({valid, slot, model_y(x, model_gain[slot])});
        if (valid && $signed(model_y(x, model_gain[slot])) != (x * (model_gain[slot] >> 6) + 128) >>> 8)
            saturated++;
        in_flight.push_back({valid, slot});
        applying = in_flight.pop_front();
        applying_err = applying[4] ? $urandom_range(0, err_high - err_low) + err_low : 0;
        ge_valid = applying[4];
        ge_track = applying[3:0];
        ge_err = 11'(applying_err);
        slot = slot + 4'd1;
    endtask

    task automatic rotation(int x_low, int x_high, int error_low, int error_high);
        err_low = error_low;
        err_high = error_high;
        for (int t = 0; t < 16; t++) begin
            step(track_enable[slot], $urandom_range(0, x_high - x_low) + x_low);
        end
    endtask

    task automatic idle();
        repeat (16) step(1'b0, 0);
    endtask

    // The update must meet its own track at the ring position where the gain applies it
    always @(posedge clk) begin
        if (running && ge_track !== 4'(ip_track - 4'(dut.UPDATE_POSITION - 1))) begin
            $display("FAIL gain error of track %0d meets track %0d in the ring", ge_track,
                     4'(ip_track - 4'(dut.UPDATE_POSITION - 1)));
            errors++;
        end
    end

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
        for (int n = 0; n < ERROR_DELAY; n++) begin
            in_flight.push_back({1'b0, 4'(n - ERROR_DELAY)});
        end
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        idle();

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

        // Random errors, enables and settings, at least two rotations apart
        for (int n = 0; n < 300; n++) begin
            if (n % 2 == 0 && $urandom_range(0, 1) == 0)
                set_tracks(16'($urandom()), 10'($urandom()), 4'($urandom_range(0, 12)));
            rotation(-512, 511, -200, 200);
        end

        idle();
        if (errors == 0 && saturated > 0 && clamped > 0)
            $display("PASS tb_gain (%0d slots, %0d saturated, %0d clamped updates)", checked, saturated, clamped);
        else
            $fatal(1, "tb_gain: %0d errors, %0d saturated, %0d clamped", errors, saturated, clamped);
        $finish;
    end

endmodule
