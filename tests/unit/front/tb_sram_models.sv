// Unit test of the behavioural SRAM models
`timescale 1ns/1ps

module tb_sram_models;

    logic        clk = 1'b0;
    logic        csb0 = 1'b1;
    logic        web0 = 1'b1;
    logic [3:0]  wmask0 = 4'h0;
    logic [8:0]  addr0 = '0;
    logic [31:0] din0 = '0;
    logic [31:0] dout0;
    logic        csb1 = 1'b1;
    logic [8:0]  addr1 = '0;
    logic [31:0] dout1;

    logic        byte_csb0 = 1'b1;
    logic        byte_web0 = 1'b1;
    logic [9:0]  byte_addr0 = '0;
    logic [7:0]  byte_din0 = '0;
    logic [7:0]  byte_dout0;
    logic        byte_csb1 = 1'b1;
    logic [9:0]  byte_addr1 = '0;
    logic [7:0]  byte_dout1;

    int errors = 0;

    always #6 clk = ~clk;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_word (
        .clk0(clk), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
        .clk1(clk), .csb1(csb1), .addr1(addr1), .dout1(dout1)
    );

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_byte (
        .clk0(clk), .csb0(byte_csb0), .web0(byte_web0), .wmask0(1'b1), .addr0(byte_addr0), .din0(byte_din0),
        .dout0(byte_dout0), .clk1(clk), .csb1(byte_csb1), .addr1(byte_addr1), .dout1(byte_dout1)
    );

    task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            $display("FAIL %s: got %h, want %h", what, got, want);
            errors++;
        end
    endtask

    // Inputs change 2 ns after the rising edge, results are sampled just before the next one
    task automatic next_cycle;
        @(posedge clk);
        #2;
    endtask

    initial begin
        next_cycle();

        // full write, then partial write and read on the other port in one cycle
        csb0 = 1'b0; web0 = 1'b0; wmask0 = 4'hf; addr0 = 9'd5; din0 = 32'h1122_3344;
        byte_csb0 = 1'b0; byte_web0 = 1'b0; byte_addr0 = 10'd700; byte_din0 = 8'h5a;
        next_cycle();
        wmask0 = 4'h6; din0 = 32'haabb_ccdd;
        csb1 = 1'b0; addr1 = 9'd5;
        byte_din0 = 8'h77; byte_csb1 = 1'b0; byte_addr1 = 10'd700;
        next_cycle();
        csb0 = 1'b1; byte_csb0 = 1'b1;
        #5 check32("read meeting a write returns the old word", dout1, 32'h1122_3344);
        check32("byte read meeting a write returns the old byte", {24'h0, byte_dout1}, 32'h5a);
        next_cycle();
        #5 check32("masked write", dout1, 32'h11bb_cc44);
        check32("byte write", {24'h0, byte_dout1}, 32'h77);

        // dout1 holds while port 1 is deselected
        csb1 = 1'b1; addr1 = 9'd0;
        next_cycle();
        next_cycle();
        #5 check32("dout1 holds when deselected", dout1, 32'h11bb_cc44);

        // port 0 read, data after the falling edge only
        csb0 = 1'b0; web0 = 1'b1; addr0 = 9'd5;
        next_cycle();
        csb0 = 1'b1;
        check32("dout0 before the falling edge", dout0 === 32'h11bb_cc44 ? 32'h1 : 32'h0, 32'h0);
        #6 check32("port 0 read", dout0, 32'h11bb_cc44);

        if (errors == 0)
            $display("PASS tb_sram_models");
        else
            $fatal(1, "tb_sram_models: %0d errors", errors);
        $finish;
    end

endmodule
