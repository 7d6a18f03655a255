// Functional models of the kit cells that the RTL instances, as the sign-off bench builds them
`default_nettype wire
`timescale 1ns/1ps

// The PDK's own flop models miss the asynchronous reset at time 0 under Verilator, so the reset
// synchronizers start unknown. Every flop below also wakes on started to apply it. The package
// is left out of the SAIF, which OpenROAD reads only with a single top instance.
/* verilator tracing_off */
package kit_cells;
    bit started = 1'b0;
endpackage
/* verilator tracing_on */

module sky130_fd_sc_hd__dfrtp_1 (input wire CLK, input wire D, input wire RESET_B, output wire Q);
    logic state;
    always @(posedge CLK or negedge RESET_B or posedge kit_cells::started)
        if (!RESET_B) state <= 1'b0;
        else state <= D;
    initial kit_cells::started = 1'b1;
    assign Q = state;
endmodule

module sky130_fd_sc_hd__dfrtn_1 (input wire CLK_N, input wire D, input wire RESET_B, output wire Q);
    logic state;
    always @(negedge CLK_N or negedge RESET_B or posedge kit_cells::started)
        if (!RESET_B) state <= 1'b0;
        else state <= D;
    initial kit_cells::started = 1'b1;
    assign Q = state;
endmodule

module sky130_fd_sc_hd__dfstp_1 (input wire CLK, input wire D, input wire SET_B, output wire Q);
    logic state;
    always @(posedge CLK or negedge SET_B or posedge kit_cells::started)
        if (!SET_B) state <= 1'b1;
        else state <= D;
    initial kit_cells::started = 1'b1;
    assign Q = state;
endmodule

module sky130_fd_sc_hd__nand2_2 (input wire A, input wire B, output wire Y);
    assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__nand2_4 (input wire A, input wire B, output wire Y);
    assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    logic enable;
    always_latch
        if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
