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
  localparam int PART_WIDTH = COEFFICIENT_WIDTH + 5;

  logic signed [PART_WIDTH-1:0] product_part [3];
  logic                         negative;
  logic signed [SUM_WIDTH-16:0] sum;

  // split the product in three 5-bit parts of the factor
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      product_part[j] <= coefficient * $signed({1'b0, factor[5*j +: 5]});
    end
    negative <= coefficient[COEFFICIENT_WIDTH-1];
  end

  // A negative coefficient takes 2^s - 1 - f, so the arithmetic shift below
  // rounds its magnitude exactly as sign(w) * ((|w| * MF + f) >> s).
  logic [23:0] offset_mask;
  logic [23:0] signed_offset;

  assign offset_mask = 24'((33'h1 << (15 + offset_shift)) - 33'h1);
  assign signed_offset = offset ^ (offset_mask & {24{negative}});

  // Reduce the four terms in carry-save form first, so that synthesis sees a
  // single two-operand adder, which it builds as a prefix adder.
  logic [SUM_WIDTH-1:0] term [4];
  logic [SUM_WIDTH-1:0] save_sum;
  logic [SUM_WIDTH-1:0] save_carry;
  logic [SUM_WIDTH-1:0] final_sum;
  logic [SUM_WIDTH-1:0] final_carry;

  always_comb begin
    term[0] = SUM_WIDTH'(product_part[0]);
    term[1] = SUM_WIDTH'(product_part[1]) << 5;
    term[2] = SUM_WIDTH'(product_part[2]) << 10;
    term[3] = SUM_WIDTH'({1'b0, signed_offset});
    save_sum = term[0] ^ term[1] ^ term[2];
    save_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    final_sum = save_sum ^ save_carry ^ term[3];
    final_carry = ((save_sum & save_carry) | (save_sum & term[3]) | (save_carry & term[3])) << 1;
  end

  // keep the bits above the fixed shift of 15
  always_ff @(posedge clk) begin
    sum <= (SUM_WIDTH-15)'((final_sum + final_carry) >> 15);
  end

  assign level = LEVEL_WIDTH'(sum >>> level_shift);

endmodule
