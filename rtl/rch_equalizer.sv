// Symbol-rate FIR equalizer with EQ_TAPS taps per track. Each track keeps its last EQ_TAPS-1
// gain outputs in a ring of 16 delay lines that advances with the slot rotation, so the
// track at the input always finds its own line at the front. Each coefficient is split into a
// signed high part (bits 9:5) and an unsigned low part (bits 4:0). Stage 1 forms the partial
// products, stage 2 sums each part over the taps, and stage 3 joins the two sums, rounds and
// saturates.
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

    // history_ring[k] is the delay line of track gn_track - k (mod 16), newest input in [0]
    logic [PAST-1:0][9:0] history_ring [16];

    // Coefficients
    // The rotation fixes the next track, so its taps are selected a cycle ahead and the
    // multiply starts from flops. The select is loaded with gn_track + 2, so it equals
    // gn_track + 1 in every cycle and drives the wide coefficient mux straight from a flop.
    logic [3:0]        entering_track;
    logic signed [9:0] tap [EQ_TAPS];

    always_ff @(posedge clk) begin
        entering_track <= gn_track + 4'd2;
        for (int i = 0; i < EQ_TAPS; i++) begin
            tap[i] <= coefficients[(8*entering_track+i)*10 +: 10];
        end
    end

    // Stage 1: partial products
    logic               stage1_valid;
    logic [3:0]         stage1_track;
    logic signed [9:0]  sample [EQ_TAPS];
    logic signed [14:0] product_high [EQ_TAPS];
    logic signed [14:0] product_low [EQ_TAPS];

    always_comb begin
        sample[0] = gn_y;
        for (int i = 1; i < EQ_TAPS; i++) begin
            sample[i] = history_ring[0][i-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= gn_valid;
    end

    always_ff @(posedge clk) begin
        stage1_track <= gn_track;
        for (int i = 0; i < EQ_TAPS; i++) begin
            product_high[i] <= 15'(sample[i] * $signed(tap[i][9:5]));
            product_low[i] <= 15'(sample[i] * $signed({1'b0, tap[i][4:0]}));
        end
    end

    assign eq_pre_valid = stage1_valid;
    assign eq_pre_track = stage1_track;

    // Stage 2: sums over the taps
    logic               stage2_valid;
    logic [3:0]         stage2_track;
    logic signed [17:0] sum_high;
    logic signed [17:0] sum_low;
    logic signed [17:0] add_high;
    logic signed [17:0] add_low;

    always_comb begin
        add_high = 18'sd0;
        add_low = 18'sd0;
        for (int i = 0; i < EQ_TAPS; i++) begin
            add_high = add_high + 18'(product_high[i]);
            add_low = add_low + 18'(product_low[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always_ff @(posedge clk) begin
        stage2_track <= stage1_track;
        sum_high <= add_high;
        sum_low <= add_low;
    end

    // Stage 3: join, round and saturate
    logic signed [22:0] total;
    logic signed [14:0] rounded;

    assign total = (23'(sum_high) <<< 5) + 23'(sum_low) + 23'sd128;
    assign rounded = 15'(total >>> 8);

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

    // Delay-line ring
    // A line is cleared as it wraps from the end of the ring to the front while its track is
    // disabled. Every track wraps once in 16 cycles, and a track stays disabled for longer
    // than that, so it always starts from a cleared line.
    always_ff @(posedge clk) begin
        history_ring[0] <= track_enable[entering_track] ? history_ring[15] : '0;
        if (gn_valid)
            history_ring[1] <= {history_ring[0][PAST-2:0], gn_y};
        else
            history_ring[1] <= history_ring[0];
        for (int k = 2; k < 16; k++) begin
            history_ring[k] <= history_ring[k-1];
        end
    end

endmodule
