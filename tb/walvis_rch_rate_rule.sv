// Controller's rate-switch rule, checked at the ports of walvis_rch
`timescale 1ns/1ps

module walvis_rch_rate_rule (
    input wire clk_hi,
    input wire clk_lo,
    input wire rst_n,
    input wire rate_legacy,
    input wire afe_valid,
    input wire fmt_ready
);

    // Both ports must be quiet for the last two edges of the old clock and for the
    // first eight clk_lo edges after the change. Changes while rst_n is low are free,
    // because clk_rc is stopped then.
    logic [1:0] quiet_hi = 2'b00;
    logic [1:0] quiet_lo = 2'b00;
    logic       armed = 1'b0;
    logic       previous_rate = 1'b0;
    logic       guard = 1'b0;
    int         guard_edges = 0;
    int         switches = 0;
    int         violations = 0;

    always @(posedge clk_hi) begin
        quiet_hi <= {quiet_hi[0], ~(afe_valid | fmt_ready)};
    end

    always @(posedge clk_lo) begin
        quiet_lo <= {quiet_lo[0], ~(afe_valid | fmt_ready)};
    end

    always @(posedge rst_n) begin
        armed <= 1'b1;
    end

    always @(rate_legacy) begin
        if (armed && rst_n && rate_legacy !== previous_rate) begin
            switches++;
            if (previous_rate ? quiet_lo !== 2'b11 : quiet_hi !== 2'b11) begin
                violations++;
                assert (0) else $error("rate_legacy changed to %0b without 2 quiet cycles of the old clock", rate_legacy);
            end
            guard = 1'b1;
            guard_edges = 0;
        end
        previous_rate = rate_legacy;
    end

    always @(posedge clk_lo) begin
        if (guard && rst_n) begin
            if (afe_valid || fmt_ready) begin
                violations++;
                assert (0) else $error("afe_valid or fmt_ready high %0d clk_lo cycles after a rate switch", guard_edges);
            end
            guard_edges++;
            if (guard_edges == 8) begin
                guard = 1'b0;
            end
        end
    end

endmodule
