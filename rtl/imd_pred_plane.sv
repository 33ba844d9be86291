// Intra 16x16 and chroma DC and plane terms
module imd_pred_plane
  import imd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // eight steps of macroblock edge samples from the neighbor manager
  input  logic                       prep_edge_valid,
  input  logic [2:0]                 prep_edge_step,
  input  logic                       prep_edge_ctx,
  input  logic [7:0][7:0]            prep_edge_samples,
  input  logic [7:0]                 prep_edge_corner,
  input  logic [2:0]                 prep_edge_available,
  output logic                       prep_done,

  // terms of the current macroblock of each context; plane a includes the rounding 16
  output logic [1:0][12:0]           luma_plane_a,
  output logic [1:0][10:0]           luma_plane_b,
  output logic [1:0][10:0]           luma_plane_c,
  output logic [1:0][7:0]            luma_dc,
  output logic [1:0][1:0][12:0]      chroma_plane_a,
  output logic [1:0][1:0][11:0]      chroma_plane_b,
  output logic [1:0][1:0][11:0]      chroma_plane_c,
  output logic [1:0][1:0][3:0][7:0]  chroma_dc
);

  localparam int AVAILABLE_TOP = 0;
  localparam int AVAILABLE_LEFT = 1;

  // ------------------------------------------------------------------
  // Step sums
  // ------------------------------------------------------------------

  // For four samples p0..p3 of a step: their sum and p1 + 2 p2 + 3 p3
  function automatic logic [9:0] group_sum(input logic [3:0][7:0] samples);
    return 10'(samples[0]) + 10'(samples[1]) + 10'(samples[2]) + 10'(samples[3]);
  endfunction

  function automatic logic [10:0] group_moment(input logic [3:1][7:0] samples);
    return 11'(samples[1]) + {2'd0, samples[2], 1'b0} + {2'd0, samples[3], 1'b0} + 11'(samples[3]);
  endfunction

  logic                     sums_valid;
  logic [2:0]               sums_step;
  logic                     sums_ctx;
  logic [2:0]               sums_available;
  logic [7:0]               sums_corner;
  logic [1:0][9:0]          sums;
  logic [1:0][10:0]         moments;
  logic [1:0][7:0]          sums_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= prep_edge_valid;
    end
  end

  // groups: above, left
  always_ff @(posedge clk) begin
    if (prep_edge_valid) begin
      sums_step <= prep_edge_step;
      sums_ctx <= prep_edge_ctx;
      sums_available <= prep_edge_available;
      sums_corner <= prep_edge_corner;
      for (int g = 0; g < 2; g++) begin
        sums[g] <= group_sum(prep_edge_samples[4*g +: 4]);
        moments[g] <= group_moment(prep_edge_samples[4*g + 1 +: 3]);
        sums_last[g] <= prep_edge_samples[4*g + 3];
      end
    end
  end

  // ------------------------------------------------------------------
  // Accumulation over the steps of a component
  // ------------------------------------------------------------------

  // Luma H = sum over x = -1..15 of (x - 7) p[x, -1], gathered as (4s - 7) times the step sum
  // plus its moment, with the corner at weight -8. Chroma uses (4h - 3) over its two steps,
  // with the corner at -4. V likewise on the left samples.
  logic                     first_step;
  logic                     luma_step;
  logic                     component_end;
  logic [1:0][14:0]         slope_base;
  logic [1:0][14:0]         slope_term;
  logic [1:0][11:0]         total;
  logic [1:0][14:0]         slope;
  logic [1:0][7:0]          last;
  logic [1:0][9:0]          first_half;
  logic                     finish;
  logic [1:0]               finish_part;
  logic                     finish_ctx;
  logic [2:0]               finish_available;
  logic [1:0][9:0]          second_half;

  assign luma_step = !sums_step[2];
  assign first_step = luma_step ? sums_step[1:0] == 2'd0 : !sums_step[0];
  assign component_end = luma_step ? sums_step[1:0] == 2'd3 : sums_step[0];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      if (!first_step) begin
        slope_base[g] = slope[g];
      end else if (luma_step) begin
        slope_base[g] = -{4'd0, sums_corner, 3'd0};
      end else begin
        slope_base[g] = -{5'd0, sums_corner, 2'd0};
      end
      case (sums_step)
        3'd0: slope_term[g] = -{2'd0, sums[g], 3'd0};
        3'd1, 3'd4, 3'd6: slope_term[g] = -{3'd0, sums[g], 2'd0};
        3'd3: slope_term[g] = {3'd0, sums[g], 2'd0};
        default: slope_term[g] = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= sums_valid && component_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      for (int g = 0; g < 2; g++) begin
        total[g] <= (first_step ? 12'd0 : total[g]) + 12'(sums[g]);
        slope[g] <= slope_base[g] + slope_term[g] + 15'(sums[g]) + 15'(moments[g]);
        if (first_step) begin
          first_half[g] <= sums[g];
        end
        last[g] <= sums_last[g];
        second_half[g] <= sums[g];
      end
      if (component_end) begin
        finish_part <= luma_step ? 2'd0 : {1'b1, sums_step[1]};
        finish_ctx <= sums_ctx;
        finish_available <= sums_available;
      end
    end
  end

  // ------------------------------------------------------------------
  // Terms, one component a cycle
  // ------------------------------------------------------------------

  logic        top;
  logic        left;
  logic        chroma;
  logic        component;

  assign top = finish_available[AVAILABLE_TOP];
  assign left = finish_available[AVAILABLE_LEFT];
  assign chroma = finish_part[1];
  assign component = finish_part[0];

  // b = (5 H + 32) >> 6 for luma, (34 H + 32) >> 6 for chroma
  function automatic logic [11:0] gradient(input logic [14:0] value, input logic is_chroma);
    logic signed [19:0] scaled;
    if (is_chroma) begin
      scaled = (20'(signed'(value)) <<< 5) + (20'(signed'(value)) <<< 1) + 20'sd32;
    end else begin
      scaled = (20'(signed'(value)) <<< 2) + 20'(signed'(value)) + 20'sd32;
    end
    return 12'(scaled >>> 6);
  endfunction

  logic [11:0] gradient_b;
  logic [11:0] gradient_c;
  logic [12:0] plane_a;
  logic [12:0] luma_both;
  logic [11:0] luma_above;
  logic [11:0] luma_left;
  logic [1:0][1:0][10:0] chroma_both;
  logic [1:0][9:0] chroma_above;
  logic [1:0][9:0] chroma_left;
  logic [1:0][9:0] above_halves;
  logic [1:0][9:0] left_halves;

  assign gradient_b = gradient(slope[0], chroma);
  assign gradient_c = gradient(slope[1], chroma);
  assign plane_a = {(9'(last[0]) + 9'(last[1])), 4'd0} + 13'd16;
  assign luma_both = 13'(total[0]) + 13'(total[1]) + 13'd16;
  assign luma_above = total[0] + 12'd8;
  assign luma_left = total[1] + 12'd8;
  assign above_halves = {second_half[0], first_half[0]};
  assign left_halves = {second_half[1], first_half[1]};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      chroma_above[h] = above_halves[h] + 10'd2;
      chroma_left[h] = left_halves[h] + 10'd2;
      for (int v = 0; v < 2; v++) begin
        chroma_both[v][h] = 11'(above_halves[h]) + 11'(left_halves[v]) + 11'd4;
      end
    end
  end

  // chroma DC of 4x4 block (x, y): its own above and left sums, in the standard's order
  function automatic logic [7:0] chroma_dc_of(input logic x, input logic y, input logic [10:0] both,
                                              input logic [9:0] above_only, input logic [9:0] left_only,
                                              input logic top_ok, input logic left_ok);
    if (x == y && top_ok && left_ok) begin
      return 8'(both >> 3);
    end
    if (x && !y && top_ok) begin
      return 8'(above_only >> 2);
    end
    if (left_ok) begin
      return 8'(left_only >> 2);
    end
    if (top_ok) begin
      return 8'(above_only >> 2);
    end
    return 8'd128;
  endfunction

  always_ff @(posedge clk) begin
    if (finish && !chroma) begin
      luma_plane_a[finish_ctx] <= plane_a;
      luma_plane_b[finish_ctx] <= 11'(gradient_b);
      luma_plane_c[finish_ctx] <= 11'(gradient_c);
      if (top && left) begin
        luma_dc[finish_ctx] <= 8'(luma_both >> 5);
      end else if (left) begin
        luma_dc[finish_ctx] <= 8'(luma_left >> 4);
      end else if (top) begin
        luma_dc[finish_ctx] <= 8'(luma_above >> 4);
      end else begin
        luma_dc[finish_ctx] <= 8'd128;
      end
    end
    if (finish && chroma) begin
      chroma_plane_a[finish_ctx][component] <= plane_a;
      chroma_plane_b[finish_ctx][component] <= gradient_b;
      chroma_plane_c[finish_ctx][component] <= gradient_c;
      for (int b = 0; b < 4; b++) begin
        chroma_dc[finish_ctx][component][b] <= chroma_dc_of(b[0], b[1], chroma_both[b/2][b%2],
                                                            chroma_above[b%2], chroma_left[b/2], top, left);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_done <= 1'b0;
    end else begin
      prep_done <= finish && chroma && component;
    end
  end

endmodule
