// Source stream input
module imd_src_in
  import imd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] src_data,
  input  logic        src_first,
  input  logic        src_valid,
  output logic        src_ready,

  input  logic        accept_enable,

  output logic        pair_avail,
  output logic        pair_buffer,
  output logic [5:0]  pair_qp,
  output logic [5:0]  pair_column,
  output logic        pair_slice_start,
  output logic [11:0] pair_lambda,
  input  logic        pair_take,
  input  logic        pair_release,

  input  logic        rd0_even_en,
  input  logic [7:0]  rd0_even_addr,
  input  logic        rd0_odd_en,
  input  logic [7:0]  rd0_odd_addr,

  output logic        even_p0_en,
  output logic        even_p0_we,
  output logic [3:0]  even_p0_wmask,
  output logic [7:0]  even_p0_addr,
  output logic [31:0] even_p0_wdata,
  output logic        odd_p0_en,
  output logic        odd_p0_we,
  output logic [3:0]  odd_p0_wmask,
  output logic [7:0]  odd_p0_addr,
  output logic [31:0] odd_p0_wdata,

  output logic [7:0]  header_errors,
  output logic        receiving
);

  localparam int FIFO_DEPTH = 4;
  localparam int HEADER_BITS = 25;

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    TAKE_SAMPLES  = 2'd1,
    DROP_SAMPLES  = 2'd2
  } stream_state_t;

  typedef struct packed {
    logic        odd;
    logic [7:0]  addr;
    logic [31:0] data;
    logic        last;
  } fifo_entry_t;

  logic          gated_clk;
  logic          storage_enable;

  stream_state_t stream_state;
  stream_state_t stream_state_next;
  logic [7:0]    word_count;
  logic [7:0]    word_count_next;
  logic          fill_buffer;
  logic          fill_buffer_next;
  logic          take_buffer;
  logic          take_buffer_next;
  logic          release_buffer;
  logic [1:0]    buffer_claimed;
  logic [1:0]    buffer_claimed_next;
  logic [1:0]    buffer_full;
  logic [1:0]    buffer_full_next;

  logic          accept;
  logic          header_word;
  logic          header_good;
  logic          sample_word;
  logic          last_sample;
  logic          push;
  logic          pop;
  logic          fifo_odd_word;
  logic [7:0]    fifo_addr;
  logic          bad_header;
  logic          cut_pair;
  logic [1:0]    error_increment;
  logic [8:0]    error_sum;

  fifo_entry_t   fifo_entry [FIFO_DEPTH];
  fifo_entry_t   fifo_head;
  logic [1:0]    fifo_write_index;
  logic [1:0]    fifo_read_index;
  logic [2:0]    fifo_count;
  logic [2:0]    fifo_count_next;
  logic          head_valid;
  logic          head_blocked;

  logic [HEADER_BITS-1:0] header_store [2];
  logic [HEADER_BITS-1:0] header_fields;

  // Gate the storage clock while no word moves
  assign storage_enable = accept | head_valid | pair_take;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Classify the accepted word
  assign accept = src_valid & src_ready;
  assign header_word = accept & src_first;
  assign header_good = (src_data[5:0] <= 6'(MAX_QP)) & (src_data[11:6] < 6'(PAIR_COLUMNS));
  assign sample_word = accept & ~src_first;
  assign last_sample = word_count == 8'(SOURCE_WORDS - 1);
  assign push = sample_word & (stream_state == TAKE_SAMPLES);
  assign header_fields = {src_data[27:16], src_data[12], src_data[11:6], src_data[5:0]};

  // Step through the pair
  always_comb begin
    stream_state_next = stream_state;
    word_count_next = word_count;
    fill_buffer_next = fill_buffer;
    if (header_word) begin
      word_count_next = '0;
      if (header_good) begin
        stream_state_next = TAKE_SAMPLES;
      end else begin
        stream_state_next = DROP_SAMPLES;
      end
    end else if (sample_word & (stream_state != EXPECT_HEADER)) begin
      word_count_next = word_count + 8'd1;
      if (last_sample) begin
        stream_state_next = EXPECT_HEADER;
        fill_buffer_next = fill_buffer ^ (stream_state == TAKE_SAMPLES);
      end
    end
  end

  // Count bad headers and cut pairs
  assign bad_header = header_word & ~header_good;
  assign cut_pair = header_word & (stream_state == TAKE_SAMPLES);
  assign error_increment = 2'(bad_header) + 2'(cut_pair);
  assign error_sum = {1'b0, header_errors} + {7'd0, error_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= EXPECT_HEADER;
      word_count <= '0;
      fill_buffer <= 1'b0;
      header_errors <= '0;
    end else begin
      stream_state <= stream_state_next;
      word_count <= word_count_next;
      fill_buffer <= fill_buffer_next;
      header_errors <= error_sum[8] ? 8'hff : error_sum[7:0];
    end
  end

  // Track the two buffers
  always_comb begin
    buffer_claimed_next = buffer_claimed;
    buffer_full_next = buffer_full;
    take_buffer_next = take_buffer;
    if (header_word) begin
      buffer_claimed_next[fill_buffer] = header_good;
    end
    if (pair_release) begin
      buffer_claimed_next[release_buffer] = 1'b0;
    end
    if (pop & fifo_head.last) begin
      buffer_full_next[fifo_head.addr[7]] = 1'b1;
    end
    if (pair_take) begin
      buffer_full_next[take_buffer] = 1'b0;
      take_buffer_next = ~take_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_claimed <= '0;
      buffer_full <= '0;
      take_buffer <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      buffer_claimed <= buffer_claimed_next;
      buffer_full <= buffer_full_next;
      take_buffer <= take_buffer_next;
      release_buffer <= release_buffer ^ pair_release;
    end
  end

  // Map the sample word to its RAM and address
  always_comb begin
    if (word_count[7]) begin
      fifo_odd_word = word_count[1];
      fifo_addr = {fill_buffer, 2'b10, word_count[5], word_count[4:2], word_count[0]};
    end else begin
      fifo_odd_word = word_count[2];
      fifo_addr = {fill_buffer, 1'b0, word_count[6:3], word_count[1:0]};
    end
  end

  // Queue the writes
  assign head_valid = fifo_count != 3'd0;
  assign fifo_head = fifo_entry[fifo_read_index];
  assign head_blocked = fifo_head.odd ? rd0_odd_en : rd0_even_en;
  assign pop = head_valid & ~head_blocked;
  assign fifo_count_next = fifo_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_index <= '0;
      fifo_read_index <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_index <= fifo_write_index + 2'(push);
      fifo_read_index <= fifo_read_index + 2'(pop);
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_entry[fifo_write_index] <= {fifo_odd_word, fifo_addr, src_data, last_sample};
    end
  end

  // Keep the header of each buffer
  always_ff @(posedge gated_clk) begin
    if (header_word) begin
      header_store[fill_buffer] <= header_fields;
    end
  end

  // Let core reads take port 0 ahead of the queue
  assign even_p0_en = rd0_even_en | (head_valid & ~fifo_head.odd);
  assign even_p0_we = ~rd0_even_en;
  assign even_p0_wmask = 4'hf;
  assign even_p0_addr = rd0_even_en ? rd0_even_addr : fifo_head.addr;
  assign even_p0_wdata = fifo_head.data;

  assign odd_p0_en = rd0_odd_en | (head_valid & fifo_head.odd);
  assign odd_p0_we = ~rd0_odd_en;
  assign odd_p0_wmask = 4'hf;
  assign odd_p0_addr = rd0_odd_en ? rd0_odd_addr : fifo_head.addr;
  assign odd_p0_wdata = fifo_head.data;

  // Register the hand-off and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
      pair_avail <= 1'b0;
      pair_buffer <= 1'b0;
      receiving <= 1'b0;
    end else begin
      case (stream_state_next)
        TAKE_SAMPLES: src_ready <= fifo_count_next != 3'(FIFO_DEPTH);
        DROP_SAMPLES: src_ready <= 1'b1;
        default:      src_ready <= accept_enable & ~buffer_claimed_next[fill_buffer_next];
      endcase
      pair_avail <= buffer_full_next[take_buffer_next];
      pair_buffer <= take_buffer_next;
      receiving <= (stream_state_next == TAKE_SAMPLES) | (fifo_count_next != 3'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    {pair_lambda, pair_slice_start, pair_column, pair_qp} <= header_store[take_buffer_next];
  end

  // Check the core's use of the buffers
  // Reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !pair_take || pair_avail);
  assert property (@(posedge clk) disable iff (!rst_n) !pair_release || (buffer_claimed[release_buffer] && !buffer_full[release_buffer]));
  assert property (@(posedge clk) disable iff (!rst_n) fifo_count <= 3'(FIFO_DEPTH));
  /* verilator lint_on SYNCASYNCNET */

  // Check that receiving hands over to pair_avail without a gap, unless the pair was discarded
  logic receiving_before;
  logic discarding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving_before <= 1'b0;
      discarding <= 1'b0;
    end else begin
      receiving_before <= receiving;
      if (header_word) begin
        discarding <= ~header_good;
      end
      receiving_handoff: assert (receiving || !receiving_before || pair_avail || discarding);
    end
  end

endmodule
