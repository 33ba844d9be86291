// Cost and mode decision
module imd_cost
  import imd_pkg::*;
#(
  parameter int PRED_LATENCY = 3,
  parameter int SSD_BEAT_BITS = 16 + $clog2(LANES),
  parameter int LEVEL_BITS_BEAT_BITS = $clog2(26 * LANES + 1)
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

  // Lambda multiples, formed once a pair

  logic [11:0] lambda_x1;
  logic [13:0] lambda_x3;
  logic [14:0] lambda_x5;
  logic [11:0] square_high;
  logic [11:0] square_low;
  logic [11:0] square_multiplier;
  logic [12:0] square_sum;
  logic [3:0]  square_steps;
  logic [23:0] lambda_squared;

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

  // Square lambda by shift and add, low multiplier bit first, so that the adder stays 12 bits wide
  assign square_sum = {1'b0, square_high} + (square_multiplier[0] ? {1'b0, lambda_x1} : 13'd0);
  assign lambda_squared = {square_high, square_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high <= '0;
      square_low <= '0;
      square_multiplier <= '0;
      square_steps <= '0;
    end else if (pair_start) begin
      square_high <= '0;
      square_low <= '0;
      square_multiplier <= lambda;
      square_steps <= 4'd12;
    end else if (square_steps != '0) begin
      square_high <= square_sum[12:1];
      square_low <= {square_sum[0], square_low[11:1]};
      square_multiplier <= {1'b0, square_multiplier[11:1]};
      square_steps <= square_steps - 4'd1;
    end
  end

  // Source reads, one row pair a cycle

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

  // Assemble the two rows, from both RAMs for a frame row pair and from one RAM for a field row pair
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

  // Source selection, one cycle ahead of each predictor output

  // The selection travels one-hot, one bit per context, slot and beat, so that the read is a
  // wide AND-OR rather than a deep multiplexer.
  localparam int CHOICES = 8 * BEATS_4X4;

  logic [CHOICES-1:0]    search_select_pipe [SELECT_DELAY];
  logic [CHOICES-1:0]    recon_select_pipe [SELECT_DELAY];
  logic [CHOICES-1:0]    search_select;
  logic [CHOICES-1:0]    recon_select;
  logic [BEAT_WIDTH-1:0] search_source;
  logic [BEAT_WIDTH-1:0] recon_source;
  logic [BEAT_WIDTH-1:0] choice_samples [CHOICES];

  function automatic logic [CHOICES-1:0] choice(input logic from_buffer, input logic ctx, input logic [1:0] slot,
                                               input logic [BEAT_BITS-1:0] beat);
    logic [CHOICES-1:0] one_hot;
    one_hot = '0;
    one_hot[(4 * int'(ctx) + int'(slot)) * BEATS_4X4 + int'(beat) % BEATS_4X4] = from_buffer;
    return one_hot;
  endfunction

  function automatic logic [BEAT_WIDTH-1:0] selected(input logic [CHOICES-1:0] one_hot,
                                                     input logic [BEAT_WIDTH-1:0] samples [CHOICES]);
    logic [BEAT_WIDTH-1:0] result;
    result = '0;
    for (int i = 0; i < CHOICES; i++) begin
      result = result | (samples[i] & {BEAT_WIDTH{one_hot[i]}});
    end
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < CHOICES; i++) begin
      for (int r = 0; r < BEAT_ROWS; r++) begin
        choice_samples[i][32*r +: 32] = source_buffer[i / (4 * BEATS_4X4)][(i / BEATS_4X4) % 4][BEAT_ROWS * (i % BEATS_4X4) + r];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SELECT_DELAY; s++) begin
        search_select_pipe[s] <= '0;
        recon_select_pipe[s] <= '0;
      end
    end else begin
      search_select_pipe[0] <= choice(ps_valid && (ps_kind == KIND_4X4 || ps_kind == KIND_8X8), ps_ctx, ps_slot, ps_beat);
      recon_select_pipe[0] <= choice(pr_valid && (pr_kind == KIND_4X4 || pr_kind == KIND_8X8), pr_ctx, pr_slot, pr_beat);
      for (int s = 1; s < SELECT_DELAY; s++) begin
        search_select_pipe[s] <= search_select_pipe[s-1];
        recon_select_pipe[s] <= recon_select_pipe[s-1];
      end
    end
  end

  assign search_select = search_select_pipe[SELECT_DELAY-1];
  assign recon_select = recon_select_pipe[SELECT_DELAY-1];

  // Take the buffer or the streamed beat into the source register
  always_ff @(posedge gated_clk) begin
    if (search_select != '0) begin
      search_source <= selected(search_select, choice_samples);
    end else if (stream_delayed_valid && !stream_delayed_recon) begin
      search_source <= stream_delayed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recon_select != '0) begin
      recon_source <= selected(recon_select, choice_samples);
    end else if (stream_delayed_valid && stream_delayed_recon) begin
      recon_source <= stream_delayed;
    end
  end

  // Residual into the reconstruction chain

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

  // Search pipeline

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

  // Ask the neighbor manager about the block in stage 1. The answer comes with stage 2.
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

  // Stage 6: sum the subs of a mode and add the mode bits, chosen a stage earlier
  logic [ACCUMULATE_BITS-1:0] mode_satd;
  logic [ACCUMULATE_BITS-1:0] mode_satd_base;
  logic [14:0]                bit_cost;
  logic [14:0]                stage5_bit_cost;
  logic [COST_BITS-1:0]       stage6_cost;

  assign mode_satd_base = stage5_control.mode_first ? '0 : mode_satd;

  always_comb begin
    bit_cost = '0;
    if (stage4_control.mode_last) begin
      case (stage4_control.kind)
        KIND_CHROMA: begin
          case (stage4_control.mode)
            4'd0:    bit_cost = 15'(lambda_x1);
            4'd3:    bit_cost = lambda_x5;
            default: bit_cost = 15'(lambda_x3);
          endcase
        end
        KIND_16X16: bit_cost = '0;
        default: bit_cost = stage4_control.predicted ? 15'(lambda_x1) : 15'({lambda_x1, 2'b00});
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    stage5_bit_cost <= bit_cost;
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
                   + COST_BITS'({stage5_partial[1], 4'b0000}) + COST_BITS'(stage5_bit_cost);
  end

  // Stage 7: keep the cheapest available mode, the lower one on a tie. Every item starts with
  // mode 0, whose result clears the previous item's choice.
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

  // Candidate costs of the current macroblock of each context
  //
  // Sums wider than HALF_BITS run as two halves, the high half one cycle behind the low half.

  localparam int HALF_BITS = 12;
  localparam int HIGH_BITS = COST_BITS - HALF_BITS;

  logic [HALF_BITS-1:0] candidate_low [2][3];
  logic [HIGH_BITS-1:0] candidate_high [2][3];
  logic [6:0]           mode_bits_4x4 [2];
  logic [4:0]           mode_bits_8x8 [2];
  logic [COST_BITS-1:0] lambda_x2;
  logic [COST_BITS-1:0] lambda_x6;
  logic [2:0]           block_mode_bits;
  logic [1:0]           candidate_index;
  logic [COST_BITS-1:0] candidate_addend;
  logic [HALF_BITS:0]   candidate_low_sum;
  logic                 candidate_carry_valid;
  logic                 candidate_carry_ctx;
  logic [1:0]           candidate_carry_index;
  logic [HIGH_BITS-1:0] candidate_carry_addend;
  logic                 candidate_carry;

  localparam logic [1:0] CANDIDATE_16X16 = 2'd0;
  localparam logic [1:0] CANDIDATE_4X4 = 2'd1;
  localparam logic [1:0] CANDIDATE_8X8 = 2'd2;

  assign lambda_x2 = COST_BITS'({lambda_x1, 1'b0});
  assign lambda_x6 = COST_BITS'({lambda_x3, 1'b0});
  assign block_mode_bits = best_predicted ? 3'd1 : 3'd4;

  // Add 6L to the best Intra 16x16 mode cost, and each block's cost to its candidate
  always_comb begin
    case (decision_kind)
      KIND_16X16: begin
        candidate_index = CANDIDATE_16X16;
        candidate_addend = lambda_x6;
      end
      KIND_8X8: begin
        candidate_index = CANDIDATE_8X8;
        candidate_addend = {candidate_high[decision_ctx][CANDIDATE_8X8], candidate_low[decision_ctx][CANDIDATE_8X8]};
      end
      default: begin
        candidate_index = CANDIDATE_4X4;
        candidate_addend = {candidate_high[decision_ctx][CANDIDATE_4X4], candidate_low[decision_ctx][CANDIDATE_4X4]};
      end
    endcase
  end

  assign candidate_low_sum = {1'b0, best_cost[HALF_BITS-1:0]} + {1'b0, candidate_addend[HALF_BITS-1:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_carry_valid <= 1'b0;
      candidate_carry_ctx <= 1'b0;
      candidate_carry_index <= '0;
      candidate_carry_addend <= '0;
      candidate_carry <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        mode_bits_4x4[c] <= '0;
        mode_bits_8x8[c] <= '0;
        for (int k = 0; k < 3; k++) begin
          candidate_low[c][k] <= '0;
          candidate_high[c][k] <= '0;
        end
      end
    end else if (macroblock_start) begin
      candidate_carry_valid <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        mode_bits_4x4[c] <= '0;
        mode_bits_8x8[c] <= '0;
        for (int k = 1; k < 3; k++) begin
          candidate_low[c][k] <= lambda_x2[HALF_BITS-1:0];
          candidate_high[c][k] <= lambda_x2[COST_BITS-1:HALF_BITS];
        end
      end
    end else begin
      candidate_carry_valid <= decision_valid && decision_kind != KIND_CHROMA;
      candidate_carry_ctx <= decision_ctx;
      candidate_carry_index <= candidate_index;
      candidate_carry_addend <= best_cost[COST_BITS-1:HALF_BITS] + candidate_addend[COST_BITS-1:HALF_BITS];
      candidate_carry <= candidate_low_sum[HALF_BITS];
      if (decision_valid && decision_kind != KIND_CHROMA) begin
        candidate_low[decision_ctx][candidate_index] <= candidate_low_sum[HALF_BITS-1:0];
      end
      if (candidate_carry_valid) begin
        candidate_high[candidate_carry_ctx][candidate_carry_index] <= candidate_carry_addend + HIGH_BITS'(candidate_carry);
      end
      if (decision_valid && decision_kind == KIND_4X4) begin
        mode_bits_4x4[decision_ctx] <= mode_bits_4x4[decision_ctx] + 7'(block_mode_bits);
      end
      if (decision_valid && decision_kind == KIND_8X8) begin
        mode_bits_8x8[decision_ctx] <= mode_bits_8x8[decision_ctx] + 5'(block_mode_bits);
      end
    end
  end

  // Compare the candidates in halves, ties going to Intra 16x16, then Intra 4x4
  function automatic logic less_than(input logic [COST_BITS-1:0] a, input logic [COST_BITS-1:0] b);
    logic high_less;
    logic high_equal;
    logic low_less;
    high_less = a[COST_BITS-1:HALF_BITS] < b[COST_BITS-1:HALF_BITS];
    high_equal = a[COST_BITS-1:HALF_BITS] == b[COST_BITS-1:HALF_BITS];
    low_less = a[HALF_BITS-1:0] < b[HALF_BITS-1:0];
    return high_less || (high_equal && low_less);
  endfunction

  logic [COST_BITS-1:0] candidate_16x16 [2];
  logic [COST_BITS-1:0] candidate_4x4 [2];
  logic [COST_BITS-1:0] candidate_8x8 [2];
  logic [COST_BITS-1:0] luma_best_without_8x8 [2];
  logic [1:0]           prefer_4x4;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_16x16[c] = {candidate_high[c][CANDIDATE_16X16], candidate_low[c][CANDIDATE_16X16]};
      candidate_4x4[c] = {candidate_high[c][CANDIDATE_4X4], candidate_low[c][CANDIDATE_4X4]};
      candidate_8x8[c] = {candidate_high[c][CANDIDATE_8X8], candidate_low[c][CANDIDATE_8X8]};
      prefer_4x4[c] = less_than(candidate_4x4[c], candidate_16x16[c]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_prefer_4x4 <= '0;
      luma_choose_8x8 <= '0;
      for (int c = 0; c < 2; c++) begin
        luma_best_without_8x8[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        luma_prefer_4x4[c] <= prefer_4x4[c];
        luma_best_without_8x8[c] <= prefer_4x4[c] ? candidate_4x4[c] : candidate_16x16[c];
        luma_choose_8x8[c] <= t8x8_enable && less_than(candidate_8x8[c], luma_best_without_8x8[c]);
      end
    end
  end

  // Distortion and bits of each candidate, from the chain statistics

  localparam int SSD_HIGH_BITS = MB_SSD_BITS - HALF_BITS;

  logic                            stat_valid;
  logic [2:0]                      stat_index;
  logic [SSD_BEAT_BITS-1:0]        stat_ssd;
  logic [LEVEL_BITS_BEAT_BITS-1:0] stat_bits;
  logic [HALF_BITS:0]              stat_low_sum;
  logic                            stat_carry_valid;
  logic [2:0]                      stat_carry_index;
  logic [SSD_HIGH_BITS-1:0]        stat_carry_addend;
  logic                            stat_carry;
  logic [HALF_BITS-1:0]            kind_ssd_low [8];
  logic [SSD_HIGH_BITS-1:0]        kind_ssd_high [8];
  logic [MB_LEVEL_BITS-1:0]        kind_level_bits [8];

  // Take each statistics beat into a register, then into the sum of its context and kind
  assign stat_low_sum = {1'b0, kind_ssd_low[stat_index]} + (HALF_BITS+1)'(stat_ssd[HALF_BITS-1:0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_index <= '0;
      stat_ssd <= '0;
      stat_bits <= '0;
      stat_carry_valid <= 1'b0;
      stat_carry_index <= '0;
      stat_carry_addend <= '0;
      stat_carry <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        kind_ssd_low[i] <= '0;
        kind_ssd_high[i] <= '0;
        kind_level_bits[i] <= '0;
      end
    end else begin
      stat_valid <= st_valid;
      stat_index <= {st_ctx, st_kind};
      stat_ssd <= st_ssd;
      stat_bits <= st_bits;
      stat_carry_valid <= stat_valid;
      stat_carry_index <= stat_index;
      stat_carry_addend <= SSD_HIGH_BITS'(stat_ssd >> HALF_BITS);
      stat_carry <= stat_low_sum[HALF_BITS];
      if (macroblock_start) begin
        for (int i = 0; i < 8; i++) begin
          kind_ssd_low[i] <= '0;
          kind_ssd_high[i] <= '0;
          kind_level_bits[i] <= '0;
        end
      end else begin
        if (stat_valid) begin
          kind_ssd_low[stat_index] <= stat_low_sum[HALF_BITS-1:0];
          kind_level_bits[stat_index] <= kind_level_bits[stat_index] + MB_LEVEL_BITS'(stat_bits);
        end
        if (stat_carry_valid) begin
          kind_ssd_high[stat_carry_index] <= kind_ssd_high[stat_carry_index] + stat_carry_addend
                                             + SSD_HIGH_BITS'(stat_carry);
        end
      end
    end
  end

  // Add the chosen candidate and chroma of a closed macroblock to the structure totals in four steps
  localparam int STRUCTURE_HIGH_BITS = PAIR_SSD_BITS - HALF_BITS;

  logic [2:0]                     type_bits;
  logic [6:0]                     chosen_mode_bits;
  logic [2:0]                     chroma_mode_bits;
  logic [2:0]                     winner_index;
  logic [2:0]                     chroma_index;
  logic                           close_valid [3];
  logic                           close_ctx [3];
  logic [HALF_BITS-1:0]           close_winner_low;
  logic [SSD_HIGH_BITS-1:0]       close_winner_high;
  logic [HALF_BITS-1:0]           close_chroma_low;
  logic [SSD_HIGH_BITS-1:0]       close_chroma_high;
  logic [MB_LEVEL_BITS-1:0]       close_winner_bits;
  logic [MB_LEVEL_BITS-1:0]       close_chroma_bits;
  logic [7:0]                     close_side_bits;
  logic [HALF_BITS:0]             close_low_sum;
  logic [SSD_HIGH_BITS:0]         close_high_pair;
  logic [MB_LEVEL_BITS+1:0]       close_bits;
  logic [SSD_HIGH_BITS:0]         close_high_sum;
  logic [HALF_BITS:0]             structure_low_sum;
  logic                           structure_carry;
  logic [HALF_BITS-1:0]           structure_ssd_low [2];
  logic [STRUCTURE_HIGH_BITS-1:0] structure_ssd_high [2];
  logic [PAIR_BITS_BITS-1:0]      structure_bits [2];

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

  assign winner_index = {macroblock_close_ctx, macroblock_close_kind};
  assign chroma_index = {macroblock_close_ctx, KIND_CHROMA};
  assign structure_low_sum = {1'b0, structure_ssd_low[close_ctx[1]]} + {1'b0, close_low_sum[HALF_BITS-1:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        close_valid[s] <= 1'b0;
        close_ctx[s] <= 1'b0;
      end
      close_winner_low <= '0;
      close_winner_high <= '0;
      close_chroma_low <= '0;
      close_chroma_high <= '0;
      close_winner_bits <= '0;
      close_chroma_bits <= '0;
      close_side_bits <= '0;
      close_low_sum <= '0;
      close_high_pair <= '0;
      close_bits <= '0;
      close_high_sum <= '0;
      structure_carry <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        structure_ssd_low[c] <= '0;
        structure_ssd_high[c] <= '0;
        structure_bits[c] <= '0;
      end
    end else begin
      // pick the chosen candidate's sums
      close_valid[0] <= macroblock_close_valid;
      close_ctx[0] <= macroblock_close_ctx;
      close_winner_low <= kind_ssd_low[winner_index];
      close_winner_high <= kind_ssd_high[winner_index];
      close_chroma_low <= kind_ssd_low[chroma_index];
      close_chroma_high <= kind_ssd_high[chroma_index];
      close_winner_bits <= kind_level_bits[winner_index];
      close_chroma_bits <= kind_level_bits[chroma_index];
      close_side_bits <= 8'(type_bits) + 8'(chosen_mode_bits) + 8'(chroma_mode_bits);

      // add luma and chroma of the macroblock
      close_valid[1] <= close_valid[0];
      close_ctx[1] <= close_ctx[0];
      close_low_sum <= {1'b0, close_winner_low} + {1'b0, close_chroma_low};
      close_high_pair <= {1'b0, close_winner_high} + {1'b0, close_chroma_high};
      close_bits <= (MB_LEVEL_BITS+2)'(close_winner_bits) + (MB_LEVEL_BITS+2)'(close_chroma_bits)
                    + (MB_LEVEL_BITS+2)'(close_side_bits);

      // add to the structure, low half first
      close_valid[2] <= close_valid[1];
      close_ctx[2] <= close_ctx[1];
      close_high_sum <= close_high_pair + (SSD_HIGH_BITS+1)'(close_low_sum[HALF_BITS]);
      structure_carry <= structure_low_sum[HALF_BITS];
      if (pair_start) begin
        for (int c = 0; c < 2; c++) begin
          structure_ssd_low[c] <= '0;
          structure_ssd_high[c] <= '0;
          structure_bits[c] <= '0;
        end
      end else begin
        if (close_valid[1]) begin
          structure_ssd_low[close_ctx[1]] <= structure_low_sum[HALF_BITS-1:0];
          structure_bits[close_ctx[1]] <= structure_bits[close_ctx[1]] + PAIR_BITS_BITS'(close_bits);
        end
        if (close_valid[2]) begin
          structure_ssd_high[close_ctx[2]] <= structure_ssd_high[close_ctx[2]]
                                              + STRUCTURE_HIGH_BITS'(close_high_sum)
                                              + STRUCTURE_HIGH_BITS'(structure_carry);
        end
      end
    end
  end

  // Pair decision
  //
  // The field structure wins when 256 SSD1 + L*L B1 < 256 SSD0 + L*L B0, that is when
  // L*L (B1 - B0) < 256 (SSD0 - SSD1). With P = L*L |B1 - B0| and D = SSD0 - SSD1, and P and
  // 256 |D| compared through P >> 8, this is P < 256 D for B1 >= B0 and P > -256 D otherwise.
  // P is formed with |B1 - B0| as multiplicand, one bit of L*L a cycle, to keep the adder short.

  localparam int DIFFERENCE_BITS = PAIR_BITS_BITS;
  localparam int QUOTIENT_BITS = 32;

  typedef enum logic [1:0] {
    DECIDE_IDLE     = 2'd0,
    DECIDE_HIGH     = 2'd1,
    DECIDE_MULTIPLY = 2'd2,
    DECIDE_COMPARE  = 2'd3
  } decide_state_t;

  decide_state_t                  decide_state;
  logic [4:0]                     multiply_steps;
  logic [HALF_BITS:0]             low_forward;
  logic [HALF_BITS:0]             low_backward;
  logic [STRUCTURE_HIGH_BITS:0]   high_forward;
  logic [STRUCTURE_HIGH_BITS-1:0] high_backward;
  logic [DIFFERENCE_BITS:0]       bits_forward;
  logic [DIFFERENCE_BITS-1:0]     bits_backward;
  logic [DIFFERENCE_BITS-1:0]     multiplicand;
  logic                           bits_fall;
  logic [23:0]                    multiplier;
  logic [DIFFERENCE_BITS:0]       product_high;
  logic [23:0]                    product_low;
  logic [DIFFERENCE_BITS+1:0]     product_sum;
  logic                           ssd_negative;
  logic                           ssd_zero;
  logic [PAIR_SSD_BITS-1:0]       ssd_magnitude;
  logic [QUOTIENT_BITS-1:0]       quotient;
  logic [QUOTIENT_BITS-1:0]       magnitude_wide;
  logic                           remainder;
  logic                           quotient_less;
  logic                           quotient_equal;

  assign product_sum = {1'b0, product_high} + (multiplier[0] ? (DIFFERENCE_BITS+2)'(multiplicand) : '0);
  assign ssd_negative = high_forward[STRUCTURE_HIGH_BITS];
  assign ssd_zero = high_forward == '0 && low_forward[HALF_BITS-1:0] == '0;
  assign ssd_magnitude = ssd_negative ? {high_backward, low_backward[HALF_BITS-1:0]}
                                      : {high_forward[STRUCTURE_HIGH_BITS-1:0], low_forward[HALF_BITS-1:0]};
  assign quotient = QUOTIENT_BITS'({product_high, product_low} >> 8);
  assign remainder = product_low[7:0] != '0;
  assign magnitude_wide = QUOTIENT_BITS'(ssd_magnitude);

  // Compare the quotient in halves
  always_comb begin
    logic high_less;
    logic high_equal;
    high_less = quotient[QUOTIENT_BITS-1:16] < magnitude_wide[QUOTIENT_BITS-1:16];
    high_equal = quotient[QUOTIENT_BITS-1:16] == magnitude_wide[QUOTIENT_BITS-1:16];
    quotient_less = high_less || (high_equal && quotient[15:0] < magnitude_wide[15:0]);
    quotient_equal = high_equal && quotient[15:0] == magnitude_wide[15:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_state <= DECIDE_IDLE;
      multiply_steps <= '0;
      low_forward <= '0;
      low_backward <= '0;
      high_forward <= '0;
      high_backward <= '0;
      bits_forward <= '0;
      bits_backward <= '0;
      multiplicand <= '0;
      bits_fall <= 1'b0;
      multiplier <= '0;
      product_high <= '0;
      product_low <= '0;
      decide_done <= 1'b0;
      decide_field <= 1'b0;
    end else begin
      decide_done <= 1'b0;
      case (decide_state)
        DECIDE_IDLE: begin
          if (decide_start) begin
            decide_state <= DECIDE_HIGH;
            low_forward <= {1'b0, structure_ssd_low[0]} - {1'b0, structure_ssd_low[1]};
            low_backward <= {1'b0, structure_ssd_low[1]} - {1'b0, structure_ssd_low[0]};
            bits_forward <= {1'b0, structure_bits[1]} - {1'b0, structure_bits[0]};
            bits_backward <= structure_bits[0] - structure_bits[1];
          end
        end

        // finish the SSD difference and start the product
        DECIDE_HIGH: begin
          decide_state <= DECIDE_MULTIPLY;
          high_forward <= {1'b0, structure_ssd_high[0]} - {1'b0, structure_ssd_high[1]}
                          - (STRUCTURE_HIGH_BITS+1)'(low_forward[HALF_BITS]);
          high_backward <= structure_ssd_high[1] - structure_ssd_high[0]
                           - STRUCTURE_HIGH_BITS'(low_backward[HALF_BITS]);
          bits_fall <= bits_forward[DIFFERENCE_BITS];
          multiplicand <= bits_forward[DIFFERENCE_BITS] ? bits_backward : bits_forward[DIFFERENCE_BITS-1:0];
          multiplier <= lambda_squared;
          product_high <= '0;
          product_low <= '0;
          multiply_steps <= 5'd24;
        end

        DECIDE_MULTIPLY: begin
          product_high <= product_sum[DIFFERENCE_BITS+1:1];
          product_low <= {product_sum[0], product_low[23:1]};
          multiplier <= {1'b0, multiplier[23:1]};
          multiply_steps <= multiply_steps - 5'd1;
          if (multiply_steps == 5'd1) begin
            decide_state <= DECIDE_COMPARE;
          end
        end

        default: begin
          decide_state <= DECIDE_IDLE;
          decide_done <= 1'b1;
          if (bits_fall) begin
            decide_field <= !ssd_negative && !ssd_zero || !quotient_less && !quotient_equal
                            || quotient_equal && remainder;
          end else begin
            decide_field <= !ssd_negative && !ssd_zero && quotient_less;
          end
        end
      endcase
    end
  end

endmodule
