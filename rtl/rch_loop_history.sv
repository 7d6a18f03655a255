// Loop history: one 256x32 macro, port 0 writes phase and frequency, port 1 reads them back
module rch_loop_history (
    input  logic        clk_write,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        clk_read,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    // Port 0 is only ever written, so its read data output is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk_write),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk_read),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
