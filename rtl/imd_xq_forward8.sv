// Forward 8x8 transform
module imd_xq_forward8
  import imd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // residual beats of the block, at the chain input
  input  logic                                write_valid,
  input  logic [1:0]                          write_sub,
  input  logic [BEAT_BITS-1:0]                write_beat,
  input  logic [LANES*RESIDUAL_BITS-1:0]      write_residual,

  // coefficient rows, LANES/8 rows a beat, taken in free quantizer slots
  output logic                                burst_ready,
  output logic [$clog2(64/LANES)-1:0]         burst_beat,
  output logic [LANES*15-1:0]                 burst_coefficients,
  input  logic                                burst_take
);

  localparam int BURST_BEATS = 64 / LANES;
  localparam int BURST_BITS = $clog2(BURST_BEATS);
  localparam int BURST_ROWS = LANES / 8;

  // The array takes the raw block, then turns through the butterfly on rows and
  // on columns. The upper four rows turn as soon as they are complete, while the
  // lower rows still arrive, and the lower rows follow once the upper rows have
  // entered the butterfly. A half turn is 4 shifts plus the 3 butterfly stages,
  // a column turn 8 shifts plus 3. Both half turns pass their results on the
  // same cycles, which is harmless because each keeps the butterfly's other
  // contents only as filler that returns to the pipeline.
  localparam int HALF_TURN_CYCLES = 7;
  localparam int TURN_CYCLES = 11;

  // widths: residual 9 bits, row pass 12, stage 1 14, coefficients 15 (|W| <= 16320)
  localparam int EVEN_WIDTH = 14;
  localparam int ODD_WIDTH = 13;
  localparam int COEFFICIENT_WIDTH = 15;

  typedef enum logic [1:0] {
    PHASE_FILL    = 2'd0,
    PHASE_COLUMNS = 2'd1,
    PHASE_BURST   = 2'd2
  } phase_t;

  phase_t     phase;
  logic [3:0] count;
  logic       upper_active;
  logic [2:0] upper_count;
  logic       lower_pending;
  logic       lower_active;
  logic [2:0] lower_count;

  logic signed [COEFFICIENT_WIDTH-1:0] grid [8][8];

  // sequence the block through fill with its two half turns, columns and burst
  logic upper_written;
  logic lower_written;
  logic lower_start;

  assign upper_written = write_valid && write_sub == 2'd1 && write_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign lower_written = write_valid && write_sub == 2'd3 && write_beat == BEAT_BITS'(BEATS_4X4 - 1);
  assign lower_start = (lower_written || lower_pending) && (!upper_active || upper_count >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_active <= 1'b0;
      upper_count <= '0;
      lower_pending <= 1'b0;
      lower_active <= 1'b0;
      lower_count <= '0;
    end else begin
      if (upper_written) begin
        upper_active <= 1'b1;
      end else if (upper_active && upper_count == 3'(HALF_TURN_CYCLES - 1)) begin
        upper_active <= 1'b0;
      end
      upper_count <= upper_active ? upper_count + 3'd1 : '0;
      if (lower_start) begin
        lower_pending <= 1'b0;
      end else if (lower_written) begin
        lower_pending <= 1'b1;
      end
      if (lower_start) begin
        lower_active <= 1'b1;
      end else if (lower_active && lower_count == 3'(HALF_TURN_CYCLES - 1)) begin
        lower_active <= 1'b0;
      end
      lower_count <= lower_active ? lower_count + 3'd1 : '0;
    end
  end

  logic turn_done;

  assign turn_done = count == 4'(TURN_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_FILL;
      count <= '0;
    end else begin
      case (phase)
        PHASE_FILL: begin
          if (lower_active && lower_count == 3'(HALF_TURN_CYCLES - 1)) begin
            phase <= PHASE_COLUMNS;
          end
        end
        PHASE_COLUMNS: begin
          count <= turn_done ? '0 : count + 4'd1;
          if (turn_done) begin
            phase <= PHASE_BURST;
          end
        end
        default: begin
          if (burst_take) begin
            count <= (burst_beat == BURST_BITS'(BURST_BEATS - 1)) ? '0 : count + 4'd1;
            if (burst_beat == BURST_BITS'(BURST_BEATS - 1)) begin
              phase <= PHASE_FILL;
            end
          end
        end
      endcase
    end
  end

  // butterfly input: top row of the turning half, or the left column
  logic signed [EVEN_WIDTH-1:0] a [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (phase == PHASE_COLUMNS) begin
        a[k] = EVEN_WIDTH'(grid[k][0]);
      end else if (upper_active && upper_count < 3'd4) begin
        a[k] = EVEN_WIDTH'(grid[0][k]);
      end else begin
        a[k] = EVEN_WIDTH'(grid[4][k]);
      end
    end
  end

  // butterfly stage 1: even sums and odd differences
  logic signed [EVEN_WIDTH-1:0] even [4];
  logic signed [ODD_WIDTH-1:0]  odd [4];

  always_ff @(posedge clk) begin
    even[0] <= a[0] + a[7] + a[3] + a[4];
    even[1] <= a[1] + a[6] + a[2] + a[5];
    even[2] <= a[0] + a[7] - a[3] - a[4];
    even[3] <= a[1] + a[6] - a[2] - a[5];
    odd[0] <= ODD_WIDTH'(a[0] - a[7]);
    odd[1] <= ODD_WIDTH'(a[1] - a[6]);
    odd[2] <= ODD_WIDTH'(a[2] - a[5]);
    odd[3] <= ODD_WIDTH'(a[3] - a[4]);
  end

  // butterfly stage 2: even outputs and the odd terms e4 to e7
  logic signed [COEFFICIENT_WIDTH-1:0] e [4];
  logic signed [COEFFICIENT_WIDTH-1:0] d [4];
  logic signed [COEFFICIENT_WIDTH-1:0] y_even [4];
  logic signed [COEFFICIENT_WIDTH-1:0] e_odd [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      e[k] = COEFFICIENT_WIDTH'(even[k]);
      d[k] = COEFFICIENT_WIDTH'(odd[k]);
    end
  end

  always_ff @(posedge clk) begin
    y_even[0] <= e[0] + e[1];
    y_even[1] <= e[2] + (e[3] >>> 1);
    y_even[2] <= e[0] - e[1];
    y_even[3] <= (e[2] >>> 1) - e[3];
    e_odd[0] <= d[1] + d[2] + d[0] + (d[0] >>> 1);
    e_odd[1] <= d[0] - d[3] - d[2] - (d[2] >>> 1);
    e_odd[2] <= d[0] + d[3] - d[1] - (d[1] >>> 1);
    e_odd[3] <= d[1] - d[2] + d[3] + (d[3] >>> 1);
  end

  // butterfly stage 3: outputs in natural order
  logic signed [COEFFICIENT_WIDTH-1:0] y [8];

  always_ff @(posedge clk) begin
    y[0] <= y_even[0];
    y[1] <= e_odd[0] + (e_odd[3] >>> 2);
    y[2] <= y_even[1];
    y[3] <= e_odd[1] + (e_odd[2] >>> 2);
    y[4] <= y_even[2];
    y[5] <= e_odd[2] - (e_odd[1] >>> 2);
    y[6] <= y_even[3];
    y[7] <= (e_odd[0] >>> 2) - e_odd[3];
  end

  // array: raw writes, half turns, column turn and burst shifts
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (phase)
          PHASE_FILL: begin
            if (write_valid && write_sub == {1'(r / 4), 1'(c / 4)} && write_beat == BEAT_BITS'((r % 4) / BEAT_ROWS)) begin
              grid[r][c] <= COEFFICIENT_WIDTH'($signed(write_residual[RESIDUAL_BITS*(((r % 4) % BEAT_ROWS) * 4 + c % 4) +: RESIDUAL_BITS]));
            end else if ((r < 4) ? upper_active : lower_active) begin
              grid[r][c] <= (r % 4 == 3) ? y[c] : grid[(r + 1) % 8][c];
            end
          end
          PHASE_COLUMNS: begin
            grid[r][c] <= (c == 7) ? y[r] : grid[r][(c + 1) % 8];
          end
          default: begin
            if (burst_take && r < 8 - BURST_ROWS) begin
              grid[r][c] <= grid[(r + BURST_ROWS) % 8][c];
            end
          end
        endcase
      end
    end
  end

  // top rows to the quantizer
  assign burst_ready = phase == PHASE_BURST;
  assign burst_beat = BURST_BITS'(count);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      burst_coefficients[15*l +: 15] = grid[l / 8][l % 8];
    end
  end

  // One block at a time. Reset only disables the check, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !write_valid || (phase == PHASE_FILL && !lower_pending && !lower_active));
  /* verilator lint_on SYNCASYNCNET */

endmodule
