// Pair sequencer
module imd_seq
  import imd_pkg::*;
#(
  parameter int TAG_BITS = 8,
  parameter int PASS_DISTANCE = 4 - (BEATS_4X4 - 1),
  parameter int DC_GAP = 2,
  parameter int CHAIN_FLUSH = 62
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // configuration and status
  input  logic                 cfg_valid,
  input  logic                 cfg_enable,
  input  logic                 cfg_t8x8,
  output logic                 accept_enable,
  input  logic [7:0]           header_errors,
  input  logic                 receiving,
  output logic [31:0]          status,

  // source buffers
  input  logic                 pair_avail,
  input  logic                 pair_buffer,
  input  logic [5:0]           pair_qp,
  input  logic [5:0]           pair_column,
  input  logic                 pair_slice_start,
  input  logic [11:0]          pair_lambda,
  output logic                 pair_take,
  output logic                 pair_release,
  output logic                 rd0_even_en,
  output logic [7:0]           rd0_even_addr,
  output logic                 rd0_odd_en,
  output logic [7:0]           rd0_odd_addr,
  output logic                 src_even_p1_en,
  output logic [7:0]           src_even_p1_addr,
  output logic                 src_odd_p1_en,
  output logic [7:0]           src_odd_p1_addr,

  // source read data routing in the cost unit
  output logic                 source_read_valid,
  output logic                 source_read_ctx,
  output logic                 source_read_mb,
  output logic [1:0]           source_read_destination,
  output logic [1:0]           source_read_slot,
  output logic                 source_read_row_pair,

  // cost unit
  output logic                 pair_start,
  output logic                 macroblock_start,
  output logic [5:0]           qp,
  output logic [11:0]          lambda,
  output logic                 t8x8_enable,
  input  logic                 decision_valid,
  input  logic                 decision_ctx,
  input  kind_t                decision_kind,
  input  logic [3:0]           decision_mode,
  input  logic [1:0]           luma_prefer_4x4,
  input  logic [1:0]           luma_choose_8x8,
  output logic                 macroblock_close_valid,
  output logic                 macroblock_close_ctx,
  output kind_t                macroblock_close_kind,
  output logic [1:0]           macroblock_close_chroma_mode,
  output logic                 decide_start,
  input  logic                 decide_done,
  input  logic                 decide_field,

  // neighbor manager
  output logic                 nbr_pair_start,
  output logic [5:0]           nbr_column,
  output logic                 avail_left,
  output logic                 avail_above,
  output logic                 avail_above_right,
  output logic                 avail_above_left,
  input  logic                 nbr_ready,
  output logic                 md_valid,
  output logic                 md_ctx,
  output kind_t                md_kind,
  output logic [3:0]           md_sub,
  output logic [3:0]           md_mode,
  output logic                 mbd_valid,
  output logic                 mbd_ctx,
  output logic                 mbd_mb,
  output kind_t                mbd_kind,
  output logic                 pd_valid,
  output logic                 pd_field,
  input  logic                 wb_done,

  // predictor
  output logic                 prep_valid,
  output logic                 prep_ctx,
  output logic                 prep_mb,
  input  logic                 prep_done,
  output logic                 ps_valid,
  output logic                 ps_ctx,
  output logic                 ps_mb,
  output kind_t                ps_kind,
  output logic [1:0]           ps_blk,
  output logic [3:0]           ps_sub,
  output logic [BEAT_BITS-1:0] ps_beat,
  output logic [3:0]           ps_mode,
  output logic [TAG_BITS-1:0]  ps_tag,
  output logic                 pr_valid,
  output logic                 pr_ctx,
  output logic                 pr_mb,
  output kind_t                pr_kind,
  output logic [1:0]           pr_blk,
  output logic [3:0]           pr_sub,
  output logic [BEAT_BITS-1:0] pr_beat,
  output logic [3:0]           pr_mode,
  output logic [TAG_BITS-1:0]  pr_tag,
  input  logic                 pr_out_valid,
  input  logic                 pr_out_ctx,
  input  kind_t                pr_out_kind,
  input  logic                 pr_out_item_last,

  // reconstruction chain
  input  logic                 cx_valid,
  input  kind_t                cx_kind,
  input  logic [BEAT_BITS-1:0] cx_beat,
  input  logic                 rc_valid,
  input  logic                 rc_ctx,
  input  logic                 rc_mb,
  input  kind_t                rc_kind,
  input  logic [1:0]           rc_blk,
  input  logic [3:0]           rc_sub,
  input  logic [BEAT_BITS-1:0] rc_beat,
  input  logic                 st_valid,

  // reconstruction buffer
  output logic                 rb_write_region,
  input  logic [1:0]           rb_almost_full,
  output logic                 rb_drain_start,
  output logic                 rb_drain_region,
  output logic                 rb_drain_field,
  output logic [1:0]           rb_drain_slot_top,
  output logic [1:0]           rb_drain_slot_bottom,
  output logic [31:0]          rb_drain_header,
  input  logic                 rb_drain_done,
  input  logic                 rb_draining,

  // levels buffer
  output logic                 lb_pair_start,
  input  logic [1:0]           lb_almost_full,
  output logic                 si_valid,
  output logic                 si_ctx,
  output logic                 si_mb,
  output logic [1:0]           si_type,
  output logic [1:0]           si_mode16,
  output logic [1:0]           si_chroma_mode,
  output logic [63:0]          si_block_modes,
  output logic [1:0]           si_slot,
  output logic                 lb_decide,
  output logic                 lb_field,
  output logic [31:0]          lb_header,
  input  logic                 lb_drain_done,
  input  logic [1:0]           lb_free_count,

  // clock enables
  output logic                 nbr_clk_en,
  output logic                 pred_clk_en,
  output logic                 cost_clk_en,
  output logic                 xq_clk_en,
  output logic                 iqr_clk_en,
  output logic                 rec_buf_clk_en,
  output logic                 lvl_buf_clk_en
);

  localparam int ROW_PAIRS = BEAT_ROWS / 2;
  localparam int ITEM_COUNT = 44;
  localparam int FIRST_4X4_ITEM = 4;
  localparam int FIRST_8X8_ITEM = 36;
  localparam int LOAD_SUBS = 32;
  localparam int BUFFER_SLOTS = 4;
  localparam int LEVEL_WORDS = LANES / 2;
  localparam int REC_WORDS = LANES / 4;
  localparam int IN_LOOP_LEVEL_LIMIT = 16;
  localparam int IN_LOOP_REC_LIMIT = 16;
  localparam int ENABLE_TAIL = 3;
  localparam int CHAIN_LATENCY_4X4_LIMIT = 14;

  // search tag fields
  localparam int FLAG_ITEM_FIRST = 0;
  localparam int FLAG_MODE_FIRST = 1;
  localparam int FLAG_MODE_LAST = 2;
  localparam int FLAG_ITEM_LAST = 3;
  localparam int TAG_SLOT = 4;

  // reconstruction tag fields
  localparam int FLAG_PASS = 0;
  localparam int FLAG_LUMA_SLOT = 1;

  // source read destinations
  localparam logic [1:0] TO_BUFFER = 2'd0;
  localparam logic [1:0] TO_SEARCH = 2'd1;
  localparam logic [1:0] TO_RECON = 2'd2;

  typedef enum logic [2:0] {
    PAIR_IDLE      = 3'd0,
    PAIR_START     = 3'd1,
    PAIR_NEIGHBORS = 3'd2,
    PAIR_PHASE     = 3'd3,
    PAIR_CLOSE     = 3'd4,
    PAIR_DECIDE    = 3'd5,
    PAIR_HANDOFF   = 3'd6
  } pair_state_t;

  // Run the 4x4 blocks out of the standard order, so that a block seldom waits for the block
  // searched just before it in the same context. Every block still follows its A, B, C and D
  // neighbors.
  function automatic logic [3:0] block_in_order(input logic [3:0] index);
    case (index)
      4'd3:    return 4'd4;
      4'd4:    return 4'd3;
      4'd6:    return 4'd8;
      4'd7:    return 4'd6;
      4'd8:    return 4'd9;
      4'd9:    return 4'd7;
      4'd11:   return 4'd12;
      4'd12:   return 4'd11;
      default: return index;
    endcase
  endfunction

  // Blocks of the same candidate that a 4x4 block predicts from
  function automatic logic [15:0] block_dependencies(input logic [3:0] block);
    case (block)
      4'd1:    return 16'h0001;
      4'd2:    return 16'h0003;
      4'd3:    return 16'h0007;
      4'd4:    return 16'h0002;
      4'd5:    return 16'h0010;
      4'd6:    return 16'h003a;
      4'd7:    return 16'h0070;
      4'd8:    return 16'h000c;
      4'd9:    return 16'h014c;
      4'd10:   return 16'h0300;
      4'd11:   return 16'h0700;
      4'd12:   return 16'h02c8;
      4'd13:   return 16'h10c0;
      4'd14:   return 16'h3a00;
      4'd15:   return 16'h7000;
      default: return 16'h0000;
    endcase
  endfunction

  // Position of a luma 4x4 block in 4x4 units
  function automatic logic [3:0] block_position(input logic [3:0] block);
    return {block[3], block[1], block[2], block[0]};
  endfunction

  // Pair state

  // search decisions kept for the macroblock close
  logic [1:0]  mode16 [2];
  logic [1:0]  chroma_mode [2];
  logic [1:0][15:0][3:0] modes_4x4;
  logic [1:0][3:0][3:0]  modes_8x8;
  logic        background_continue;
  logic [1:0]  dc_hold;

  pair_state_t pair_state;
  logic        phase;
  logic [2:0]  step_count;
  logic        first_after_reset;
  logic [5:0]  slice_position;
  logic [5:0]  next_position;
  logic        slice_processed;
  logic        pair_field;
  logic        pair_source_buffer;
  logic [5:0]  column;
  logic        last_field;
  logic [15:0] pair_count;
  logic        rec_draining;
  logic        lvl_draining;
  logic        wb_pending;
  logic        phase_complete;
  logic        start_allowed;
  logic        handoff_allowed;
  logic        phase_begin;
  logic [31:0] output_header;

  logic [1:0]  final_slot [2][2];
  logic [1:0]  slot_16x16 [2];
  logic [1:0]  slot_4x4 [2];
  logic [1:0]  slot_8x8 [2];
  kind_t       luma_kind [2];

  assign start_allowed = pair_avail && lb_free_count >= 2'd2;
  assign handoff_allowed = !rec_draining && !lvl_draining && !wb_pending;
  assign next_position = (pair_slice_start || first_after_reset) ? 6'd0
                       : (slice_position == 6'd46) ? 6'd46 : slice_position + 6'd1;
  assign output_header = {18'd0, slice_processed, column, qp, pair_field};

  // Luma decision of each context
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_8x8[c] = luma_prefer_4x4[c] ? slot_16x16[c] : slot_4x4[c];
      if (luma_choose_8x8[c]) begin
        luma_kind[c] = KIND_8X8;
      end else if (luma_prefer_4x4[c]) begin
        luma_kind[c] = KIND_4X4;
      end else begin
        luma_kind[c] = KIND_16X16;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state <= PAIR_IDLE;
      phase <= 1'b0;
      step_count <= '0;
      first_after_reset <= 1'b1;
      slice_position <= '0;
      slice_processed <= 1'b0;
      pair_field <= 1'b0;
      pair_source_buffer <= 1'b0;
      column <= '0;
      qp <= '0;
      lambda <= '0;
      t8x8_enable <= 1'b0;
      rb_write_region <= 1'b0;
      pair_take <= 1'b0;
      pair_release <= 1'b0;
      pair_start <= 1'b0;
      nbr_pair_start <= 1'b0;
      lb_pair_start <= 1'b0;
      avail_left <= 1'b0;
      avail_above <= 1'b0;
      avail_above_right <= 1'b0;
      avail_above_left <= 1'b0;
      phase_begin <= 1'b0;
      decide_start <= 1'b0;
      pd_valid <= 1'b0;
      lb_decide <= 1'b0;
      rb_drain_start <= 1'b0;
      rb_drain_region <= 1'b0;
      rb_drain_field <= 1'b0;
      rb_drain_slot_top <= '0;
      rb_drain_slot_bottom <= '0;
      last_field <= 1'b0;
      mbd_valid <= 1'b0;
      mbd_ctx <= 1'b0;
      mbd_kind <= KIND_16X16;
      si_valid <= 1'b0;
      si_ctx <= 1'b0;
      si_type <= '0;
      si_mode16 <= '0;
      si_chroma_mode <= '0;
      si_block_modes <= '0;
      si_slot <= '0;
      macroblock_close_valid <= 1'b0;
      macroblock_close_ctx <= 1'b0;
      macroblock_close_kind <= KIND_16X16;
      macroblock_close_chroma_mode <= '0;
      for (int c = 0; c < 2; c++) begin
        slot_16x16[c] <= 2'd0;
        slot_4x4[c] <= 2'd1;
        final_slot[c][0] <= '0;
        final_slot[c][1] <= '0;
      end
    end else begin
      pair_take <= 1'b0;
      pair_release <= 1'b0;
      pair_start <= 1'b0;
      nbr_pair_start <= 1'b0;
      lb_pair_start <= 1'b0;
      phase_begin <= 1'b0;
      decide_start <= 1'b0;
      pd_valid <= 1'b0;
      lb_decide <= 1'b0;
      rb_drain_start <= 1'b0;
      mbd_valid <= 1'b0;
      si_valid <= 1'b0;
      macroblock_close_valid <= 1'b0;

      case (pair_state)
        PAIR_IDLE: begin
          if (start_allowed) begin
            pair_state <= PAIR_START;
            pair_take <= 1'b1;
            pair_start <= 1'b1;
            nbr_pair_start <= 1'b1;
            lb_pair_start <= 1'b1;
            pair_source_buffer <= pair_buffer;
            qp <= pair_qp;
            column <= pair_column;
            lambda <= pair_lambda;
            t8x8_enable <= cfg_t8x8;
            slice_position <= next_position;
            slice_processed <= pair_slice_start || first_after_reset;
            first_after_reset <= 1'b0;
            avail_left <= pair_column != 6'd0 && next_position >= 6'd1;
            avail_above <= next_position >= 6'(PAIR_COLUMNS);
            avail_above_right <= pair_column != 6'(PAIR_COLUMNS - 1) && next_position >= 6'(PAIR_COLUMNS - 1);
            avail_above_left <= pair_column != 6'd0 && next_position >= 6'(PAIR_COLUMNS + 1);
            rb_write_region <= ~rb_write_region;
            step_count <= '0;
            for (int c = 0; c < 2; c++) begin
              slot_16x16[c] <= 2'd0;
              slot_4x4[c] <= 2'd1;
            end
          end
        end

        // Give the neighbor manager two cycles to drop its ready flag
        PAIR_START: begin
          step_count <= step_count + 3'd1;
          if (step_count[0]) begin
            pair_state <= PAIR_NEIGHBORS;
          end
        end

        PAIR_NEIGHBORS: begin
          if (nbr_ready) begin
            pair_state <= PAIR_PHASE;
            phase <= 1'b0;
            phase_begin <= 1'b1;
          end
        end

        PAIR_PHASE: begin
          if (phase_complete && !phase_begin) begin
            pair_state <= PAIR_CLOSE;
            step_count <= '0;
          end
        end

        // Close both macroblocks of the phase, one context a cycle, and let the cost unit's
        // four-step close settle before the next phase or the pair decision.
        PAIR_CLOSE: begin
          step_count <= step_count + 3'd1;
          if (step_count[2:1] == 2'd0) begin
            mbd_valid <= 1'b1;
            mbd_ctx <= step_count[0];
            mbd_kind <= luma_kind[step_count[0]];
            si_valid <= 1'b1;
            si_ctx <= step_count[0];
            si_mode16 <= (luma_kind[step_count[0]] == KIND_16X16) ? mode16[step_count[0]] : 2'd0;
            si_chroma_mode <= chroma_mode[step_count[0]];
            macroblock_close_valid <= 1'b1;
            macroblock_close_ctx <= step_count[0];
            macroblock_close_kind <= luma_kind[step_count[0]];
            macroblock_close_chroma_mode <= chroma_mode[step_count[0]];
            case (luma_kind[step_count[0]])
              KIND_4X4: begin
                si_type <= MB_I4X4;
                si_block_modes <= modes_4x4[step_count[0]];
                si_slot <= slot_4x4[step_count[0]];
                final_slot[step_count[0]][phase] <= slot_4x4[step_count[0]];
              end
              KIND_8X8: begin
                si_type <= MB_I8X8;
                for (int b = 0; b < 16; b++) begin
                  si_block_modes[4*b +: 4] <= modes_8x8[step_count[0]][b/4];
                end
                si_slot <= slot_8x8[step_count[0]];
                final_slot[step_count[0]][phase] <= slot_8x8[step_count[0]];
              end
              default: begin
                si_type <= MB_I16X16;
                si_block_modes <= '0;
                si_slot <= slot_16x16[step_count[0]];
                final_slot[step_count[0]][phase] <= slot_16x16[step_count[0]];
              end
            endcase
          end else if (step_count == 3'd7) begin
            // the two slots left by macroblock 0 serve macroblock 1
            for (int c = 0; c < 2; c++) begin
              slot_16x16[c] <= (final_slot[c][0] == 2'd0) ? 2'd1 : 2'd0;
              slot_4x4[c] <= (final_slot[c][0] == 2'd2) ? 2'd1 : 2'd2;
            end
            if (!phase) begin
              pair_state <= PAIR_PHASE;
              phase <= 1'b1;
              phase_begin <= 1'b1;
            end else begin
              pair_state <= PAIR_DECIDE;
              pair_release <= 1'b1;
              decide_start <= 1'b1;
            end
          end
        end

        PAIR_DECIDE: begin
          if (decide_done) begin
            pair_state <= PAIR_HANDOFF;
            pair_field <= decide_field;
            last_field <= decide_field;
          end
        end

        PAIR_HANDOFF: begin
          if (handoff_allowed) begin
            pair_state <= PAIR_IDLE;
            pd_valid <= 1'b1;
            lb_decide <= 1'b1;
            rb_drain_start <= 1'b1;
            rb_drain_region <= rb_write_region;
            rb_drain_field <= pair_field;
            rb_drain_slot_top <= final_slot[pair_field][0];
            rb_drain_slot_bottom <= final_slot[pair_field][1];
          end
        end

        default: pair_state <= PAIR_IDLE;
      endcase
    end
  end

  assign nbr_column = column;
  assign mbd_mb = phase;
  assign si_mb = phase;
  assign pd_field = pair_field;
  assign lb_field = pair_field;
  assign lb_header = output_header;
  assign rb_drain_header = output_header;

  // Drains, status and configuration

  logic rec_draining_next;
  logic lvl_draining_next;
  logic wb_pending_next;
  logic busy;

  assign rec_draining_next = (rec_draining && !rb_drain_done) || rb_drain_start;
  assign lvl_draining_next = (lvl_draining && !lb_drain_done) || lb_decide;
  assign wb_pending_next = (wb_pending && !wb_done) || rb_drain_start;
  // Cover the hand-off cycle, in which the pair state is idle and the drains start only at the next edge
  assign busy = receiving || pair_avail || pair_state != PAIR_IDLE || lb_decide || rb_drain_start
             || rec_draining || lvl_draining || wb_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_draining <= 1'b0;
      lvl_draining <= 1'b0;
      wb_pending <= 1'b0;
      pair_count <= '0;
      status <= '0;
      accept_enable <= 1'b0;
    end else begin
      rec_draining <= rec_draining_next;
      lvl_draining <= lvl_draining_next;
      wb_pending <= wb_pending_next;
      if ((rec_draining || lvl_draining) && !rec_draining_next && !lvl_draining_next) begin
        pair_count <= pair_count + 16'd1;
      end
      status <= {5'd0, cfg_valid, last_field, busy, header_errors, pair_count};
      accept_enable <= cfg_valid && cfg_enable;
    end
  end

  // Enable each unit's clock while it has work, with a short tail for its last pulses
  logic       processing_next;
  logic       nbr_active;
  logic       rec_active;
  logic       lvl_active;
  logic [1:0] nbr_tail;
  logic [1:0] rec_tail;
  logic [1:0] lvl_tail;

  assign processing_next = pair_state != PAIR_HANDOFF ? (pair_state != PAIR_IDLE || start_allowed) : !handoff_allowed;
  assign nbr_active = processing_next || wb_pending_next;
  assign rec_active = processing_next || rec_draining_next || wb_pending_next;
  assign lvl_active = processing_next || lvl_draining_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_clk_en <= 1'b0;
      cost_clk_en <= 1'b0;
      xq_clk_en <= 1'b0;
      iqr_clk_en <= 1'b0;
      nbr_clk_en <= 1'b0;
      rec_buf_clk_en <= 1'b0;
      lvl_buf_clk_en <= 1'b0;
      nbr_tail <= '0;
      rec_tail <= '0;
      lvl_tail <= '0;
    end else begin
      pred_clk_en <= processing_next;
      cost_clk_en <= processing_next;
      xq_clk_en <= processing_next;
      iqr_clk_en <= processing_next;
      nbr_tail <= nbr_active ? 2'(ENABLE_TAIL) : (nbr_tail != '0) ? nbr_tail - 2'd1 : '0;
      rec_tail <= rec_active ? 2'(ENABLE_TAIL) : (rec_tail != '0) ? rec_tail - 2'd1 : '0;
      lvl_tail <= lvl_active ? 2'(ENABLE_TAIL) : (lvl_tail != '0) ? lvl_tail - 2'd1 : '0;
      nbr_clk_en <= nbr_active || nbr_tail != '0;
      rec_buf_clk_en <= rec_active || rec_tail != '0;
      lvl_buf_clk_en <= lvl_active || lvl_tail != '0;
    end
  end

  // Phase preparation, decisions and chain

  logic        phase_running;
  logic [1:0]  prep_launched;
  logic [1:0]  prep_ready;
  logic        prep_busy;
  logic [5:0]  decisions;
  logic [4:0]  decided_4x4 [2];
  logic [2:0]  decided_8x8 [2];
  logic [1:0]  search_decided_16x16;
  logic [1:0]  search_decided_chroma;
  logic [15:0] done_4x4 [2];
  logic [3:0]  done_8x8 [2];
  logic [2:0]  rc_8x8_beats [2];
  logic        block_8x8_done;
  logic        in_loop_decision;
  logic [3:0]  decided_block;

  assign phase_running = pair_state == PAIR_PHASE;
  assign block_8x8_done = rc_valid && rc_kind == KIND_8X8 && rc_8x8_beats[rc_ctx] == 3'(4 * BEATS_4X4 - 1);
  assign in_loop_decision = decision_valid && (decision_kind == KIND_4X4 || decision_kind == KIND_8X8);
  assign decided_block = (decision_kind == KIND_4X4) ? block_in_order(decided_4x4[decision_ctx][3:0])
                                                     : {2'b00, decided_8x8[decision_ctx][1:0]};

  // Prepare the 16x16 and chroma terms of both contexts, one after the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_launched <= '0;
      prep_ready <= '0;
      prep_busy <= 1'b0;
      prep_valid <= 1'b0;
      prep_ctx <= 1'b0;
    end else begin
      prep_valid <= 1'b0;
      if (phase_begin) begin
        prep_launched <= '0;
        prep_ready <= '0;
      end else if (phase_running && !prep_busy && prep_launched != 2'b11) begin
        prep_valid <= 1'b1;
        prep_ctx <= prep_launched[0];
        prep_launched[prep_launched[0]] <= 1'b1;
        prep_busy <= 1'b1;
      end else if (prep_done) begin
        prep_busy <= 1'b0;
        prep_ready[prep_ctx] <= 1'b1;
      end
    end
  end

  assign prep_mb = phase;

  // Record the decisions of the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= '0;
      search_decided_16x16 <= '0;
      search_decided_chroma <= '0;
      md_valid <= 1'b0;
      md_ctx <= 1'b0;
      md_kind <= KIND_4X4;
      md_sub <= '0;
      md_mode <= '0;
      for (int c = 0; c < 2; c++) begin
        decided_4x4[c] <= '0;
        decided_8x8[c] <= '0;
        mode16[c] <= '0;
        chroma_mode[c] <= '0;
        modes_4x4[c] <= '0;
        modes_8x8[c] <= '0;
      end
    end else begin
      md_valid <= in_loop_decision;
      md_ctx <= decision_ctx;
      md_kind <= decision_kind;
      md_sub <= decided_block;
      md_mode <= decision_mode;
      if (phase_begin) begin
        decisions <= '0;
        search_decided_16x16 <= '0;
        search_decided_chroma <= '0;
        for (int c = 0; c < 2; c++) begin
          decided_4x4[c] <= '0;
          decided_8x8[c] <= '0;
        end
      end else if (decision_valid) begin
        decisions <= decisions + 6'd1;
        case (decision_kind)
          KIND_16X16: begin
            mode16[decision_ctx] <= decision_mode[1:0];
            search_decided_16x16[decision_ctx] <= 1'b1;
          end
          KIND_CHROMA: begin
            chroma_mode[decision_ctx] <= decision_mode[1:0];
            search_decided_chroma[decision_ctx] <= 1'b1;
          end
          KIND_4X4: begin
            modes_4x4[decision_ctx][decided_block] <= decision_mode;
            decided_4x4[decision_ctx] <= decided_4x4[decision_ctx] + 5'd1;
          end
          default: begin
            modes_8x8[decision_ctx][decided_block[1:0]] <= decision_mode;
            decided_8x8[decision_ctx] <= decided_8x8[decision_ctx] + 3'd1;
          end
        endcase
      end
    end
  end


  // Mark blocks whose reconstruction has reached the neighbor manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        done_4x4[c] <= '0;
        done_8x8[c] <= '0;
        rc_8x8_beats[c] <= '0;
      end
    end else if (phase_begin) begin
      for (int c = 0; c < 2; c++) begin
        done_4x4[c] <= '0;
        done_8x8[c] <= '0;
        rc_8x8_beats[c] <= '0;
      end
    end else if (rc_valid) begin
      if (rc_kind == KIND_4X4 && rc_beat == BEAT_BITS'(BEATS_4X4 - 1)) begin
        done_4x4[rc_ctx][rc_sub] <= 1'b1;
      end
      if (rc_kind == KIND_8X8) begin
        rc_8x8_beats[rc_ctx] <= rc_8x8_beats[rc_ctx] + 3'd1;
        if (block_8x8_done) begin
          done_8x8[rc_ctx][rc_blk] <= 1'b1;
          rc_8x8_beats[rc_ctx] <= '0;
        end
      end
    end
  end

  // Source reads, search first, then buffer loads, then background

  typedef struct packed {
    logic       valid;
    logic       ctx;
    logic       chroma;
    logic       component;
    logic [1:0] x;
    logic [1:0] y;
    logic       row_pair;
    logic [1:0] destination;
    logic [1:0] slot;
  } source_request_t;

  source_request_t search_read;
  source_request_t load_read;
  source_request_t background_read;
  source_request_t chosen_read;
  logic [7:0]      first_row_address;
  logic [7:0]      second_row_address;

  always_comb begin
    if (search_read.valid) begin
      chosen_read = search_read;
    end else if (load_read.valid) begin
      chosen_read = load_read;
    end else begin
      chosen_read = background_read;
    end
  end

  // Word addresses of the two rows, one address in both RAMs for a frame row pair
  always_comb begin
    if (chosen_read.chroma) begin
      if (chosen_read.ctx) begin
        first_row_address = {pair_source_buffer, 2'b10, chosen_read.component, chosen_read.y[0], chosen_read.row_pair,
                             1'b0, chosen_read.x[0]};
        second_row_address = {pair_source_buffer, 2'b10, chosen_read.component, chosen_read.y[0], chosen_read.row_pair,
                              1'b1, chosen_read.x[0]};
      end else begin
        first_row_address = {pair_source_buffer, 2'b10, chosen_read.component, phase, chosen_read.y[0],
                             chosen_read.row_pair, chosen_read.x[0]};
        second_row_address = first_row_address;
      end
    end else begin
      if (chosen_read.ctx) begin
        first_row_address = {pair_source_buffer, 1'b0, chosen_read.y, chosen_read.row_pair, 1'b0, chosen_read.x};
        second_row_address = {pair_source_buffer, 1'b0, chosen_read.y, chosen_read.row_pair, 1'b1, chosen_read.x};
      end else begin
        first_row_address = {pair_source_buffer, 1'b0, phase, chosen_read.y, chosen_read.row_pair, chosen_read.x};
        second_row_address = first_row_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_even_p1_en <= 1'b0;
      src_even_p1_addr <= '0;
      src_odd_p1_en <= 1'b0;
      src_odd_p1_addr <= '0;
      rd0_even_en <= 1'b0;
      rd0_even_addr <= '0;
      rd0_odd_en <= 1'b0;
      rd0_odd_addr <= '0;
      source_read_valid <= 1'b0;
      source_read_ctx <= 1'b0;
      source_read_mb <= 1'b0;
      source_read_destination <= TO_BUFFER;
      source_read_slot <= '0;
      source_read_row_pair <= 1'b0;
    end else begin
      src_even_p1_en <= chosen_read.valid && (chosen_read.ctx == STRUCT_FRAME || !phase);
      src_odd_p1_en <= chosen_read.valid && (chosen_read.ctx == STRUCT_FRAME || phase);
      rd0_even_en <= chosen_read.valid && chosen_read.ctx == STRUCT_FIELD && !phase;
      rd0_odd_en <= chosen_read.valid && chosen_read.ctx == STRUCT_FIELD && phase;
      src_even_p1_addr <= first_row_address;
      src_odd_p1_addr <= first_row_address;
      rd0_even_addr <= second_row_address;
      rd0_odd_addr <= second_row_address;
      source_read_valid <= chosen_read.valid;
      source_read_ctx <= chosen_read.ctx;
      source_read_mb <= phase;
      source_read_destination <= chosen_read.destination;
      source_read_slot <= chosen_read.slot;
      source_read_row_pair <= chosen_read.row_pair;
    end
  end

  // Search items
  //
  // Items 0 to 3 are Intra 16x16 of context 0 and 1, then chroma of both, 4 modes of 16 or 8
  // subs read from the source RAMs. Items 4 to 35 alternate the contexts over the sixteen 4x4
  // blocks (9 modes of 1 sub) and items 36 to 43 over the four 8x8 blocks (9 modes of 4 subs),
  // read from the source block buffers. At LANES = 8 a sub is 2 beats, so a pair spends
  // 4 x 4 x 32 = 512 cycles on 16x16 search, 4 x 4 x 16 = 256 on chroma, 64 x 9 x 2 = 1,152 on
  // 4x4 and 16 x 9 x 8 = 1,152 on 8x8 blocks, 3,072 in all. With PRED_LATENCY 3 and a 13-cycle
  // 4x4 chain, 4x4 blocks wait about 57 cycles a phase for their neighbors and 8x8 blocks about
  // 22, and each phase ends with about 95 cycles of last decisions, chain flush and macroblock
  // close. A pair then takes about 3,490 cycles.

  logic [5:0]           item;
  logic [3:0]           search_mode;
  logic [3:0]           search_sub;
  logic [BEAT_BITS-1:0] search_beat;
  logic                 search_row_pair;
  logic                 item_ctx;
  kind_t                item_kind;
  logic [3:0]           item_index;
  logic [3:0]           item_block;
  logic [3:0]           item_last_mode;
  logic [3:0]           item_last_sub;
  logic                 item_from_sram;
  logic                 item_ready;
  logic                 at_item_start;
  logic                 search_launch;
  logic                 search_command;
  logic                 beat_last;
  logic                 sub_last;
  logic                 mode_last;
  logic [3:0]           command_sub;
  logic [1:0]           command_blk;
  logic [1:0]           command_slot;
  logic [5:0]           loaded [2];
  logic [3:0]           item_position;

  always_comb begin
    item_ctx = item[0];
    item_index = 4'((item - 6'(FIRST_4X4_ITEM)) >> 1);
    if (item < 6'(FIRST_4X4_ITEM)) begin
      item_kind = item[1] ? KIND_CHROMA : KIND_16X16;
      item_last_mode = 4'd3;
      item_last_sub = item[1] ? 4'd7 : 4'd15;
    end else if (item < 6'(FIRST_8X8_ITEM)) begin
      item_kind = KIND_4X4;
      item_last_mode = 4'd8;
      item_last_sub = 4'd0;
    end else begin
      item_kind = KIND_8X8;
      item_index = 4'((item - 6'(FIRST_8X8_ITEM)) >> 1);
      item_last_mode = 4'd8;
      item_last_sub = 4'd3;
    end
    item_block = block_in_order(item_index);
    item_from_sram = item < 6'(FIRST_4X4_ITEM);
  end

  always_comb begin
    case (item_kind)
      KIND_4X4: item_ready = (block_dependencies(item_block) & ~done_4x4[item_ctx]) == '0
                             && loaded[item_ctx] > 6'(item_index);
      KIND_8X8: item_ready = (done_8x8[item_ctx] | (4'hf << item_index[1:0])) == 4'hf
                             && loaded[item_ctx] >= 6'(16 + 4 * int'(item_index[1:0]) + 4);
      default:  item_ready = prep_ready[item_ctx];
    endcase
  end

  assign at_item_start = search_mode == '0 && search_sub == '0 && search_beat == '0 && !search_row_pair;
  assign search_launch = phase_running && !phase_begin && item < 6'(ITEM_COUNT) && (!at_item_start || item_ready);
  assign search_command = search_launch && (!item_from_sram || search_row_pair == 1'(ROW_PAIRS - 1));
  assign beat_last = search_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign sub_last = search_sub == item_last_sub;
  assign mode_last = search_mode == item_last_mode;

  // Name the sub in the form the predictor takes
  always_comb begin
    command_sub = search_sub;
    command_blk = '0;
    command_slot = search_sub[1:0];
    item_position = block_position(search_sub);
    case (item_kind)
      KIND_4X4: begin
        command_sub = item_block;
        command_slot = item_index[1:0];
        item_position = block_position(item_block);
      end
      KIND_8X8: begin
        command_blk = item_index[1:0];
        item_position = {item_index[1], search_sub[1], item_index[0], search_sub[0]};
      end
      KIND_CHROMA: begin
        item_position = {1'b0, search_sub[1], 1'b0, search_sub[0]};
      end
      default: ;
    endcase
  end

  always_comb begin
    search_read = '0;
    search_read.valid = search_launch && item_from_sram;
    search_read.ctx = item_ctx;
    search_read.chroma = item_kind == KIND_CHROMA;
    search_read.component = search_sub[2];
    search_read.x = item_position[1:0];
    search_read.y = item_position[3:2];
    search_read.row_pair = 1'(ROW_PAIRS * int'(search_beat)) | search_row_pair;
    search_read.destination = TO_SEARCH;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= '0;
      search_mode <= '0;
      search_sub <= '0;
      search_beat <= '0;
      search_row_pair <= 1'b0;
      ps_valid <= 1'b0;
      ps_ctx <= 1'b0;
      ps_kind <= KIND_4X4;
      ps_blk <= '0;
      ps_sub <= '0;
      ps_beat <= '0;
      ps_mode <= '0;
      ps_tag <= '0;
    end else begin
      ps_valid <= search_command;
      ps_ctx <= item_ctx;
      ps_kind <= item_kind;
      ps_blk <= command_blk;
      ps_sub <= command_sub;
      ps_beat <= search_beat;
      ps_mode <= search_mode;
      ps_tag <= '0;
      ps_tag[FLAG_ITEM_FIRST] <= search_mode == '0 && search_sub == '0;
      ps_tag[FLAG_MODE_FIRST] <= search_sub == '0;
      ps_tag[FLAG_MODE_LAST] <= sub_last;
      ps_tag[FLAG_ITEM_LAST] <= sub_last && mode_last;
      ps_tag[TAG_SLOT +: 2] <= command_slot;
      if (phase_begin) begin
        item <= '0;
        search_mode <= '0;
        search_sub <= '0;
        search_beat <= '0;
        search_row_pair <= 1'b0;
      end else if (search_launch) begin
        if (!search_command) begin
          search_row_pair <= 1'b1;
        end else begin
          search_row_pair <= 1'b0;
          search_beat <= beat_last ? '0 : search_beat + BEAT_BITS'(1);
          if (beat_last) begin
            search_sub <= sub_last ? '0 : search_sub + 4'd1;
            if (sub_last) begin
              search_mode <= mode_last ? '0 : search_mode + 4'd1;
              if (mode_last) begin
                item <= item + 6'd1;
              end
            end
          end
        end
      end
    end
  end

  assign ps_mb = phase;

  // Block buffer loads, at most four subs ahead of their reconstruction

  logic [5:0] load_sub [2];
  logic       load_row_pair [2];
  logic [5:0] released [2];
  logic [1:0] load_wanted;
  logic       load_wanted_any;
  logic       load_ctx;
  logic       load_done_pending;
  logic       load_done_ctx;
  logic [3:0] load_position;
  logic [3:0] load_block;
  logic [1:0] load_slot;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      load_wanted[c] = phase_running && !phase_begin && load_sub[c] < 6'(LOAD_SUBS)
                       && load_sub[c] < released[c] + 6'(BUFFER_SLOTS);
    end
    load_wanted_any = load_wanted != '0;
    load_ctx = !load_wanted[0] || (load_wanted[1] && loaded[1] < loaded[0]);
    load_block = block_in_order(load_sub[load_ctx][3:0]);
    load_slot = load_sub[load_ctx][1:0];
    if (load_sub[load_ctx] < 6'd16) begin
      load_position = block_position(load_block);
    end else begin
      load_position = {load_sub[load_ctx][3], load_sub[load_ctx][1], load_sub[load_ctx][2], load_sub[load_ctx][0]};
    end
  end

  always_comb begin
    load_read = '0;
    load_read.valid = load_wanted_any && !search_read.valid && !background_continue;
    load_read.ctx = load_ctx;
    load_read.x = load_position[1:0];
    load_read.y = load_position[3:2];
    load_read.row_pair = load_row_pair[load_ctx];
    load_read.destination = TO_BUFFER;
    load_read.slot = load_slot;
  end

  // Count a sub as loaded one cycle after its last read, which keeps its first search command
  // far enough behind the buffer write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done_pending <= 1'b0;
      load_done_ctx <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        load_sub[c] <= '0;
        load_row_pair[c] <= 1'b0;
        loaded[c] <= '0;
        released[c] <= '0;
      end
    end else if (phase_begin) begin
      load_done_pending <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        load_sub[c] <= '0;
        load_row_pair[c] <= 1'b0;
        loaded[c] <= '0;
        released[c] <= '0;
      end
    end else begin
      load_done_pending <= load_read.valid && load_row_pair[load_ctx];
      load_done_ctx <= load_ctx;
      if (load_done_pending) begin
        loaded[load_done_ctx] <= loaded[load_done_ctx] + 6'd1;
      end
      if (load_read.valid) begin
        load_row_pair[load_ctx] <= !load_row_pair[load_ctx];
        if (load_row_pair[load_ctx]) begin
          load_sub[load_ctx] <= load_sub[load_ctx] + 6'd1;
        end
      end
      if (pr_out_valid && pr_out_item_last && pr_out_kind == KIND_4X4) begin
        released[pr_out_ctx] <= released[pr_out_ctx] + 6'd1;
      end
      if (pr_out_valid && pr_out_item_last && pr_out_kind == KIND_8X8) begin
        released[pr_out_ctx] <= released[pr_out_ctx] + 6'd4;
      end
    end
  end

  // Reconstruction port
  //
  // The chain takes the beats of one 4x4 sub on consecutive cycles, so both users of the port
  // claim it for a whole sub. Pacing and the source read port are judged at its first beat.

  typedef struct packed {
    logic       ctx;
    kind_t      kind;
    logic [3:0] block;
    logic [3:0] mode;
    logic [1:0] slot;
  } recon_job_t;

  recon_job_t           recon_job;
  recon_job_t           pending_job;
  recon_job_t           next_job;
  recon_job_t           decided_job;
  logic                 recon_active;
  logic                 pending_valid;
  logic [1:0]           recon_sub;
  logic [BEAT_BITS-1:0] recon_beat;
  logic                 recon_candidate;
  logic                 recon_continue;
  logic                 recon_launch;
  logic                 recon_last;
  logic [5:0]           level_debt [2];
  logic [5:0]           rec_debt [2];
  logic [1:0]           background_16x16_done;

  assign decided_job = '{ctx: decision_ctx, kind: decision_kind, block: decided_block, mode: decision_mode,
                         slot: decided_4x4[decision_ctx][1:0]};
  assign next_job = recon_active ? recon_job : decided_job;
  assign recon_candidate = recon_active || in_loop_decision;
  assign recon_continue = recon_active && recon_beat != '0;
  assign recon_last = recon_beat == BEAT_BITS'(BEATS_4X4 - 1) && (next_job.kind == KIND_4X4 || recon_sub == 2'd3);

  // An 8x8 block may take over the slot of a 16x16 candidate only after that candidate's
  // background reconstruction has entered the chain. The chain transforms one 8x8 block at a
  // time, so a new block also waits until the last beat of the one before has come out.
  // Its 64 levels leave the chain in one burst that fills a levels queue, so the block starts
  // on an empty queue and no background level write of its context enters meanwhile.
  logic block_8x8_start;
  logic block_8x8_in_chain;
  logic block_8x8_ctx;

  assign block_8x8_start = !recon_active || (recon_sub == '0 && recon_beat == '0);
  assign recon_launch = recon_continue
                       || (recon_candidate && !background_continue && dc_hold == '0
                           && !lb_almost_full[next_job.ctx] && !rb_almost_full[next_job.ctx]
                           && level_debt[next_job.ctx] <= 6'(IN_LOOP_LEVEL_LIMIT)
                           && rec_debt[next_job.ctx] <= 6'(IN_LOOP_REC_LIMIT)
                           && (next_job.kind == KIND_4X4
                               || (background_16x16_done[next_job.ctx]
                                   && (!block_8x8_start
                                       || (!block_8x8_in_chain && level_debt[next_job.ctx] == '0)))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_8x8_in_chain <= 1'b0;
      block_8x8_ctx <= 1'b0;
    end else if (recon_launch && block_8x8_start && next_job.kind == KIND_8X8) begin
      block_8x8_in_chain <= 1'b1;
      block_8x8_ctx <= next_job.ctx;
    end else if (block_8x8_done) begin
      block_8x8_in_chain <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_job <= '0;
      pending_job <= '0;
      recon_active <= 1'b0;
      pending_valid <= 1'b0;
      recon_sub <= '0;
      recon_beat <= '0;
    end else begin
      if (recon_launch) begin
        recon_beat <= (recon_beat == BEAT_BITS'(BEATS_4X4 - 1)) ? '0 : recon_beat + BEAT_BITS'(1);
        if (recon_beat == BEAT_BITS'(BEATS_4X4 - 1)) begin
          recon_sub <= recon_last ? '0 : recon_sub + 2'd1;
        end
      end

      // Keep the block in progress, then the one waiting, then a new decision
      if (!recon_active) begin
        recon_active <= in_loop_decision && !(recon_launch && recon_last);
        recon_job <= decided_job;
      end else if (recon_launch && recon_last) begin
        recon_active <= pending_valid || in_loop_decision;
        recon_job <= pending_valid ? pending_job : decided_job;
        pending_valid <= pending_valid && in_loop_decision;
        pending_job <= decided_job;
      end else if (in_loop_decision) begin
        pending_valid <= 1'b1;
        pending_job <= decided_job;
      end
    end
  end

  // Background jobs of a phase: 16x16 of context 0 and 1, then chroma of both, two passes each.
  // They start once the search has left the source RAMs, and a second pass keeps
  // PASS_DISTANCE cycles behind the last beat of its first pass. The chain fills the DC_GAP
  // cycles after that beat with DC terms, so no beat at all enters then.
  logic [2:0]           background_job;
  logic                 background_pass;
  logic [3:0]           background_sub;
  logic [BEAT_BITS-1:0] background_beat;
  logic                 background_row_pair;
  logic [3:0]           background_gap;
  logic                 background_ctx;
  kind_t                background_kind;
  logic [3:0]           background_last_sub;
  logic [1:0]           background_mode;
  logic                 background_ready;
  logic                 background_paced;
  logic                 background_start;
  logic                 background_step;
  logic                 background_launch;
  logic                 background_beat_last;
  logic                 background_pass_last;
  logic [3:0]           background_position;

  assign background_ctx = background_job[0];
  assign background_kind = background_job[1] ? KIND_CHROMA : KIND_16X16;
  assign background_last_sub = background_job[1] ? 4'd7 : 4'd15;
  assign background_mode = background_job[1] ? chroma_mode[background_ctx] : mode16[background_ctx];
  assign background_ready = !background_job[2] && (background_job[1] ? search_decided_chroma[background_ctx]
                                                                      : search_decided_16x16[background_ctx]);
  assign background_paced = !lb_almost_full[background_ctx] && !rb_almost_full[background_ctx]
                            && level_debt[background_ctx] < 6'(LEVEL_WORDS)
                            && (!background_pass || rec_debt[background_ctx] < 6'(REC_WORDS));
  assign background_continue = background_beat != '0 || background_row_pair;
  assign background_start = phase_running && !phase_begin && item >= 6'(FIRST_4X4_ITEM)
                            && background_ready && background_paced && background_gap == '0 && dc_hold == '0
                            && !(block_8x8_in_chain && block_8x8_ctx == background_ctx)
                            && !recon_launch && !load_wanted_any;
  assign background_step = background_continue || background_start;
  assign background_launch = background_step && background_row_pair == 1'(ROW_PAIRS - 1);
  assign background_beat_last = background_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign background_pass_last = background_beat_last && background_sub == background_last_sub;
  assign background_position = background_job[1] ? {1'b0, background_sub[1], 1'b0, background_sub[0]}
                                                  : block_position(background_sub);

  always_comb begin
    background_read = '0;
    background_read.valid = background_step;
    background_read.ctx = background_ctx;
    background_read.chroma = background_job[1];
    background_read.component = background_sub[2];
    background_read.x = background_position[1:0];
    background_read.y = background_position[3:2];
    background_read.row_pair = 1'(ROW_PAIRS * int'(background_beat)) | background_row_pair;
    background_read.destination = TO_RECON;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_job <= '0;
      background_pass <= 1'b0;
      background_sub <= '0;
      background_beat <= '0;
      background_row_pair <= 1'b0;
      background_gap <= '0;
      background_16x16_done <= '0;
      dc_hold <= '0;
    end else if (phase_begin) begin
      background_job <= '0;
      background_pass <= 1'b0;
      background_sub <= '0;
      background_beat <= '0;
      background_row_pair <= 1'b0;
      background_gap <= '0;
      background_16x16_done <= '0;
      dc_hold <= '0;
    end else begin
      if (background_gap != '0) begin
        background_gap <= background_gap - 4'd1;
      end
      if (dc_hold != '0) begin
        dc_hold <= dc_hold - 2'd1;
      end
      if (background_step) begin
        if (!background_launch) begin
          background_row_pair <= 1'b1;
        end else begin
          background_row_pair <= 1'b0;
          background_beat <= background_beat_last ? '0 : background_beat + BEAT_BITS'(1);
          if (background_beat_last) begin
            background_sub <= (background_sub == background_last_sub) ? '0 : background_sub + 4'd1;
          end
          if (background_pass_last) begin
            background_pass <= !background_pass;
            if (!background_pass) begin
              background_gap <= 4'(PASS_DISTANCE - 1);
              dc_hold <= 2'(DC_GAP);
            end else begin
              background_job <= background_job + 3'd1;
              if (!background_job[1]) begin
                background_16x16_done[background_ctx] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Drive the reconstruction port and pace the write queues of the buffers
  logic [5:0] level_words [2];
  logic [5:0] rec_words [2];

  // A second-pass beat writes only the DC level of its sub, one word.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      level_words[c] = '0;
      rec_words[c] = '0;
    end
    if (recon_launch) begin
      level_words[next_job.ctx] = 6'(LEVEL_WORDS);
      rec_words[next_job.ctx] = 6'(REC_WORDS);
    end else if (background_launch) begin
      if (!background_pass) begin
        level_words[background_ctx] = 6'(LEVEL_WORDS);
      end else begin
        level_words[background_ctx] = (background_beat == '0) ? 6'd1 : 6'd0;
        rec_words[background_ctx] = 6'(REC_WORDS);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      pr_ctx <= 1'b0;
      pr_kind <= KIND_4X4;
      pr_blk <= '0;
      pr_sub <= '0;
      pr_beat <= '0;
      pr_mode <= '0;
      pr_tag <= '0;
      for (int c = 0; c < 2; c++) begin
        level_debt[c] <= '0;
        rec_debt[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        level_debt[c] <= ((level_debt[c] == '0) ? '0 : level_debt[c] - 6'd1) + level_words[c];
        rec_debt[c] <= ((rec_debt[c] == '0) ? '0 : rec_debt[c] - 6'd1) + rec_words[c];
      end
      pr_valid <= recon_launch || background_launch;
      pr_tag <= '0;
      if (recon_launch) begin
        pr_ctx <= next_job.ctx;
        pr_kind <= next_job.kind;
        pr_mode <= next_job.mode;
        pr_beat <= recon_beat;
        pr_tag[FLAG_ITEM_LAST] <= recon_last;
        if (next_job.kind == KIND_4X4) begin
          pr_blk <= '0;
          pr_sub <= next_job.block;
          pr_tag[TAG_SLOT +: 2] <= next_job.slot;
          pr_tag[FLAG_LUMA_SLOT +: 2] <= slot_4x4[next_job.ctx];
        end else begin
          pr_blk <= next_job.block[1:0];
          pr_sub <= {2'b00, recon_sub};
          pr_tag[TAG_SLOT +: 2] <= recon_sub;
          pr_tag[FLAG_LUMA_SLOT +: 2] <= slot_8x8[next_job.ctx];
        end
      end else begin
        pr_ctx <= background_ctx;
        pr_kind <= background_kind;
        pr_mode <= {2'b00, background_mode};
        pr_beat <= background_beat;
        pr_blk <= '0;
        pr_sub <= background_sub;
        pr_tag[FLAG_PASS] <= background_pass;
        pr_tag[FLAG_LUMA_SLOT +: 2] <= slot_16x16[background_ctx];
      end
    end
  end

  assign pr_mb = phase;

  // Wait for the chain's last beat
  logic [5:0] chain_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_quiet <= '0;
    end else if (recon_launch || background_launch) begin
      chain_quiet <= 6'(CHAIN_FLUSH);
    end else if (chain_quiet != '0) begin
      chain_quiet <= chain_quiet - 6'd1;
    end
  end

  // End of a phase

  assign phase_complete = item == 6'(ITEM_COUNT) && decisions == 6'(ITEM_COUNT) && !recon_active
                          && background_job[2] && chain_quiet == '0 && !prep_busy;

  assign macroblock_start = phase_begin;

  // Checks

  // Check that a 4x4 block's last reconstructed beat leaves the chain within
  // CHAIN_LATENCY_4X4_LIMIT cycles of its first residual beat, which the 4x4 loop relies on. The
  // chain keeps its order, so the start times of the 4x4 blocks in flight wait in a short queue.
  localparam int STAMP_DEPTH = 4;

  logic [4:0] chain_clock;
  logic [4:0] chain_stamp [STAMP_DEPTH];
  logic [1:0] stamp_head;
  logic [1:0] stamp_tail;
  logic [2:0] stamp_count;
  logic [4:0] oldest_age;
  logic       chain_first_beat;
  logic       chain_last_beat;

  assign chain_first_beat = cx_valid && cx_kind == KIND_4X4 && cx_beat == '0;
  assign chain_last_beat = rc_valid && rc_kind == KIND_4X4 && rc_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign oldest_age = chain_clock - chain_stamp[stamp_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_clock <= '0;
      stamp_head <= '0;
      stamp_tail <= '0;
      stamp_count <= '0;
      for (int s = 0; s < STAMP_DEPTH; s++) begin
        chain_stamp[s] <= '0;
      end
    end else begin
      chain_clock <= chain_clock + 5'd1;
      if (chain_first_beat) begin
        chain_stamp[stamp_tail] <= chain_clock;
        stamp_tail <= stamp_tail + 2'd1;
      end
      if (chain_last_beat) begin
        stamp_head <= stamp_head + 2'd1;
        chain_latency_4x4: assert (stamp_count != '0 && oldest_age <= 5'(CHAIN_LATENCY_4X4_LIMIT));
      end
      stamp_count <= stamp_count + 3'(chain_first_beat) - 3'(chain_last_beat);
      chain_within_limit: assert (stamp_count == '0 || oldest_age <= 5'(CHAIN_LATENCY_4X4_LIMIT));
      stamp_queue_room: assert (stamp_count < 3'(STAMP_DEPTH) || !chain_first_beat);
      reconstruction_in_phase: assert (!rc_valid || rc_mb == phase);
      chain_flushed: assert (chain_quiet != '0 || !(rc_valid || st_valid));
      drain_flags_agree: assert (!rb_draining || rec_draining);
    end
  end

  // Check that busy falls only after a drain or the write-back completes, or with the source words alone
  // The source side checks its own hand-off to pair_avail, and a discarded pair drops receiving.
  logic busy_before;
  logic done_before;
  logic source_only_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
      done_before <= 1'b0;
      source_only_before <= 1'b0;
    end else begin
      busy_before <= busy;
      done_before <= rb_drain_done || lb_drain_done || wb_done;
      source_only_before <= receiving && !pair_avail && pair_state == PAIR_IDLE && !lb_decide && !rb_drain_start
                         && !rec_draining && !lvl_draining && !wb_pending;
      busy_held: assert (busy || !busy_before || done_before || source_only_before);
    end
  end

endmodule
