// Reconstruction buffer
module imd_rec_buf
  import imd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_en,
  input  logic                 scan_en,

  input  logic                 rc_valid,
  input  logic                 rc_ctx,
  input  logic                 rc_mb,
  input  kind_t                rc_kind,
  input  logic [1:0]           rc_blk,
  input  logic [3:0]           rc_sub,
  input  logic [BEAT_BITS-1:0] rc_beat,
  input  logic [1:0]           rc_slot,
  input  logic [LANES*8-1:0]   rc_samples,

  input  logic                 rb_write_region,
  output logic [1:0]           rb_almost_full,

  input  logic                 rb_drain_start,
  input  logic                 rb_drain_region,
  input  logic                 rb_drain_field,
  input  logic [1:0]           rb_drain_slot_top,
  input  logic [1:0]           rb_drain_slot_bottom,
  input  logic [31:0]          rb_drain_header,
  output logic                 rb_drain_done,
  output logic                 rb_draining,

  output logic                 wb_valid,
  output logic                 wb_row,
  output logic [2:0]           wb_word,
  output logic [31:0]          wb_data,

  output logic [31:0]          rec_data,
  output logic                 rec_valid,
  output logic                 rec_first,
  output logic                 rec_last,
  input  logic                 rec_ready,

  output logic                 frame_p0_en,
  output logic                 frame_p0_we,
  output logic [3:0]           frame_p0_wmask,
  output logic [8:0]           frame_p0_addr,
  output logic [31:0]          frame_p0_wdata,
  output logic                 frame_p1_en,
  output logic [8:0]           frame_p1_addr,
  input  logic [31:0]          frame_p1_rdata,

  output logic                 field_p0_en,
  output logic                 field_p0_we,
  output logic [3:0]           field_p0_wmask,
  output logic [8:0]           field_p0_addr,
  output logic [31:0]          field_p0_wdata,
  output logic                 field_p1_en,
  output logic [8:0]           field_p1_addr,
  input  logic [31:0]          field_p1_rdata
);

  // write queue sizes, in words and in beats
  localparam int QUEUE_WORDS = 32;
  localparam int ALMOST_FULL_WORDS = 16;
  localparam int QUEUE_BEATS = QUEUE_WORDS / BEAT_ROWS;
  localparam int BEAT_INDEX_BITS = $clog2(QUEUE_BEATS);
  localparam int BEAT_COUNT_BITS = $clog2(QUEUE_BEATS + 1);
  localparam int ROW_BITS = (BEAT_ROWS > 1) ? $clog2(BEAT_ROWS) : 1;
  localparam int WORD_COUNT_BITS = $clog2(QUEUE_WORDS + 1);

  // The output queue holds the three drain stages in flight, the output word and one more
  // word, so the receiver's ready stops at the queue and never reaches the read issue
  localparam int OUTPUT_DEPTH = 5;
  localparam int WRITE_BACK_WORDS = 16;

  typedef enum logic [2:0] {
    DRAIN_IDLE       = 3'd0,
    DRAIN_WAIT       = 3'd1,
    DRAIN_WRITE_BACK = 3'd2,
    DRAIN_PACKET     = 3'd3,
    DRAIN_FINISH     = 3'd4
  } drain_state_t;

  typedef enum logic [1:0] {
    ITEM_WRITE_BACK = 2'd0,
    ITEM_HEADER     = 2'd1,
    ITEM_SAMPLE     = 2'd2
  } item_kind_t;

  typedef struct packed {
    logic       valid;
    item_kind_t kind;
    logic       last;
    logic [3:0] write_back_index;
  } item_tag_t;

  logic                     gated_clk;

  // beat placement
  logic [1:0]               block_column;
  logic [1:0]               block_row;
  logic [3:0]               beat_row;
  logic [8:0]               beat_address;

  // per context write queue, context 0 feeds the frame RAM
  logic [1:0]               queue_pop;
  logic [1:0][8:0]          write_address;
  logic [1:0][31:0]         write_data;
  logic [1:0]               write_enable;
  logic [1:0][BEAT_COUNT_BITS-1:0] queue_count_next;

  // drain
  drain_state_t             drain_state;
  logic                     drain_region;
  logic                     drain_field;
  logic [1:0]               drain_slot_top;
  logic [1:0]               drain_slot_bottom;
  logic [31:0]              drain_header;
  logic                     pending_valid;
  logic                     pending_region;
  logic                     pending_field;
  logic [1:0]               pending_slot_top;
  logic [1:0]               pending_slot_bottom;
  logic [31:0]              pending_header;
  logic [1:0][BEAT_COUNT_BITS-1:0] context_wait;
  logic [7:0]               item_index;
  logic                     issue;
  item_kind_t               issue_kind;
  logic                     issue_last;
  logic                     issue_read;
  logic                     luma_item;
  logic [4:0]               luma_pair_row;
  logic [3:0]               chroma_pair_row;
  logic                     chroma_component;
  logic [1:0]               item_column;
  logic                     item_macroblock;
  logic [8:0]               item_address;
  logic                     frame_read;
  logic                     field_read;
  logic [8:0]               read_address;
  item_tag_t                tag_request;
  item_tag_t                tag_access;
  item_tag_t                tag_arrival;
  logic [31:0]              arrival_data;
  logic [2:0]               packet_in_flight;
  logic [3:0]               occupancy;

  // output queue, entry 0 drives the stream
  logic                     depart;
  logic                     arrive;
  logic [2:0]               output_count;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Place the beat in its macroblock
  always_comb begin
    case (rc_kind)
      KIND_8X8: begin
        block_column = {rc_blk[0], rc_sub[0]};
        block_row = {rc_blk[1], rc_sub[1]};
      end
      KIND_CHROMA: begin
        block_column = {1'b0, rc_sub[0]};
        block_row = {1'b0, rc_sub[1]};
      end
      default: begin
        block_column = {rc_sub[2], rc_sub[0]};
        block_row = {rc_sub[3], rc_sub[1]};
      end
    endcase
  end

  assign beat_row = 4'(block_row * 4 + rc_beat * BEAT_ROWS);

  always_comb begin
    if (rc_kind == KIND_CHROMA) begin
      beat_address = {rb_write_region, 2'b11, rc_mb, rc_sub[2], beat_row[2:0], block_column[0]};
    end else begin
      beat_address = {rb_write_region, rc_slot, beat_row, block_column};
    end
  end

  // Queue the beats of each context and write one word a cycle
  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_queue
    logic [8:0]                 entry_address [QUEUE_BEATS];
    logic [LANES*8-1:0]         entry_samples [QUEUE_BEATS];
    logic [BEAT_INDEX_BITS-1:0] write_pointer;
    logic [BEAT_INDEX_BITS-1:0] read_pointer;
    logic [BEAT_COUNT_BITS-1:0] count;
    logic [ROW_BITS-1:0]        row;
    logic [ROW_BITS-1:0]        row_next;
    logic [8:0]                 head_address;
    logic [WORD_COUNT_BITS-1:0] queued_words;
    logic                       push;
    logic                       head_valid;
    logic                       pop;

    assign push = rc_valid & (rc_ctx == 1'(context_index));
    assign head_valid = count != '0;
    assign pop = head_valid & (row == ROW_BITS'(BEAT_ROWS - 1));
    assign row_next = pop ? '0 : row + ROW_BITS'(head_valid);
    assign queue_pop[context_index] = pop;
    assign queue_count_next[context_index] = count + BEAT_COUNT_BITS'(push) - BEAT_COUNT_BITS'(pop);
    assign queued_words = WORD_COUNT_BITS'(queue_count_next[context_index] * BEAT_ROWS) - WORD_COUNT_BITS'(row_next);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        row <= '0;
        write_enable[context_index] <= 1'b0;
        rb_almost_full[context_index] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + BEAT_INDEX_BITS'(push);
        read_pointer <= read_pointer + BEAT_INDEX_BITS'(pop);
        count <= queue_count_next[context_index];
        row <= row_next;
        write_enable[context_index] <= head_valid;
        rb_almost_full[context_index] <= queued_words >= WORD_COUNT_BITS'(ALMOST_FULL_WORDS);
      end
    end

    // Clock each entry only when it is written, to save the enable muxes
    for (genvar entry = 0; entry < QUEUE_BEATS; entry++) begin : g_entry
      logic               entry_clk;
      logic [8:0]         stored_address;
      logic [LANES*8-1:0] stored_samples;

      imd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == BEAT_INDEX_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_address <= beat_address;
        stored_samples <= rc_samples;
      end

      assign entry_address[entry] = stored_address;
      assign entry_samples[entry] = stored_samples;
    end

    // Step through the rows of the head beat, luma rows 4 words apart and chroma rows 2
    assign head_address = entry_address[read_pointer];

    always_ff @(posedge gated_clk) begin
      if (head_address[7:6] == 2'b11) begin
        write_address[context_index] <= head_address | 9'(32'(row) << 1);
      end else begin
        write_address[context_index] <= head_address | 9'(32'(row) << 2);
      end
      write_data[context_index] <= entry_samples[read_pointer][32*row +: 32];
    end

    // Check that the sequencer's throttle keeps the queue from overflowing
    // Reset only disables the check, so its synchronous use is waived.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == BEAT_COUNT_BITS'(QUEUE_BEATS)));
    /* verilator lint_on SYNCASYNCNET */
  end

  assign frame_p0_en = write_enable[0];
  assign frame_p0_we = 1'b1;
  assign frame_p0_wmask = 4'hf;
  assign frame_p0_addr = write_address[0];
  assign frame_p0_wdata = write_data[0];

  assign field_p0_en = write_enable[1];
  assign field_p0_we = 1'b1;
  assign field_p0_wmask = 4'hf;
  assign field_p0_addr = write_address[1];
  assign field_p0_wdata = write_data[1];

  // Hold a drain request that arrives while the previous packet is still going out
  always_ff @(posedge gated_clk) begin
    if (rb_drain_start) begin
      pending_region <= rb_drain_region;
      pending_field <= rb_drain_field;
      pending_slot_top <= rb_drain_slot_top;
      pending_slot_bottom <= rb_drain_slot_bottom;
      pending_header <= rb_drain_header;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_state == DRAIN_IDLE) begin
      drain_region <= pending_region;
      drain_field <= pending_field;
      drain_slot_top <= pending_slot_top;
      drain_slot_bottom <= pending_slot_bottom;
      drain_header <= pending_header;
    end
  end

  // Count the beats each context still has to write since the last request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_wait <= '0;
    end else begin
      for (int context_index = 0; context_index < 2; context_index++) begin
        if (rb_drain_start) begin
          context_wait[context_index] <= queue_count_next[context_index];
        end else if (queue_pop[context_index] && context_wait[context_index] != '0) begin
          context_wait[context_index] <= context_wait[context_index] - 1'b1;
        end
      end
    end
  end

  // Find the next word to read: write-back rows 30 and 31 first, then the packet in frame row order
  always_comb begin
    luma_item = 1'b1;
    luma_pair_row = 5'd0;
    chroma_pair_row = 4'd0;
    chroma_component = 1'b0;
    item_column = 2'd0;
    if (drain_state == DRAIN_WRITE_BACK) begin
      luma_item = ~item_index[2];
      luma_pair_row = {4'b1111, item_index[3]};
      chroma_pair_row = {3'b111, item_index[3]};
      chroma_component = item_index[1];
      item_column = item_index[1:0];
    end else begin
      luma_item = item_index < 8'd129;
      luma_pair_row = 5'((item_index - 8'd1) >> 2);
      chroma_pair_row = 4'((item_index - 8'd129) >> 1);
      chroma_component = item_index >= 8'd161;
      item_column = 2'(item_index - 8'd1);
    end
  end

  always_comb begin
    if (luma_item) begin
      item_macroblock = drain_field ? luma_pair_row[0] : luma_pair_row[4];
      item_address[8] = drain_region;
      item_address[7:6] = item_macroblock ? drain_slot_bottom : drain_slot_top;
      item_address[5:2] = drain_field ? luma_pair_row[4:1] : luma_pair_row[3:0];
      item_address[1:0] = item_column;
    end else begin
      item_macroblock = drain_field ? chroma_pair_row[0] : chroma_pair_row[3];
      item_address[8] = drain_region;
      item_address[7:6] = 2'b11;
      item_address[5] = item_macroblock;
      item_address[4] = chroma_component;
      item_address[3:1] = drain_field ? chroma_pair_row[3:1] : chroma_pair_row[2:0];
      item_address[0] = item_column[0];
    end
  end

  // Issue one item a cycle while the output queue has room for everything in flight
  assign depart = rec_valid & rec_ready;
  assign packet_in_flight = 3'(tag_request.valid & (tag_request.kind != ITEM_WRITE_BACK))
                          + 3'(tag_access.valid & (tag_access.kind != ITEM_WRITE_BACK))
                          + 3'(tag_arrival.valid & (tag_arrival.kind != ITEM_WRITE_BACK));
  assign occupancy = 4'(packet_in_flight) + 4'(output_count);

  always_comb begin
    issue = 1'b0;
    issue_kind = ITEM_SAMPLE;
    issue_last = 1'b0;
    if (drain_state == DRAIN_WRITE_BACK) begin
      issue = 1'b1;
      issue_kind = ITEM_WRITE_BACK;
    end else if (drain_state == DRAIN_PACKET) begin
      issue = occupancy < 4'(OUTPUT_DEPTH);
      if (item_index == 8'd0) begin
        issue_kind = ITEM_HEADER;
      end
      issue_last = item_index == 8'(REC_PACKET_WORDS - 1);
    end
  end

  assign issue_read = issue & (issue_kind != ITEM_HEADER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      pending_valid <= 1'b0;
      item_index <= '0;
      rb_draining <= 1'b0;
      rb_drain_done <= 1'b0;
    end else begin
      rb_drain_done <= depart & rec_last;
      if (rb_drain_start) begin
        pending_valid <= 1'b1;
        rb_draining <= 1'b1;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          item_index <= '0;
          if (pending_valid) begin
            drain_state <= DRAIN_WAIT;
            pending_valid <= rb_drain_start;
          end
        end
        DRAIN_WAIT: begin
          if (context_wait[drain_field] == '0) begin
            drain_state <= DRAIN_WRITE_BACK;
          end
        end
        DRAIN_WRITE_BACK: begin
          item_index <= item_index + 8'd1;
          if (item_index == 8'(WRITE_BACK_WORDS - 1)) begin
            drain_state <= DRAIN_PACKET;
            item_index <= '0;
          end
        end
        DRAIN_PACKET: begin
          if (issue) begin
            item_index <= item_index + 8'd1;
            if (issue_last) begin
              drain_state <= DRAIN_FINISH;
            end
          end
        end
        default: begin
          if (depart & rec_last) begin
            drain_state <= DRAIN_IDLE;
            rb_draining <= pending_valid | rb_drain_start;
          end
        end
      endcase
    end
  end

  // Request the read and follow it to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      field_read <= 1'b0;
      tag_request <= '0;
      tag_access <= '0;
      tag_arrival <= '0;
    end else begin
      frame_read <= issue_read & ~drain_field;
      field_read <= issue_read & drain_field;
      tag_request.valid <= issue;
      tag_request.kind <= issue_kind;
      tag_request.last <= issue_last;
      tag_request.write_back_index <= item_index[3:0];
      tag_access <= tag_request;
      tag_arrival <= tag_access;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= item_address;
  end

  assign frame_p1_en = frame_read;
  assign frame_p1_addr = read_address;
  assign field_p1_en = field_read;
  assign field_p1_addr = read_address;

  // Route the arriving word
  assign arrival_data = (tag_arrival.kind == ITEM_HEADER) ? drain_header
                      : drain_field ? field_p1_rdata : frame_p1_rdata;
  assign arrive = tag_arrival.valid & (tag_arrival.kind != ITEM_WRITE_BACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_row <= 1'b0;
      wb_word <= '0;
    end else begin
      wb_valid <= tag_arrival.valid & (tag_arrival.kind == ITEM_WRITE_BACK);
      wb_row <= tag_arrival.write_back_index[3];
      wb_word <= tag_arrival.write_back_index[2:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    wb_data <= arrival_data;
  end

  // Queue the packet words so that a stalled receiver loses none
  imd_out_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_out_queue (
    .clk           (clk),
    .data_clk      (gated_clk),
    .rst_n         (rst_n),
    .arrive        (arrive),
    .arrival_first (tag_arrival.kind == ITEM_HEADER),
    .arrival_last  (tag_arrival.last),
    .arrival_data  (arrival_data),
    .ready         (rec_ready),
    .valid         (rec_valid),
    .first         (rec_first),
    .last          (rec_last),
    .data          (rec_data),
    .count         (output_count)
  );

  // Reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !rb_drain_start || !pending_valid || drain_state == DRAIN_IDLE);
  /* verilator lint_on SYNCASYNCNET */

endmodule
