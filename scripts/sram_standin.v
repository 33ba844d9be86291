// SRAM stand-ins for four-state simulation

`timescale 1ns/1ps

// Port timing follows the kit model: inputs are registered at the rising edge, the array is
// written and read at the falling edge, read data appears 3 ns later, and dout goes unknown
// 1 ns after every rising edge. A byte that was never written reads as X, and an unknown
// select, write enable, mask or address makes the word, or the whole array, unknown.
module imd_sram_standin #(
  parameter ADDR_WIDTH = 8
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg [31:0]           memory [0:DEPTH-1];
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [3:0]            wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [31:0]           din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  integer              word;
  integer              lane;

  initial begin
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // Register the inputs
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #1 dout0 = 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #1 dout1 = 32'bx;
  end

  // Write port 0, spoiling what an unknown control could have written
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane] !== 1'b0) begin
          if (^addr0_reg === 1'bx) begin
            for (word = 0; word < DEPTH; word = word + 1) memory[word][lane*8 +: 8] = 8'bx;
          end else if (csb0_reg === 1'b0 && web0_reg === 1'b0 && wmask0_reg[lane] === 1'b1) begin
            memory[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
          end else begin
            memory[addr0_reg][lane*8 +: 8] = 8'bx;
          end
        end
      end
    end
  end

  // Read both ports
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b0) begin
      if (csb0_reg === 1'b0 && web0_reg === 1'b1 && ^addr0_reg !== 1'bx) dout0 <= #3 memory[addr0_reg];
      else dout0 <= #3 32'bx;
    end
  end

  always @(negedge clk1) begin
    if (csb1_reg !== 1'b1) begin
      if (csb1_reg === 1'b0 && ^addr1_reg !== 1'bx) dout1 <= #3 memory[addr1_reg];
      else dout1 <= #3 32'bx;
    end
  end

endmodule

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
  imd_sram_standin #(.ADDR_WIDTH(8)) u_standin (.*);
endmodule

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
  imd_sram_standin #(.ADDR_WIDTH(9)) u_standin (.*);
endmodule
