// Engine clock gate on the kit's scan-enabled latch gate
module rch_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sky130_fd_sc_hd__sdlclkp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
