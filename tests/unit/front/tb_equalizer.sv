// Unit test of rch_equalizer against a per-track FIR model
`timescale 1ns/1ps

module tb_equalizer #(
    parameter int EQ_TAPS = 6
);

    localparam int LATENCY = 3;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic [15:0]   track_enable = '0;
    logic [1279:0] coefficients = '0;
    logic          gn_valid = 1'b0;
    logic [3:0]    gn_track = '0;
    logic [9:0]    gn_y = '0;
    logic          eq_pre_valid;
    logic [3:0]    eq_pre_track;
    logic          eq_valid;
    logic [3:0]    eq_track;
    logic [9:0]    eq_z;

    // {valid, track, z} of each driven slot
    logic [14:0] expected [$];
    int          model_history [16][8];
    int          errors = 0;
    int          checked = 0;
    int          saturated = 0;

    always #6 clk = ~clk;

    rch_equalizer #(.EQ_TAPS(EQ_TAPS)) dut (.*);

    function automatic int tap(int track, int i);
        return int'($signed(coefficients[(8*track+i)*10 +: 10]));
    endfunction

    // Model output of a valid slot, then shift of the track's delay line
    function automatic logic [9:0] model_z(int track, int y);
        int sum;
        sum = tap(track, 0) * y + 128;
        for (int i = 1; i < EQ_TAPS; i++) begin
            sum += tap(track, i) * model_history[track][i-1];
        end
        sum = sum >>> 8;
        if (sum > 511 || sum < -512)
            saturated++;
        if (sum > 511)
            sum = 511;
        if (sum < -512)
            sum = -512;
        for (int i = 7; i > 0; i--) begin
            model_history[track][i] = model_history[track][i-1];
        end
        model_history[track][0] = y;
        return 10'(sum);
    endfunction

    task automatic check_output();
        if (expected.size() >= LATENCY) begin
            logic [14:0] entry;
            entry = expected.pop_front();
            if (eq_valid !== entry[14]) begin
                $display("FAIL valid: got %b, want %b", eq_valid, entry[14]);
                errors++;
            end else if (entry[14] && {eq_track, eq_z} !== entry[13:0]) begin
                $display("FAIL track %0d z %0d, want track %0d z %0d", eq_track, $signed(eq_z),
                         entry[13:10], $signed(entry[9:0]));
                errors++;
            end
            checked++;
        end
        // The early copy trails the input by one cycle
        if ({eq_pre_valid, eq_pre_track} !== {gn_valid, gn_track}) begin
            $display("FAIL early copy %b %0d, want %b %0d", eq_pre_valid, eq_pre_track, gn_valid, gn_track);
            errors++;
        end
    endtask

    // Slots in strict rotation, the only order the engine produces
    logic [3:0] slot = '0;

    task automatic drive(logic valid, int y);
        @(negedge clk);
        check_output();
        gn_valid = valid;
        gn_track = slot;
        gn_y = 10'(y);
        if (valid)
            expected.push_back({1'b1, slot, model_z(int'(slot), y)});
        else
            expected.push_back({1'b0, slot, 10'd0});
        slot = slot + 4'd1;
    endtask

    // One rotation with a chance of an empty slot. Enables and taps change only between
    // rotations, and a rotation of empty slots follows a change of taps, because the taps of
    // a track are taken one cycle before its slot.
    task automatic rotation(int y_low, int y_high, int empty_percent);
        for (int t = 0; t < 16; t++) begin
            logic valid;
            valid = track_enable[slot] && ($urandom_range(0, 99) >= empty_percent);
            drive(valid, $urandom_range(0, y_high - y_low) + y_low);
        end
    endtask

    task automatic idle();
        repeat (16) drive(1'b0, 0);
    endtask

    task automatic set_tracks(logic [15:0] enable);
        for (int t = 0; t < 16; t++) begin
            if (!enable[t] || !track_enable[t]) begin
                for (int i = 0; i < 8; i++) begin
                    model_history[t][i] = 0;
                end
            end
        end
        track_enable = enable;
    endtask

    // Same eight taps on every track, tap 0 in bits 9:0
    task automatic set_all_taps(logic [79:0] taps);
        for (int t = 0; t < 16; t++) begin
            coefficients[80*t +: 80] = taps;
        end
    endtask

    logic [79:0] identity = {70'd0, 10'd256};
    logic [79:0] delay = '0;
    logic [79:0] largest = {8{10'd511}};

    initial begin
        delay[10*(EQ_TAPS-1) +: 10] = 10'd256;
        set_tracks(16'h0000);
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // Identity taps pass the input
        set_all_taps(identity);
        idle();
        set_tracks(16'hffff);
        repeat (4) rotation(-512, 511, 0);

        // Last tap alone delays by EQ_TAPS-1 valid slots, empty slots do not shift
        set_all_taps(delay);
        idle();
        repeat (10) rotation(-512, 511, 30);

        // Restart clears the delay line
        set_tracks(16'h00ff);
        rotation(-512, 511, 0);
        set_tracks(16'hffff);
        repeat (3) rotation(-512, 511, 0);

        // Saturation both ways
        set_all_taps(largest);
        idle();
        repeat (2) rotation(300, 511, 0);
        repeat (2) rotation(-512, -300, 0);

        // Random taps, inputs, empty slots and enables, enables at least two rotations apart
        for (int n = 0; n < 300; n++) begin
            if ($urandom_range(0, 7) == 0) begin
                for (int w = 0; w < 40; w++) begin
                    coefficients[32*w +: 32] = $urandom();
                end
                idle();
            end
            if (n % 2 == 0 && $urandom_range(0, 3) == 0)
                set_tracks(16'($urandom()));
            rotation(-512, 511, 20);
        end
        idle();

        if (errors == 0 && saturated > 0 && checked > 4000)
            $display("PASS tb_equalizer EQ_TAPS=%0d (%0d slots, %0d saturated)", EQ_TAPS, checked, saturated);
        else
            $fatal(1, "tb_equalizer EQ_TAPS=%0d: %0d errors, %0d saturated", EQ_TAPS, errors, saturated);
        $finish;
    end

endmodule
