// Timing loop unit test: a cycle-level model checks every output, every slot is logged for the comparison with
// the reference model, and the delay compensation is checked directly against the proportional terms that the
// loop added since each restart.
module tb_timing_loop;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Configuration and stimulus
    logic [15:0] track_enable = '1;
    logic [15:0] acquire = '0;
    logic [15:0] restart = '0;
    logic [17:0] step_nominal = 18'h14000;
    logic [3:0]  ka = 4'd3;
    logic [3:0]  kb = 4'd9;
    logic [3:0]  ka_acq = 4'd2;
    logic [3:0]  kb_acq = 4'd7;
    logic [3:0]  loop_delay = 4'd4;
    logic [3:0]  early_depth = 4'd0;
    logic [3:0]  weak_level = 4'd2;
    logic        combine_on = 1'b0;
    logic [15:0] global_freq = '0;
    logic        eq_valid = 1'b0;
    logic [3:0]  eq_track = '0;
    logic [9:0]  eq_z = '0;
    logic [18:0] vit_history = '0;

    logic        tl_valid;
    logic [3:0]  tl_track;
    logic [18:0] tl_step;
    logic        ge_valid;
    logic [3:0]  ge_track;
    logic [10:0] ge_err;
    logic        weak_valid;
    logic [3:0]  weak_track;
    logic        weak_flag;
    logic        freq_valid;
    logic [3:0]  freq_track;
    logic [15:0] freq_nu;
    logic        history_write_enable;
    logic [7:0]  history_write_address;
    logic [31:0] history_write_data;
    logic        history_read_enable;
    logic [7:0]  history_read_address;
    logic [31:0] history_read_data;

    rch_timing_loop dut (.*);

    rch_loop_history u_loop_history (
        .clk_write     (clk),
        .write_enable  (history_write_enable),
        .write_address (history_write_address),
        .write_data    (history_write_data),
        .clk_read      (clk),
        .read_enable   (history_read_enable),
        .read_address  (history_read_address),
        .read_data     (history_read_data)
    );

    // Helpers
    function automatic int s16(input int x);
        return ((x & 32'hffff) ^ 32'h8000) - 32'h8000;
    endfunction

    function automatic int slice(input int z);
        return z > 31 ? 1 : (z < -31 ? -1 : 0);
    endfunction

    function automatic int sign_of(input int z);
        return z >= 0 ? 1 : -1;
    endfunction

    // Arithmetic right shift that rounds half up
    function automatic int shift_round(input int x, input int k);
        return k == 0 ? x : (x + (1 << (k - 1))) >>> k;
    endfunction

    int errors = 0;
    int checks = 0;

    // Model state
    int m_past [16][9];
    int m_fill [16];
    bit m_fresh [16];
    bit m_pending [16];
    int m_phase [16];
    int m_nu [16];
    int m_sum [16];
    int m_count [16];
    int m_start [16];
    int m_index [16];
    int m_history_phase [16][16];
    int m_history_freq [16][16];
    int m_delay_used;

    // Slot captured at the select stage
    bit a_valid;
    int a_track;
    int a_z;
    int a_newer;
    int a_older;
    int a_sign_newer;
    int a_sign_older;
    bit a_acquire;
    int a_delay;
    int a_masked [9];
    bit a_combine;
    int a_global;
    int a_vit;
    int a_depth;

    // Term slot waiting for the correct stage, which adds STEP
    bit b_valid;
    int b_track;
    int b_phase_step;

    // Expected outputs
    int exp_tl [$];
    int exp_freq [$];
    int exp_ge [$];
    int exp_weak [$];

    function automatic int past_value(input int t, input int i);
        return i < m_fill[t] ? m_past[t][i] : 0;
    endfunction

    function automatic int delay_of(input logic [3:0] n);
        return n == 0 ? 1 : int'(n);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int t = 0; t < 16; t++) begin
                m_fill[t] = 0;
                m_fresh[t] = 1;
                m_pending[t] = 0;
                m_index[t] = 0;
            end
            m_delay_used = 4;
            a_valid = 0;
            b_valid = 0;
        end else begin
            // Outputs of the cycle that ends here
            if (weak_valid) begin
                check_output("weak", exp_weak, {weak_track, 1'b0, weak_flag});
            end
            if (ge_valid) begin
                check_output("ge", exp_ge, {ge_track, ge_err});
            end
            if (tl_valid) begin
                check_output("tl", exp_tl, {tl_track, tl_step});
            end
            if (freq_valid) begin
                check_output("freq", exp_freq, {freq_track, freq_nu});
            end

            // Correct stage of the slot from the term stage
            if (b_valid) begin
                step_model();
            end

            // Term stage of the slot selected one cycle ago
            b_valid = a_valid;
            if (a_valid) begin
                term_model();
            end

            // Select stage of this cycle's input
            a_valid = eq_valid;
            if (eq_valid) begin
                select_model();
            end

            // Flags and registered N
            for (int t = 0; t < 16; t++) begin
                if (!track_enable[t]) begin
                    m_fill[t] = 0;
                    m_fresh[t] = 1;
                end
                if (restart[t] || delay_of(loop_delay) != m_delay_used) begin
                    m_pending[t] = 1;
                end
            end
            m_delay_used = delay_of(loop_delay);
        end
    end

    task automatic check_output(input string name, ref int queue [$], input int actual);
        int expected;
        if (queue.size() == 0) begin
            $display("ERROR %0t %s: unexpected output %h", $time, name, actual);
            errors++;
            return;
        end
        expected = queue.pop_front();
        checks++;
        if (expected != actual) begin
            $display("ERROR %0t %s: expected %h, got %h", $time, name, expected, actual);
            errors++;
        end
    endtask

    task automatic select_model();
        int t;
        int depth;
        int z;
        int magnitude;
        bit early;
        t = int'(eq_track);
        z = int'($signed(eq_z));
        depth = early_depth > 8 ? 8 : int'(early_depth);
        early = !acquire[t] && depth != 0;
        a_track = t;
        a_z = z;
        a_acquire = acquire[t];
        a_delay = m_delay_used;
        a_vit = int'(vit_history);
        a_combine = combine_on;
        a_global = int'($signed(global_freq));
        a_depth = int'(early_depth);
        for (int i = 0; i < 9; i++) begin
            a_masked[i] = past_value(t, i);
        end
        if (early) begin
            a_newer = past_value(t, depth - 1);
            a_older = past_value(t, depth);
            a_sign_newer = int'(vit_history[depth - 1]) - int'(vit_history[depth + 1]);
            a_sign_older = int'(vit_history[depth]) - int'(vit_history[depth + 2]);
        end else if (acquire[t]) begin
            a_newer = z;
            a_older = past_value(t, 0);
            a_sign_newer = sign_of(a_newer);
            a_sign_older = sign_of(a_older);
        end else begin
            a_newer = z;
            a_older = past_value(t, 0);
            a_sign_newer = slice(a_newer);
            a_sign_older = slice(a_older);
        end
        magnitude = z < 0 ? -z : z;
        exp_weak.push_back({t[3:0], 1'b0, magnitude < 8 * int'(weak_level)});

        // Sample history
        for (int i = 8; i > 0; i--) begin
            m_past[t][i] = m_past[t][i - 1];
        end
        m_past[t][0] = z;
        if (track_enable[t] && m_fill[t] < 9) begin
            m_fill[t]++;
        end
    endtask

    task automatic term_model();
        int t;
        int e;
        int magnitude;
        bit fresh;
        bit restarting;
        int phase_now;
        int nu_now;
        int sum_now;
        int count_now;
        int start_now;
        int f;
        int old_index;
        int phase_old;
        int freq_old;
        int c;
        int e_corrected;
        int p;
        int q;
        int nu_next;
        int ka_used;
        int kb_used;
        t = a_track;
        e = 64 * (a_newer * a_sign_older - a_older * a_sign_newer);
        magnitude = a_z < 0 ? -a_z : a_z;
        exp_ge.push_back({t[3:0], 11'(magnitude > 31 ? magnitude - 64 : 0)});

        fresh = m_fresh[t];
        restarting = fresh || m_pending[t];
        phase_now = fresh ? 0 : m_phase[t];
        nu_now = fresh ? 0 : m_nu[t];
        sum_now = restarting ? 0 : m_sum[t];
        count_now = restarting ? 0 : m_count[t];
        start_now = restarting ? phase_now : m_start[t];
        f = a_combine && !a_acquire ? a_global : nu_now;
        old_index = (m_index[t] - a_delay) & 15;
        phase_old = count_now >= m_delay_used ? m_history_phase[t][old_index] : start_now;
        freq_old = count_now >= m_delay_used ? m_history_freq[t][old_index] : 0;
        c = (s16(phase_old - phase_now + sum_now) + 8) >>> 4;
        e_corrected = e + c;
        ka_used = int'(a_acquire ? ka_acq : ka);
        kb_used = int'(a_acquire ? kb_acq : kb);
        p = shift_round(e_corrected, ka_used);
        q = shift_round(e_corrected, kb_used);
        nu_next = nu_now + q;
        nu_next = nu_next > 32767 ? 32767 : (nu_next < -32768 ? -32768 : nu_next);
        b_track = t;
        b_phase_step = f + p;
        exp_freq.push_back({t[3:0], nu_next[15:0]});

        // Record for the comparison with the reference model's own arithmetic
        trace.push_back($sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
            t, a_z, a_masked[0], a_masked[1], a_masked[2], a_masked[3], a_masked[4], a_masked[5], a_masked[6],
            a_masked[7], a_masked[8], a_vit, a_depth, a_acquire, a_combine, a_global, nu_now,
            phase_now, phase_old, sum_now, ka_used, kb_used));

        m_history_phase[t][m_index[t]] = phase_now;
        m_history_freq[t][m_index[t]] = f;
        m_index[t] = (m_index[t] + 1) & 15;
        m_phase[t] = (phase_now + f + p) & 32'hffff;
        m_nu[t] = nu_next;
        m_sum[t] = sum_now + f - freq_old;
        m_count[t] = count_now == 15 ? 15 : count_now + 1;
        m_start[t] = start_now;
        if (track_enable[t]) begin
            m_fresh[t] = 0;
        end
        m_pending[t] = 0;
    endtask

    task automatic step_model();
        int step;
        step = int'(step_nominal) + b_phase_step;
        step = step < 0 ? 0 : step;
        exp_tl.push_back({b_track[3:0], step[18:0]});
        trace_step.push_back(int'(step_nominal));
    endtask

    // Model comparison trace: one line per slot with the inputs of the loop arithmetic and the design's outputs
    string trace [$];
    int trace_step [$];
    int trace_file;

    always @(posedge clk) begin
        if (rst_n && tl_valid && freq_valid && trace.size() > 0 && trace_step.size() > 0) begin
            $fdisplay(trace_file, "%s %0d %0d %0d", trace.pop_front(), trace_step.pop_front(), int'(tl_step),
                int'($signed(freq_nu)));
        end
    end

    // Compensation property on the design's own terms
    // Since a restart, the phase drift of slot j must be minus the sum of the proportional terms of the last
    // min(j, N) slots, modulo 2^16, whatever the loop history still holds from before. The design keeps bits
    // 15:3 of it, which are all that the rounded correction needs.
    int p_list [16][$];
    int slot_delay [16];
    int restart_checks = 0;
    int steady_checks = 0;
    int restart_check_track [16];

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.select_valid) begin
                if (dut.restarting) begin
                    p_list[dut.select_track].delete();
                end
                slot_delay[dut.select_track] = int'(dut.delay_used);
            end
            if (dut.correct_valid) begin
                check_correction(int'(dut.correct_track), int'(dut.correct_correction));
            end
            if (dut.error_valid) begin
                p_list[dut.error_track].push_back(int'(dut.error_proportional) + int'(dut.error_proportional_round));
            end
        end
    end

    task automatic check_correction(input int t, input int actual);
        int total;
        int size;
        int n;
        total = 0;
        size = p_list[t].size();
        n = slot_delay[t];
        for (int i = (size > n ? size - n : 0); i < size; i++) begin
            total += p_list[t][i];
        end
        if (((-total >>> 3) & 32'h1fff) != actual) begin
            $display("ERROR %0t track %0d: correction %0d after %0d terms, expected %0d", $time, t, actual, size,
                (-total >>> 3) & 32'h1fff);
            errors++;
        end
        if (size < n) begin
            restart_checks++;
            restart_check_track[t]++;
        end else begin
            steady_checks++;
        end
    endtask

    // Ring positions
    // A stage that writes a context back must carry the track of the ring entry it replaces: entry 13 of the
    // input-stage ring for the write index, entries 14 and 12 of the term-stage rings for the running sum and
    // the phase. With the input in strict rotation these are fixed offsets from eq_track and select_track.
    int ring_checks = 0;
    int running_cycles = 0;
    logic [3:0] last_eq_track;

    // The stage tracks reset to 0, so the check starts once the pipeline has filled.
    always @(posedge clk) begin
        running_cycles = rst_n ? running_cycles + 1 : 0;
        if (running_cycles > 4) begin
            ring_checks++;
            if (eq_track !== last_eq_track + 4'd1 || dut.select_track !== eq_track - 4'd1
                    || dut.term_track !== eq_track + 4'd14 || dut.term_track !== dut.select_track + 4'd15
                    || dut.error_track !== dut.select_track + 4'd13) begin
                $display("ERROR %0t ring position: eq %0d select %0d term %0d error %0d", $time, eq_track,
                    dut.select_track, dut.term_track, dut.error_track);
                errors++;
            end
        end
        last_eq_track <= eq_track;
    end

    // Slot source: one track a cycle in rotation, some slots empty
    int cycle = 0;
    int empty_percent = 10;
    bit stimulus_on = 1'b1;

    always @(negedge clk) begin
        int level;
        cycle++;
        eq_track = 4'(cycle);
        eq_valid = rst_n && stimulus_on && ($urandom_range(99) >= empty_percent);
        level = 64 * ($urandom_range(2) - 1) + $urandom_range(80) - 40;
        if ($urandom_range(99) < 2) begin
            level = $urandom_range(1) ? 511 : -512;
        end
        eq_z = 10'(level);
        vit_history = 19'($urandom);
    end

    task automatic run(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic pulse_restart(input int t);
        @(negedge clk) restart[t] = 1'b1;
        @(negedge clk) restart[t] = 1'b0;
    endtask

    // Directed sequence
    initial begin
        string trace_name;
        if (!$value$plusargs("trace=%s", trace_name)) begin
            trace_name = "timing_loop_trace.txt";
        end
        trace_file = $fopen(trace_name, "w");
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;

        // Acquisition on the sign of z with the reset gains, then tracking on the slicer and on early decisions
        acquire = '1;
        run(16 * 60);
        acquire = 16'hf0f0;
        run(16 * 60);
        acquire = 16'h00ff;
        early_depth = 4'd3;
        run(16 * 60);
        acquire = '0;

        // N = 8 after a run, so that the loop history holds old terms, then a restart of track 5
        @(negedge clk) loop_delay = 4'd8;
        run(16 * 40);
        restart_check_track[5] = 0;
        pulse_restart(5);
        run(16 * 20);
        if (restart_check_track[5] != 8) begin
            $display("ERROR track 5 had %0d checks inside the restart window, expected 8", restart_check_track[5]);
            errors++;
        end

        // N changed while running, with and without combining
        @(negedge clk) loop_delay = 4'd3;
        run(16 * 30);
        combine_on = 1'b1;
        for (int i = 0; i < 40; i++) begin
            @(negedge clk) global_freq = 16'($urandom_range(4000) - 2000);
            run(32);
        end

        // Acquiring tracks keep their own frequency under combining
        acquire = 16'h3c3c;
        for (int i = 0; i < 40; i++) begin
            @(negedge clk) global_freq = 16'($urandom_range(4000) - 2000);
            run(32);
        end
        acquire = '0;
        @(negedge clk) loop_delay = 4'd15;
        for (int i = 0; i < 40; i++) begin
            @(negedge clk) global_freq = 16'($urandom_range(4000) - 2000);
            run(32);
        end
        @(negedge clk) loop_delay = 4'd0;
        run(16 * 30);
        combine_on = 1'b0;

        // Deepest early decisions, many empty slots, restarts on random tracks
        early_depth = 4'd12;
        empty_percent = 40;
        for (int i = 0; i < 30; i++) begin
            pulse_restart($urandom_range(15));
            run($urandom_range(40));
        end
        empty_percent = 10;

        // Tracks stopped and started again while tracking on early decisions, at least 17 cycles off
        for (int i = 0; i < 16; i++) begin
            @(negedge clk) track_enable[8 + i % 4] = 1'b0;
            run(17 + $urandom_range(30));
            @(negedge clk) track_enable[8 + i % 4] = 1'b1;
            run($urandom_range(40));
        end

        // Track start: track 2 off and on again, mixed modes and gains
        @(negedge clk) track_enable[2] = 1'b0;
        run(40);
        @(negedge clk) track_enable[2] = 1'b1;
        acquire = 16'h0f0f;
        ka = 4'd0;
        kb = 4'd2;
        step_nominal = 18'h10000;
        run(16 * 80);

        // Slicer tracking with combining and the largest shifts
        acquire = 16'h0003;
        early_depth = 4'd0;
        combine_on = 1'b1;
        ka = 4'd15;
        kb = 4'd15;
        ka_acq = 4'd1;
        kb_acq = 4'd0;
        for (int i = 0; i < 20; i++) begin
            @(negedge clk) global_freq = 16'($urandom_range(4000) - 2000);
            step_nominal = 18'($urandom_range(18'h3ffff));
            run(32);
        end

        stimulus_on = 1'b0;
        run(40);
        $fclose(trace_file);
        $display("timing_loop: %0d output checks, %0d corrections inside a restart window, %0d steady", checks,
            restart_checks, steady_checks);
        $display("timing_loop: %0d cycles of ring position checks", ring_checks);
        if (exp_tl.size() != 0 || exp_freq.size() != 0 || exp_ge.size() != 0) begin
            $display("ERROR outputs missing: %0d steps", exp_tl.size());
            errors++;
        end
        if (errors == 0 && checks > 10000 && restart_checks > 100 && ring_checks > 5000) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
