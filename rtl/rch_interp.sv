// Interpolator. A 4-tap cubic Lagrange filter through samples s..s+3 gives the signal at
// s + 1 + mu/32. The taps of the 32 phases are rounded to Q1.7 by a constant function at
// elaboration, so the table is plain logic. Stage 1 multiplies, stage 2 adds and rounds.
module rch_interp (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sr_valid,
    input  logic [3:0]  sr_track,
    input  logic [31:0] sr_window,
    input  logic [4:0]  sr_mu,

    output logic        ip_valid,
    output logic [3:0]  ip_track,
    output logic [9:0]  ip_x
);

    // Documents the stage budget of the engine, nothing inside reads it
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 2;
    /* verilator lint_on UNUSEDPARAM */

    // Tap table, 9-bit signed taps, tap i of phase m at bits (4*m+i)*9
    function automatic int lagrange_tap(input int tap, input int m);
        int numerator;
        int denominator;
        int scaled;
        numerator = 0;
        denominator = 1;
        case (tap)
            0: begin
                numerator = -m * (m - 32) * (m - 64);
                denominator = 6 * 32768;
            end
            1: begin
                numerator = (m + 32) * (m - 32) * (m - 64);
                denominator = 2 * 32768;
            end
            2: begin
                numerator = -(m + 32) * m * (m - 64);
                denominator = 2 * 32768;
            end
            default: begin
                numerator = (m + 32) * m * (m - 32);
                denominator = 6 * 32768;
            end
        endcase

        // Round half away from zero
        scaled = 128 * numerator;
        if (scaled >= 0)
            return (2 * scaled + denominator) / (2 * denominator);
        return -((-2 * scaled + denominator) / (2 * denominator));
    endfunction

    function automatic logic [32*4*9-1:0] tap_table();
        logic [32*4*9-1:0] table_bits;
        table_bits = '0;
        for (int m = 0; m < 32; m++) begin
            for (int i = 0; i < 4; i++) begin
                table_bits[(4*m+i)*9 +: 9] = 9'(lagrange_tap(i, m));
            end
        end
        return table_bits;
    endfunction

    localparam logic [32*4*9-1:0] TAPS = tap_table();

    // Stage 1: tap lookup and products
    logic signed [16:0] product [4];
    logic               stage1_valid;
    logic [3:0]         stage1_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= sr_valid;
    end

    always_ff @(posedge clk) begin
        stage1_track <= sr_track;
        for (int i = 0; i < 4; i++) begin
            product[i] <= $signed(sr_window[8*i +: 8]) * $signed(TAPS[(4*sr_mu+i)*9 +: 9]);
        end
    end

    // Stage 2: sum and round
    // The taps of any phase add up to at most 160/128 in magnitude, so the sum of
    // 8-bit samples stays within 10 bits and needs no saturation.
    logic signed [16:0] sum;

    assign sum = 17'sd64 + product[0] + product[1] + product[2] + product[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ip_valid <= 1'b0;
        else
            ip_valid <= stage1_valid;
    end

    always_ff @(posedge clk) begin
        ip_track <= stage1_track;
        ip_x <= 10'(sum >>> 7);
    end

endmodule
