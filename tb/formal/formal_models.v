// Formal models of the kit cells and SRAM ports

// Clock gate passed through, so every flop of a proof steps at every clock. In the levels
// drain the gated data flops load at every arrival and shift at every departure, as they do in
// silicon whenever their enable is high. The source read and preparation checks show that the
// enable is high while their units have work (imd_engine testbench, section Mutant survivors).
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  assign GCLK = CLK;
endmodule

// SRAM ports without the array. Each read returns zeros in the cycle after its rising edge.
// In every other cycle dout reads all ones, for the unknown word that the kit model drives
// from 1 ns after each rising edge until a read completes.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  reg csb0_reg;
  reg web0_reg;
  reg csb1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
  end

  assign dout0 = (!csb0_reg && web0_reg) ? 32'd0 : 32'hffff_ffff;
  assign dout1 = !csb1_reg ? 32'd0 : 32'hffff_ffff;
endmodule

// Source SRAM ports, the same model for 256 words
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  reg csb0_reg;
  reg web0_reg;
  reg csb1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
  end

  assign dout0 = (!csb0_reg && web0_reg) ? 32'd0 : 32'hffff_ffff;
  assign dout1 = !csb1_reg ? 32'd0 : 32'hffff_ffff;
endmodule
