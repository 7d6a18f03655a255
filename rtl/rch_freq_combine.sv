// Cross-track frequency combining
//
// Every track's latest frequency integrator is kept here. A 32-cycle scan adds up weight times
// frequency over the tracks that are enabled and in SEARCH or DATA, one track a cycle, and at the
// end of each scan the sum, rounded half up and shifted right by the COMBINE weight shift W, becomes
// the global estimate two cycles later. The estimate then holds for the next 32 cycles.
module rch_freq_combine (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   freq_valid,
    input  wire [7:0]   freq_track,
    input  wire [31:0]  freq_nu,

    input  wire [127:0] weights,
    input  wire [31:0]  track_active,
    input  wire [3:0]   combine_shift,

    output wire [511:0] track_freq,
    output logic [15:0] global_freq
);

    logic [15:0] nu [32];
    logic [4:0]  index;
    logic        pick_active;
    logic        pick_last;
    logic signed [15:0] pick_nu;
    logic [3:0]         pick_weight;
    logic [3:0]         pick_shift;
    logic signed [19:0] product;
    logic               product_last;
    logic signed [24:0] sum;
    logic [3:0]         scan_shift;
    logic signed [24:0] total;
    logic [3:0]         total_shift;

    wire        [15:0] half;
    wire signed [24:0] scaled;
    wire        too_high;
    wire        too_low;

    // track frequencies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 32; t++) begin
                nu[t] <= 16'd0;
            end
        end else begin
            if (freq_valid[0]) begin
                nu[{1'b0, freq_track[3:0]}] <= freq_nu[15:0];
            end
            if (freq_valid[1]) begin
                nu[{1'b1, freq_track[7:4]}] <= freq_nu[31:16];
            end
        end
    end

    for (genvar t = 0; t < 32; t++) begin : g_track_freq
        assign track_freq[16*t +: 16] = nu[t];
    end

    // track pick
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 5'd0;
            pick_active <= 1'b0;
            pick_last <= 1'b0;
            pick_nu <= 16'd0;
            pick_weight <= 4'd0;
            pick_shift <= 4'd0;
        end else begin
            index <= index + 5'd1;
            pick_active <= track_active[index];
            pick_last <= index == 5'd31;
            pick_nu <= nu[index];
            pick_weight <= weights[4*index +: 4];
            pick_shift <= combine_shift;
        end
    end

    // weighted term
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 20'sd0;
            product_last <= 1'b0;
        end else begin
            product <= pick_active ? pick_nu * signed'({1'b0, pick_weight}) : 20'sd0;
            product_last <= pick_last;
        end
    end

    // weighted sum
    // The sum starts each scan at 2^(W-1), or 0 for W = 0, so the final shift rounds half up. W is
    // taken in the cycle of the scan's first pick and kept for the scan, so that a COMBINE write
    // during a scan cannot pair one W's rounding term with another W's shift.
    assign half = 16'((17'd1 << pick_shift) >> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 25'd0;
            scan_shift <= 4'd0;
            total <= 25'd0;
            total_shift <= 4'd0;
        end else begin
            if (product_last) begin
                sum <= 25'(half);
                scan_shift <= pick_shift;
                total <= sum + 25'(product);
                total_shift <= scan_shift;
            end else begin
                sum <= sum + 25'(product);
            end
        end
    end

    // scale and saturate
    // The total holds for a whole scan, so the estimate is simply recomputed from it every cycle.
    assign scaled = total >>> total_shift;
    assign too_high = ~scaled[24] & (scaled[23:15] != 9'h000);
    assign too_low = scaled[24] & (scaled[23:15] != 9'h1ff);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            global_freq <= 16'd0;
        end else begin
            if (too_high) begin
                global_freq <= 16'h7fff;
            end else if (too_low) begin
                global_freq <= 16'h8000;
            end else begin
                global_freq <= scaled[15:0];
            end
        end
    end

endmodule
