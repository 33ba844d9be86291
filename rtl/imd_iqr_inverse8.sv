// Inverse 8x8 transform and reconstruction
module imd_iqr_inverse8
  import imd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // dequantized coefficient rows, LANES/8 rows a beat, in order
  input  logic                             row_valid,
  input  logic [LANES*16-1:0]              row_coefficients,

  // prediction and source of the block, as its beats enter the chain
  input  logic                             sample_valid,
  input  logic                             sample_ctx,
  input  logic                             sample_mb,
  input  logic [1:0]                       sample_blk,
  input  logic [1:0]                       sample_slot,
  input  logic [1:0]                       sample_sub,
  input  logic [BEAT_BITS-1:0]             sample_beat,
  input  logic [LANES*SAMPLE_BITS-1:0]     sample_source,
  input  logic [LANES*SAMPLE_BITS-1:0]     sample_prediction,

  // reconstructed beats in sub and beat order, taken in free slots
  output logic                             emit_ready,
  input  logic                             emit_take,
  output logic                             emit_ctx,
  output logic                             emit_mb,
  output logic [1:0]                       emit_blk,
  output logic [1:0]                       emit_slot,
  output logic [1:0]                       emit_sub,
  output logic [BEAT_BITS-1:0]             emit_beat,
  output logic [LANES*SAMPLE_BITS-1:0]     emit_samples,
  output logic [LANES*SAMPLE_BITS-1:0]     emit_source
);

  localparam int BURST_ROWS = LANES / 8;
  localparam int EMIT_BEATS = 4 * BEATS_4X4;
  localparam int EMIT_BITS = $clog2(EMIT_BEATS);

  // widths: dequantized 16 bits, row pass 19 (|x| <= 147722), column stage a 20,
  // column pass 21 (|x| <= 892306), final sum 21
  localparam int INPUT_WIDTH = 19;
  localparam int A_WIDTH = 20;
  localparam int X_WIDTH = 21;

  typedef enum logic [1:0] {
    PHASE_FILL    = 2'd0,
    PHASE_COLUMNS = 2'd1,
    PHASE_EMIT    = 2'd2
  } phase_t;

  phase_t     phase;
  logic [3:0] count;

  logic signed [INPUT_WIDTH-1:0] grid [8][8];

  // butterfly pipeline valid bits; butterfly 0 also takes the columns
  logic row_a_valid;
  logic row_x_valid;
  logic column_a_valid;
  logic column_x_valid;
  logic column_issue;

  assign column_issue = phase == PHASE_COLUMNS && count < 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_a_valid <= 1'b0;
      row_x_valid <= 1'b0;
      column_a_valid <= 1'b0;
      column_x_valid <= 1'b0;
    end else begin
      row_a_valid <= row_valid;
      row_x_valid <= row_a_valid;
      column_a_valid <= column_issue;
      column_x_valid <= column_a_valid;
    end
  end

  // fill with rows, turn the columns through the butterfly, emit the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_FILL;
      count <= '0;
    end else begin
      case (phase)
        PHASE_FILL: begin
          if (row_x_valid) begin
            count <= (count == 4'(8 - BURST_ROWS)) ? '0 : count + 4'(BURST_ROWS);
            if (count == 4'(8 - BURST_ROWS)) begin
              phase <= PHASE_COLUMNS;
            end
          end
        end
        PHASE_COLUMNS: begin
          count <= (count == 4'd9) ? '0 : count + 4'd1;
          if (count == 4'd9) begin
            phase <= PHASE_EMIT;
          end
        end
        default: begin
          if (emit_take) begin
            count <= (count == 4'(EMIT_BEATS - 1)) ? '0 : count + 4'd1;
            if (count == 4'(EMIT_BEATS - 1)) begin
              phase <= PHASE_FILL;
            end
          end
        end
      endcase
    end
  end

  // one inverse butterfly per row of a beat, two stages each
  logic signed [A_WIDTH-1:0] a [BURST_ROWS][8];
  logic signed [X_WIDTH-1:0] x [BURST_ROWS][8];

  for (genvar b = 0; b < BURST_ROWS; b++) begin : g_butterfly
    logic signed [A_WIDTH-1:0] d [8];
    logic signed [X_WIDTH-1:0] e [8];

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (b == 0 && phase == PHASE_COLUMNS) begin
          d[k] = A_WIDTH'(grid[k][0]);
        end else begin
          d[k] = A_WIDTH'($signed(row_coefficients[16*(8*b+k) +: 16]));
        end
      end
    end

    always_ff @(posedge clk) begin
      a[b][0] <= d[0] + d[4];
      a[b][4] <= d[0] - d[4];
      a[b][2] <= (d[2] >>> 1) - d[6];
      a[b][6] <= d[2] + (d[6] >>> 1);
      a[b][1] <= d[5] - d[3] - d[7] - (d[7] >>> 1);
      a[b][3] <= d[1] + d[7] - d[3] - (d[3] >>> 1);
      a[b][5] <= d[7] - d[1] + d[5] + (d[5] >>> 1);
      a[b][7] <= d[3] + d[5] + d[1] + (d[1] >>> 1);
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        e[k] = X_WIDTH'(a[b][k]);
      end
    end

    always_ff @(posedge clk) begin
      x[b][0] <= e[0] + e[6] + e[7] - (e[1] >>> 2);
      x[b][1] <= e[4] + e[2] + (e[3] >>> 2) - e[5];
      x[b][2] <= e[4] - e[2] + e[3] + (e[5] >>> 2);
      x[b][3] <= e[0] - e[6] + e[1] + (e[7] >>> 2);
      x[b][4] <= e[0] - e[6] - e[1] - (e[7] >>> 2);
      x[b][5] <= e[4] - e[2] - e[3] - (e[5] >>> 2);
      x[b][6] <= e[4] + e[2] - (e[3] >>> 2) + e[5];
      x[b][7] <= e[0] + e[6] - e[7] + (e[1] >>> 2);
    end
  end

  // rows enter at the bottom, columns leave on the left
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (row_x_valid) begin
          if (r < 8 - BURST_ROWS) begin
            grid[r][c] <= grid[(r + BURST_ROWS) % 8][c];
          end else begin
            grid[r][c] <= INPUT_WIDTH'(x[(r + BURST_ROWS - 8) % BURST_ROWS][c]);
          end
        end else if (column_issue && c < 7) begin
          grid[r][c] <= grid[r][(c + 1) % 8];
        end
      end
    end
  end

  // block samples: the prediction turns left once while the reconstruction
  // of each column enters on the right
  logic [SAMPLE_BITS-1:0] source [8][8];
  logic [SAMPLE_BITS-1:0] turn [8][8];
  logic [SAMPLE_BITS-1:0] reconstructed [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic signed [X_WIDTH-1:0] total;
      total = x[0][r] + X_WIDTH'(32) + X_WIDTH'({turn[r][0], 6'd0});
      if (total < 0) begin
        reconstructed[r] = '0;
      end else if (total > X_WIDTH'(255 * 64 + 63)) begin
        reconstructed[r] = '1;
      end else begin
        reconstructed[r] = total[6 +: SAMPLE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (sample_valid && sample_sub == {1'(r / 4), 1'(c / 4)} && sample_beat == BEAT_BITS'((r % 4) / BEAT_ROWS)) begin
          source[r][c] <= sample_source[SAMPLE_BITS*(((r % 4) % BEAT_ROWS) * 4 + c % 4) +: SAMPLE_BITS];
          turn[r][c] <= sample_prediction[SAMPLE_BITS*(((r % 4) % BEAT_ROWS) * 4 + c % 4) +: SAMPLE_BITS];
        end else if (column_x_valid) begin
          turn[r][c] <= (c == 7) ? reconstructed[r] : turn[r][(c + 1) % 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      emit_ctx <= sample_ctx;
      emit_mb <= sample_mb;
      emit_blk <= sample_blk;
      emit_slot <= sample_slot;
    end
  end

  // beats in sub and beat order
  logic [EMIT_BITS-1:0] emit_index;

  assign emit_ready = phase == PHASE_EMIT;
  assign emit_index = EMIT_BITS'(count);
  assign emit_sub = 2'(emit_index / BEATS_4X4);
  assign emit_beat = BEAT_BITS'(emit_index % BEATS_4X4);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      emit_samples[SAMPLE_BITS*l +: SAMPLE_BITS] = turn[4*int'(emit_sub[1]) + BEAT_ROWS*int'(emit_beat) + l/4][4*int'(emit_sub[0]) + l%4];
      emit_source[SAMPLE_BITS*l +: SAMPLE_BITS] = source[4*int'(emit_sub[1]) + BEAT_ROWS*int'(emit_beat) + l/4][4*int'(emit_sub[0]) + l%4];
    end
  end

  // A new block waits for the last beat of the previous one. Reset only
  // disables the check, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !sample_valid || (phase == PHASE_FILL && !column_x_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
