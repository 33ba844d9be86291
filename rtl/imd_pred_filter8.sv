// Intra 8x8 reference filter
module imd_pred_filter8
  import imd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // raw edge: left samples 7 to 0, corner, above samples 0 to 15
  input  logic                   edge8_valid,
  input  logic                   edge8_ctx,
  input  logic [24:0][7:0]       edge8_samples,
  input  logic [2:0]             edge8_available,

  // filtered edge of each context, in the same order
  output logic [1:0][24:0][7:0]  refs8,
  output logic [1:0][1:0]        refs8_available,
  output logic [1:0][10:0]       refs8_top_sum,
  output logic [1:0][10:0]       refs8_left_sum
);

  localparam int CORNER = 8;
  localparam int TOP = 9;

  logic [7:0]        corner;
  logic              top_available;
  logic              left_available;
  logic              corner_available;
  logic [15:0][7:0]  top;
  logic [7:0][7:0]   left;
  logic [24:0][7:0]  filtered;

  assign corner = edge8_samples[CORNER];
  assign top_available = edge8_available[0];
  assign left_available = edge8_available[1];
  assign corner_available = edge8_available[2];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      top[x] = edge8_samples[TOP+x];
    end
    for (int y = 0; y < 8; y++) begin
      left[y] = edge8_samples[7-y];
    end
  end

  function automatic logic [7:0] three_tap(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return 8'((10'(a) + {1'b0, b, 1'b0} + 10'(c) + 10'd2) >> 2);
  endfunction

  // ------------------------------------------------------------------
  // Filtered samples
  // ------------------------------------------------------------------

  always_comb begin
    filtered[TOP] = three_tap(corner_available ? corner : top[0], top[0], top[1]);
    for (int x = 1; x < 15; x++) begin
      filtered[TOP+x] = three_tap(top[x-1], top[x], top[x+1]);
    end
    filtered[TOP+15] = three_tap(top[14], top[15], top[15]);

    filtered[7] = three_tap(corner_available ? corner : left[0], left[0], left[1]);
    for (int y = 1; y < 7; y++) begin
      filtered[7-y] = three_tap(left[y-1], left[y], left[y+1]);
    end
    filtered[0] = three_tap(left[6], left[7], left[7]);

    if (top_available && left_available) begin
      filtered[CORNER] = three_tap(top[0], corner, left[0]);
    end else if (top_available) begin
      filtered[CORNER] = three_tap(corner, corner, top[0]);
    end else if (left_available) begin
      filtered[CORNER] = three_tap(corner, corner, left[0]);
    end else begin
      filtered[CORNER] = corner;
    end
  end

  // ------------------------------------------------------------------
  // DC sums of the filtered samples 0 to 7 above and left
  // ------------------------------------------------------------------

  // Summing eight filtered samples after the filters does not fit in a cycle, so the sums
  // are formed from the raw samples: the filter sums s = a + 2b + c + 2 add up linearly, and
  // each filtered sample drops the two low bits r of its s. The sum is then
  // (sum of s - sum of r) / 4, with sum of s - sum of r = sum of (a + 2b + c) + sum of (3 - r) - 8.
  function automatic logic [1:0] dropped(input logic [1:0] a, input logic b, input logic [1:0] c);
    return ~(a + c + {b, 1'b0} + 2'd2);
  endfunction

  logic [11:0] top_first;
  logic [11:0] top_middle;
  logic [11:0] top_last;
  logic [4:0]  top_dropped;
  logic [11:0] left_first;
  logic [11:0] left_middle;
  logic [11:0] left_last;
  logic [4:0]  left_dropped;
  logic [7:0]  top_start;
  logic [7:0]  left_start;

  assign top_start = corner_available ? corner : top[0];
  assign left_start = corner_available ? corner : left[0];

  always_comb begin
    top_first = 12'(top_start) + 12'(top[0]) + {3'd0, top[0], 1'b0} + {2'd0, top[1], 2'b00};
    top_middle = {(10'(top[2]) + 10'(top[3]) + 10'(top[4]) + 10'(top[5])), 2'b00};
    top_last = {2'd0, top[6], 2'b00} + 12'(top[7]) + {3'd0, top[7], 1'b0} + 12'(top[8]);
    top_dropped = 5'(dropped(top_start[1:0], top[0][0], top[1][1:0]));
    for (int x = 1; x < 8; x++) begin
      top_dropped = top_dropped + 5'(dropped(top[x-1][1:0], top[x][0], top[x+1][1:0]));
    end
    left_first = 12'(left_start) + 12'(left[0]) + {3'd0, left[0], 1'b0} + {2'd0, left[1], 2'b00};
    left_middle = {(10'(left[2]) + 10'(left[3]) + 10'(left[4]) + 10'(left[5])), 2'b00};
    left_last = {2'd0, left[6], 2'b00} + {2'd0, left[7], 2'b00};
    left_dropped = 5'(dropped(left_start[1:0], left[0][0], left[1][1:0]));
    for (int y = 1; y < 7; y++) begin
      left_dropped = left_dropped + 5'(dropped(left[y-1][1:0], left[y][0], left[y+1][1:0]));
    end
    left_dropped = left_dropped + 5'(dropped(left[6][1:0], left[7][0], left[7][1:0]));
  end

  logic              sums_valid;
  logic              sums_ctx;
  logic [3:0][11:0]  top_parts;
  logic [3:0][11:0]  left_parts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= edge8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (edge8_valid) begin
      refs8[edge8_ctx] <= filtered;
      refs8_available[edge8_ctx] <= {left_available, top_available};
      sums_ctx <= edge8_ctx;
      top_parts <= {top_first, top_middle, top_last, 12'(top_dropped)};
      left_parts <= {left_first, left_middle, left_last, 12'(left_dropped)};
    end
  end

  function automatic logic [10:0] filtered_sum(input logic [3:0][11:0] parts);
    return 11'((13'(parts[3]) + 13'(parts[2]) + 13'(parts[1]) + 13'(parts[0]) - 13'd8) >> 2);
  endfunction

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      refs8_top_sum[sums_ctx] <= filtered_sum(top_parts);
      refs8_left_sum[sums_ctx] <= filtered_sum(left_parts);
    end
  end

endmodule
