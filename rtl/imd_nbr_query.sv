// Predicted mode and available modes
module imd_nbr_query
  import imd_pkg::*;
(
  input  logic                         clk,

  input  logic                         mpm_ctx,
  input  logic                         mpm_mb,
  input  kind_t                        mpm_kind,
  input  logic [3:0]                   mpm_sub,
  output logic [3:0]                   mpm_mode,
  input  logic                         mask_ctx,
  input  logic                         mask_mb,
  input  kind_t                        mask_kind,
  input  logic [3:0]                   mask_sub,
  output logic [8:0]                   mask_modes,

  input  logic [1:0][15:0][3:0]        block4_modes,
  input  logic [1:0][3:0][3:0]         block8_modes,
  input  logic [1:0][3:0][3:0]         left_modes,
  input  logic [1:0][1:0]              left_type,
  input  logic                         left_field,
  input  logic [1:0][3:0][3:0]         above_modes,
  input  logic [1:0][1:0]              above_type,
  input  logic                         above_field,
  input  logic [3:0][3:0]              frame_top_modes,
  input  logic [1:0]                   frame_top_type,
  input  logic [3:0][3:0]              mb_available,
  input  logic [3:0][15:0][2:0]        block_available
);

  localparam logic [3:0] DC_MODE = 4'd2;
  localparam int AVAILABLE_TOP = 0;
  localparam int AVAILABLE_LEFT = 1;
  localparam int AVAILABLE_CORNER = 2;

  // ------------------------------------------------------------------
  // Predicted mode
  // ------------------------------------------------------------------

  logic [1:0] view;
  logic       size8;
  logic [1:0] block_x;
  logic [1:0] block_y;
  logic       left_mb;
  logic [1:0] left_group;
  logic       above_row;
  logic [3:0] mode_a;
  logic [3:0] mode_b;
  logic       use_dc;

  // luma4x4BlkIdx of a block from its position in 4x4 units
  function automatic logic [3:0] block_index(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  assign view = {mpm_ctx, mpm_mb};
  assign size8 = mpm_kind == KIND_8X8;
  assign block_x = size8 ? {mpm_sub[0], 1'b0} : {mpm_sub[2], mpm_sub[0]};
  assign block_y = size8 ? {mpm_sub[1], 1'b0} : {mpm_sub[3], mpm_sub[1]};

  // Neighbor A: the left macroblock and its row of 4x4 blocks that hold the pair row of the
  // block's first row. Neighbor B above the macroblock lies in pair row 30 or 31.
  always_comb begin
    case ({mpm_ctx, left_field})
      2'b00: begin
        left_mb = mpm_mb;
        left_group = block_y;
      end
      2'b01: begin
        left_mb = 1'b0;
        left_group = {mpm_mb, block_y[1]};
      end
      2'b10: begin
        left_mb = block_y[1];
        left_group = {block_y[0], 1'b0};
      end
      default: begin
        left_mb = mpm_mb;
        left_group = block_y;
      end
    endcase
  end

  assign above_row = !(mpm_ctx && !mpm_mb && above_field);

  always_comb begin
    use_dc = 1'b0;
    if (block_x != 2'd0) begin
      mode_a = size8 ? block8_modes[mpm_ctx][{block_y[1], 1'b0}] : block4_modes[mpm_ctx][block_index(block_x - 2'd1, block_y)];
    end else if (left_type[left_mb] == MB_I16X16) begin
      mode_a = DC_MODE;
    end else begin
      mode_a = left_modes[left_mb][left_group];
    end
    if (block_x == 2'd0 && !mb_available[view][AVAILABLE_LEFT]) begin
      use_dc = 1'b1;
    end

    if (block_y != 2'd0) begin
      mode_b = size8 ? block8_modes[mpm_ctx][{1'b0, block_x[1]}] : block4_modes[mpm_ctx][block_index(block_x, block_y - 2'd1)];
    end else if (view == 2'd1) begin
      mode_b = (frame_top_type == MB_I16X16) ? DC_MODE : frame_top_modes[block_x];
    end else if (above_type[above_row] == MB_I16X16) begin
      mode_b = DC_MODE;
    end else begin
      mode_b = above_modes[above_row][block_x];
    end
    if (block_y == 2'd0 && !mb_available[view][AVAILABLE_TOP]) begin
      use_dc = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (use_dc) begin
      mpm_mode <= DC_MODE;
    end else if (mode_a < mode_b) begin
      mpm_mode <= mode_a;
    end else begin
      mpm_mode <= mode_b;
    end
  end

  // ------------------------------------------------------------------
  // Available modes
  // ------------------------------------------------------------------

  logic [1:0] mask_view;
  logic [2:0] available;
  logic       top;
  logic       left;
  logic       all;

  assign mask_view = {mask_ctx, mask_mb};

  always_comb begin
    case (mask_kind)
      KIND_4X4: available = block_available[mask_view][mask_sub];
      KIND_8X8: available = block_available[mask_view][{mask_sub[1:0], 2'b00}];
      default: available = mb_available[mask_view][2:0];
    endcase
  end

  assign top = available[AVAILABLE_TOP];
  assign left = available[AVAILABLE_LEFT];
  assign all = top && left && available[AVAILABLE_CORNER];

  always_ff @(posedge clk) begin
    case (mask_kind)
      KIND_16X16: mask_modes <= {5'd0, all, 1'b1, left, top};
      KIND_CHROMA: mask_modes <= {5'd0, all, top, left, 1'b1};
      default: mask_modes <= {left, top, all, all, all, top, 1'b1, left, top};
    endcase
  end

endmodule
