// Project behavioural model of the PDK macro sky130_sram_1kbyte_1rw1r_8x1024_8 for simulation
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  wire       clk0,
    input  wire       csb0,
    input  wire       web0,
    input  wire [0:0] wmask0,
    input  wire [9:0] addr0,
    input  wire [7:0] din0,
    output reg  [7:0] dout0,
    input  wire       clk1,
    input  wire       csb1,
    input  wire [9:0] addr1,
    output reg  [7:0] dout1
);

    reg [7:0] mem [0:1023];

    reg       csb0_reg;
    reg       web0_reg;
    reg       wmask0_reg;
    reg [9:0] addr0_reg;
    reg [7:0] din0_reg;

    reg       csb1_reg;
    reg [9:0] addr1_reg;

    // Input registers
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0[0];
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    // Port 0 write and read
    // Every array update and dout load is nonblocking, so a read on one port and a write
    // on the other at the same falling edge returns the old word.
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg && wmask0_reg)
            mem[addr0_reg] <= din0_reg;
        if (!csb0_reg && web0_reg)
            dout0 <= mem[addr0_reg];
    end

    // Port 1 read
    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= mem[addr1_reg];
    end

endmodule
