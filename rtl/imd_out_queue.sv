// Output word queue
module imd_out_queue
  import imd_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,

  input  logic        arrive,
  input  logic        arrival_first,
  input  logic        arrival_last,
  input  logic [31:0] arrival_data,

  input  logic        ready,
  output logic        valid,
  output logic        first,
  output logic        last,
  output logic [31:0] data,
  output logic [2:0]  count
);

  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_last;
  logic [31:0]      slot_data [DEPTH];
  logic             depart;
  logic [2:0]       push_slot;

  assign depart = valid & ready;

  // Count the held words
  always_comb begin
    count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      count = count + 3'(slot_valid[slot]);
    end
  end
  assign push_slot = count - 3'(depart);

  // Shift toward slot 0 as words leave, and fill the first free slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_last <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (arrive && push_slot == 3'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_last[slot] <= arrival_last;
        end else if (depart) begin
          slot_valid[slot] <= (slot < DEPTH - 1) ? slot_valid[(slot + 1) % DEPTH] : 1'b0;
          slot_last[slot] <= (slot < DEPTH - 1) ? slot_last[(slot + 1) % DEPTH] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (arrive && push_slot == 3'(slot)) begin
        slot_data[slot] <= arrival_data;
      end else if (depart && slot < DEPTH - 1) begin
        slot_data[slot] <= slot_data[(slot + 1) % DEPTH];
      end
    end
  end

  // Flag word 0 in slot 0 only. The word behind a last word starts the next packet, so the
  // other slots need no flag of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else if (arrive && push_slot == 3'd0) begin
      first <= arrival_first;
    end else if (depart) begin
      first <= slot_valid[1] & slot_last[0];
    end
  end

  assign valid = slot_valid[0];
  assign last = slot_last[0];
  assign data = slot_data[0];

  // Reset only disables this check, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !arrive || push_slot < 3'(DEPTH));
  /* verilator lint_on SYNCASYNCNET */

endmodule
