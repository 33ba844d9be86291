// Quantizer lane
module imd_xq_quant
  import imd_pkg::*;
#(
  parameter int COEFFICIENT_WIDTH = 15,
  parameter int LEVEL_WIDTH = 13
) (
  input  logic                                clk,

  // product stage inputs
  input  logic signed [COEFFICIENT_WIDTH-1:0] coefficient,
  input  logic [14:0]                         factor,

  // sum stage inputs, one cycle later
  input  logic [23:0]                         offset,
  input  logic [3:0]                          offset_shift,

  // level, one cycle after the sum stage
  input  logic [3:0]                          level_shift,
  output logic signed [LEVEL_WIDTH-1:0]       level
);

  // |coefficient| * factor + offset stays below 2^29 for every 8-bit input
  localparam int SUM_WIDTH = 30;
  localparam int LOW_WIDTH = COEFFICIENT_WIDTH + 8;
  localparam int HIGH_WIDTH = COEFFICIENT_WIDTH + 7;

  logic signed [LOW_WIDTH-1:0]  product_low;
  logic signed [HIGH_WIDTH-1:0] product_high;
  logic                         negative;
  logic signed [SUM_WIDTH-16:0] sum;

  // split the product in two halves of the factor
  always_ff @(posedge clk) begin
    product_low <= coefficient * $signed({1'b0, factor[7:0]});
    product_high <= coefficient * $signed({1'b0, factor[14:8]});
    negative <= coefficient[COEFFICIENT_WIDTH-1];
  end

  // A negative coefficient takes 2^s - 1 - f, so the arithmetic shift below
  // rounds its magnitude exactly as sign(w) * ((|w| * MF + f) >> s).
  logic [23:0] offset_mask;
  logic [23:0] signed_offset;

  assign offset_mask = 24'((33'h1 << (15 + offset_shift)) - 33'h1);
  assign signed_offset = offset ^ (offset_mask & {24{negative}});

  // keep the bits above the fixed shift of 15
  always_ff @(posedge clk) begin
    sum <= (SUM_WIDTH-15)'((SUM_WIDTH'(product_low) + (SUM_WIDTH'(product_high) <<< 8)
                            + SUM_WIDTH'({1'b0, signed_offset})) >> 15);
  end

  assign level = LEVEL_WIDTH'(sum >>> level_shift);

endmodule
