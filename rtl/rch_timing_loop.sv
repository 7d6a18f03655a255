// Timing loop: for every track it forms the Mueller-Muller timing error of the equalized sample, on early decisions
// of the Viterbi detector while tracking, and filters it with a proportional-plus-integral filter into the step of
// the track's next read position. The loop delay is compensated with the phase and frequency term of every symbol,
// kept in the loop history SRAM. Five stages (select, term, correct, error, filter) hold about one wide adder each,
// and the per-track state sits in rings that turn with the track rotation.
module rch_timing_loop (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] track_enable,
    input  logic [15:0] acquire,
    input  logic [15:0] restart,
    input  logic [17:0] step_nominal,
    input  logic [3:0]  ka,
    input  logic [3:0]  kb,
    input  logic [3:0]  ka_acq,
    input  logic [3:0]  kb_acq,
    input  logic [3:0]  loop_delay,
    input  logic [3:0]  early_depth,
    input  logic [3:0]  weak_level,
    input  logic        combine_on,
    input  logic [15:0] global_freq,

    input  logic        eq_valid,
    input  logic [3:0]  eq_track,
    input  logic [9:0]  eq_z,
    input  logic [18:0] vit_history,

    output logic        tl_valid,
    output logic [3:0]  tl_track,
    output logic [18:0] tl_step,

    output logic        ge_valid,
    output logic [3:0]  ge_track,
    output logic [10:0] ge_err,

    output logic        weak_valid,
    output logic [3:0]  weak_track,
    output logic        weak_flag,

    output logic        freq_valid,
    output logic [3:0]  freq_track,
    output logic [15:0] freq_nu,

    output logic        history_write_enable,
    output logic [7:0]  history_write_address,
    output logic [31:0] history_write_data,
    output logic        history_read_enable,
    output logic [7:0]  history_read_address,
    input  logic [31:0] history_read_data
);

    // eq_valid to tl_valid and freq_valid. The weak flag follows eq_valid by 1 cycle and the gain error by 2.
    // Nothing inside reads it.
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 5;
    /* verilator lint_on UNUSEDPARAM */

    // Mueller-Muller term z * sign, with the sign coded as {negative, positive}
    function automatic logic signed [10:0] signed_term(input logic signed [9:0] z, input logic [1:0] sign);
        logic signed [10:0] wide;
        wide = {z[9], z};
        if (sign[0]) begin
            return wide;
        end else if (sign[1]) begin
            return -wide;
        end
        return '0;
    endfunction

    // Slicer at +-32, coded as {negative, positive}
    function automatic logic [1:0] slice(input logic signed [9:0] z);
        return {z < -10'sd31, z > 10'sd31};
    endfunction

    // Register limits
    logic [3:0] depth;
    logic [3:0] delay;

    assign depth = (early_depth > 4'd8) ? 4'd8 : early_depth;
    assign delay = (loop_delay == 4'd0) ? 4'd1 : loop_delay;

    // Per-track state
    // Entry i of a ring belongs to the track that reaches the reading stage i cycles later: the input stage
    // (eq_track) for past_z, past_count and write_index, the term stage (select_track) for the rest. A context
    // that is written back d stages after it is read rides those stages in pipeline registers, and its ring
    // holds the other 16 - d entries. An empty slot writes back what it read. A value that fresh or a restart
    // zeroed goes back zeroed, which is harmless because only a valid slot clears those flags.
    // The sample history and the loop state have no reset. past_count and fresh mask them until a track has
    // written them after its start, which costs far fewer gates than clearing every bit.

    // Ring lengths
    localparam int INDEX_ENTRIES = 16 - 2;
    localparam int SUM_ENTRIES = 16 - 1;
    localparam int PHASE_ENTRIES = 16 - 3;

    logic [89:0]        past_z [16];
    logic [3:0]         past_count [16];
    logic [3:0]         write_index [INDEX_ENTRIES];
    logic [15:0]        fresh;
    logic signed [19:0] running_sum [SUM_ENTRIES];
    logic [3:0]         restart_count [SUM_ENTRIES];
    logic [15:0]        phase_start [SUM_ENTRIES];
    logic [15:0]        phase [PHASE_ENTRIES];
    logic signed [15:0] integrator [PHASE_ENTRIES];

    // Restart requests arrive by track at any time, so they are held by track until the track's slot takes them.
    logic [15:0]        restart_pending;

    // Loop delay in use
    // A new N restarts the compensation of every track. Both the history address and the n < N test use the
    // registered copy, so that a slot never mixes an entry read with one N and a test made with the other.
    logic [3:0] delay_used;
    logic       delay_changed;

    assign delay_changed = delay != delay_used;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_used <= 4'd4;
        end else begin
            delay_used <= delay;
        end
    end

    // Select stage: sample history and decisions
    // The first acquisition after a track start decides on the sign of z. On the 1100 preamble the three-level
    // slicer has a stable false lock half a symbol off, where the samples read +90, 0, -90, 0.
    logic [89:0]        past;
    logic [3:0]         fill;
    logic               acquiring;
    logic               early;
    logic [2:0]         newer_index;
    logic [3:0]         older_index;
    logic signed [9:0]  newer_past;
    logic signed [9:0]  older_past;
    logic [3:0]         decided;
    logic [1:0]         sign_newer;
    logic [1:0]         sign_older;
    logic [9:0]         magnitude;

    assign past = past_z[0];
    assign fill = past_count[0];
    assign acquiring = acquire[eq_track];
    assign early = !acquiring && depth != 4'd0;
    assign newer_index = depth[2:0] - 3'd1;
    assign older_index = early ? depth : 4'd0;
    assign newer_past = fill > {1'b0, newer_index} ? past[10*newer_index +: 10] : '0;
    assign older_past = fill > older_index ? past[10*older_index +: 10] : '0;
    assign decided = 4'(vit_history >> newer_index);
    assign magnitude = eq_z[9] ? -eq_z : eq_z;

    always_comb begin
        if (early) begin
            sign_newer = {!decided[0] && decided[2], decided[0] && !decided[2]};
            sign_older = {!decided[1] && decided[3], decided[1] && !decided[3]};
        end else if (acquiring) begin
            sign_newer = {eq_z[9], !eq_z[9]};
            sign_older = {older_past[9], !older_past[9]};
        end else begin
            sign_newer = slice(eq_z);
            sign_older = slice(older_past);
        end
    end

    logic               select_valid;
    logic [3:0]         select_track;
    logic [3:0]         select_index;
    logic               select_acquire;
    logic               select_restart;
    logic               select_use_global;
    logic signed [15:0] select_global;
    logic signed [9:0]  select_newer;
    logic signed [9:0]  select_older;
    logic [1:0]         select_sign_newer;
    logic [1:0]         select_sign_older;
    logic [9:0]         select_magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_track <= '0;
            select_index <= '0;
        end else begin
            select_valid <= eq_valid;
            select_track <= eq_track;
            select_index <= write_index[0];
        end
    end

    always_ff @(posedge clk) begin
        select_acquire <= acquiring;
        select_restart <= restart_pending[eq_track] || restart[eq_track] || delay_changed;
        select_use_global <= (combine_on && !acquiring) || !eq_valid;
        select_global <= eq_valid ? global_freq : '0;
        select_newer <= early ? newer_past : eq_z;
        select_older <= older_past;
        select_sign_newer <= sign_newer;
        select_sign_older <= sign_older;
        select_magnitude <= magnitude;
    end

    // Sample history update
    always_ff @(posedge clk) begin
        for (int i = 0; i < 15; i++) begin
            past_z[i] <= past_z[i + 1];
        end
        past_z[15] <= eq_valid ? {past[79:0], eq_z} : past;
    end

    // A disabled track's fill count is cleared on the way out of the input stage and again on the way in, the
    // second time with the enable of the cycle before. The input stage then reads what a count cleared at every
    // edge of the disable would hold, including in the first cycles after the disable.
    logic [3:0] next_track;
    logic       input_enabled;
    logic [3:0] fill_next;

    assign next_track = eq_track + 4'd1;
    assign input_enabled = track_enable[eq_track];
    assign fill_next = eq_valid && fill != 4'd9 ? fill + 4'd1 : fill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                past_count[i] <= '0;
            end
        end else begin
            for (int i = 1; i < 15; i++) begin
                past_count[i] <= past_count[i + 1];
            end
            past_count[0] <= track_enable[next_track] ? past_count[1] : '0;
            past_count[15] <= input_enabled ? fill_next : '0;
        end
    end

    // Weak flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weak_valid <= 1'b0;
            weak_track <= '0;
            weak_flag <= 1'b0;
        end else begin
            weak_valid <= eq_valid;
            weak_track <= eq_track;
            weak_flag <= magnitude < {3'd0, weak_level, 3'd0};
        end
    end

    // History read of entry k - N
    // The macro registers the address at the next edge, and its data is registered one cycle later for the
    // correct stage with no logic in front.
    assign history_read_enable = eq_valid;
    assign history_read_address = {eq_track, write_index[0] - delay_used};

    // Term stage: Mueller-Muller terms and the track's loop state
    // The acquisition after a track start adds the track's own integrator even under combining, because the
    // global estimate leaves out every track that has not found sync yet. An empty slot takes a frequency term
    // of 0, so that its running sum goes back unchanged.
    logic               state_fresh;
    logic               restarting;
    logic [15:0]        phase_now;
    logic signed [15:0] integrator_now;
    logic signed [19:0] sum_now;
    logic [3:0]         count_now;
    logic [15:0]        start_now;
    logic signed [15:0] frequency_term;

    assign state_fresh = fresh[0];
    assign restarting = state_fresh || select_restart;
    assign phase_now = state_fresh ? '0 : phase[0];
    assign integrator_now = state_fresh ? '0 : integrator[0];
    assign sum_now = restarting ? '0 : running_sum[0];
    assign count_now = restarting ? '0 : restart_count[0];
    assign start_now = restarting ? phase_now : phase_start[0];
    assign frequency_term = select_use_global ? select_global : integrator_now;

    logic               term_valid;
    logic [3:0]         term_track;
    logic signed [10:0] term_newer;
    logic signed [10:0] term_older;
    logic [15:0]        term_phase;
    logic [15:0]        term_start;
    logic signed [19:0] term_sum_ahead;
    logic [15:0]        term_drift_base;
    logic [3:0]         term_count;
    logic [3:0]         term_index;
    logic               term_use_history;
    logic signed [15:0] term_frequency;
    logic signed [15:0] term_integrator;
    logic [3:0]         term_proportional_shift;
    logic [3:0]         term_integral_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_track <= '0;
            term_index <= '0;
        end else begin
            term_valid <= select_valid;
            term_track <= select_track;
            term_index <= select_index;
        end
    end

    always_ff @(posedge clk) begin
        term_newer <= signed_term(select_newer, select_sign_older);
        term_older <= signed_term(select_older, select_sign_newer);
        term_phase <= phase_now;
        term_start <= start_now;
        term_sum_ahead <= sum_now + 20'(frequency_term);
        term_drift_base <= sum_now[15:0] - phase_now;
        term_count <= count_now;
        term_use_history <= select_valid && count_now >= delay_used;
        term_frequency <= frequency_term;
        term_integrator <= integrator_now;
        term_proportional_shift <= select_acquire ? ka_acq : ka;
        term_integral_shift <= select_acquire ? kb_acq : kb;
    end

    // Gain error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ge_valid <= 1'b0;
            ge_track <= '0;
            ge_err <= '0;
        end else begin
            ge_valid <= select_valid;
            ge_track <= select_track;
            ge_err <= select_magnitude > 10'd31 ? {1'b0, select_magnitude} - 11'd64 : '0;
        end
    end

    // Track start and compensation restart
    // Both flags are taken when the term stage reads the state, the pending restart as the select stage saw it
    // together with a request of that cycle. A restart that arrives one cycle later stays pending for the next
    // slot, because set wins over clear. Like the fill count, fresh is set on the way out
    // of the term stage and on the way in, where input_enabled is the enable of the cycle before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= '1;
            restart_pending <= '0;
        end else begin
            fresh <= {!track_enable[select_track] || (state_fresh && !select_valid), fresh[15:2],
                      fresh[1] || !input_enabled};

            for (int t = 0; t < 16; t++) begin
                if (restart[t] || delay_changed) begin
                    restart_pending[t] <= 1'b1;
                end else if (select_valid && t == int'(select_track)) begin
                    restart_pending[t] <= 1'b0;
                end
            end
        end
    end

    // Correct stage: phase drift since entry k - N, running sum, step and phase bases
    // Entries older than the last restart are replaced by the restart phase and a zero frequency. Only bits 15:3
    // of the drift are kept, which is all the rounded correction uses. The running sum selects after its adder,
    // so that the history flag's fanout stays off the carry chain.
    logic [31:0]        history_data;
    logic [15:0]        phase_old;
    logic signed [11:0] detector_difference;
    logic [12:0]        correction;
    logic signed [19:0] sum_next;
    logic signed [19:0] step_base;
    logic [15:0]        phase_base;

    always_ff @(posedge clk) begin
        history_data <= history_read_data;
    end

    assign phase_old = term_use_history ? history_data[31:16] : term_start;
    assign detector_difference = 12'(term_newer) - 12'(term_older);
    assign correction = 13'((phase_old + term_drift_base) >> 3);
    assign sum_next = term_use_history ? term_sum_ahead - 20'(signed'(history_data[15:0])) : term_sum_ahead;
    assign step_base = {2'b00, step_nominal} + 20'(term_frequency);
    assign phase_base = term_phase + term_frequency;

    always_ff @(posedge clk) begin
        for (int i = 0; i < SUM_ENTRIES - 1; i++) begin
            running_sum[i] <= running_sum[i + 1];
            restart_count[i] <= restart_count[i + 1];
            phase_start[i] <= phase_start[i + 1];
        end
        running_sum[SUM_ENTRIES - 1] <= sum_next;
        restart_count[SUM_ENTRIES - 1] <= term_valid && term_count != 4'd15 ? term_count + 4'd1 : term_count;
        phase_start[SUM_ENTRIES - 1] <= term_start;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < INDEX_ENTRIES; i++) begin
                write_index[i] <= '0;
            end
        end else begin
            for (int i = 0; i < INDEX_ENTRIES - 1; i++) begin
                write_index[i] <= write_index[i + 1];
            end
            write_index[INDEX_ENTRIES - 1] <= term_valid ? term_index + 4'd1 : term_index;
        end
    end

    // History write of entry k: the phase before this symbol's update and the frequency term it adds
    assign history_write_enable = term_valid;
    assign history_write_address = {term_track, term_index};
    assign history_write_data = {term_phase, term_frequency};

    logic               correct_valid;
    logic [3:0]         correct_track;
    logic [15:0]        correct_phase;
    logic signed [11:0] correct_difference;
    logic [12:0]        correct_correction;
    logic signed [15:0] correct_integrator;
    logic signed [19:0] correct_step_base;
    logic [15:0]        correct_phase_base;
    logic [3:0]         correct_proportional_shift;
    logic [3:0]         correct_integral_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correct_valid <= 1'b0;
            correct_track <= '0;
        end else begin
            correct_valid <= term_valid;
            correct_track <= term_track;
        end
    end

    always_ff @(posedge clk) begin
        correct_phase <= term_phase;
        correct_difference <= detector_difference;
        correct_correction <= correction;
        correct_integrator <= term_integrator;
        correct_step_base <= step_base;
        correct_phase_base <= phase_base;
        correct_proportional_shift <= term_proportional_shift;
        correct_integral_shift <= term_integral_shift;
    end

    // Error stage: e' = 64 (z_m s_m-1 - z_m-1 s_m) + c, then the loop shifts
    // The drift is scaled down by 16 (rounded) to the detector's gain, which is about 1/15 per 2^-16 sample at
    // 1.25 samples per symbol. Unscaled, it cancels far more than the delayed error and the loop rings.
    // e' stays within 18 bits (|e| <= 65536, |c| <= 2048), so the sum needs no saturation.
    logic signed [17:0] compensated;
    logic signed [18:0] proportional_scaled;
    logic signed [18:0] integral_scaled;

    assign compensated = {correct_difference, 6'd0} + 18'(signed'(correct_correction[12:1]))
                         + 18'(correct_correction[0]);

    // Rounding half up: one more bit is shifted in, and the bit that falls out last is the rounding carry,
    // which the filter adds. A shift by 0 leaves a 0 there.
    assign proportional_scaled = signed'({compensated, 1'b0}) >>> correct_proportional_shift;
    assign integral_scaled = signed'({compensated, 1'b0}) >>> correct_integral_shift;

    logic               error_valid;
    logic [3:0]         error_track;
    logic [15:0]        error_phase;
    logic signed [17:0] error_proportional;
    logic               error_proportional_round;
    logic signed [17:0] error_integral;
    logic               error_integral_round;
    logic signed [15:0] error_integrator;
    logic signed [19:0] error_step_base;
    logic [15:0]        error_phase_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_track <= '0;
        end else begin
            error_valid <= correct_valid;
            error_track <= correct_track;
        end
    end

    always_ff @(posedge clk) begin
        error_phase <= correct_phase;
        error_proportional <= proportional_scaled[18:1];
        error_proportional_round <= proportional_scaled[0];
        error_integral <= integral_scaled[18:1];
        error_integral_round <= integral_scaled[0];
        error_integrator <= correct_integrator;
        error_step_base <= correct_step_base;
        error_phase_base <= correct_phase_base;
    end

    // Filter stage: step, new phase and integrator
    logic signed [19:0] step_sum;
    logic [15:0]        phase_next;
    logic signed [18:0] integrator_sum;
    logic signed [15:0] integrator_next;

    assign step_sum = error_step_base + 20'(error_proportional) + 20'(error_proportional_round);
    assign phase_next = error_phase_base + error_proportional[15:0] + 16'(error_proportional_round);
    assign integrator_sum = 19'(error_integrator) + 19'(error_integral) + 19'(error_integral_round);

    always_comb begin
        if (integrator_sum > 19'sd32767) begin
            integrator_next = 16'sd32767;
        end else if (integrator_sum < -19'sd32768) begin
            integrator_next = -16'sd32768;
        end else begin
            integrator_next = integrator_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < PHASE_ENTRIES - 1; i++) begin
            phase[i] <= phase[i + 1];
            integrator[i] <= integrator[i + 1];
        end
        phase[PHASE_ENTRIES - 1] <= error_valid ? phase_next : error_phase;
        integrator[PHASE_ENTRIES - 1] <= error_valid ? integrator_next : error_integrator;
    end

    // Step return and frequency report
    // The step cannot exceed 2^19 - 1 (STEP + f + p < 362496), so only a negative sum is clamped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tl_valid <= 1'b0;
            tl_track <= '0;
            tl_step <= '0;
            freq_valid <= 1'b0;
            freq_track <= '0;
            freq_nu <= '0;
        end else begin
            tl_valid <= error_valid;
            tl_track <= error_track;
            tl_step <= step_sum[19] ? '0 : step_sum[18:0];
            freq_valid <= error_valid;
            freq_track <= error_track;
            freq_nu <= integrator_next;
        end
    end

endmodule
