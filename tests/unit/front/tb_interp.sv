// Unit test of rch_interp against a real-valued model of the cubic Lagrange taps
`timescale 1ns/1ps

module tb_interp;

    localparam int LATENCY = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sr_valid = 1'b0;
    logic [3:0]  sr_track = '0;
    logic [31:0] sr_window = '0;
    logic [4:0]  sr_mu = '0;
    logic        ip_valid;
    logic [3:0]  ip_track;
    logic [9:0]  ip_x;

    // {valid, track, x} of each driven slot
    logic [14:0] expected [$];
    int errors = 0;
    int checked = 0;
    int model_tap [32][4];

    always #6 clk = ~clk;

    rch_interp dut (.*);

    // Model taps, rounded half away from zero
    function automatic int round_away(real value);
        if (value >= 0.0)
            return int'($floor(value + 0.5));
        return -int'($floor(-value + 0.5));
    endfunction

    initial begin
        for (int m = 0; m < 32; m++) begin
            real u;
            u = real'(m) / 32.0;
            model_tap[m][0] = round_away(128.0 * (-u * (u - 1.0) * (u - 2.0) / 6.0));
            model_tap[m][1] = round_away(128.0 * ((u + 1.0) * (u - 1.0) * (u - 2.0) / 2.0));
            model_tap[m][2] = round_away(128.0 * (-(u + 1.0) * u * (u - 2.0) / 2.0));
            model_tap[m][3] = round_away(128.0 * ((u + 1.0) * u * (u - 1.0) / 6.0));
        end
    end

    function automatic logic [9:0] model_x(logic [31:0] window, logic [4:0] mu);
        int sum;
        sum = 64;
        for (int i = 0; i < 4; i++) begin
            sum += model_tap[mu][i] * int'($signed(window[8*i +: 8]));
        end
        return 10'(sum >>> 7);
    endfunction

    // Drive one slot and queue its result
    task automatic drive(logic valid, logic [3:0] track, logic [31:0] window, logic [4:0] mu,
                         logic [9:0] x);
        @(negedge clk);
        check_output();
        sr_valid = valid;
        sr_track = track;
        sr_window = window;
        sr_mu = mu;
        expected.push_back({valid, track, x});
    endtask

    // Compare outputs LATENCY cycles after the inputs
    // Called once a cycle after the falling edge, before the new slot is queued
    task automatic check_output();
        if (expected.size() >= LATENCY) begin
            logic [14:0] entry;
            entry = expected.pop_front();
            if (ip_valid !== entry[14]) begin
                $display("FAIL valid: got %b, want %b", ip_valid, entry[14]);
                errors++;
            end else if (entry[14] && {ip_track, ip_x} !== entry[13:0]) begin
                $display("FAIL track %0d x %0d, want track %0d x %0d", ip_track, $signed(ip_x),
                         entry[13:10], $signed(entry[9:0]));
                errors++;
            end
            checked++;
        end
    endtask

    initial begin
        logic [31:0] window;
        logic [4:0]  mu;
        logic [9:0]  x;
        int tap_sum;

        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // mu = 0 returns sample s+1
        for (int n = 0; n < 64; n++) begin
            window = $urandom();
            drive(1'b1, 4'(n), window, 5'd0, 10'($signed(window[15:8])));
        end

        // Taps of every phase, seen through a -128 impulse, and their sum
        for (int m = 0; m < 32; m++) begin
            tap_sum = 0;
            for (int i = 0; i < 4; i++) begin
                window = 32'h0;
                window[8*i +: 8] = 8'h80;
                drive(1'b1, 4'(m), window, 5'(m), 10'(-model_tap[m][i]));
                tap_sum += model_tap[m][i];
            end
            if (tap_sum < 127 || tap_sum > 129) begin
                $display("FAIL taps of phase %0d sum to %0d/128", m, tap_sum);
                errors++;
            end
        end

        // A constant input comes out within one code at every phase
        for (int m = 0; m < 32; m++) begin
            for (int level = -128; level < 128; level += 17) begin
                window = {4{8'(level)}};
                x = model_x(window, 5'(m));
                if ($signed(x) - level > 1 || level - $signed(x) > 1) begin
                    $display("FAIL constant %0d at phase %0d gives %0d", level, m, $signed(x));
                    errors++;
                end
                drive(1'b1, 4'(m), window, 5'(m), x);
            end
        end

        // Random windows with empty slots
        for (int n = 0; n < 2000; n++) begin
            window = $urandom();
            mu = 5'($urandom());
            drive(1'($urandom_range(0, 3) != 0), 4'($urandom()), window, mu, model_x(window, mu));
        end
        repeat (LATENCY + 1) drive(1'b0, 4'd0, 32'd0, 5'd0, 10'd0);

        if (errors == 0 && checked > 2000)
            $display("PASS tb_interp (%0d slots)", checked);
        else
            $fatal(1, "tb_interp: %0d errors, %0d slots checked", errors, checked);
        $finish;
    end

endmodule
