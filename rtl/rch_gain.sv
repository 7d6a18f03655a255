// Digital gain. Each track has its own u2.14 gain, set to the engine's initial gain while the
// track is disabled and moved by the gain error of every symbol (g -= (err << 8) >> kg,
// clamped to 0..65535). The interpolated sample is multiplied by the top 10 bits of the gain,
// rounded and saturated to 10 bits over two stages.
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
    input  logic [3:0]  ge_track,
    input  logic [10:0] ge_err,

    output logic        gn_valid,
    output logic [3:0]  gn_track,
    output logic [9:0]  gn_y
);

    // Documents the stage budget of the engine, nothing inside reads it
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 2;
    /* verilator lint_on UNUSEDPARAM */

    logic [15:0] gain [16];
    logic [15:0] track_active;

    // Stage 1: gain read and partial products
    // The multiply is split by gain bits over both stages, because the register-file read
    // leaves too little of stage 1 for the whole 10x10 product.
    logic [9:0]         selected_gain;
    logic signed [15:0] product_high;
    logic signed [15:0] product_low;
    logic               stage1_valid;
    logic [3:0]         stage1_track;

    assign selected_gain = gain[ip_track][15:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= ip_valid;
    end

    always_ff @(posedge clk) begin
        stage1_track <= ip_track;
        product_high <= $signed(ip_x) * $signed({1'b0, selected_gain[9:5]});
        product_low <= $signed(ip_x) * $signed({1'b0, selected_gain[4:0]});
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

    // Gain update, step 1: scaled error
    logic signed [18:0] error_scaled;
    logic signed [18:0] update_step;
    logic               update_valid;
    logic [3:0]         update_track;

    assign error_scaled = 19'($signed(ge_err)) <<< 8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_valid <= 1'b0;
        else
            update_valid <= ge_valid;
    end

    always_ff @(posedge clk) begin
        update_track <= ge_track;
        update_step <= error_scaled >>> gain_shift;
    end

    // Gain update, step 2: clamped subtract into the register file
    logic signed [19:0] updated_gain;
    logic [15:0]        clamped_gain;

    assign updated_gain = $signed({4'b0, gain[update_track]}) - 20'(update_step);

    always_comb begin
        if (updated_gain < 20'sd0)
            clamped_gain = 16'd0;
        else if (updated_gain > 20'sd65535)
            clamped_gain = 16'hffff;
        else
            clamped_gain = updated_gain[15:0];
    end

    // Track start
    // A track still counts as disabled for one cycle after its enable rises, so its
    // first edge on the engine clock loads the initial gain even if the clock was gated off.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            track_active <= '0;
        else
            track_active <= track_enable;
    end

    // Gain register file
    always_ff @(posedge clk) begin
        for (int t = 0; t < 16; t++) begin
            if (!track_active[t])
                gain[t] <= {initial_gain, 6'b0};
            else if (update_valid && update_track == 4'(t))
                gain[t] <= clamped_gain;
        end
    end

endmodule
