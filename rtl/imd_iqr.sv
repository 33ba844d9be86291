// Dequantizer, inverse transform and reconstruction
module imd_iqr
  import imd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clk_en,
  input  logic                               scan_en,

  // quantized beats from imd_xq
  input  logic                               xq_valid,
  input  logic                               xq_ctx,
  input  logic                               xq_mb,
  input  kind_t                              xq_kind,
  input  logic [1:0]                         xq_blk,
  input  logic [3:0]                         xq_sub,
  input  logic [BEAT_BITS-1:0]               xq_beat,
  input  logic                               xq_pass,
  input  logic [1:0]                         xq_slot,
  input  logic [3:0]                         xq_period,
  input  logic [2:0]                         xq_remainder,
  input  logic [LANES*14-1:0]                xq_levels,
  input  logic [LANES*6-1:0]                 xq_scale,
  input  logic [LANES-1:0]                   xq_written,
  input  logic [LANES*SAMPLE_BITS-1:0]       xq_source,
  input  logic [LANES*SAMPLE_BITS-1:0]       xq_prediction,
  input  logic [16*14-1:0]                   xq_luma_dc,
  input  logic [8*13-1:0]                    xq_chroma_dc,

  // samples of 8x8 beats from imd_xq
  input  logic                               xq_block_valid,
  input  logic                               xq_block_ctx,
  input  logic                               xq_block_mb,
  input  logic [1:0]                         xq_block_blk,
  input  logic [1:0]                         xq_block_slot,
  input  logic [1:0]                         xq_block_sub,
  input  logic [BEAT_BITS-1:0]               xq_block_beat,
  input  logic [LANES*SAMPLE_BITS-1:0]       xq_block_source,
  input  logic [LANES*SAMPLE_BITS-1:0]       xq_block_prediction,

  // reconstruction bus
  output logic                               rc_valid,
  output logic                               rc_ctx,
  output logic                               rc_mb,
  output kind_t                              rc_kind,
  output logic [1:0]                         rc_blk,
  output logic [3:0]                         rc_sub,
  output logic [BEAT_BITS-1:0]               rc_beat,
  output logic [1:0]                         rc_slot,
  output logic [LANES*SAMPLE_BITS-1:0]       rc_samples,

  // statistics bus
  output logic                               st_valid,
  output logic                               st_ctx,
  output logic                               st_mb,
  output kind_t                              st_kind,
  output logic [16+$clog2(LANES)-1:0]        st_ssd,
  output logic [$clog2(26*LANES+1)-1:0]      st_bits
);

  // A 4x4 beat reaches rc_* 5 + WAIT cycles after it arrives from imd_xq,
  // and st_* three cycles later.
  localparam int WAIT = BEATS_4X4 - 1;

  localparam int SSD_WIDTH = 16 + $clog2(LANES);
  localparam int BITS_WIDTH = $clog2(26 * LANES + 1);

  // widths: level times V 18 bits (8x8 up to 94076), dequantized 16 (|d| <= 27648),
  // inverse 4x4 rows 18, columns 20 (262915), final sum 21 with the DC term
  localparam int PRODUCT_WIDTH = 18;
  localparam int DEQUANT_WIDTH = 16;
  localparam int ROW_WIDTH = 18;
  localparam int COLUMN_WIDTH = 20;
  localparam int DC_WIDTH = 20;
  localparam int TOTAL_WIDTH = 21;

  logic gated_clk;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // dequantizer scale V of position 0, by QP remainder
  localparam logic [4:0] DC_SCALE [6] = '{5'd10, 5'd11, 5'd13, 5'd14, 5'd16, 5'd18};

  // One output of the inverse 4x4 core transform, output row k or, for a later
  // beat, row k + BEAT_ROWS. Operands are chosen before one adder tree, and
  // negation is an inversion plus a carry.
  function automatic logic signed [COLUMN_WIDTH-1:0] inverse_pass(
    input int                             k,
    input logic                           later,
    input logic signed [COLUMN_WIDTH-1:0] d0,
    input logic signed [COLUMN_WIDTH-1:0] d1,
    input logic signed [COLUMN_WIDTH-1:0] d2,
    input logic signed [COLUMN_WIDTH-1:0] d3
  );
    logic signed [COLUMN_WIDTH-1:0] operand [4];
    logic [1:0]                     carry;
    int                             row;
    row = later ? k + BEAT_ROWS : k;
    case (row)
      0: begin
        operand = '{d0, d1, d2, d3 >>> 1};
        carry = 2'd0;
      end
      1: begin
        operand = '{d0, d1 >>> 1, ~d2, ~d3};
        carry = 2'd2;
      end
      2: begin
        operand = '{d0, ~(d1 >>> 1), ~d2, d3};
        carry = 2'd2;
      end
      default: begin
        operand = '{d0, ~d1, d2, ~(d3 >>> 1)};
        carry = 2'd2;
      end
    endcase
    inverse_pass = operand[0] + operand[1] + operand[2] + operand[3] + COLUMN_WIDTH'(carry);
  endfunction

  // H of the specification has a negative entry in row i, column b where this is 1
  function automatic logic hadamard_negative(input logic [1:0] i, input logic [1:0] b);
    case (i)
      2'd1: hadamard_negative = b[1];
      2'd2: hadamard_negative = b[1] ^ b[0];
      2'd3: hadamard_negative = b[0];
      default: hadamard_negative = 1'b0;
    endcase
  endfunction

  typedef struct packed {
    kind_t            kind;
    logic             ctx;
    logic             mb;
    logic [1:0]       blk;
    logic [3:0]       sub;
    logic [BEAT_BITS-1:0] beat;
    logic             pass;
    logic [1:0]       slot;
    logic [3:0]       period;
    logic [2:0]       remainder;
  } beat_t;

  beat_t input_beat;

  assign input_beat = '{kind: xq_kind, ctx: xq_ctx, mb: xq_mb, blk: xq_blk, sub: xq_sub, beat: xq_beat,
                        pass: xq_pass, slot: xq_slot, period: xq_period, remainder: xq_remainder};

  // dequantizer stage 1: level times V
  logic                               product_valid;
  beat_t                              product_beat;
  logic signed [PRODUCT_WIDTH-1:0]    product [LANES];
  logic [LANES*SAMPLE_BITS-1:0]       product_source;
  logic [LANES*SAMPLE_BITS-1:0]       product_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= xq_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_beat <= input_beat;
    product_source <= xq_source;
    product_prediction <= xq_prediction;
    for (int l = 0; l < LANES; l++) begin
      product[l] <= PRODUCT_WIDTH'($signed(xq_levels[14*l +: 14])) * PRODUCT_WIDTH'($signed({1'b0, xq_scale[6*l +: 6]}));
    end
  end

  // dequantizer stage 2: d = c * V << qP/6 for 4x4, (c * V << qP/6 + 2) >> 2 for 8x8.
  // Position 0 of 16x16 and chroma blocks is left to the DC path.
  logic                               dequant_valid;
  beat_t                              dequant_beat;
  logic signed [DEQUANT_WIDTH-1:0]    dequant [LANES];
  logic [LANES*SAMPLE_BITS-1:0]       dequant_source;
  logic [LANES*SAMPLE_BITS-1:0]       dequant_prediction;
  logic                               dc_position;

  assign dc_position = (product_beat.kind == KIND_16X16 || product_beat.kind == KIND_CHROMA) && product_beat.beat == '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    dequant_beat <= product_beat;
    dequant_source <= product_source;
    dequant_prediction <= product_prediction;
    for (int l = 0; l < LANES; l++) begin
      if (l == 0 && dc_position) begin
        dequant[l] <= '0;
      end else if (product_beat.kind == KIND_8X8) begin
        dequant[l] <= DEQUANT_WIDTH'(((product[l] <<< product_beat.period) + PRODUCT_WIDTH'(2)) >>> 2);
      end else begin
        dequant[l] <= DEQUANT_WIDTH'(product[l] <<< product_beat.period);
      end
    end
  end

  // 8x8 blocks leave for their own inverse transform
  logic                               emit_ready;
  logic                               emit_take;
  logic                               emit_ctx;
  logic                               emit_mb;
  logic [1:0]                         emit_blk;
  logic [1:0]                         emit_slot;
  logic [1:0]                         emit_sub;
  logic [BEAT_BITS-1:0]               emit_beat;
  logic [LANES*SAMPLE_BITS-1:0]       emit_samples;
  logic [LANES*SAMPLE_BITS-1:0]       emit_source;
  logic [LANES*16-1:0]                dequant_rows;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dequant_rows[16*l +: 16] = 16'(dequant[l]);
    end
  end

  imd_iqr_inverse8 u_inverse8 (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .row_valid         (dequant_valid && dequant_beat.kind == KIND_8X8),
    .row_coefficients  (dequant_rows),
    .sample_valid      (xq_block_valid),
    .sample_ctx        (xq_block_ctx),
    .sample_mb         (xq_block_mb),
    .sample_blk        (xq_block_blk),
    .sample_slot       (xq_block_slot),
    .sample_sub        (xq_block_sub),
    .sample_beat       (xq_block_beat),
    .sample_source     (xq_block_source),
    .sample_prediction (xq_block_prediction),
    .emit_ready        (emit_ready),
    .emit_take         (emit_take),
    .emit_ctx          (emit_ctx),
    .emit_mb           (emit_mb),
    .emit_blk          (emit_blk),
    .emit_slot         (emit_slot),
    .emit_sub          (emit_sub),
    .emit_beat         (emit_beat),
    .emit_samples      (emit_samples),
    .emit_source       (emit_source)
  );

  // inverse 4x4 row pass
  logic                               row_valid;
  beat_t                              row_beat;
  logic signed [ROW_WIDTH-1:0]        row_pass [LANES];
  logic [LANES*SAMPLE_BITS-1:0]       row_source;
  logic [LANES*SAMPLE_BITS-1:0]       row_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= dequant_valid && dequant_beat.kind != KIND_8X8;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_beat <= dequant_beat;
    row_source <= dequant_source;
    row_prediction <= dequant_prediction;
    for (int r = 0; r < BEAT_ROWS; r++) begin
      for (int k = 0; k < 4; k++) begin
        row_pass[4*r+k] <= ROW_WIDTH'(inverse_pass(k, 1'b0,
          COLUMN_WIDTH'(dequant[4*r+0]), COLUMN_WIDTH'(dequant[4*r+1]),
          COLUMN_WIDTH'(dequant[4*r+2]), COLUMN_WIDTH'(dequant[4*r+3])));
      end
    end
  end

  // collect the rows of a block; the column pass runs once per output beat
  logic                               wait_valid;
  beat_t                              wait_beat;
  logic [LANES*SAMPLE_BITS-1:0]       wait_source;
  logic [LANES*SAMPLE_BITS-1:0]       wait_prediction;
  logic signed [COLUMN_WIDTH-1:0]     block_row [4][4];
  logic signed [COLUMN_WIDTH-1:0]     beat_residual [LANES];

  if (BEATS_4X4 > 1) begin : g_collect
    logic signed [ROW_WIDTH-1:0] first_rows [LANES];
    logic signed [ROW_WIDTH-1:0] last_rows [LANES];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_valid <= 1'b0;
      end else begin
        wait_valid <= row_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      wait_beat <= row_beat;
      wait_source <= row_source;
      wait_prediction <= row_prediction;
      last_rows <= row_pass;
      if (row_valid && row_beat.beat == '0) begin
        first_rows <= row_pass;
      end
    end

    always_comb begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (r < BEAT_ROWS) begin
            block_row[r][c] = COLUMN_WIDTH'(first_rows[4*r+c]);
          end else if (wait_beat.beat == '0) begin
            block_row[r][c] = COLUMN_WIDTH'(row_pass[4*(r-BEAT_ROWS)+c]);
          end else begin
            block_row[r][c] = COLUMN_WIDTH'(last_rows[4*(r-BEAT_ROWS)+c]);
          end
        end
      end
    end
  end else begin : g_single
    always_comb begin
      wait_valid = row_valid;
      wait_beat = row_beat;
      wait_source = row_source;
      wait_prediction = row_prediction;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          block_row[r][c] = COLUMN_WIDTH'(row_pass[4*r+c]);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_residual[l] = inverse_pass(l / 4, wait_beat.beat != '0,
                                      block_row[0][l % 4], block_row[1][l % 4],
                                      block_row[2][l % 4], block_row[3][l % 4]);
    end
  end

  // Later stages read only part of each beat record; synthesis removes the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                               final_valid;
  beat_t                              final_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [COLUMN_WIDTH-1:0]     final_residual [LANES];
  logic [LANES*SAMPLE_BITS-1:0]       final_source;
  logic [LANES*SAMPLE_BITS-1:0]       final_prediction;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= wait_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    final_beat <= wait_beat;
    final_source <= wait_source;
    final_prediction <= wait_prediction;
    final_residual <= beat_residual;
  end

  // DC of 16x16 and chroma second passes: inverse Hadamard of the stored levels
  // for the block of each beat, then the DC scaling, arriving with the beat at
  // the reconstruction stage. It starts WAIT cycles after the beat arrives.
  logic                               dc_start_valid;
  kind_t                              dc_start_kind;
  logic                               dc_start_pass;
  logic [3:0]                         dc_start_sub;
  logic [3:0]                         dc_start_period;
  logic [2:0]                         dc_start_remainder;

  if (BEATS_4X4 > 1) begin : g_dc_late
    assign dc_start_valid = product_valid;
    assign dc_start_kind = product_beat.kind;
    assign dc_start_pass = product_beat.pass;
    assign dc_start_sub = product_beat.sub;
    assign dc_start_period = product_beat.period;
    assign dc_start_remainder = product_beat.remainder;
  end else begin : g_dc_early
    assign dc_start_valid = xq_valid;
    assign dc_start_kind = xq_kind;
    assign dc_start_pass = xq_pass;
    assign dc_start_sub = xq_sub;
    assign dc_start_period = xq_period;
    assign dc_start_remainder = xq_remainder;
  end

  typedef struct packed {
    logic       apply;
    logic       chroma;
    logic [3:0] sub;
    logic [3:0] period;
    logic [2:0] remainder;
  } dc_control_t;

  dc_control_t                        dc_start_control;
  logic signed [15:0]                 dc_row_sum [4];

  assign dc_start_control.apply = dc_start_valid && dc_start_pass
                                  && (dc_start_kind == KIND_16X16 || dc_start_kind == KIND_CHROMA);
  assign dc_start_control.chroma = dc_start_kind == KIND_CHROMA;
  assign dc_start_control.sub = dc_start_sub;
  assign dc_start_control.period = dc_start_period;
  assign dc_start_control.remainder = dc_start_remainder;

  // Row p of the level grid with the signs of the block column (sums up to
  // 26112), or for chroma row p of the component. Negation is an inversion
  // plus a carry, so each row is one four-operand sum.
  logic [15:0] dc_row_term [4][4];
  logic [2:0]  dc_row_carry [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dc_row_carry[p] = '0;
      for (int q = 0; q < 4; q++) begin
        logic        negative;
        logic [15:0] level;
        if (dc_start_control.chroma) begin
          negative = q == 1 && dc_start_sub[0];
          level = (p < 2 && q < 2) ? 16'($signed(xq_chroma_dc[13*(4*int'(dc_start_sub[2])+2*(p%2)+q%2) +: 13])) : '0;
        end else begin
          negative = hadamard_negative({dc_start_sub[2], dc_start_sub[0]}, 2'(q));
          level = 16'($signed(xq_luma_dc[14*(4*p+q) +: 14]));
        end
        dc_row_term[p][q] = level ^ {16{negative}};
        dc_row_carry[p] = dc_row_carry[p] + 3'(negative);
      end
      dc_row_sum[p] = $signed(dc_row_term[p][0] + dc_row_term[p][1] + dc_row_term[p][2] + dc_row_term[p][3]
                              + 16'(dc_row_carry[p]));
    end
  end

  dc_control_t                        dc_sum_control;
  logic signed [15:0]                 dc_sum_row [4];

  always_ff @(posedge gated_clk) begin
    dc_sum_control <= dc_start_control;
    dc_sum_row <= dc_row_sum;
  end

  // column of the grid with the signs of the block row (|f| <= 104448)
  logic signed [17:0]                 dc_column_sum;
  logic [17:0]                        dc_column_term [4];
  logic [2:0]                         dc_column_carry;

  always_comb begin
    dc_column_carry = '0;
    for (int p = 0; p < 4; p++) begin
      logic negative;
      if (dc_sum_control.chroma) begin
        negative = p == 1 && dc_sum_control.sub[1];
      end else begin
        negative = hadamard_negative({dc_sum_control.sub[3], dc_sum_control.sub[1]}, 2'(p));
      end
      dc_column_term[p] = 18'(dc_sum_row[p]) ^ {18{negative}};
      dc_column_carry = dc_column_carry + 3'(negative);
    end
    dc_column_sum = $signed(dc_column_term[0] + dc_column_term[1] + dc_column_term[2] + dc_column_term[3]
                            + 18'(dc_column_carry));
  end

  dc_control_t                        dc_scale_control;
  logic signed [17:0]                 dc_transformed;
  logic [4:0]                         dc_scale;

  always_ff @(posedge gated_clk) begin
    dc_scale_control <= dc_sum_control;
    dc_transformed <= dc_column_sum;
    dc_scale <= DC_SCALE[dc_sum_control.remainder];
  end

  // f * V, up to 1044576; the last stage reads only apply, chroma and period
  /* verilator lint_off UNUSEDSIGNAL */
  dc_control_t                        dc_shift_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0]                 dc_product;

  always_ff @(posedge gated_clk) begin
    dc_shift_control <= dc_scale_control;
    dc_product <= 22'(dc_transformed) * 22'($signed({1'b0, dc_scale}));
  end

  // luma (f * V << qP/6 + 2) >> 2, chroma (f * V << qP/6) >> 1, with the
  // rounding term 32 of the inverse transform added once for the beat
  logic signed [DC_WIDTH-1:0]         final_dc;

  always_ff @(posedge gated_clk) begin
    if (!dc_shift_control.apply) begin
      final_dc <= DC_WIDTH'(32);
    end else if (dc_shift_control.chroma) begin
      final_dc <= DC_WIDTH'((dc_product <<< dc_shift_control.period) >>> 1) + DC_WIDTH'(32);
    end else begin
      final_dc <= DC_WIDTH'(((dc_product <<< dc_shift_control.period) + 22'sd2) >>> 2) + DC_WIDTH'(32);
    end
  end

  // reconstruction: (x + dc + 32 + (p << 6)) >> 6, clipped to 0..255
  logic [LANES*SAMPLE_BITS-1:0]       reconstructed;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [TOTAL_WIDTH-1:0] total;
      total = TOTAL_WIDTH'(final_residual[l]) + TOTAL_WIDTH'(final_dc)
              + TOTAL_WIDTH'({final_prediction[SAMPLE_BITS*l +: SAMPLE_BITS], 6'd0});
      if (total < 0) begin
        reconstructed[SAMPLE_BITS*l +: SAMPLE_BITS] = '0;
      end else if (total > TOTAL_WIDTH'(255 * 64 + 63)) begin
        reconstructed[SAMPLE_BITS*l +: SAMPLE_BITS] = '1;
      end else begin
        reconstructed[SAMPLE_BITS*l +: SAMPLE_BITS] = total[6 +: SAMPLE_BITS];
      end
    end
  end

  // reconstruction bus: 4x4 beats in their slot, 8x8 beats in free slots
  logic [LANES*SAMPLE_BITS-1:0]       rc_source;

  assign emit_take = emit_ready && !final_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= (final_valid && (final_beat.kind == KIND_4X4 || final_beat.pass)) || emit_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_valid) begin
      rc_ctx <= final_beat.ctx;
      rc_mb <= final_beat.mb;
      rc_kind <= final_beat.kind;
      rc_blk <= final_beat.blk;
      rc_sub <= final_beat.sub;
      rc_beat <= final_beat.beat;
      rc_slot <= final_beat.slot;
      rc_samples <= reconstructed;
      rc_source <= final_source;
    end else begin
      rc_ctx <= emit_ctx;
      rc_mb <= emit_mb;
      rc_kind <= KIND_8X8;
      rc_blk <= emit_blk;
      rc_sub <= {2'd0, emit_sub};
      rc_beat <= emit_beat;
      rc_slot <= emit_slot;
      rc_samples <= emit_samples;
      rc_source <= emit_source;
    end
  end

  // SSD: |source - reconstruction|, squares, sum over the beat
  logic                               difference_valid;
  logic                               difference_ctx;
  logic                               difference_mb;
  kind_t                              difference_kind;
  logic [SAMPLE_BITS-1:0]             difference [LANES];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= rc_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    difference_ctx <= rc_ctx;
    difference_mb <= rc_mb;
    difference_kind <= rc_kind;
    for (int l = 0; l < LANES; l++) begin
      if (rc_source[SAMPLE_BITS*l +: SAMPLE_BITS] > rc_samples[SAMPLE_BITS*l +: SAMPLE_BITS]) begin
        difference[l] <= rc_source[SAMPLE_BITS*l +: SAMPLE_BITS] - rc_samples[SAMPLE_BITS*l +: SAMPLE_BITS];
      end else begin
        difference[l] <= rc_samples[SAMPLE_BITS*l +: SAMPLE_BITS] - rc_source[SAMPLE_BITS*l +: SAMPLE_BITS];
      end
    end
  end

  logic                               square_valid;
  logic                               square_ctx;
  logic                               square_mb;
  kind_t                              square_kind;
  logic [15:0]                        square [LANES];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= difference_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_ctx <= difference_ctx;
    square_mb <= difference_mb;
    square_kind <= difference_kind;
    for (int l = 0; l < LANES; l++) begin
      square[l] <= 16'(difference[l]) * 16'(difference[l]);
    end
  end

  // level bits: 2 * bitlength(|level|) of each written lane, summed over the beat
  logic                               magnitude_valid;
  logic                               magnitude_ctx;
  logic                               magnitude_mb;
  kind_t                              magnitude_kind;
  logic [12:0]                        magnitude [LANES];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= xq_valid && xq_written != '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    magnitude_ctx <= xq_ctx;
    magnitude_mb <= xq_mb;
    magnitude_kind <= xq_kind;
    for (int l = 0; l < LANES; l++) begin
      if (!xq_written[l]) begin
        magnitude[l] <= '0;
      end else if (xq_levels[14*l+13]) begin
        magnitude[l] <= 13'(-$signed(xq_levels[14*l +: 14]));
      end else begin
        magnitude[l] <= xq_levels[14*l +: 13];
      end
    end
  end

  logic                               length_valid;
  logic                               length_ctx;
  logic                               length_mb;
  kind_t                              length_kind;
  // bitlength(|level|) of each lane; the factor 2 is applied at the statistics port, so that
  // no register holds a bit that is always zero
  logic [LANES-1:0][3:0]              length;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    length_ctx <= magnitude_ctx;
    length_mb <= magnitude_mb;
    length_kind <= magnitude_kind;
    for (int l = 0; l < LANES; l++) begin
      length[l] <= '0;
      for (int b = 0; b < 13; b++) begin
        if (magnitude[l][b]) begin
          length[l] <= 4'(b + 1);
        end
      end
    end
  end

  // sum, then wait for the SSD of the same beat
  localparam int BITS_DELAY = 4 + WAIT;

  logic                               bits_valid [BITS_DELAY+1];
  logic                               bits_ctx [BITS_DELAY+1];
  logic                               bits_mb [BITS_DELAY+1];
  kind_t                              bits_kind [BITS_DELAY+1];
  logic [BITS_WIDTH-2:0]              bits [BITS_DELAY+1];
  logic [BITS_WIDTH-2:0]              length_sum;

  // half the level bits of the beat: at most 13 * LANES
  always_comb begin
    length_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      length_sum = length_sum + (BITS_WIDTH-1)'(length[l]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= BITS_DELAY; k++) begin
        bits_valid[k] <= 1'b0;
      end
    end else begin
      bits_valid[0] <= length_valid;
      for (int k = 1; k <= BITS_DELAY; k++) begin
        bits_valid[k] <= bits_valid[k-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    bits_ctx[0] <= length_ctx;
    bits_mb[0] <= length_mb;
    bits_kind[0] <= length_kind;
    bits[0] <= length_sum;
    for (int k = 1; k <= BITS_DELAY; k++) begin
      bits_ctx[k] <= bits_ctx[k-1];
      bits_mb[k] <= bits_mb[k-1];
      bits_kind[k] <= bits_kind[k-1];
      bits[k] <= bits[k-1];
    end
  end

  // statistics bus: both halves of a 4x4 beat meet here; 8x8 rows and 8x8
  // reconstruction beats only meet beats of their own block
  logic [SSD_WIDTH-1:0]               square_sum;

  always_comb begin
    square_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      square_sum = square_sum + SSD_WIDTH'(square[l]);
    end
  end

  logic                               bits_last_valid;
  logic                               bits_last_ctx;
  logic                               bits_last_mb;
  kind_t                              bits_last_kind;
  logic [BITS_WIDTH-2:0]              bits_last;
  logic [BITS_WIDTH-2:0]              st_half_bits;

  assign bits_last_valid = bits_valid[BITS_DELAY];
  assign bits_last_ctx = bits_ctx[BITS_DELAY];
  assign bits_last_mb = bits_mb[BITS_DELAY];
  assign bits_last_kind = bits_kind[BITS_DELAY];
  assign bits_last = bits[BITS_DELAY];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= square_valid || bits_last_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    st_ctx <= square_valid ? square_ctx : bits_last_ctx;
    st_mb <= square_valid ? square_mb : bits_last_mb;
    st_kind <= square_valid ? square_kind : bits_last_kind;
    st_ssd <= square_valid ? square_sum : '0;
    st_half_bits <= bits_last_valid ? bits_last : '0;
  end

  assign st_bits = {st_half_bits, 1'b0};

  // chain rules; reset only disables these checks, so its synchronous use is waived
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(square_valid && bits_last_valid) || (square_ctx == bits_last_ctx && square_kind == bits_last_kind));
  /* verilator lint_on SYNCASYNCNET */

endmodule
