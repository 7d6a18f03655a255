// Two-flop level synchronizer with a chosen reset value
module rch_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    wire stage1;

    if (RESET_VALUE) begin : g_stages
        sky130_fd_sc_hd__dfstp_1 u_stage1 (
            .CLK   (clk),
            .D     (d),
            .SET_B (rst_n),
            .Q     (stage1)
        );

        sky130_fd_sc_hd__dfstp_1 u_stage2 (
            .CLK   (clk),
            .D     (stage1),
            .SET_B (rst_n),
            .Q     (q)
        );
    end else begin : g_stages
        sky130_fd_sc_hd__dfrtp_1 u_stage1 (
            .CLK     (clk),
            .D       (d),
            .RESET_B (rst_n),
            .Q       (stage1)
        );

        sky130_fd_sc_hd__dfrtp_1 u_stage2 (
            .CLK     (clk),
            .D       (stage1),
            .RESET_B (rst_n),
            .Q       (q)
        );
    end

endmodule
