// Digital gain. Each track has its own u2.14 gain, which multiplies the interpolated sample
// (top 10 bits, rounded and saturated to 10 bits) and is moved by the gain error of every
// symbol (g -= (err << 8) >> kg, clamped to 0..65535). The 16 gains sit in a ring that
// advances with the slot rotation, so the track at any ring position follows from ip_track
// and the update lands at a fixed position without a read mux or write decode.
module rch_gain (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] track_enable,
    input  logic [9:0]  initial_gain,
    input  logic [3:0]  gain_shift,

    input  logic        ip_valid,
    input  logic [3:0]  ip_track,
    input  logic [9:0]  ip_x,

    input  logic        ge_valid,
    // The slot order fixes the track of every update, so only the testbench checks ge_track
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  ge_track,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [10:0] ge_err,

    output logic        gn_valid,
    output logic [3:0]  gn_track,
    output logic [9:0]  gn_y
);

    localparam int LATENCY = 2;

    // Update position
    // A symbol's gain error comes back from the timing loop 2 cycles after the equalizer's
    // output, and is registered once more here. In that cycle the track has moved this many
    // places round the ring. It must stay below 15 for the update to reach the next symbol.
    localparam int EQUALIZER_LATENCY = 3;
    localparam int ERROR_DELAY = 2;
    localparam int UPDATE_POSITION = LATENCY + EQUALIZER_LATENCY + ERROR_DELAY + 1;

    // gain_ring[k] and started[k] belong to track ip_track - k (mod 16)
    logic [15:0] gain_ring [16];
    logic [15:0] started;

    // Stage 1: partial products
    // The 10x10 multiply is split by gain bits over both stages to leave margin at the slow corner.
    logic signed [15:0] product_high;
    logic signed [15:0] product_low;
    logic               stage1_valid;
    logic [3:0]         stage1_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= ip_valid;
    end

    always_ff @(posedge clk) begin
        stage1_track <= ip_track;
        product_high <= $signed(ip_x) * $signed({1'b0, gain_ring[0][15:11]});
        product_low <= $signed(ip_x) * $signed({1'b0, gain_ring[0][10:6]});
    end

    // Stage 2: sum, round and saturate
    logic signed [20:0] product;
    logic signed [12:0] rounded;

    assign product = (21'(product_high) <<< 5) + 21'(product_low) + 21'sd128;
    assign rounded = 13'(product >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gn_valid <= 1'b0;
        else
            gn_valid <= stage1_valid;
    end

    always_ff @(posedge clk) begin
        gn_track <= stage1_track;
        if (rounded > 13'sd511)
            gn_y <= 10'sd511;
        else if (rounded < -13'sd512)
            gn_y <= -10'sd512;
        else
            gn_y <= 10'(rounded);
    end

    // Scaled gain error
    logic signed [18:0] error_scaled;
    logic signed [18:0] update_step;
    logic               update_valid;

    assign error_scaled = 19'($signed(ge_err)) <<< 8;

    // Round half up, as every loop shift does
    logic signed [18:0] rounding;

    assign rounding = (gain_shift == 4'd0) ? 19'sd0 : 19'sd1 <<< (gain_shift - 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_valid <= 1'b0;
        else
            update_valid <= ge_valid;
    end

    always_ff @(posedge clk) begin
        update_step <= (error_scaled + rounding) >>> gain_shift;
    end

    // Clamped subtract
    logic signed [19:0] updated_gain;
    logic [15:0]        clamped_gain;

    assign updated_gain = $signed({4'b0, gain_ring[UPDATE_POSITION]}) - 20'(update_step);

    always_comb begin
        if (updated_gain < 20'sd0)
            clamped_gain = 16'd0;
        else if (updated_gain > 20'sd65535)
            clamped_gain = 16'hffff;
        else
            clamped_gain = updated_gain[15:0];
    end

    // Track start
    // A gain is reloaded as it wraps from the end of the ring to the front while its track is
    // disabled, and again on the first wrap after the enable (started is still low then), so
    // an initial gain written together with the enable is the one the track starts from.
    logic [3:0] entering_track;
    logic       keep_gain;

    assign entering_track = ip_track + 4'd1;
    assign keep_gain = started[15] && track_enable[entering_track];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            started <= '0;
        else
            started <= {started[14:0], track_enable[entering_track]};
    end

    // Gain ring
    always_ff @(posedge clk) begin
        gain_ring[0] <= keep_gain ? gain_ring[15] : {initial_gain, 6'b0};
        for (int k = 1; k < 16; k++) begin
            gain_ring[k] <= gain_ring[k-1];
        end
        if (update_valid)
            gain_ring[UPDATE_POSITION+1] <= clamped_gain;
    end

endmodule
