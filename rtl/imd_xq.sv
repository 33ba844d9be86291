// Forward transform and quantizer
module imd_xq
  import imd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clk_en,
  input  logic                             scan_en,

  // chain input
  input  logic                             cx_valid,
  input  logic                             cx_ctx,
  input  logic                             cx_mb,
  input  kind_t                            cx_kind,
  input  logic [1:0]                       cx_blk,
  input  logic [3:0]                       cx_sub,
  input  logic [BEAT_BITS-1:0]             cx_beat,
  input  logic                             cx_pass,
  input  logic [1:0]                       cx_slot,
  input  logic [5:0]                       cx_qp,
  input  logic [LANES*RESIDUAL_BITS-1:0]   cx_residual,
  input  logic [LANES*SAMPLE_BITS-1:0]     cx_pred,

  // levels bus
  output logic                             lv_valid,
  output logic                             lv_ctx,
  output logic                             lv_mb,
  output logic [1:0]                       lv_slot,
  output logic                             lv_chroma,
  output logic [8:0]                       lv_index,
  output logic [LANES-1:0]                 lv_mask,
  output logic [LANES*LEVEL_BITS-1:0]      lv_levels,

  // quantized beats to imd_iqr
  output logic                             xq_valid,
  output logic                             xq_ctx,
  output logic                             xq_mb,
  output kind_t                            xq_kind,
  output logic [1:0]                       xq_blk,
  output logic [3:0]                       xq_sub,
  output logic [BEAT_BITS-1:0]             xq_beat,
  output logic                             xq_pass,
  output logic [1:0]                       xq_slot,
  output logic [3:0]                       xq_period,
  output logic [2:0]                       xq_remainder,
  output logic [LANES*14-1:0]              xq_levels,
  output logic [LANES*6-1:0]               xq_scale,
  output logic [LANES-1:0]                 xq_written,
  output logic [LANES*SAMPLE_BITS-1:0]     xq_source,
  output logic [LANES*SAMPLE_BITS-1:0]     xq_prediction,
  output logic [16*14-1:0]                 xq_luma_dc,
  output logic [8*13-1:0]                  xq_chroma_dc,

  // samples of 8x8 beats to imd_iqr
  output logic                             xq_block_valid,
  output logic                             xq_block_ctx,
  output logic                             xq_block_mb,
  output logic [1:0]                       xq_block_blk,
  output logic [1:0]                       xq_block_slot,
  output logic [1:0]                       xq_block_sub,
  output logic [BEAT_BITS-1:0]             xq_block_beat,
  output logic [LANES*SAMPLE_BITS-1:0]     xq_block_source,
  output logic [LANES*SAMPLE_BITS-1:0]     xq_block_prediction
);

  // Chain rules for the sender. The 4x4 chain takes CHAIN_LATENCY_4X4 cycles
  // from the first beat of a block to rc_valid of its last beat, and the beats
  // of a 4x4 block follow each other. After the last beat of a 16x16 or chroma
  // first pass the chain takes no beat for CHAIN_DC_GAP cycles, whose quantizer
  // slots carry the DC terms, and the second pass starts CHAIN_PASS_DISTANCE
  // cycles after that beat or later. An 8x8 block starts only after rc_valid
  // of the last beat of the previous 8x8 block, because its rows use free slots.
  localparam int CHAIN_LATENCY_4X4 = 10 + 3 * (BEATS_4X4 - 1);
  localparam int CHAIN_DC_GAP = 2;
  localparam int CHAIN_PASS_DISTANCE = 4 - (BEATS_4X4 - 1);

  localparam int BURST_BEATS = 64 / LANES;
  localparam int BURST_BITS = $clog2(BURST_BEATS);
  localparam int BURST_ROWS = LANES / 8;

  // widths: 4x4 rows reach 1530, coefficients 16320 (8x8), luma DC terms 32640,
  // levels 3264, luma DC levels 6528
  localparam int ROW_WIDTH = 12;
  localparam int COEFFICIENT_WIDTH = 15;
  localparam int QUANT_WIDTH = 16;
  localparam int LANE_LEVEL_WIDTH = 14;

  logic gated_clk;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // kept rounding offsets, one tie net per class
  logic [ROUNDING_BITS-1:0] rounding_luma;
  logic [ROUNDING_BITS-1:0] rounding_chroma_dc;
  logic [ROUNDING_BITS-1:0] rounding_chroma_ac;

  imd_tie #(
    .WIDTH (ROUNDING_BITS),
    .VALUE (ROUNDING_LUMA)
  ) u_rounding_luma (
    .constant_out (rounding_luma)
  );

  imd_tie #(
    .WIDTH (ROUNDING_BITS),
    .VALUE (ROUNDING_CHROMA_DC)
  ) u_rounding_chroma_dc (
    .constant_out (rounding_chroma_dc)
  );

  imd_tie #(
    .WIDTH (ROUNDING_BITS),
    .VALUE (ROUNDING_CHROMA_AC)
  ) u_rounding_chroma_ac (
    .constant_out (rounding_chroma_ac)
  );

  // tables

  // chroma QP for luma QP 30 to 51 (table 8-15)
  localparam logic [5:0] CHROMA_QP [22] = '{
    6'd29, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd36,
    6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd38, 6'd39, 6'd39, 6'd39, 6'd39
  };

  // quantizer factors MF by QP remainder and position class
  localparam logic [14:0] FACTOR_4X4 [6][3] = '{
    '{15'd13107, 15'd5243, 15'd8066},
    '{15'd11916, 15'd4660, 15'd7490},
    '{15'd10082, 15'd4194, 15'd6554},
    '{15'd9362,  15'd3647, 15'd5825},
    '{15'd8192,  15'd3355, 15'd5243},
    '{15'd7282,  15'd2893, 15'd4559}
  };

  localparam logic [14:0] FACTOR_8X8 [6][6] = '{
    '{15'd13107, 15'd11428, 15'd20972, 15'd12222, 15'd16777, 15'd15481},
    '{15'd11916, 15'd10826, 15'd19174, 15'd11058, 15'd14980, 15'd14290},
    '{15'd10082, 15'd8943,  15'd15978, 15'd9675,  15'd12710, 15'd11985},
    '{15'd9362,  15'd8228,  15'd14913, 15'd8931,  15'd11984, 15'd11259},
    '{15'd8192,  15'd7346,  15'd13159, 15'd7740,  15'd10486, 15'd9777},
    '{15'd7282,  15'd6428,  15'd11570, 15'd6830,  15'd9118,  15'd8640}
  };

  // dequantizer scales V, picked here beside the factors for imd_iqr
  localparam logic [5:0] SCALE_4X4 [6][3] = '{
    '{6'd10, 6'd16, 6'd13},
    '{6'd11, 6'd18, 6'd14},
    '{6'd13, 6'd20, 6'd16},
    '{6'd14, 6'd23, 6'd18},
    '{6'd16, 6'd25, 6'd20},
    '{6'd18, 6'd29, 6'd23}
  };

  localparam logic [5:0] SCALE_8X8 [6][6] = '{
    '{6'd20, 6'd18, 6'd32, 6'd19, 6'd25, 6'd24},
    '{6'd22, 6'd19, 6'd35, 6'd21, 6'd28, 6'd26},
    '{6'd26, 6'd23, 6'd42, 6'd24, 6'd33, 6'd31},
    '{6'd28, 6'd25, 6'd45, 6'd26, 6'd35, 6'd33},
    '{6'd32, 6'd28, 6'd51, 6'd30, 6'd40, 6'd38},
    '{6'd36, 6'd32, 6'd58, 6'd34, 6'd46, 6'd43}
  };

  function automatic logic [3:0] qp_period(input logic [5:0] qp);
    qp_period = 4'd0;
    for (int k = 1; k <= 8; k++) begin
      if (qp >= 6'(6 * k)) begin
        qp_period = 4'(k);
      end
    end
  endfunction

  // position classes: 4x4 a, b, c as 0, 1, 2; 8x8 v0 to v5
  function automatic logic [1:0] class_4x4(input int row, input int column);
    if (row % 2 == 0 && column % 2 == 0) begin
      class_4x4 = 2'd0;
    end else if (row % 2 == 1 && column % 2 == 1) begin
      class_4x4 = 2'd1;
    end else begin
      class_4x4 = 2'd2;
    end
  endfunction

  function automatic logic [2:0] class_8x8(input logic [1:0] i, input logic [1:0] j);
    if (i == 2'd0 && j == 2'd0) begin
      class_8x8 = 3'd0;
    end else if (i[0] && j[0]) begin
      class_8x8 = 3'd1;
    end else if (i == 2'd2 && j == 2'd2) begin
      class_8x8 = 3'd2;
    end else if ((i == 2'd0 && j[0]) || (i[0] && j == 2'd0)) begin
      class_8x8 = 3'd3;
    end else if ((i == 2'd0 && j == 2'd2) || (i == 2'd2 && j == 2'd0)) begin
      class_8x8 = 3'd4;
    end else begin
      class_8x8 = 3'd5;
    end
  endfunction

  // One output of the core transform C = (1 1 1 1), (2 1 -1 -2), (1 -1 -1 1),
  // (1 -2 2 -1): output row k, or row k + BEAT_ROWS for a later beat. The
  // operands are chosen before one adder tree, and negation is an inversion
  // plus a carry, so a later beat costs multiplexers rather than adders.
  function automatic logic signed [COEFFICIENT_WIDTH-1:0] forward_pass(
    input int                                  k,
    input logic                                later,
    input logic signed [COEFFICIENT_WIDTH-1:0] a0,
    input logic signed [COEFFICIENT_WIDTH-1:0] a1,
    input logic signed [COEFFICIENT_WIDTH-1:0] a2,
    input logic signed [COEFFICIENT_WIDTH-1:0] a3
  );
    logic signed [COEFFICIENT_WIDTH-1:0] operand [4];
    logic [2:0]                          carry;
    int                                  row;
    row = later ? k + BEAT_ROWS : k;
    case (row)
      0: begin
        operand = '{a0, a1, a2, a3};
        carry = 3'd0;
      end
      1: begin
        operand = '{a0 <<< 1, a1, ~a2, ~(a3 <<< 1)};
        carry = 3'd2;
      end
      2: begin
        operand = '{a0, ~a1, ~a2, a3};
        carry = 3'd2;
      end
      default: begin
        operand = '{a0, ~(a1 <<< 1), a2 <<< 1, ~a3};
        carry = 3'd2;
      end
    endcase
    forward_pass = operand[0] + operand[1] + operand[2] + operand[3] + COEFFICIENT_WIDTH'(carry);
  endfunction

  typedef struct packed {
    kind_t                 kind;
    logic                  ctx;
    logic                  mb;
    logic [1:0]            blk;
    logic [3:0]            sub;
    logic [BURST_BITS-1:0] beat;
    logic                  pass;
    logic [1:0]            slot;
    logic [3:0]            period;
    logic [2:0]            remainder;
    logic                  dc;
  } beat_t;

  // input stage: QP of the block class, source samples and the row pass
  beat_t                               input_beat;
  logic [5:0]                          input_qp;
  logic signed [ROW_WIDTH-1:0]         input_row [LANES];
  logic [LANES*SAMPLE_BITS-1:0]        input_source;

  always_comb begin
    input_qp = (cx_kind == KIND_CHROMA && cx_qp >= 6'd30) ? CHROMA_QP[5'(cx_qp - 6'd30)] : cx_qp;
    input_beat.kind = cx_kind;
    input_beat.ctx = cx_ctx;
    input_beat.mb = cx_mb;
    input_beat.blk = cx_blk;
    input_beat.sub = cx_sub;
    input_beat.beat = BURST_BITS'(cx_beat);
    input_beat.pass = cx_pass;
    input_beat.slot = cx_slot;
    input_beat.period = qp_period(input_qp);
    input_beat.remainder = 3'(input_qp - 6'(6 * qp_period(input_qp)));
    input_beat.dc = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      input_source[SAMPLE_BITS*l +: SAMPLE_BITS] = cx_pred[SAMPLE_BITS*l +: SAMPLE_BITS]
                                                   + cx_residual[RESIDUAL_BITS*l +: SAMPLE_BITS];
    end
    for (int r = 0; r < BEAT_ROWS; r++) begin
      for (int k = 0; k < 4; k++) begin
        input_row[4*r+k] = ROW_WIDTH'(forward_pass(k, 1'b0,
          COEFFICIENT_WIDTH'($signed(cx_residual[RESIDUAL_BITS*(4*r+0) +: RESIDUAL_BITS])),
          COEFFICIENT_WIDTH'($signed(cx_residual[RESIDUAL_BITS*(4*r+1) +: RESIDUAL_BITS])),
          COEFFICIENT_WIDTH'($signed(cx_residual[RESIDUAL_BITS*(4*r+2) +: RESIDUAL_BITS])),
          COEFFICIENT_WIDTH'($signed(cx_residual[RESIDUAL_BITS*(4*r+3) +: RESIDUAL_BITS]))));
      end
    end
  end

  logic                                row_valid_4x4;
  beat_t                               row_beat;
  block_class_t                        row_class;
  logic signed [ROW_WIDTH-1:0]         row_pass [LANES];
  logic [LANES*SAMPLE_BITS-1:0]        row_source;
  logic [LANES*SAMPLE_BITS-1:0]        row_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_4x4 <= 1'b0;
      xq_block_valid <= 1'b0;
    end else begin
      row_valid_4x4 <= cx_valid && cx_kind != KIND_8X8;
      xq_block_valid <= cx_valid && cx_kind == KIND_8X8;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_beat <= input_beat;
    row_class <= (cx_kind == KIND_CHROMA) ? CLASS_CHROMA_AC : CLASS_LUMA;
    row_pass <= input_row;
    row_source <= input_source;
    row_prediction <= cx_pred;
  end

  // 8x8 beats leave for imd_iqr here
  assign xq_block_ctx = row_beat.ctx;
  assign xq_block_mb = row_beat.mb;
  assign xq_block_blk = row_beat.blk;
  assign xq_block_slot = row_beat.slot;
  assign xq_block_sub = row_beat.sub[1:0];
  assign xq_block_beat = BEAT_BITS'(row_beat.beat);
  assign xq_block_source = row_source;
  assign xq_block_prediction = row_prediction;

  // Collect the rows of a 4x4 block. The column pass runs once per output
  // beat, from the last input beat on, so every beat leaves the transform at
  // the same distance from its arrival.
  logic                                wait_valid_4x4;
  beat_t                               wait_beat;
  block_class_t                        wait_class;
  logic [LANES*SAMPLE_BITS-1:0]        wait_source;
  logic [LANES*SAMPLE_BITS-1:0]        wait_prediction;
  logic signed [COEFFICIENT_WIDTH-1:0] block_row [4][4];
  logic signed [COEFFICIENT_WIDTH-1:0] beat_coefficients [LANES];

  if (BEATS_4X4 > 1) begin : g_collect
    logic signed [ROW_WIDTH-1:0] first_rows [LANES];
    logic signed [ROW_WIDTH-1:0] last_rows [LANES];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_valid_4x4 <= 1'b0;
      end else begin
        wait_valid_4x4 <= row_valid_4x4;
      end
    end

    always_ff @(posedge gated_clk) begin
      wait_beat <= row_beat;
      wait_class <= row_class;
      wait_source <= row_source;
      wait_prediction <= row_prediction;
      last_rows <= row_pass;
      if (row_valid_4x4 && row_beat.beat == '0) begin
        first_rows <= row_pass;
      end
    end

    // the last beat is in the row stage for output beat 0, in last_rows after
    always_comb begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (r < BEAT_ROWS) begin
            block_row[r][c] = COEFFICIENT_WIDTH'(first_rows[4*r+c]);
          end else if (wait_beat.beat == '0) begin
            block_row[r][c] = COEFFICIENT_WIDTH'(row_pass[4*(r-BEAT_ROWS)+c]);
          end else begin
            block_row[r][c] = COEFFICIENT_WIDTH'(last_rows[4*(r-BEAT_ROWS)+c]);
          end
        end
      end
    end
  end else begin : g_single
    always_comb begin
      wait_valid_4x4 = row_valid_4x4;
      wait_beat = row_beat;
      wait_class = row_class;
      wait_source = row_source;
      wait_prediction = row_prediction;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          block_row[r][c] = COEFFICIENT_WIDTH'(row_pass[4*r+c]);
        end
      end
    end
  end

  // column pass of the output rows of this beat
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_coefficients[l] = forward_pass(l / 4, wait_beat.beat != '0,
                                          block_row[0][l % 4], block_row[1][l % 4],
                                          block_row[2][l % 4], block_row[3][l % 4]);
    end
  end

  // Quantizer input. 4x4, 16x16 and chroma beats keep their own slot. The DC
  // terms of a first pass take the two slots after it, which the chain keeps
  // free, and 8x8 rows take any other free slot.
  logic                                burst_ready;
  logic [BURST_BITS-1:0]               burst_beat;
  logic [LANES*15-1:0]                 burst_coefficients;
  logic                                burst_take;

  // 8x8 block fields, taken from its beats
  logic                                block_ctx;
  logic                                block_mb;
  logic [1:0]                          block_blk;
  logic [1:0]                          block_slot;
  logic [3:0]                          block_period;
  logic [2:0]                          block_remainder;

  // DC beats still to send, and the QP of their job
  logic [1:0]                          luma_dc_left;
  logic                                luma_dc_beat;
  logic [3:0]                          luma_dc_period;
  logic [2:0]                          luma_dc_remainder;
  logic                                chroma_dc_left;
  logic [3:0]                          chroma_dc_period;
  logic [2:0]                          chroma_dc_remainder;
  logic                                luma_dc_take;
  logic                                chroma_dc_take;
  logic [16*16-1:0]                    luma_dc_terms;
  logic [8*16-1:0]                     chroma_dc_terms;

  assign luma_dc_take = luma_dc_left != '0;
  assign chroma_dc_take = chroma_dc_left && !luma_dc_take;
  assign burst_take = burst_ready && !wait_valid_4x4 && !luma_dc_take && !chroma_dc_take;

  imd_xq_forward8 u_forward8 (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .write_valid        (cx_valid && cx_kind == KIND_8X8),
    .write_sub          (cx_sub[1:0]),
    .write_beat         (cx_beat),
    .write_residual     (cx_residual),
    .burst_ready        (burst_ready),
    .burst_beat         (burst_beat),
    .burst_coefficients (burst_coefficients),
    .burst_take         (burst_take)
  );

  always_ff @(posedge gated_clk) begin
    if (xq_block_valid) begin
      block_ctx <= row_beat.ctx;
      block_mb <= row_beat.mb;
      block_blk <= row_beat.blk;
      block_slot <= row_beat.slot;
      block_period <= row_beat.period;
      block_remainder <= row_beat.remainder;
    end
  end

  beat_t                               next_quant_beat;
  block_class_t                        next_class;
  logic [14:0]                         next_factor [LANES];
  logic signed [QUANT_WIDTH-1:0]       next_coefficients [LANES];

  always_comb begin
    next_quant_beat = wait_beat;
    next_class = wait_class;
    if (!wait_valid_4x4) begin
      next_quant_beat.ctx = block_ctx;
      next_quant_beat.mb = block_mb;
      next_quant_beat.blk = block_blk;
      next_quant_beat.sub = '0;
      next_quant_beat.pass = 1'b0;
      next_quant_beat.slot = block_slot;
      if (luma_dc_take) begin
        next_quant_beat.kind = KIND_16X16;
        next_quant_beat.dc = 1'b1;
        next_quant_beat.beat = BURST_BITS'(luma_dc_beat);
        next_quant_beat.period = luma_dc_period;
        next_quant_beat.remainder = luma_dc_remainder;
        next_class = CLASS_LUMA;
      end else if (chroma_dc_take) begin
        next_quant_beat.kind = KIND_CHROMA;
        next_quant_beat.dc = 1'b1;
        next_quant_beat.beat = '0;
        next_quant_beat.period = chroma_dc_period;
        next_quant_beat.remainder = chroma_dc_remainder;
        next_class = CLASS_CHROMA_DC;
      end else begin
        next_quant_beat.kind = KIND_8X8;
        next_quant_beat.dc = 1'b0;
        next_quant_beat.beat = burst_beat;
        next_quant_beat.period = block_period;
        next_quant_beat.remainder = block_remainder;
        next_class = CLASS_LUMA;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (wait_valid_4x4) begin
        next_factor[l] = FACTOR_4X4[wait_beat.remainder][class_4x4(l / 4, l % 4)];
        next_coefficients[l] = QUANT_WIDTH'(beat_coefficients[l]);
      end else if (luma_dc_take) begin
        next_factor[l] = FACTOR_4X4[luma_dc_remainder][2'd0];
        next_coefficients[l] = $signed(luma_dc_terms[16*((LANES*int'(luma_dc_beat)+l)%16) +: 16]);
      end else if (chroma_dc_take) begin
        next_factor[l] = FACTOR_4X4[chroma_dc_remainder][2'd0];
        next_coefficients[l] = $signed(chroma_dc_terms[16*(l%8) +: 16]);
      end else begin
        next_factor[l] = FACTOR_8X8[block_remainder][class_8x8(2'(BURST_ROWS * int'(burst_beat) + l / 8), 2'(l % 8))];
        next_coefficients[l] = QUANT_WIDTH'($signed(burst_coefficients[15*l +: 15]));
      end
    end
  end

  logic                                quant_valid;
  beat_t                               quant_beat;
  block_class_t                        quant_class;
  logic signed [QUANT_WIDTH-1:0]       quant_coefficients [LANES];
  logic [14:0]                         quant_factor [LANES];
  logic [LANES*SAMPLE_BITS-1:0]        quant_source;
  logic [LANES*SAMPLE_BITS-1:0]        quant_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= wait_valid_4x4 || luma_dc_take || chroma_dc_take || burst_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    quant_beat <= next_quant_beat;
    quant_class <= next_class;
    quant_source <= wait_source;
    quant_prediction <= wait_prediction;
    quant_factor <= next_factor;
    quant_coefficients <= next_coefficients;
  end

  // gather the DC terms of first passes, and send them after the last block
  logic                                luma_gather;
  logic                                chroma_gather;

  assign luma_gather = quant_valid && quant_beat.kind == KIND_16X16 && !quant_beat.pass
                       && !quant_beat.dc && quant_beat.beat == '0;
  assign chroma_gather = quant_valid && quant_beat.kind == KIND_CHROMA && !quant_beat.pass
                         && !quant_beat.dc && quant_beat.beat == '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_dc_left <= '0;
      luma_dc_beat <= 1'b0;
      chroma_dc_left <= 1'b0;
    end else begin
      if (luma_gather && quant_beat.sub == 4'd15) begin
        luma_dc_left <= 2'(16 / LANES);
        luma_dc_beat <= 1'b0;
      end else if (luma_dc_take) begin
        luma_dc_left <= luma_dc_left - 2'd1;
        luma_dc_beat <= 1'b1;
      end
      if (chroma_gather && quant_beat.sub == 4'd7) begin
        chroma_dc_left <= 1'b1;
      end else if (chroma_dc_take) begin
        chroma_dc_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (luma_gather) begin
      luma_dc_period <= quant_beat.period;
      luma_dc_remainder <= quant_beat.remainder;
    end
    if (chroma_gather) begin
      chroma_dc_period <= quant_beat.period;
      chroma_dc_remainder <= quant_beat.remainder;
    end
  end

  // rounding offset of the block class: f = R << (5 + shift), s = 15 + shift
  logic [ROUNDING_BITS-1:0]            offset_rounding;
  logic [3:0]                          offset_shift;

  always_comb begin
    case (quant_class)
      CLASS_CHROMA_AC: offset_rounding = rounding_chroma_ac;
      CLASS_CHROMA_DC: offset_rounding = rounding_chroma_dc;
      default: offset_rounding = rounding_luma;
    endcase
  end

  assign offset_shift = quant_beat.period + ((quant_beat.kind == KIND_8X8 || quant_beat.dc) ? 4'd1 : 4'd0);

  logic                                product_valid;
  beat_t                               product_beat;
  logic [23:0]                         product_offset;
  logic [3:0]                          product_shift;
  logic [LANES*SAMPLE_BITS-1:0]        product_source;
  logic [LANES*SAMPLE_BITS-1:0]        product_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quant_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_beat <= quant_beat;
    product_offset <= 24'({14'd0, offset_rounding} << (5 + offset_shift));
    product_shift <= offset_shift;
    product_source <= quant_source;
    product_prediction <= quant_prediction;
  end

  logic                                sum_valid;
  beat_t                               sum_beat;
  logic [3:0]                          sum_shift;
  logic [LANES*SAMPLE_BITS-1:0]        sum_source;
  logic [LANES*SAMPLE_BITS-1:0]        sum_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_beat <= product_beat;
    sum_shift <= product_shift;
    sum_source <= product_source;
    sum_prediction <= product_prediction;
  end

  logic signed [LANE_LEVEL_WIDTH-1:0]  lane_level [LANES];
  logic [LANES*LANE_LEVEL_WIDTH-1:0]   next_levels;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    imd_xq_quant #(
      .COEFFICIENT_WIDTH (QUANT_WIDTH),
      .LEVEL_WIDTH       (LANE_LEVEL_WIDTH)
    ) u_quant (
      .clk          (gated_clk),
      .coefficient  (quant_coefficients[l]),
      .factor       (quant_factor[l]),
      .offset       (product_offset),
      .offset_shift (product_shift),
      .level_shift  (sum_shift),
      .level        (lane_level[l])
    );
  end

  // transform and store the DC terms of first passes
  imd_xq_dc #(
    .CHROMA (1'b0)
  ) u_luma_dc (
    .clk          (gated_clk),
    .gather_valid (luma_gather),
    .gather_sub   (quant_beat.sub),
    .gather_dc    (13'(quant_coefficients[0])),
    .terms        (luma_dc_terms),
    .store_valid  (sum_valid && sum_beat.dc && sum_beat.kind == KIND_16X16),
    .store_beat   (sum_beat.beat[0]),
    .store_levels (next_levels),
    .levels       (xq_luma_dc)
  );

  imd_xq_dc #(
    .CHROMA (1'b1)
  ) u_chroma_dc (
    .clk          (gated_clk),
    .gather_valid (chroma_gather),
    .gather_sub   (quant_beat.sub),
    .gather_dc    (13'(quant_coefficients[0])),
    .terms        (chroma_dc_terms),
    .store_valid  (sum_valid && sum_beat.dc && sum_beat.kind == KIND_CHROMA),
    .store_beat   (1'b0),
    .store_levels (next_levels),
    .levels       (xq_chroma_dc)
  );

  // levels: the second pass of 16x16 and chroma sends the DC level of each
  // block in lane 0 of its first beat, whose slot on the levels bus is free
  logic                                dc_kind;
  logic                                dc_beat;
  logic signed [LANE_LEVEL_WIDTH-1:0]  dc_level;
  logic                                next_lv_valid;
  logic [LANES-1:0]                    next_lv_mask;
  logic signed [LANE_LEVEL_WIDTH-1:0]  next_level [LANES];
  logic [5:0]                          next_scale [LANES];

  assign dc_kind = sum_beat.kind == KIND_16X16 || sum_beat.kind == KIND_CHROMA;
  assign dc_beat = dc_kind && sum_beat.beat == '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_levels[LANE_LEVEL_WIDTH*l +: LANE_LEVEL_WIDTH] = lane_level[l];
    end
  end

  always_comb begin
    if (sum_beat.kind == KIND_CHROMA) begin
      dc_level = LANE_LEVEL_WIDTH'($signed(xq_chroma_dc[13*int'(sum_beat.sub[2:0]) +: 13]));
    end else begin
      dc_level = $signed(xq_luma_dc[14*int'({sum_beat.sub[3], sum_beat.sub[1], sum_beat.sub[2], sum_beat.sub[0]}) +: 14]);
    end
  end

  always_comb begin
    next_lv_valid = sum_valid && !sum_beat.dc && (!dc_kind || !sum_beat.pass || dc_beat);
    next_lv_mask = '1;
    if (dc_beat) begin
      next_lv_mask = sum_beat.pass ? LANES'(1) : ~LANES'(1);
    end
    for (int l = 0; l < LANES; l++) begin
      next_level[l] = (l == 0 && dc_beat && sum_beat.pass) ? dc_level : lane_level[l];
      if (sum_beat.kind == KIND_8X8) begin
        next_scale[l] = SCALE_8X8[sum_beat.remainder][class_8x8(2'(BURST_ROWS * int'(sum_beat.beat) + l / 8), 2'(l % 8))];
      end else begin
        next_scale[l] = SCALE_4X4[sum_beat.remainder][class_4x4(l / 4, l % 4)];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_valid <= 1'b0;
      xq_valid <= 1'b0;
    end else begin
      lv_valid <= next_lv_valid;
      xq_valid <= sum_valid && !sum_beat.dc;
    end
  end

  always_ff @(posedge gated_clk) begin
    lv_ctx <= sum_beat.ctx;
    lv_mb <= sum_beat.mb;
    lv_slot <= sum_beat.slot;
    lv_chroma <= sum_beat.kind == KIND_CHROMA;
    lv_mask <= next_lv_mask;
    if (sum_beat.kind == KIND_8X8) begin
      lv_index <= {1'b0, sum_beat.blk, 6'd0} + 9'(LANES * int'(sum_beat.beat));
    end else begin
      lv_index <= {1'b0, sum_beat.sub, 4'd0} + 9'(LANES * int'(sum_beat.beat));
    end
    for (int l = 0; l < LANES; l++) begin
      lv_levels[LEVEL_BITS*l +: LEVEL_BITS] <= LEVEL_BITS'(next_level[l]);
      xq_levels[LANE_LEVEL_WIDTH*l +: LANE_LEVEL_WIDTH] <= next_level[l];
      xq_scale[6*l +: 6] <= next_scale[l];
    end
    xq_written <= next_lv_valid ? next_lv_mask : '0;
    xq_ctx <= sum_beat.ctx;
    xq_mb <= sum_beat.mb;
    xq_kind <= sum_beat.kind;
    xq_blk <= sum_beat.blk;
    xq_sub <= sum_beat.sub;
    xq_beat <= BEAT_BITS'(sum_beat.beat);
    xq_pass <= sum_beat.pass;
    xq_slot <= sum_beat.slot;
    xq_period <= sum_beat.period;
    xq_remainder <= sum_beat.remainder;
    xq_source <= sum_source;
    xq_prediction <= sum_prediction;
  end

  // chain rules; reset only disables these checks, so its synchronous use is waived
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n) CHAIN_LATENCY_4X4 <= 14);

  // beats of one 4x4 block follow each other
  if (BEATS_4X4 > 1) begin : g_check_beats
    assert property (@(posedge clk) disable iff (!rst_n)
      !row_valid_4x4 || row_beat.beat == BURST_BITS'(BEATS_4X4 - 1)
      || (cx_valid && cx_kind == row_beat.kind && cx_sub == row_beat.sub
          && BURST_BITS'(cx_beat) == row_beat.beat + 1'b1));
  end

  // the DC terms of a first pass find their quantizer slots free
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wait_valid_4x4 && (luma_dc_take || chroma_dc_take)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(luma_dc_take && chroma_dc_left));

  // two free cycles after a first pass, and its second pass waits for the DC levels
  logic last_first_luma;
  logic last_first_chroma;
  logic first_second_luma;
  logic first_second_chroma;

  assign last_first_luma = cx_valid && cx_kind == KIND_16X16 && !cx_pass && cx_sub == 4'd15
                           && cx_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign last_first_chroma = cx_valid && cx_kind == KIND_CHROMA && !cx_pass && cx_sub == 4'd7
                             && cx_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign first_second_luma = cx_valid && cx_kind == KIND_16X16 && cx_pass && cx_sub == 4'd0 && cx_beat == '0;
  assign first_second_chroma = cx_valid && cx_kind == KIND_CHROMA && cx_pass && cx_sub == 4'd0 && cx_beat == '0;

  for (genvar k = 1; k <= CHAIN_DC_GAP; k++) begin : g_check_gap
    assert property (@(posedge clk) disable iff (!rst_n)
      !cx_valid || !($past(last_first_luma, k) || $past(last_first_chroma, k)));
  end

  for (genvar k = 1; k < CHAIN_PASS_DISTANCE; k++) begin : g_check_distance
    assert property (@(posedge clk) disable iff (!rst_n) !first_second_luma || !$past(last_first_luma, k));
    assert property (@(posedge clk) disable iff (!rst_n) !first_second_chroma || !$past(last_first_chroma, k));
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule
