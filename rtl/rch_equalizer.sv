// Symbol-rate FIR equalizer with EQ_TAPS taps per track. Each track keeps its last
// EQ_TAPS-1 gain outputs, which shift only on valid slots and are cleared while the track is
// disabled. Stage 1 reads the track's delay line and coefficients, stage 2 multiplies, and
// stage 3 adds, rounds and saturates to 10 bits.
module rch_equalizer #(
    parameter int EQ_TAPS = 6
) (
    input  logic          clk,
    input  logic          rst_n,

    input  logic [15:0]   track_enable,
    input  logic [1279:0] coefficients,

    input  logic          gn_valid,
    input  logic [3:0]    gn_track,
    input  logic [9:0]    gn_y,

    output logic          eq_pre_valid,
    output logic [3:0]    eq_pre_track,

    output logic          eq_valid,
    output logic [3:0]    eq_track,
    output logic [9:0]    eq_z
);

    // Documents the stage budget of the engine, nothing inside reads it
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 3;
    /* verilator lint_on UNUSEDPARAM */

    localparam int PAST = EQ_TAPS - 1;

    // history[t][0] is the track's newest past input
    logic [PAST-1:0][9:0] history [16];
    logic [15:0]          track_active;

    // Stage 1: delay line and coefficient read
    logic               stage1_valid;
    logic [3:0]         stage1_track;
    logic signed [9:0]  sample [EQ_TAPS];
    logic signed [9:0]  tap [EQ_TAPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= gn_valid;
    end

    always_ff @(posedge clk) begin
        stage1_track <= gn_track;
        sample[0] <= gn_y;
        for (int i = 1; i < EQ_TAPS; i++) begin
            sample[i] <= history[gn_track][i-1];
        end
        for (int i = 0; i < EQ_TAPS; i++) begin
            tap[i] <= coefficients[(8*gn_track+i)*10 +: 10];
        end
    end

    assign eq_pre_valid = stage1_valid;
    assign eq_pre_track = stage1_track;

    // Stage 2: products
    logic               stage2_valid;
    logic [3:0]         stage2_track;
    logic signed [19:0] product [EQ_TAPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always_ff @(posedge clk) begin
        stage2_track <= stage1_track;
        for (int i = 0; i < EQ_TAPS; i++) begin
            product[i] <= tap[i] * sample[i];
        end
    end

    // Stage 3: sum, round and saturate
    logic signed [22:0] sum;
    logic signed [14:0] rounded;

    always_comb begin
        sum = 23'sd128;
        for (int i = 0; i < EQ_TAPS; i++) begin
            sum = sum + 23'(product[i]);
        end
    end

    assign rounded = 15'(sum >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            eq_valid <= 1'b0;
        else
            eq_valid <= stage2_valid;
    end

    always_ff @(posedge clk) begin
        eq_track <= stage2_track;
        if (rounded > 15'sd511)
            eq_z <= 10'sd511;
        else if (rounded < -15'sd512)
            eq_z <= -10'sd512;
        else
            eq_z <= 10'(rounded);
    end

    // Track start
    // A track still counts as disabled for one cycle after its enable rises, so its first
    // edge on the engine clock clears the delay line even if the clock was gated off.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            track_active <= '0;
        else
            track_active <= track_enable;
    end

    // Delay lines
    always_ff @(posedge clk) begin
        for (int t = 0; t < 16; t++) begin
            if (!track_active[t])
                history[t] <= '0;
            else if (gn_valid && gn_track == 4'(t))
                history[t] <= {history[t][PAST-2:0], gn_y};
        end
    end

endmodule
