// Reset synchronizer: asynchronous assertion, release on the second clock edge
module rch_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire stage1;
    wire stage2;

    sky130_fd_sc_hd__dfrtp_1 u_stage1 (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (rst_in_n),
        .Q       (stage1)
    );

    sky130_fd_sc_hd__dfrtp_1 u_stage2 (
        .CLK     (clk),
        .D       (stage1),
        .RESET_B (rst_in_n),
        .Q       (stage2)
    );

    // Scan must control every asynchronous reset, so test mode passes the pin straight through.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
