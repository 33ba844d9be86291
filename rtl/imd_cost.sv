// Cost and mode decision
module imd_cost
  import imd_pkg::*;
#(
  parameter int PRED_LATENCY = 3,
  parameter int SSD_BEAT_BITS = 21,
  parameter int LEVEL_BITS_BEAT_BITS = 10
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clk_en,
  input  logic                            scan_en,

  input  logic                            pair_start,
  input  logic                            macroblock_start,
  input  logic [5:0]                      qp,
  input  logic [11:0]                     lambda,
  input  logic                            t8x8_enable,

  input  logic                            source_read_valid,
  input  logic                            source_read_ctx,
  input  logic                            source_read_mb,
  input  logic [1:0]                      source_read_destination,
  input  logic [1:0]                      source_read_slot,
  input  logic                            source_read_row_pair,
  input  logic [31:0]                     source_even_port0,
  input  logic [31:0]                     source_even_port1,
  input  logic [31:0]                     source_odd_port0,
  input  logic [31:0]                     source_odd_port1,

  input  logic                            ps_valid,
  input  logic                            ps_ctx,
  input  kind_t                           ps_kind,
  input  logic [BEAT_BITS-1:0]            ps_beat,
  input  logic [1:0]                      ps_slot,

  input  logic                            ps_out_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]    ps_out_samples,
  input  logic [3:0]                      ps_out_flags,
  input  logic                            ps_out_ctx,
  input  logic                            ps_out_mb,
  input  kind_t                           ps_out_kind,
  input  logic [1:0]                      ps_out_blk,
  input  logic [3:0]                      ps_out_sub,
  input  logic [BEAT_BITS-1:0]            ps_out_beat,
  input  logic [3:0]                      ps_out_mode,

  input  logic                            pr_valid,
  input  logic                            pr_ctx,
  input  kind_t                           pr_kind,
  input  logic [BEAT_BITS-1:0]            pr_beat,
  input  logic [1:0]                      pr_slot,

  input  logic                            pr_out_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]    pr_out_samples,
  input  logic [2:0]                      pr_out_flags,
  input  logic                            pr_out_ctx,
  input  logic                            pr_out_mb,
  input  kind_t                           pr_out_kind,
  input  logic [1:0]                      pr_out_blk,
  input  logic [3:0]                      pr_out_sub,
  input  logic [BEAT_BITS-1:0]            pr_out_beat,

  output logic                            mpm_ctx,
  output logic                            mpm_mb,
  output kind_t                           mpm_kind,
  output logic [3:0]                      mpm_sub,
  input  logic [3:0]                      mpm_mode,
  output logic                            mask_ctx,
  output logic                            mask_mb,
  output kind_t                           mask_kind,
  output logic [3:0]                      mask_sub,
  input  logic [8:0]                      mask_modes,

  output logic                            decision_valid,
  output logic                            decision_ctx,
  output kind_t                           decision_kind,
  output logic [3:0]                      decision_mode,
  output logic [1:0]                      luma_prefer_4x4,
  output logic [1:0]                      luma_choose_8x8,

  output logic                            cx_valid,
  output logic                            cx_ctx,
  output logic                            cx_mb,
  output kind_t                           cx_kind,
  output logic [1:0]                      cx_blk,
  output logic [3:0]                      cx_sub,
  output logic [BEAT_BITS-1:0]            cx_beat,
  output logic                            cx_pass,
  output logic [1:0]                      cx_slot,
  output logic [5:0]                      cx_qp,
  output logic [LANES*RESIDUAL_BITS-1:0]  cx_residual,
  output logic [LANES*SAMPLE_BITS-1:0]    cx_pred,

  input  logic                            st_valid,
  input  logic                            st_ctx,
  input  kind_t                           st_kind,
  input  logic [SSD_BEAT_BITS-1:0]        st_ssd,
  input  logic [LEVEL_BITS_BEAT_BITS-1:0] st_bits,

  input  logic                            macroblock_close_valid,
  input  logic                            macroblock_close_ctx,
  input  kind_t                           macroblock_close_kind,
  input  logic [1:0]                      macroblock_close_chroma_mode,

  input  logic                            decide_start,
  output logic                            decide_done,
  output logic                            decide_field
);

  localparam int ROW_PAIRS = BEAT_ROWS / 2;
  localparam int PAIR_SAMPLES = 2 * 4 * SAMPLE_BITS;
  localparam int BEAT_WIDTH = LANES * SAMPLE_BITS;
  localparam int SELECT_DELAY = PRED_LATENCY - 1;
  localparam int STREAM_DELAY = PRED_LATENCY - 3;
  localparam int COST_BITS = 24;
  localparam int ACCUMULATE_BITS = COST_BITS - 4;
  localparam int MB_SSD_BITS = 24;
  localparam int MB_LEVEL_BITS = 13;
  localparam int PAIR_SSD_BITS = 26;
  localparam int PAIR_BITS_BITS = 15;
  localparam int PRODUCT_BITS = 41;

  // search flags carried in the tag
  localparam int FLAG_ITEM_FIRST = 0;
  localparam int FLAG_MODE_FIRST = 1;
  localparam int FLAG_MODE_LAST = 2;
  localparam int FLAG_ITEM_LAST = 3;

  // reconstruction flags carried in the tag
  localparam int FLAG_PASS = 0;
  localparam int FLAG_SLOT = 1;

  // source read destinations (search beats are the remaining code)
  localparam logic [1:0] TO_BUFFER = 2'd0;
  localparam logic [1:0] TO_RECON = 2'd2;

  logic gated_clk;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Lambda multiples, formed once a pair
  // ------------------------------------------------------------------

  logic [11:0] lambda_x1;
  logic [13:0] lambda_x3;
  logic [14:0] lambda_x5;
  logic [23:0] lambda_squared;
  logic [23:0] square_multiplicand;
  logic [11:0] square_multiplier;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_x1 <= '0;
      lambda_x3 <= '0;
      lambda_x5 <= '0;
    end else if (pair_start) begin
      lambda_x1 <= lambda;
      lambda_x3 <= {2'b0, lambda} + {1'b0, lambda, 1'b0};
      lambda_x5 <= {3'b0, lambda} + {1'b0, lambda, 2'b0};
    end
  end

  // Square lambda by shift and add, one multiplier bit a cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_squared <= '0;
      square_multiplicand <= '0;
      square_multiplier <= '0;
    end else if (pair_start) begin
      lambda_squared <= '0;
      square_multiplicand <= {12'd0, lambda};
      square_multiplier <= lambda;
    end else if (square_multiplier != '0) begin
      if (square_multiplier[0]) begin
        lambda_squared <= lambda_squared + square_multiplicand;
      end
      square_multiplicand <= {square_multiplicand[22:0], 1'b0};
      square_multiplier <= {1'b0, square_multiplier[11:1]};
    end
  end

  // ------------------------------------------------------------------
  // Source reads: one row pair a cycle from the source RAMs
  // ------------------------------------------------------------------

  logic                       read_valid [2];
  logic                       read_ctx [2];
  logic                       read_mb [2];
  logic [1:0]                 read_destination [2];
  logic [1:0]                 read_slot [2];
  logic                       read_row_pair [2];
  logic [PAIR_SAMPLES-1:0]    row_pair_samples;
  logic [BEAT_WIDTH-1:0]      stream_beat;
  logic                       stream_beat_valid;

  // Follow each read to its data, two cycles later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        read_valid[s] <= 1'b0;
        read_ctx[s] <= 1'b0;
        read_mb[s] <= 1'b0;
        read_destination[s] <= TO_BUFFER;
        read_slot[s] <= '0;
        read_row_pair[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= source_read_valid;
      read_ctx[0] <= source_read_ctx;
      read_mb[0] <= source_read_mb;
      read_destination[0] <= source_read_destination;
      read_slot[0] <= source_read_slot;
      read_row_pair[0] <= source_read_row_pair;
      read_valid[1] <= read_valid[0];
      read_ctx[1] <= read_ctx[0];
      read_mb[1] <= read_mb[0];
      read_destination[1] <= read_destination[0];
      read_slot[1] <= read_slot[0];
      read_row_pair[1] <= read_row_pair[0];
    end
  end

  // Assemble the two rows: a frame row pair spans both RAMs, a field row pair one RAM
  always_comb begin
    if (read_ctx[1] == STRUCT_FRAME) begin
      row_pair_samples = {source_odd_port1, source_even_port1};
    end else if (read_mb[1]) begin
      row_pair_samples = {source_odd_port0, source_odd_port1};
    end else begin
      row_pair_samples = {source_even_port0, source_even_port1};
    end
  end

  // Source block buffers, one 8x8 block per context in four 4x4 slots
  logic [31:0] source_buffer [2][4][4];

  always_ff @(posedge gated_clk) begin
    if (read_valid[1] && read_destination[1] == TO_BUFFER) begin
      source_buffer[read_ctx[1]][read_slot[1]][{read_row_pair[1], 1'b0}] <= row_pair_samples[31:0];
      source_buffer[read_ctx[1]][read_slot[1]][{read_row_pair[1], 1'b1}] <= row_pair_samples[63:32];
    end
  end

  // Complete a streamed beat from its row pairs
  generate
    if (ROW_PAIRS == 1) begin : g_stream_one_pair
      assign stream_beat = row_pair_samples;
      assign stream_beat_valid = read_valid[1] && read_destination[1] != TO_BUFFER;
    end else begin : g_stream_two_pairs
      logic [PAIR_SAMPLES-1:0] first_search_pair;
      logic [PAIR_SAMPLES-1:0] first_recon_pair;

      // Hold the upper rows per destination, as other reads may come between the two halves
      always_ff @(posedge gated_clk) begin
        if (read_valid[1] && !read_row_pair[1] && read_destination[1] == TO_RECON) begin
          first_recon_pair <= row_pair_samples;
        end
        if (read_valid[1] && !read_row_pair[1] && read_destination[1] != TO_RECON && read_destination[1] != TO_BUFFER) begin
          first_search_pair <= row_pair_samples;
        end
      end

      assign stream_beat = {row_pair_samples, (read_destination[1] == TO_RECON) ? first_recon_pair : first_search_pair};
      assign stream_beat_valid = read_valid[1] && read_row_pair[1] && read_destination[1] != TO_BUFFER;
    end
  endgenerate

  // Delay streamed beats so that they meet the predictor output
  logic [BEAT_WIDTH-1:0] stream_delayed;
  logic                  stream_delayed_valid;
  logic                  stream_delayed_recon;

  generate
    if (STREAM_DELAY == 0) begin : g_stream_direct
      assign stream_delayed = stream_beat;
      assign stream_delayed_valid = stream_beat_valid;
      assign stream_delayed_recon = read_destination[1] == TO_RECON;
    end else begin : g_stream_pipe
      logic [BEAT_WIDTH-1:0] stream_pipe [STREAM_DELAY];
      logic                  stream_pipe_valid [STREAM_DELAY];
      logic                  stream_pipe_recon [STREAM_DELAY];

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int s = 0; s < STREAM_DELAY; s++) begin
            stream_pipe_valid[s] <= 1'b0;
            stream_pipe_recon[s] <= 1'b0;
          end
        end else begin
          stream_pipe_valid[0] <= stream_beat_valid;
          stream_pipe_recon[0] <= read_destination[1] == TO_RECON;
          for (int s = 1; s < STREAM_DELAY; s++) begin
            stream_pipe_valid[s] <= stream_pipe_valid[s-1];
            stream_pipe_recon[s] <= stream_pipe_recon[s-1];
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        stream_pipe[0] <= stream_beat;
        for (int s = 1; s < STREAM_DELAY; s++) begin
          stream_pipe[s] <= stream_pipe[s-1];
        end
      end

      assign stream_delayed = stream_pipe[STREAM_DELAY-1];
      assign stream_delayed_valid = stream_pipe_valid[STREAM_DELAY-1];
      assign stream_delayed_recon = stream_pipe_recon[STREAM_DELAY-1];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Source selection, one cycle ahead of each predictor output
  // ------------------------------------------------------------------

  localparam int SELECT_BITS = 4 + BEAT_BITS;

  logic [SELECT_BITS-1:0] search_select_pipe [SELECT_DELAY];
  logic [SELECT_BITS-1:0] recon_select_pipe [SELECT_DELAY];
  logic [SELECT_BITS-1:0] search_select;
  logic [SELECT_BITS-1:0] recon_select;
  logic [BEAT_WIDTH-1:0]  search_source;
  logic [BEAT_WIDTH-1:0]  recon_source;
  logic                   ps_from_buffer;
  logic                   pr_from_buffer;

  assign ps_from_buffer = ps_valid && (ps_kind == KIND_4X4 || ps_kind == KIND_8X8);
  assign pr_from_buffer = pr_valid && (pr_kind == KIND_4X4 || pr_kind == KIND_8X8);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SELECT_DELAY; s++) begin
        search_select_pipe[s] <= '0;
        recon_select_pipe[s] <= '0;
      end
    end else begin
      search_select_pipe[0] <= {ps_from_buffer, ps_ctx, ps_slot, ps_beat};
      recon_select_pipe[0] <= {pr_from_buffer, pr_ctx, pr_slot, pr_beat};
      for (int s = 1; s < SELECT_DELAY; s++) begin
        search_select_pipe[s] <= search_select_pipe[s-1];
        recon_select_pipe[s] <= recon_select_pipe[s-1];
      end
    end
  end

  assign search_select = search_select_pipe[SELECT_DELAY-1];
  assign recon_select = recon_select_pipe[SELECT_DELAY-1];

  function automatic logic [BEAT_WIDTH-1:0] buffer_beat(input logic [BEAT_BITS-1:0] beat,
                                                         input logic [31:0] rows [4]);
    logic [BEAT_WIDTH-1:0] samples;
    for (int r = 0; r < BEAT_ROWS; r++) begin
      samples[32*r +: 32] = rows[(BEAT_ROWS * int'(beat) + r) % 4];
    end
    return samples;
  endfunction

  // Take the buffer or the streamed beat into the source register
  always_ff @(posedge gated_clk) begin
    if (search_select[SELECT_BITS-1]) begin
      search_source <= buffer_beat(search_select[BEAT_BITS-1:0],
                                   source_buffer[search_select[SELECT_BITS-2]][search_select[BEAT_BITS +: 2]]);
    end else if (stream_delayed_valid && !stream_delayed_recon) begin
      search_source <= stream_delayed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recon_select[SELECT_BITS-1]) begin
      recon_source <= buffer_beat(recon_select[BEAT_BITS-1:0],
                                  source_buffer[recon_select[SELECT_BITS-2]][recon_select[BEAT_BITS +: 2]]);
    end else if (stream_delayed_valid && stream_delayed_recon) begin
      recon_source <= stream_delayed;
    end
  end

  // ------------------------------------------------------------------
  // Residual into the reconstruction chain
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_valid <= 1'b0;
      cx_ctx <= 1'b0;
      cx_mb <= 1'b0;
      cx_kind <= KIND_4X4;
      cx_blk <= '0;
      cx_sub <= '0;
      cx_beat <= '0;
      cx_pass <= 1'b0;
      cx_slot <= '0;
    end else begin
      cx_valid <= pr_out_valid;
      cx_ctx <= pr_out_ctx;
      cx_mb <= pr_out_mb;
      cx_kind <= pr_out_kind;
      cx_blk <= pr_out_blk;
      cx_sub <= pr_out_sub;
      cx_beat <= pr_out_beat;
      cx_pass <= pr_out_flags[FLAG_PASS];
      cx_slot <= pr_out_flags[FLAG_SLOT +: 2];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      cx_residual[RESIDUAL_BITS*l +: RESIDUAL_BITS] <= {1'b0, recon_source[SAMPLE_BITS*l +: SAMPLE_BITS]}
                                                     - {1'b0, pr_out_samples[SAMPLE_BITS*l +: SAMPLE_BITS]};
    end
    cx_pred <= pr_out_samples;
  end

  assign cx_qp = qp;

  // ------------------------------------------------------------------
  // Search pipeline: Hadamard SATD of each 4x4 sub, then mode cost
  // ------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       ctx;
    logic       mb;
    kind_t      kind;
    logic [1:0] blk;
    logic [3:0] sub;
    logic [3:0] mode;
    logic       sub_last;
    logic       item_first;
    logic       mode_first;
    logic       mode_last;
    logic       item_last;
  } beat_control_t;

  typedef struct packed {
    logic       valid;
    logic       ctx;
    kind_t      kind;
    logic [3:0] mode;
    logic       mode_first;
    logic       mode_last;
    logic       item_last;
    logic       available;
    logic       predicted;
  } sub_control_t;

  typedef struct packed {
    logic       valid;
    logic       ctx;
    kind_t      kind;
    logic [3:0] mode;
    logic       sub_last;
    logic       item_first;
    logic       mode_first;
    logic       mode_last;
    logic       item_last;
  } stage2_control_t;

  typedef struct packed {
    logic       result;
    logic       ctx;
    kind_t      kind;
    logic [3:0] mode;
    logic       first_mode;
    logic       item_last;
    logic       available;
    logic       predicted;
  } stage6_control_t;

  beat_control_t   stage1_control;
  stage2_control_t stage2_control;
  sub_control_t  stage3_control;
  logic          stage3_sub_last;
  sub_control_t  stage4_control;
  sub_control_t  stage5_control;
  stage6_control_t stage6_control;

  function automatic logic signed [9:0] butterfly(input logic [7:0] source_a, input logic [7:0] source_b,
                                                  input logic [7:0] pred_a, input logic [7:0] pred_b,
                                                  input logic subtract);
    // The result lies within +-510, so ten bits of modular arithmetic hold it exactly.
    if (subtract) begin
      return 10'(source_a) - 10'(source_b) - 10'(pred_a) + 10'(pred_b);
    end
    return 10'(source_a) + 10'(source_b) - 10'(pred_a) - 10'(pred_b);
  endfunction

  // Stage 1: residual and first horizontal butterfly
  logic signed [9:0] stage1_value [BEAT_ROWS][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_control <= '0;
    end else begin
      stage1_control.valid <= ps_out_valid;
      stage1_control.ctx <= ps_out_ctx;
      stage1_control.mb <= ps_out_mb;
      stage1_control.kind <= ps_out_kind;
      stage1_control.blk <= ps_out_blk;
      stage1_control.sub <= ps_out_sub;
      stage1_control.mode <= ps_out_mode;
      stage1_control.sub_last <= ps_out_beat == BEAT_BITS'(BEATS_4X4 - 1);
      stage1_control.item_first <= ps_out_flags[FLAG_ITEM_FIRST];
      stage1_control.mode_first <= ps_out_flags[FLAG_MODE_FIRST];
      stage1_control.mode_last <= ps_out_flags[FLAG_MODE_LAST];
      stage1_control.item_last <= ps_out_flags[FLAG_ITEM_LAST];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < BEAT_ROWS; r++) begin
      for (int h = 0; h < 2; h++) begin
        stage1_value[r][2*h] <= butterfly(search_source[SAMPLE_BITS*(4*r+2*h) +: SAMPLE_BITS],
                                          search_source[SAMPLE_BITS*(4*r+2*h+1) +: SAMPLE_BITS],
                                          ps_out_samples[SAMPLE_BITS*(4*r+2*h) +: SAMPLE_BITS],
                                          ps_out_samples[SAMPLE_BITS*(4*r+2*h+1) +: SAMPLE_BITS], 1'b0);
        stage1_value[r][2*h+1] <= butterfly(search_source[SAMPLE_BITS*(4*r+2*h) +: SAMPLE_BITS],
                                            search_source[SAMPLE_BITS*(4*r+2*h+1) +: SAMPLE_BITS],
                                            ps_out_samples[SAMPLE_BITS*(4*r+2*h) +: SAMPLE_BITS],
                                            ps_out_samples[SAMPLE_BITS*(4*r+2*h+1) +: SAMPLE_BITS], 1'b1);
      end
    end
  end

  // Ask the neighbor manager about the block in stage 1; the answer comes with stage 2
  assign mpm_ctx = stage1_control.ctx;
  assign mpm_mb = stage1_control.mb;
  assign mpm_kind = stage1_control.kind;
  assign mpm_sub = (stage1_control.kind == KIND_8X8) ? {2'b0, stage1_control.blk} : stage1_control.sub;
  assign mask_ctx = stage1_control.ctx;
  assign mask_mb = stage1_control.mb;
  assign mask_kind = stage1_control.kind;
  assign mask_sub = mpm_sub;

  // Stage 2: second horizontal butterfly and the first vertical one inside the beat
  logic signed [11:0] stage2_sum [ROW_PAIRS][4];
  logic signed [11:0] stage2_difference [ROW_PAIRS][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_control <= '0;
    end else begin
      stage2_control.valid <= stage1_control.valid;
      stage2_control.ctx <= stage1_control.ctx;
      stage2_control.kind <= stage1_control.kind;
      stage2_control.mode <= stage1_control.mode;
      stage2_control.sub_last <= stage1_control.sub_last;
      stage2_control.item_first <= stage1_control.item_first;
      stage2_control.mode_first <= stage1_control.mode_first;
      stage2_control.mode_last <= stage1_control.mode_last;
      stage2_control.item_last <= stage1_control.item_last;
    end
  end

  logic signed [11:0] wide_value [BEAT_ROWS][4];

  always_comb begin
    for (int r = 0; r < BEAT_ROWS; r++) begin
      for (int c = 0; c < 4; c++) begin
        wide_value[r][c] = 12'(stage1_value[r][c]);
      end
    end
  end

  // Columns come out in the order 0, 3, 1, 2 of the Hadamard rows, which the sum does not see.
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < ROW_PAIRS; p++) begin
      for (int c = 0; c < 2; c++) begin
        stage2_sum[p][c] <= wide_value[2*p][c] + wide_value[2*p][c+2]
                            + wide_value[2*p+1][c] + wide_value[2*p+1][c+2];
        stage2_difference[p][c] <= wide_value[2*p][c] + wide_value[2*p][c+2]
                                   - wide_value[2*p+1][c] - wide_value[2*p+1][c+2];
        stage2_sum[p][c+2] <= wide_value[2*p][c] - wide_value[2*p][c+2]
                              + wide_value[2*p+1][c] - wide_value[2*p+1][c+2];
        stage2_difference[p][c+2] <= wide_value[2*p][c] - wide_value[2*p][c+2]
                                     - wide_value[2*p+1][c] + wide_value[2*p+1][c+2];
      end
    end
  end

  // Mode availability and predicted mode of the block in stage 2
  logic [3:0] item_predicted_mode;
  logic [8:0] item_available_modes;
  logic [3:0] block_predicted_mode;
  logic [8:0] block_available_modes;

  assign block_predicted_mode = stage2_control.item_first ? mpm_mode : item_predicted_mode;
  assign block_available_modes = stage2_control.item_first ? mask_modes : item_available_modes;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_predicted_mode <= '0;
      item_available_modes <= '0;
      stage3_control <= '0;
      stage3_sub_last <= 1'b0;
    end else begin
      if (stage2_control.valid && stage2_control.item_first) begin
        item_predicted_mode <= mpm_mode;
        item_available_modes <= mask_modes;
      end
      stage3_control.valid <= stage2_control.valid;
      stage3_sub_last <= stage2_control.sub_last;
      stage3_control.ctx <= stage2_control.ctx;
      stage3_control.kind <= stage2_control.kind;
      stage3_control.mode <= stage2_control.mode;
      stage3_control.mode_first <= stage2_control.mode_first;
      stage3_control.mode_last <= stage2_control.mode_last;
      stage3_control.item_last <= stage2_control.item_last;
      stage3_control.available <= block_available_modes[stage2_control.mode];
      stage3_control.predicted <= block_predicted_mode == stage2_control.mode;
    end
  end

  // Stage 3: magnitudes of the beat. The last vertical butterfly pairs an upper value x with a
  // lower value y, and |x + y| + |x - y| = 2 max(|x|, |y|), so the SATD of a sub, half the sum of
  // its sixteen coefficient magnitudes, is the sum of eight maxima. No rounding term remains.
  logic [10:0] stage3_magnitude [ROW_PAIRS][8];

  function automatic logic [10:0] magnitude(input logic signed [11:0] value);
    return value[11] ? 11'(-value) : 11'(value);
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < ROW_PAIRS; p++) begin
      for (int c = 0; c < 4; c++) begin
        stage3_magnitude[p][c] <= magnitude(stage2_sum[p][c]);
        stage3_magnitude[p][c+4] <= magnitude(stage2_difference[p][c]);
      end
    end
  end

  // Stage 4: maxima of the upper and lower row pairs of each sub
  logic [10:0] upper_magnitude [8];
  logic [10:0] lower_magnitude [8];
  logic [10:0] stage4_maximum [8];

  generate
    if (ROW_PAIRS == 1) begin : g_two_beats
      logic [10:0] held_magnitude [8];

      // Hold the upper rows of each sub until its second beat
      always_ff @(posedge gated_clk) begin
        if (stage3_control.valid && !stage3_sub_last) begin
          held_magnitude <= stage3_magnitude[0];
        end
      end

      assign upper_magnitude = held_magnitude;
      assign lower_magnitude = stage3_magnitude[0];
    end else begin : g_one_beat
      assign upper_magnitude = stage3_magnitude[0];
      assign lower_magnitude = stage3_magnitude[ROW_PAIRS-1];
    end
  endgenerate

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      stage4_maximum[i] <= (upper_magnitude[i] > lower_magnitude[i]) ? upper_magnitude[i] : lower_magnitude[i];
    end
  end

  // Stage 5: two partial sums of the maxima
  logic [12:0] stage5_partial [2];

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < 2; g++) begin
      stage5_partial[g] <= 13'(stage4_maximum[4*g]) + 13'(stage4_maximum[4*g+1])
                           + 13'(stage4_maximum[4*g+2]) + 13'(stage4_maximum[4*g+3]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_control <= '0;
      stage5_control <= '0;
    end else begin
      stage4_control <= stage3_control;
      stage4_control.valid <= stage3_control.valid && stage3_sub_last;
      stage5_control <= stage4_control;
    end
  end

  // Stage 6: sum the subs of a mode and add the mode bits
  logic [ACCUMULATE_BITS-1:0] mode_satd;
  logic [ACCUMULATE_BITS-1:0] mode_satd_base;
  logic [COST_BITS-1:0]       bit_cost;
  logic [COST_BITS-1:0]       stage6_cost;

  assign mode_satd_base = stage5_control.mode_first ? '0 : mode_satd;

  always_comb begin
    bit_cost = '0;
    if (stage5_control.mode_last) begin
      case (stage5_control.kind)
        KIND_CHROMA: begin
          case (stage5_control.mode)
            4'd0:    bit_cost = COST_BITS'(lambda_x1);
            4'd3:    bit_cost = COST_BITS'(lambda_x5);
            default: bit_cost = COST_BITS'(lambda_x3);
          endcase
        end
        KIND_16X16: bit_cost = '0;
        default: bit_cost = stage5_control.predicted ? COST_BITS'(lambda_x1) : COST_BITS'({lambda_x1, 2'b00});
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_satd <= '0;
      stage6_control <= '0;
    end else begin
      if (stage5_control.valid) begin
        mode_satd <= mode_satd_base + ACCUMULATE_BITS'(stage5_partial[0]) + ACCUMULATE_BITS'(stage5_partial[1]);
      end
      stage6_control.result <= stage5_control.valid && stage5_control.mode_last;
      stage6_control.ctx <= stage5_control.ctx;
      stage6_control.kind <= stage5_control.kind;
      stage6_control.mode <= stage5_control.mode;
      stage6_control.first_mode <= stage5_control.mode == '0;
      stage6_control.item_last <= stage5_control.item_last;
      stage6_control.available <= stage5_control.available;
      stage6_control.predicted <= stage5_control.predicted;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage6_cost <= {mode_satd_base, 4'b0000} + COST_BITS'({stage5_partial[0], 4'b0000})
                   + COST_BITS'({stage5_partial[1], 4'b0000}) + bit_cost;
  end

  // Stage 7: keep the cheapest available mode; ties keep the lower mode. Every item starts
  // with mode 0, whose result clears the previous item's choice.
  logic                 best_valid;
  logic [COST_BITS-1:0] best_cost;
  logic [3:0]           best_mode;
  logic                 best_predicted;
  logic                 take_mode;

  assign take_mode = stage6_control.available
                     && (stage6_control.first_mode || !best_valid || stage6_cost < best_cost);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_cost <= '0;
      best_mode <= '0;
      best_predicted <= 1'b0;
      decision_valid <= 1'b0;
      decision_ctx <= 1'b0;
      decision_kind <= KIND_4X4;
    end else begin
      if (stage6_control.result) begin
        if (take_mode) begin
          best_cost <= stage6_cost;
          best_mode <= stage6_control.mode;
          best_predicted <= stage6_control.predicted;
        end
        best_valid <= take_mode || (best_valid && !stage6_control.first_mode);
      end
      decision_valid <= stage6_control.result && stage6_control.item_last;
      decision_ctx <= stage6_control.ctx;
      decision_kind <= stage6_control.kind;
    end
  end

  assign decision_mode = best_mode;

  // ------------------------------------------------------------------
  // Candidate costs of the current macroblock of each context
  // ------------------------------------------------------------------

  logic [COST_BITS-1:0] candidate_16x16 [2];
  logic [COST_BITS-1:0] candidate_4x4 [2];
  logic [COST_BITS-1:0] candidate_8x8 [2];
  logic [6:0]           mode_bits_4x4 [2];
  logic [4:0]           mode_bits_8x8 [2];
  logic [COST_BITS-1:0] lambda_x2;
  logic [COST_BITS-1:0] lambda_x6;
  logic [COST_BITS-1:0] luma_best_without_8x8 [2];
  logic [2:0]           block_mode_bits;

  assign lambda_x2 = COST_BITS'({lambda_x1, 1'b0});
  assign lambda_x6 = COST_BITS'({lambda_x3, 1'b0});
  assign block_mode_bits = best_predicted ? 3'd1 : 3'd4;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        candidate_16x16[c] <= '0;
        candidate_4x4[c] <= '0;
        candidate_8x8[c] <= '0;
        mode_bits_4x4[c] <= '0;
        mode_bits_8x8[c] <= '0;
      end
    end else if (macroblock_start) begin
      for (int c = 0; c < 2; c++) begin
        candidate_4x4[c] <= lambda_x2;
        candidate_8x8[c] <= lambda_x2;
        mode_bits_4x4[c] <= '0;
        mode_bits_8x8[c] <= '0;
      end
    end else if (decision_valid) begin
      case (decision_kind)
        KIND_16X16: candidate_16x16[decision_ctx] <= best_cost + lambda_x6;
        KIND_4X4: begin
          candidate_4x4[decision_ctx] <= candidate_4x4[decision_ctx] + best_cost;
          mode_bits_4x4[decision_ctx] <= mode_bits_4x4[decision_ctx] + 7'(block_mode_bits);
        end
        KIND_8X8: begin
          candidate_8x8[decision_ctx] <= candidate_8x8[decision_ctx] + best_cost;
          mode_bits_8x8[decision_ctx] <= mode_bits_8x8[decision_ctx] + 5'(block_mode_bits);
        end
        default: ;
      endcase
    end
  end

  // Compare the candidates; ties go to Intra 16x16, then Intra 4x4
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_prefer_4x4 <= '0;
      luma_choose_8x8 <= '0;
      for (int c = 0; c < 2; c++) begin
        luma_best_without_8x8[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        luma_prefer_4x4[c] <= candidate_4x4[c] < candidate_16x16[c];
        luma_best_without_8x8[c] <= (candidate_4x4[c] < candidate_16x16[c]) ? candidate_4x4[c] : candidate_16x16[c];
        luma_choose_8x8[c] <= t8x8_enable && candidate_8x8[c] < luma_best_without_8x8[c];
      end
    end
  end

  // ------------------------------------------------------------------
  // Distortion and bits of each candidate, from the chain statistics
  // ------------------------------------------------------------------

  logic [MB_SSD_BITS-1:0]   kind_ssd [2][4];
  logic [MB_LEVEL_BITS-1:0] kind_level_bits [2][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          kind_ssd[c][k] <= '0;
          kind_level_bits[c][k] <= '0;
        end
      end
    end else if (macroblock_start) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          kind_ssd[c][k] <= '0;
          kind_level_bits[c][k] <= '0;
        end
      end
    end else if (st_valid) begin
      kind_ssd[st_ctx][st_kind] <= kind_ssd[st_ctx][st_kind] + MB_SSD_BITS'(st_ssd);
      kind_level_bits[st_ctx][st_kind] <= kind_level_bits[st_ctx][st_kind] + MB_LEVEL_BITS'(st_bits);
    end
  end

  // Add the chosen candidate and chroma to the structure totals
  logic [PAIR_SSD_BITS-1:0]  structure_ssd [2];
  logic [PAIR_BITS_BITS-1:0] structure_bits [2];
  logic [2:0]                type_bits;
  logic [6:0]                chosen_mode_bits;
  logic [2:0]                chroma_mode_bits;

  always_comb begin
    case (macroblock_close_kind)
      KIND_16X16: begin
        type_bits = 3'd6;
        chosen_mode_bits = '0;
      end
      KIND_8X8: begin
        type_bits = 3'd2;
        chosen_mode_bits = 7'(mode_bits_8x8[macroblock_close_ctx]);
      end
      default: begin
        type_bits = 3'd2;
        chosen_mode_bits = mode_bits_4x4[macroblock_close_ctx];
      end
    endcase
    case (macroblock_close_chroma_mode)
      2'd0:    chroma_mode_bits = 3'd1;
      2'd3:    chroma_mode_bits = 3'd5;
      default: chroma_mode_bits = 3'd3;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        structure_ssd[c] <= '0;
        structure_bits[c] <= '0;
      end
    end else if (pair_start) begin
      for (int c = 0; c < 2; c++) begin
        structure_ssd[c] <= '0;
        structure_bits[c] <= '0;
      end
    end else if (macroblock_close_valid) begin
      structure_ssd[macroblock_close_ctx] <= structure_ssd[macroblock_close_ctx]
                                             + PAIR_SSD_BITS'(kind_ssd[macroblock_close_ctx][macroblock_close_kind])
                                             + PAIR_SSD_BITS'(kind_ssd[macroblock_close_ctx][KIND_CHROMA]);
      structure_bits[macroblock_close_ctx] <= structure_bits[macroblock_close_ctx]
                                              + PAIR_BITS_BITS'(type_bits)
                                              + PAIR_BITS_BITS'(chosen_mode_bits)
                                              + PAIR_BITS_BITS'(chroma_mode_bits)
                                              + PAIR_BITS_BITS'(kind_level_bits[macroblock_close_ctx][macroblock_close_kind])
                                              + PAIR_BITS_BITS'(kind_level_bits[macroblock_close_ctx][KIND_CHROMA]);
    end
  end

  // ------------------------------------------------------------------
  // Pair decision: the sign of 256 (SSD1 - SSD0) + L*L (B1 - B0)
  // ------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] decision_sum;
  logic signed [PRODUCT_BITS-1:0] decision_next;
  logic signed [PRODUCT_BITS-1:0] decision_addend;
  logic signed [PAIR_SSD_BITS:0]  ssd_difference;
  logic [PAIR_BITS_BITS:0]        bits_difference;
  logic [4:0]                     decision_step;
  logic                           deciding;
  logic                           last_step;

  assign ssd_difference = $signed({1'b0, structure_ssd[1]}) - $signed({1'b0, structure_ssd[0]});
  assign last_step = decision_step == 5'(PAIR_BITS_BITS);

  // The top multiplier bit weighs minus its place, as the bits difference is two's complement.
  always_comb begin
    decision_next = decision_sum;
    if (bits_difference[0]) begin
      decision_next = last_step ? decision_sum - decision_addend : decision_sum + decision_addend;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_sum <= '0;
      decision_addend <= '0;
      bits_difference <= '0;
      decision_step <= '0;
      deciding <= 1'b0;
      decide_done <= 1'b0;
      decide_field <= 1'b0;
    end else begin
      decide_done <= 1'b0;
      if (decide_start) begin
        decision_sum <= PRODUCT_BITS'(ssd_difference) <<< 8;
        decision_addend <= PRODUCT_BITS'(lambda_squared);
        bits_difference <= {1'b0, structure_bits[1]} - {1'b0, structure_bits[0]};
        decision_step <= '0;
        deciding <= 1'b1;
      end else if (deciding) begin
        decision_sum <= decision_next;
        decision_addend <= decision_addend <<< 1;
        bits_difference <= {1'b0, bits_difference[PAIR_BITS_BITS:1]};
        decision_step <= decision_step + 5'd1;
        if (last_step) begin
          deciding <= 1'b0;
          decide_done <= 1'b1;
          decide_field <= decision_next[PRODUCT_BITS-1];
        end
      end
    end
  end

endmodule
