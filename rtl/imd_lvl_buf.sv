// Levels buffer
module imd_lvl_buf
  import imd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clk_en,
  input  logic                    scan_en,

  input  logic                    lb_pair_start,
  output logic [1:0]              lb_free_count,

  input  logic                    lv_valid,
  input  logic                    lv_ctx,
  input  logic                    lv_mb,
  input  logic [1:0]              lv_slot,
  input  logic                    lv_chroma,
  // Level indices stay below 256
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]              lv_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]        lv_mask,
  input  logic [LANES*16-1:0]     lv_levels,
  output logic [1:0]              lb_almost_full,

  input  logic                    si_valid,
  input  logic                    si_ctx,
  input  logic                    si_mb,
  input  logic [1:0]              si_type,
  input  logic [1:0]              si_mode16,
  input  logic [1:0]              si_chroma_mode,
  input  logic [63:0]             si_block_modes,
  input  logic [1:0]              si_slot,

  input  logic                    lb_decide,
  input  logic                    lb_field,
  input  logic [31:0]             lb_header,
  output logic                    lb_drain_done,

  output logic [31:0]             lvl_data,
  output logic                    lvl_valid,
  output logic                    lvl_first,
  output logic                    lvl_last,
  input  logic                    lvl_ready,

  output logic [2:0]              ram_p0_en,
  output logic [2:0]              ram_p0_we,
  output logic [2:0][3:0]         ram_p0_wmask,
  output logic [2:0][8:0]         ram_p0_addr,
  output logic [2:0][31:0]        ram_p0_wdata,
  output logic [2:0]              ram_p1_en,
  output logic [2:0][8:0]         ram_p1_addr,
  input  logic [2:0][31:0]        ram_p1_rdata
);

  // write queue sizes, in words and in beats
  localparam int BEAT_WORDS = LANES / 2;
  localparam int QUEUE_WORDS = 32;
  localparam int ALMOST_FULL_WORDS = 16;
  localparam int QUEUE_BEATS = QUEUE_WORDS / BEAT_WORDS;
  localparam int BEAT_INDEX_BITS = $clog2(QUEUE_BEATS);
  localparam int BEAT_COUNT_BITS = $clog2(QUEUE_BEATS + 1);
  localparam int WORD_BITS = $clog2(BEAT_WORDS);

  // The output queue holds the three drain stages in flight, the output word and one more
  // word, so the receiver's ready stops at the queue and never reaches the read issue
  localparam int OUTPUT_DEPTH = 5;

  typedef enum logic [1:0] {
    RAM_FREE    = 2'd0,
    RAM_WRITE   = 2'd1,
    RAM_RELEASE = 2'd2,
    RAM_DRAIN   = 2'd3
  } ram_state_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE   = 2'd0,
    DRAIN_WAIT   = 2'd1,
    DRAIN_RUN    = 2'd2,
    DRAIN_FINISH = 2'd3
  } drain_state_t;

  typedef enum logic [1:0] {
    PART_HEADER = 2'd0,
    PART_SIDE   = 2'd1,
    PART_LUMA   = 2'd2,
    PART_CHROMA = 2'd3
  } part_t;

  typedef struct packed {
    logic       valid;
    logic       from_ram;
    part_t      part;
    logic       macroblock;
    logic [1:0] side_word;
    logic       last;
  } item_tag_t;

  logic                     gated_clk;

  // RAM rotation
  ram_state_t               ram_state [3];
  ram_state_t               ram_state_next [3];
  logic [2:0]               ram_context;
  logic [1:0]               assigned_ram [2];
  logic [1:0]               ram_free;
  logic [1:0]               first_free;
  logic [1:0]               second_free;
  logic [1:0]               winner_ram;
  logic [1:0]               loser_ram;
  logic [1:0][BEAT_COUNT_BITS-1:0] context_wait;
  logic [1:0]               context_settled;
  logic [2:0]               ram_drain_finished;

  // write queues
  logic [1:0]               queue_pop;
  logic [1:0][BEAT_COUNT_BITS-1:0] queue_count_next;
  logic [1:0]               candidate_valid;
  logic [1:0][1:0]          candidate_ram;
  logic [1:0][8:0]          candidate_address;
  logic [1:0][3:0]          candidate_mask;
  logic [1:0][31:0]         candidate_data;
  logic [8:0]               beat_address;
  logic                     beat_push;

  // side information, one set per RAM
  logic [2:0][1:0][1:0]     side_type;
  logic [2:0][1:0][1:0]     side_mode16;
  logic [2:0][1:0][1:0]     side_chroma_mode;
  logic [2:0][1:0][63:0]    side_block_modes;
  logic [2:0][1:0][1:0]     side_slot;
  logic [2:0][31:0]         side_header;

  // drain
  drain_state_t             drain_state;
  logic [1:0]               drain_ram;
  logic                     drain_pending;
  logic [1:0]               pending_ram;
  part_t                    part;
  logic                     part_macroblock;
  logic [6:0]               part_index;
  logic                     issue;
  logic                     issue_last;
  logic                     issue_read;
  logic [8:0]               item_address;
  logic [2:0]               read_enable;
  logic [8:0]               read_address;
  item_tag_t                tag_request;
  item_tag_t                tag_access;
  item_tag_t                tag_arrival;
  logic [31:0]              arrival_data;
  logic [31:0]              register_word;
  logic [2:0]               packet_in_flight;
  logic [3:0]               occupancy;
  logic                     drain_complete;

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

  // Pick the two lowest free RAMs for a new pair
  assign ram_free[0] = ram_state[0] == RAM_FREE;
  assign ram_free[1] = ram_state[1] == RAM_FREE;

  assign first_free = ram_free[0] ? 2'd0 : ram_free[1] ? 2'd1 : 2'd2;
  assign second_free = (ram_free[1] && first_free == 2'd0) ? 2'd1 : 2'd2;
  assign winner_ram = assigned_ram[lb_field];
  assign loser_ram = assigned_ram[~lb_field];

  // Count the beats each context still has to write since the last decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_wait <= '0;
    end else begin
      for (int context_index = 0; context_index < 2; context_index++) begin
        if (lb_decide) begin
          context_wait[context_index] <= queue_count_next[context_index];
        end else if (queue_pop[context_index] && context_wait[context_index] != '0) begin
          context_wait[context_index] <= context_wait[context_index] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      context_settled[context_index] = context_wait[context_index] == '0;
    end
  end

  // Rotate the RAMs
  always_comb begin
    for (int ram = 0; ram < 3; ram++) begin
      ram_state_next[ram] = ram_state[ram];
      if (ram_state[ram] == RAM_RELEASE && context_settled[ram_context[ram]]) begin
        ram_state_next[ram] = RAM_FREE;
      end
      if (ram_drain_finished[ram]) begin
        ram_state_next[ram] = RAM_FREE;
      end
    end
    if (lb_pair_start) begin
      ram_state_next[first_free] = RAM_WRITE;
      ram_state_next[second_free] = RAM_WRITE;
    end
    if (lb_decide) begin
      ram_state_next[winner_ram] = RAM_DRAIN;
      ram_state_next[loser_ram] = RAM_RELEASE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ram = 0; ram < 3; ram++) begin
        ram_state[ram] <= RAM_FREE;
      end
      ram_context <= '0;
      assigned_ram[0] <= 2'd0;
      assigned_ram[1] <= 2'd1;
      lb_free_count <= 2'd3;
    end else begin
      for (int ram = 0; ram < 3; ram++) begin
        ram_state[ram] <= ram_state_next[ram];
      end
      if (lb_pair_start) begin
        ram_context[first_free] <= 1'b0;
        ram_context[second_free] <= 1'b1;
        assigned_ram[0] <= first_free;
        assigned_ram[1] <= second_free;
      end
      lb_free_count <= 2'(ram_state_next[0] == RAM_FREE) + 2'(ram_state_next[1] == RAM_FREE) + 2'(ram_state_next[2] == RAM_FREE);
    end
  end

  // Place the beat: luma by slot, chroma by macroblock
  assign beat_push = lv_valid & (lv_mask != '0);

  always_comb begin
    if (lv_chroma) begin
      beat_address = {2'b11, lv_mb, lv_index[6:1]};
    end else begin
      beat_address = {lv_slot, lv_index[7:1]};
    end
  end

  // Queue the beats of each context and write the words that hold levels
  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_queue
    logic [1:0]                 entry_ram [QUEUE_BEATS];
    logic [8:0]                 entry_address [QUEUE_BEATS];
    logic [LANES-1:0]           entry_mask [QUEUE_BEATS];
    logic [LANES*16-1:0]        entry_levels [QUEUE_BEATS];
    logic [BEAT_INDEX_BITS-1:0] write_pointer;
    logic [BEAT_INDEX_BITS-1:0] read_pointer;
    logic [BEAT_COUNT_BITS-1:0] count;
    logic [BEAT_WORDS-1:0]      written;
    logic [BEAT_WORDS-1:0]      word_used;
    logic [BEAT_WORDS-1:0]      word_left;
    logic [BEAT_WORDS-1:0]      word_select;
    logic [WORD_BITS-1:0]       word;
    logic [LANES-1:0]           head_mask;
    logic                       push;
    logic                       head_valid;
    logic                       pop;

    assign push = beat_push & (lv_ctx == 1'(context_index));
    assign head_valid = count != '0;
    assign head_mask = entry_mask[read_pointer];

    // Take the lowest word that still has a level to write
    always_comb begin
      word = '0;
      word_select = '0;
      for (int index = BEAT_WORDS - 1; index >= 0; index--) begin
        word_used[index] = head_mask[2 * index] | head_mask[2 * index + 1];
        word_left[index] = word_used[index] & ~written[index];
      end
      for (int index = BEAT_WORDS - 1; index >= 0; index--) begin
        if (word_left[index]) begin
          word = WORD_BITS'(index);
        end
      end
      word_select[word] = 1'b1;
    end

    assign pop = head_valid & ((word_left & ~word_select) == '0);
    assign queue_pop[context_index] = pop;
    assign queue_count_next[context_index] = count + BEAT_COUNT_BITS'(push) - BEAT_COUNT_BITS'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        written <= '0;
        lb_almost_full[context_index] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + BEAT_INDEX_BITS'(push);
        read_pointer <= read_pointer + BEAT_INDEX_BITS'(pop);
        count <= queue_count_next[context_index];
        if (pop) begin
          written <= '0;
        end else if (head_valid) begin
          written <= written | word_select;
        end
        lb_almost_full[context_index] <= 32'(queue_count_next[context_index]) * BEAT_WORDS >= ALMOST_FULL_WORDS;
      end
    end

    // Clock each entry only when it is written, to save the enable muxes
    for (genvar entry = 0; entry < QUEUE_BEATS; entry++) begin : g_entry
      logic                entry_clk;
      logic [1:0]          stored_ram;
      logic [8:0]          stored_address;
      logic [LANES-1:0]    stored_mask;
      logic [LANES*16-1:0] stored_levels;

      imd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == BEAT_INDEX_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_ram <= assigned_ram[context_index];
        stored_address <= beat_address;
        stored_mask <= lv_mask;
        stored_levels <= lv_levels;
      end

      assign entry_ram[entry] = stored_ram;
      assign entry_address[entry] = stored_address;
      assign entry_mask[entry] = stored_mask;
      assign entry_levels[entry] = stored_levels;
    end

    assign candidate_valid[context_index] = head_valid;
    assign candidate_ram[context_index] = entry_ram[read_pointer];
    assign candidate_address[context_index] = entry_address[read_pointer] + 9'(word);
    assign candidate_mask[context_index] = {{2{head_mask[2 * word + 1]}}, {2{head_mask[2 * word]}}};
    assign candidate_data[context_index] = entry_levels[read_pointer][32*word +: 32];

    // Check that the sequencer's throttle keeps the queue from overflowing
    // Reset only disables these checks, so its synchronous use is waived.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == BEAT_COUNT_BITS'(QUEUE_BEATS)));
    assert property (@(posedge clk) disable iff (!rst_n) !push || !lv_index[0]);
    /* verilator lint_on SYNCASYNCNET */
  end

  // Steer each queue head to its RAM; the two contexts never share a RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_p0_en <= '0;
    end else begin
      for (int ram = 0; ram < 3; ram++) begin
        ram_p0_en[ram] <= (candidate_valid[0] && candidate_ram[0] == 2'(ram))
                        | (candidate_valid[1] && candidate_ram[1] == 2'(ram));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int ram = 0; ram < 3; ram++) begin
      if (candidate_valid[1] && candidate_ram[1] == 2'(ram)) begin
        ram_p0_wmask[ram] <= candidate_mask[1];
        ram_p0_addr[ram] <= candidate_address[1];
        ram_p0_wdata[ram] <= candidate_data[1];
      end else begin
        ram_p0_wmask[ram] <= candidate_mask[0];
        ram_p0_addr[ram] <= candidate_address[0];
        ram_p0_wdata[ram] <= candidate_data[0];
      end
    end
  end

  assign ram_p0_we = 3'b111;

  // Keep the side information and header with the RAM of its context
  for (genvar ram = 0; ram < 3; ram++) begin : g_side
    logic        header_clk;
    logic [31:0] stored_header;

    for (genvar macroblock = 0; macroblock < 2; macroblock++) begin : g_macroblock
      logic        side_clk;
      logic [1:0]  stored_type;
      logic [1:0]  stored_mode16;
      logic [1:0]  stored_chroma_mode;
      logic [63:0] stored_block_modes;
      logic [1:0]  stored_slot;

      imd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (si_valid & (assigned_ram[si_ctx] == 2'(ram)) & (si_mb == 1'(macroblock))),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      // Send no block modes with Intra 16x16 and no 16x16 mode with the others
      always_ff @(posedge side_clk) begin
        stored_type <= si_type;
        stored_mode16 <= (si_type == MB_I16X16) ? si_mode16 : 2'd0;
        stored_chroma_mode <= si_chroma_mode;
        stored_block_modes <= (si_type == MB_I16X16) ? 64'd0 : si_block_modes;
        stored_slot <= si_slot;
      end

      assign side_type[ram][macroblock] = stored_type;
      assign side_mode16[ram][macroblock] = stored_mode16;
      assign side_chroma_mode[ram][macroblock] = stored_chroma_mode;
      assign side_block_modes[ram][macroblock] = stored_block_modes;
      assign side_slot[ram][macroblock] = stored_slot;
    end

    imd_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (lb_decide & (winner_ram == 2'(ram))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored_header <= lb_header;
    end

    assign side_header[ram] = stored_header;
  end

  // Walk the packet: header, then per macroblock three side words, luma of its slot and chroma
  always_comb begin
    issue_last = (part == PART_CHROMA) && part_macroblock && (part_index == 7'd63);
    if (part == PART_CHROMA) begin
      item_address = {2'b11, part_macroblock, part_index[5:0]};
    end else begin
      item_address = {side_slot[drain_ram][part_macroblock], part_index};
    end
  end

  assign depart = lvl_valid & lvl_ready;
  assign packet_in_flight = 3'(tag_request.valid) + 3'(tag_access.valid) + 3'(tag_arrival.valid);
  assign occupancy = 4'(packet_in_flight) + 4'(output_count);
  assign issue = (drain_state == DRAIN_RUN) & (occupancy < 4'(OUTPUT_DEPTH));
  assign issue_read = issue & ((part == PART_LUMA) | (part == PART_CHROMA));
  assign drain_complete = depart & lvl_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_ram <= '0;
      drain_pending <= 1'b0;
      pending_ram <= '0;
      part <= PART_HEADER;
      part_macroblock <= 1'b0;
      part_index <= '0;
      lb_drain_done <= 1'b0;
      ram_drain_finished <= '0;
    end else begin
      lb_drain_done <= drain_complete;
      ram_drain_finished <= '0;
      if (lb_decide) begin
        drain_pending <= 1'b1;
        pending_ram <= winner_ram;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_pending) begin
            drain_state <= DRAIN_WAIT;
            drain_ram <= pending_ram;
            drain_pending <= lb_decide;
          end
        end
        DRAIN_WAIT: begin
          part <= PART_HEADER;
          part_macroblock <= 1'b0;
          part_index <= '0;
          if (context_settled[ram_context[drain_ram]]) begin
            drain_state <= DRAIN_RUN;
          end
        end
        DRAIN_RUN: begin
          if (issue) begin
            part_index <= part_index + 7'd1;
            case (part)
              PART_HEADER: begin
                part <= PART_SIDE;
                part_index <= '0;
              end
              PART_SIDE: begin
                if (part_index == 7'd2) begin
                  part <= PART_LUMA;
                  part_index <= '0;
                end
              end
              PART_LUMA: begin
                if (part_index == 7'd127) begin
                  part <= PART_CHROMA;
                end
              end
              default: begin
                if (part_index == 7'd63) begin
                  part <= PART_SIDE;
                  part_macroblock <= 1'b1;
                  part_index <= '0;
                end
                if (issue_last) begin
                  drain_state <= DRAIN_FINISH;
                end
              end
            endcase
          end
        end
        default: begin
          if (drain_complete) begin
            drain_state <= DRAIN_IDLE;
            ram_drain_finished[drain_ram] <= 1'b1;
          end
        end
      endcase
    end
  end

  // Request the read and follow it to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      tag_request <= '0;
      tag_access <= '0;
      tag_arrival <= '0;
    end else begin
      for (int ram = 0; ram < 3; ram++) begin
        read_enable[ram] <= issue_read & (drain_ram == 2'(ram));
      end
      tag_request.valid <= issue;
      tag_request.from_ram <= issue_read;
      tag_request.part <= part;
      tag_request.macroblock <= part_macroblock;
      tag_request.side_word <= part_index[1:0];
      tag_request.last <= issue_last;
      tag_access <= tag_request;
      tag_arrival <= tag_access;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= item_address;
  end

  assign ram_p1_en = read_enable;
  assign ram_p1_addr = {3{read_address}};

  // Route the arriving word
  always_comb begin
    case ({tag_arrival.part == PART_HEADER, tag_arrival.side_word})
      3'b000:  register_word = {26'd0, side_chroma_mode[drain_ram][tag_arrival.macroblock],
                                side_mode16[drain_ram][tag_arrival.macroblock], side_type[drain_ram][tag_arrival.macroblock]};
      3'b001:  register_word = side_block_modes[drain_ram][tag_arrival.macroblock][31:0];
      3'b010:  register_word = side_block_modes[drain_ram][tag_arrival.macroblock][63:32];
      default: register_word = side_header[drain_ram];
    endcase
  end

  assign arrival_data = tag_arrival.from_ram ? ram_p1_rdata[drain_ram] : register_word;
  assign arrive = tag_arrival.valid;

  // Queue the packet words so that a stalled receiver loses none
  imd_out_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_out_queue (
    .clk           (clk),
    .data_clk      (gated_clk),
    .rst_n         (rst_n),
    .arrive        (arrive),
    .arrival_first (tag_arrival.part == PART_HEADER),
    .arrival_last  (tag_arrival.last),
    .arrival_data  (arrival_data),
    .ready         (lvl_ready),
    .valid         (lvl_valid),
    .first         (lvl_first),
    .last          (lvl_last),
    .data          (lvl_data),
    .count         (output_count)
  );

  // Reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !lb_pair_start || lb_free_count >= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) !lb_decide || !drain_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !(candidate_valid[0] && candidate_valid[1] && candidate_ram[0] == candidate_ram[1]));
  /* verilator lint_on SYNCASYNCNET */

endmodule
