// Unit testbench of rch_freq_combine against the combining rule, cycle by cycle
`timescale 1ns / 1ps

module tb_freq_combine;

    // A scan's estimate is visible from the third cycle after the cycle of its last pick.
    localparam int RESULT_LAG = 3;
    localparam int CYCLES = 200000;

    logic         clk;
    logic         rst_n;
    logic [1:0]   freq_valid;
    logic [7:0]   freq_track;
    logic [31:0]  freq_nu;
    logic [127:0] weights;
    logic [31:0]  track_active;
    logic [3:0]   combine_shift;
    logic [511:0] track_freq;
    logic [15:0]  global_freq;

    rch_freq_combine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .freq_valid    (freq_valid),
        .freq_track    (freq_track),
        .freq_nu       (freq_nu),
        .weights       (weights),
        .track_active  (track_active),
        .combine_shift (combine_shift),
        .track_freq    (track_freq),
        .global_freq   (global_freq)
    );

    initial clk = 1'b0;
    always #6 clk = ~clk;

    // Reference state
    // cycle counts rising edges since reset release. The scan picks track (cycle mod 32) from the
    // inputs held during that cycle, and a new scan takes W at its track 0. The first scan after
    // reset starts from a cleared sum and shift, so it runs with W = 0.
    int          cycle;
    logic [15:0] nu_model [32];
    longint      scan_sum;
    int          scan_shift;
    logic [15:0] expected;
    int          expected_from;
    logic [15:0] pending;
    int          pending_from;
    logic        pending_valid;

    int checks;
    int mismatches;
    int results;
    int saturated_high;
    int saturated_low;
    int rounded_up;

    function automatic logic [15:0] combine_rule(input longint total, input int shift);
        longint scaled;

        scaled = shift == 0 ? total : (total + (64'sd1 <<< (shift - 1))) >>> shift;
        if (scaled > 32767)
            return 16'h7fff;
        if (scaled < -32768)
            return 16'h8000;
        return 16'(scaled);
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (cycle % 32 == 0) begin
                if (cycle > 0) begin
                    pending = combine_rule(scan_sum, scan_shift);
                    pending_from = cycle + RESULT_LAG;
                    pending_valid = 1'b1;
                    results++;
                    if (pending == 16'h7fff)
                        saturated_high++;
                    if (pending == 16'h8000)
                        saturated_low++;
                    if (scan_shift != 0 && scan_sum[scan_shift-1])
                        rounded_up++;
                end
                scan_sum = 0;
                scan_shift = cycle > 0 ? int'(combine_shift) : 0;
            end
            if (track_active[cycle % 32])
                scan_sum += longint'($signed(nu_model[cycle % 32])) * longint'(weights[4*(cycle%32) +: 4]);
            if (freq_valid[0])
                nu_model[{1'b0, freq_track[3:0]}] = freq_nu[15:0];
            if (freq_valid[1])
                nu_model[{1'b1, freq_track[7:4]}] = freq_nu[31:16];
            cycle++;
        end
    end

    // Stimulus
    // Each episode draws its own ranges, so that some scans run into either saturation bound and
    // others stay near zero, where the rounding decides the result.
    int   nu_range;
    int   write_percent;
    int   active_percent;
    int   shift_percent;
    logic negative_bias;

    function automatic logic [15:0] draw_nu();
        int value;

        case ($urandom_range(9))
            0: value = 32767;
            1: value = -32768;
            default: value = int'($urandom_range(2 * nu_range)) - nu_range;
        endcase
        if (negative_bias && value > 0)
            value = -value;
        return 16'(value);
    endfunction

    initial begin
        rst_n = 1'b0;
        freq_valid = 2'b00;
        freq_track = 8'd0;
        freq_nu = 32'd0;
        weights = '0;
        track_active = '0;
        combine_shift = 4'd0;
        cycle = 0;
        scan_sum = 0;
        scan_shift = 0;
        expected = 16'd0;
        expected_from = 0;
        pending_valid = 1'b0;
        checks = 0;
        mismatches = 0;
        results = 0;
        saturated_high = 0;
        saturated_low = 0;
        rounded_up = 0;
        for (int t = 0; t < 32; t++)
            nu_model[t] = 16'd0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int n = 0; n < CYCLES; n++) begin
            @(negedge clk);

            // Output check
            if (pending_valid && cycle >= pending_from) begin
                expected = pending;
                pending_valid = 1'b0;
            end
            checks++;
            if (global_freq !== expected) begin
                mismatches++;
                if (mismatches < 10)
                    $display("cycle %0d: global_freq %h, rule %h", cycle, global_freq, expected);
            end
            for (int t = 0; t < 32; t++) begin
                if (track_freq[16*t +: 16] !== nu_model[t]) begin
                    mismatches++;
                    if (mismatches < 10)
                        $display("cycle %0d: track_freq[%0d] %h, written %h", cycle, t, track_freq[16*t +: 16],
                                 nu_model[t]);
                end
            end

            // New episode
            if (n % 640 == 0) begin
                nu_range = $urandom_range(3) == 0 ? 32768 : 1 << $urandom_range(12, 2);
                write_percent = $urandom_range(100);
                active_percent = $urandom_range(100);
                shift_percent = $urandom_range(3);
                negative_bias = $urandom_range(3) == 0;
            end

            // Engine writes, weights, active set and W for this cycle
            freq_valid[0] = $urandom_range(99) < write_percent;
            freq_valid[1] = $urandom_range(99) < write_percent;
            freq_track = 8'($urandom);
            freq_nu = {draw_nu(), draw_nu()};
            if ($urandom_range(15) == 0) begin
                for (int t = 0; t < 32; t++)
                    weights[4*t +: 4] = 4'($urandom);
            end
            for (int t = 0; t < 32; t++) begin
                if ($urandom_range(63) == 0)
                    track_active[t] = $urandom_range(99) < active_percent;
            end
            if ($urandom_range(99) < shift_percent)
                combine_shift = 4'($urandom);
        end

        $display("freq_combine: %0d cycles checked, %0d results, %0d saturated high, %0d low, %0d rounded up, %0d mismatches",
                 checks, results, saturated_high, saturated_low, rounded_up, mismatches);
        if (mismatches != 0 || results < 1000 || saturated_high == 0 || saturated_low == 0 || rounded_up == 0)
            $display("FAIL");
        else
            $display("PASS");
        $finish;
    end

endmodule
