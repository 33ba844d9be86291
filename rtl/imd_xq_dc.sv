// DC transform and level store
module imd_xq_dc
  import imd_pkg::*;
#(
  parameter bit CHROMA = 1'b0
) (
  input  logic                                   clk,

  // DC coefficient of each block of a first pass
  input  logic                                   gather_valid,
  input  logic [3:0]                             gather_sub,
  input  logic signed [12:0]                     gather_dc,

  // transformed DC terms, raster order of the block grid, for the quantizer
  output logic [(CHROMA ? 8 : 16)*16-1:0]        terms,

  // quantized DC levels, LANES a beat
  input  logic                                   store_valid,
  input  logic                                   store_beat,
  input  logic [LANES*14-1:0]                    store_levels,
  output logic [(CHROMA ? 8 * 13 : 16 * 14)-1:0] levels
);

  localparam int COUNT = CHROMA ? 8 : 16;

  // luma H F H reaches 16 * 4080, halved before the quantizer; chroma H F H 4 * 4080
  localparam int SUM_WIDTH = CHROMA ? 15 : 17;
  localparam int LEVEL_WIDTH = CHROMA ? 13 : 14;

  // H has a negative entry in row i, column b where this is 1 (2x2: rows 0 and 3 of it)
  function automatic logic hadamard_negative(input logic [1:0] i, input logic [1:0] b);
    case (i)
      2'd1: hadamard_negative = b[1];
      2'd2: hadamard_negative = b[1] ^ b[0];
      2'd3: hadamard_negative = b[0];
      default: hadamard_negative = 1'b0;
    endcase
  endfunction

  // sign of block (row, column) in transform output k
  function automatic logic term_negative(input int k, input logic [1:0] row, input logic [1:0] column);
    if (CHROMA) begin
      term_negative = hadamard_negative({2{1'(k / 2)}}, row) ^ hadamard_negative({2{1'(k)}}, column);
    end else begin
      term_negative = hadamard_negative(2'(k / 4), row) ^ hadamard_negative(2'(k), column);
    end
  endfunction

  // gather position: luma4x4BlkIdx to block row and column, or chroma component and block
  logic [1:0] block_row;
  logic [1:0] block_column;
  logic       first_block;

  always_comb begin
    if (CHROMA) begin
      block_row = {1'b0, gather_sub[1]};
      block_column = {1'b0, gather_sub[0]};
      first_block = gather_sub[1:0] == 2'd0;
    end else begin
      block_row = {gather_sub[3], gather_sub[1]};
      block_column = {gather_sub[2], gather_sub[0]};
      first_block = gather_sub == 4'd0;
    end
  end

  // accumulate the Hadamard transform one block at a time, with the negated
  // term formed once for all sums
  logic signed [SUM_WIDTH-1:0] sum [COUNT];
  logic signed [SUM_WIDTH-1:0] term;
  logic signed [SUM_WIDTH-1:0] negated_term;

  assign term = SUM_WIDTH'(gather_dc);
  assign negated_term = -term;

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNT; k++) begin
      if (gather_valid && (!CHROMA || k / 4 == int'(gather_sub[2]))) begin
        sum[k] <= (first_block ? SUM_WIDTH'(0) : sum[k])
                  + (term_negative(k, block_row, block_column) ? negated_term : term);
      end
    end
  end

  // luma takes (H F H) >> 1
  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      terms[16*k +: 16] = CHROMA ? 16'(sum[k]) : 16'(sum[k] >>> 1);
    end
  end

  // store the levels beat by beat
  logic signed [LEVEL_WIDTH-1:0] store [COUNT];

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNT; k++) begin
      if (store_valid && k / LANES == int'(store_beat)) begin
        store[k] <= LEVEL_WIDTH'($signed(store_levels[14*(k%LANES) +: 14]));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      levels[LEVEL_WIDTH*k +: LEVEL_WIDTH] = store[k];
    end
  end

endmodule
