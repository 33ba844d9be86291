// Prediction lanes of one command port
module imd_pred_lanes
  import imd_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          cmd_valid,
  input  logic                          cmd_ctx,
  input  logic                          cmd_mb,
  input  kind_t                         cmd_kind,
  input  logic [1:0]                    cmd_blk,
  input  logic [3:0]                    cmd_sub,
  input  logic [BEAT_BITS-1:0]          cmd_beat,
  input  logic [3:0]                    cmd_mode,
  input  logic [TAG_BITS-1:0]           cmd_tag,

  // edge of the command from the neighbor manager, one cycle after it
  input  logic [12:0][7:0]              edge_samples,
  input  logic [1:0]                    edge_available,

  // filtered 8x8 edges of each context
  input  logic [1:0][24:0][7:0]         refs8,
  input  logic [1:0][1:0]               refs8_available,
  input  logic [1:0][10:0]              refs8_top_sum,
  input  logic [1:0][10:0]              refs8_left_sum,

  // DC and plane terms of the current macroblock of each context
  input  logic [1:0][12:0]              luma_plane_a,
  input  logic [1:0][10:0]              luma_plane_b,
  input  logic [1:0][10:0]              luma_plane_c,
  input  logic [1:0][7:0]               luma_dc,
  input  logic [1:0][1:0][12:0]         chroma_plane_a,
  input  logic [1:0][1:0][11:0]         chroma_plane_b,
  input  logic [1:0][1:0][11:0]         chroma_plane_c,
  input  logic [1:0][1:0][3:0][7:0]     chroma_dc,

  output logic                          out_valid,
  output logic [LANES*SAMPLE_BITS-1:0]  out_samples,
  output logic [TAG_BITS-1:0]           out_tag,
  output logic                          out_ctx,
  output logic                          out_mb,
  output kind_t                         out_kind,
  output logic [1:0]                    out_blk,
  output logic [3:0]                    out_sub,
  output logic [BEAT_BITS-1:0]          out_beat,
  output logic [3:0]                    out_mode
);

  // Edge positions: left samples 8 (a copy of 7) to 0 at 0 to 8, corner at 9, above
  // samples 0 to 16 (16 a copy of 15) at 10 to 26. A 4x4 edge takes 4 to 18, with its own
  // copies of left 3 and above 7 at 4 and 18. The lanes read a line of 15 positions, from 4
  // for a 4x4 edge and from a multiple of 4 chosen by the command for an 8x8 edge.
  localparam int EDGE_SIZE = 27;
  localparam int LINE_SIZE = 15;
  localparam int CORNER = 9;

  localparam logic [1:0] TAP_COPY = 2'd0;
  localparam logic [1:0] TAP_PAIR = 2'd1;
  localparam logic [1:0] TAP_THREE = 2'd2;

  localparam logic [1:0] CLASS_DIRECTION = 2'd0;
  localparam logic [1:0] CLASS_DC = 2'd1;
  localparam logic [1:0] CLASS_PLANE = 2'd2;

  typedef struct packed {
    logic                 ctx;
    logic                 mb;
    kind_t                kind;
    logic [1:0]           blk;
    logic [3:0]           sub;
    logic [BEAT_BITS-1:0] beat;
    logic [3:0]           mode;
    logic [TAG_BITS-1:0]  tag;
  } command_t;

  // multiplier k = first + second, each term a signed power of two or zero
  typedef struct packed {
    logic       first_used;
    logic       first_negative;
    logic [1:0] first_shift;
    logic       second_used;
    logic       second_negative;
    logic [1:0] second_shift;
  } factor_t;

  // ------------------------------------------------------------------
  // Stage 1: command decode
  // ------------------------------------------------------------------

  // Tap window of a directional prediction: centre on the edge and kind of filter. The end
  // cases of diagonal down left and horizontal up fall on the copied edge samples.
  function automatic logic [6:0] lane_tap(input logic size8, input logic [3:0] mode, input int x, input int y);
    int size;
    int z;
    int k;
    logic [4:0] centre;
    logic [1:0] tap;
    size = size8 ? 8 : 4;
    tap = TAP_THREE;
    centre = 5'(CORNER);
    case (mode)
      4'd0: begin
        tap = TAP_COPY;
        centre = 5'(10 + x);
      end
      4'd1: begin
        tap = TAP_COPY;
        centre = 5'(8 - y);
      end
      4'd3: centre = 5'(11 + x + y);
      4'd4: centre = 5'(9 + x - y);
      4'd5: begin
        z = 2 * x - y;
        k = x - y / 2;
        if (z >= 0) begin
          tap = (z % 2 == 0) ? TAP_PAIR : TAP_THREE;
          centre = 5'(9 + k);
        end else if (z < -1) begin
          centre = 5'(10 - y + 2 * x);
        end
      end
      4'd6: begin
        z = 2 * y - x;
        k = y - x / 2;
        if (z >= 0 && z % 2 == 0) begin
          tap = TAP_PAIR;
          centre = 5'(8 - k);
        end else if (z >= 0) begin
          centre = 5'(9 - k);
        end else if (z < -1) begin
          centre = 5'(8 + x - 2 * y);
        end
      end
      4'd7: begin
        k = x + y / 2;
        tap = (y % 2 == 0) ? TAP_PAIR : TAP_THREE;
        centre = 5'((y % 2 == 0) ? 10 + k : 11 + k);
      end
      default: begin
        z = x + 2 * y;
        k = y + x / 2;
        if (z > 2 * size - 3) begin
          tap = TAP_COPY;
          centre = 5'(9 - size);
        end else begin
          tap = (z % 2 == 0) ? TAP_PAIR : TAP_THREE;
          centre = 5'(7 - k);
        end
      end
    endcase
    return {tap, centre};
  endfunction

  function automatic factor_t factor_of(input int k);
    case (k)
      -7: return '{1'b1, 1'b1, 2'd3, 1'b1, 1'b0, 2'd0};
      -6: return '{1'b1, 1'b1, 2'd3, 1'b1, 1'b0, 2'd1};
      -5: return '{1'b1, 1'b1, 2'd2, 1'b1, 1'b1, 2'd0};
      -4: return '{1'b1, 1'b1, 2'd2, 1'b0, 1'b0, 2'd0};
      -3: return '{1'b1, 1'b1, 2'd2, 1'b1, 1'b0, 2'd0};
      -2: return '{1'b1, 1'b1, 2'd1, 1'b0, 1'b0, 2'd0};
      -1: return '{1'b1, 1'b1, 2'd0, 1'b0, 1'b0, 2'd0};
      1: return '{1'b1, 1'b0, 2'd0, 1'b0, 1'b0, 2'd0};
      2: return '{1'b1, 1'b0, 2'd1, 1'b0, 1'b0, 2'd0};
      3: return '{1'b1, 1'b0, 2'd2, 1'b1, 1'b1, 2'd0};
      4: return '{1'b1, 1'b0, 2'd2, 1'b0, 1'b0, 2'd0};
      5: return '{1'b1, 1'b0, 2'd2, 1'b1, 1'b0, 2'd0};
      6: return '{1'b1, 1'b0, 2'd3, 1'b1, 1'b1, 2'd1};
      7: return '{1'b1, 1'b0, 2'd3, 1'b1, 1'b1, 2'd0};
      8: return '{1'b1, 1'b0, 2'd3, 1'b0, 1'b0, 2'd0};
      default: return '0;
    endcase
  endfunction

  logic                      valid1;
  command_t                  command1;
  logic [1:0]                class1;
  logic [LANES-1:0][1:0]     tap1;
  logic [LANES-1:0][3:0]     start1;
  logic [1:0]                quarter1;
  logic [12:0]               plane_a1;
  logic [11:0]               plane_b1;
  logic [11:0]               plane_c1;
  logic [7:0]                dc1;
  factor_t [3:0]             factor_x1;
  factor_t [BEAT_ROWS-1:0]   factor_y1;

  logic                      size8;
  logic [3:0]                square_mode;
  logic [1:0]                command_class;
  logic [1:0]                quarter;
  logic [LANES-1:0][6:0]     lane;
  int                        lowest;
  int                        origin_x;
  int                        origin_y;
  int                        plane_x;
  int                        plane_y;
  int                        plane_centre;

  assign size8 = cmd_kind == KIND_8X8;

  // Intra 16x16 and chroma vertical and horizontal are the 4x4 modes 0 and 1
  always_comb begin
    square_mode = cmd_mode;
    command_class = CLASS_DIRECTION;
    case (cmd_kind)
      KIND_16X16: begin
        if (cmd_mode[1]) begin
          command_class = cmd_mode[0] ? CLASS_PLANE : CLASS_DC;
        end
      end
      KIND_CHROMA: begin
        square_mode = {3'd0, cmd_mode[0]};
        if (cmd_mode[0] == cmd_mode[1]) begin
          command_class = cmd_mode[0] ? CLASS_PLANE : CLASS_DC;
        end
      end
      default: begin
        if (cmd_mode == 4'd2) begin
          command_class = CLASS_DC;
        end
      end
    endcase
  end

  always_comb begin
    origin_x = size8 ? 4 * int'(cmd_sub[0]) : 0;
    origin_y = (size8 ? 4 * int'(cmd_sub[1]) : 0) + BEAT_ROWS * int'(cmd_beat);
    if (cmd_kind == KIND_CHROMA) begin
      plane_x = 4 * int'(cmd_sub[0]);
      plane_y = 4 * int'(cmd_sub[1]);
      plane_centre = 3;
    end else begin
      plane_x = 4 * int'({cmd_sub[2], cmd_sub[0]});
      plane_y = 4 * int'({cmd_sub[3], cmd_sub[1]});
      plane_centre = 7;
    end
  end

  // Each lane reads three positions from its start: a tap of three, a pair from the second,
  // or a copy of the second. An 8x8 line starts at the first position that any lane reads,
  // rounded down to a multiple of 4.
  always_comb begin
    lowest = EDGE_SIZE;
    for (int l = 0; l < LANES; l++) begin
      lane[l] = lane_tap(size8, square_mode, origin_x + l % 4, origin_y + l / 4);
      if (int'(lane[l][4:0]) - 1 < lowest) begin
        lowest = int'(lane[l][4:0]) - 1;
      end
    end
    quarter = (lowest >= 12) ? 2'd3 : 2'(lowest / 4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command1 <= {cmd_ctx, cmd_mb, cmd_kind, cmd_blk, cmd_sub, cmd_beat, cmd_mode, cmd_tag};
    class1 <= command_class;
    quarter1 <= quarter;
    for (int l = 0; l < LANES; l++) begin
      tap1[l] <= lane[l][6:5];
      start1[l] <= 4'(lane[l][4:0] - 5'd1 - (size8 ? {1'b0, quarter, 2'b00} : 5'd4));
    end
    if (cmd_kind == KIND_CHROMA) begin
      plane_a1 <= chroma_plane_a[cmd_ctx][cmd_sub[2]];
      plane_b1 <= chroma_plane_b[cmd_ctx][cmd_sub[2]];
      plane_c1 <= chroma_plane_c[cmd_ctx][cmd_sub[2]];
      dc1 <= chroma_dc[cmd_ctx][cmd_sub[2]][cmd_sub[1:0]];
    end else begin
      plane_a1 <= luma_plane_a[cmd_ctx];
      plane_b1 <= 12'(signed'(luma_plane_b[cmd_ctx]));
      plane_c1 <= 12'(signed'(luma_plane_c[cmd_ctx]));
      dc1 <= luma_dc[cmd_ctx];
    end
    for (int i = 0; i < 4; i++) begin
      factor_x1[i] <= factor_of(plane_x + i - plane_centre);
    end
    for (int j = 0; j < BEAT_ROWS; j++) begin
      factor_y1[j] <= factor_of(plane_y + BEAT_ROWS * int'(cmd_beat) + j - plane_centre);
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: tap operands, DC sums and plane rows and columns
  // ------------------------------------------------------------------

  logic                        valid2;
  command_t                    command2;
  logic [1:0]                  class2;
  logic [LANES-1:0][2:0][7:0]  operands2;
  logic [10:0]                 top_sum2;
  logic [10:0]                 left_sum2;
  logic [1:0]                  available2;
  logic [7:0]                  dc2;
  logic [3:0][15:0]            plane_column2;
  logic [BEAT_ROWS-1:0][15:0]  plane_row2;

  logic [EDGE_SIZE-1:0][7:0]   edge8_line;
  logic [LINE_SIZE+2:0][7:0]   line;

  // 8x8 edges come filtered from the context's registers, 4x4 edges raw from the command's
  always_comb begin
    for (int e = 0; e < EDGE_SIZE; e++) begin
      edge8_line[e] = refs8[command1.ctx][(e == 0) ? 0 : (e == EDGE_SIZE - 1) ? 24 : e - 1];
    end
    for (int i = 0; i < LINE_SIZE; i++) begin
      if (command1.kind == KIND_8X8) begin
        line[i] = edge8_line[4*quarter1 + i];
      end else begin
        line[i] = edge_samples[(i == 0) ? 0 : (i == LINE_SIZE - 1) ? 12 : i - 1];
      end
    end
    // starts above 12 come only with DC, plane or unused modes
    for (int i = LINE_SIZE; i < LINE_SIZE + 3; i++) begin
      line[i] = line[LINE_SIZE-1];
    end
  end

  // value times k, plus an addend; negative terms are inverted and their ones added together
  function automatic logic [15:0] plane_term(input logic [15:0] addend, input logic [11:0] value,
                                             input factor_t factor);
    logic [15:0] first;
    logic [15:0] second;
    logic [1:0]  ones;
    first = 16'(signed'(value)) << factor.first_shift;
    second = 16'(signed'(value)) << factor.second_shift;
    first = factor.first_used ? (factor.first_negative ? ~first : first) : '0;
    second = factor.second_used ? (factor.second_negative ? ~second : second) : '0;
    ones = 2'(factor.first_used && factor.first_negative) + 2'(factor.second_used && factor.second_negative);
    return addend + first + second + 16'(ones);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    command2 <= command1;
    class2 <= class1;
    for (int l = 0; l < LANES; l++) begin
      case (tap1[l])
        TAP_THREE: operands2[l] <= {line[start1[l] + 2], line[start1[l] + 1], line[start1[l]]};
        TAP_PAIR: operands2[l] <= {line[start1[l] + 1], line[start1[l] + 2], line[start1[l] + 1]};
        default: operands2[l] <= {3{line[start1[l] + 1]}};
      endcase
    end
    top_sum2 <= {(10'(edge_samples[5]) + 10'(edge_samples[6]) + 10'(edge_samples[7]) + 10'(edge_samples[8])), 1'b0};
    left_sum2 <= {(10'(edge_samples[0]) + 10'(edge_samples[1]) + 10'(edge_samples[2]) + 10'(edge_samples[3])), 1'b0};
    available2 <= edge_available;
    dc2 <= dc1;
    for (int i = 0; i < 4; i++) begin
      plane_column2[i] <= plane_term({3'd0, plane_a1}, plane_b1, factor_x1[i]);
    end
    for (int j = 0; j < BEAT_ROWS; j++) begin
      plane_row2[j] <= plane_term('0, plane_c1, factor_y1[j]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: filters, DC and plane samples
  // ------------------------------------------------------------------

  logic [10:0] dc_top;
  logic [10:0] dc_left;
  logic [1:0]  dc_available;
  logic [11:0] dc_sum;
  logic [7:0]  dc_value;

  // 4x4 sums arrive doubled, so that one rounding serves both block sizes
  always_comb begin
    if (command2.kind == KIND_8X8) begin
      dc_top = refs8_top_sum[command2.ctx];
      dc_left = refs8_left_sum[command2.ctx];
      dc_available = refs8_available[command2.ctx];
    end else begin
      dc_top = top_sum2;
      dc_left = left_sum2;
      dc_available = available2;
    end
    dc_sum = (dc_available[0] ? 12'(dc_top) : 12'd0) + (dc_available[1] ? 12'(dc_left) : 12'd0)
             + ((dc_available == 2'b11) ? 12'd8 : 12'd4);
    if (command2.kind == KIND_16X16 || command2.kind == KIND_CHROMA) begin
      dc_value = dc2;
    end else if (dc_available == 2'b11) begin
      dc_value = 8'(dc_sum >> 4);
    end else if (dc_available != 2'b00) begin
      dc_value = 8'(dc_sum >> 3);
    end else begin
      dc_value = 8'd128;
    end
  end

  function automatic logic [7:0] three_tap(input logic [2:0][7:0] operands);
    return 8'((10'(operands[0]) + {1'b0, operands[1], 1'b0} + 10'(operands[2]) + 10'd2) >> 2);
  endfunction

  // clip of (sum >> 5), given the sum's bits 15 to 5
  function automatic logic [7:0] plane_sample(input logic [10:0] value);
    if (value[10]) begin
      return 8'd0;
    end
    if (value[9:8] != 2'd0) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  logic [LANES-1:0][15:0] plane_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      plane_sum[l] = plane_column2[l%4] + plane_row2[l/4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    {out_ctx, out_mb, out_kind, out_blk, out_sub, out_beat, out_mode, out_tag} <= command2;
    for (int l = 0; l < LANES; l++) begin
      case (class2)
        CLASS_DC: out_samples[SAMPLE_BITS*l +: SAMPLE_BITS] <= dc_value;
        CLASS_PLANE: out_samples[SAMPLE_BITS*l +: SAMPLE_BITS] <= plane_sample(plane_sum[l][15:5]);
        default: out_samples[SAMPLE_BITS*l +: SAMPLE_BITS] <= three_tap(operands2[l]);
      endcase
    end
  end

endmodule
