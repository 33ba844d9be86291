// Reset synchronizer
module imd_reset_sync
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Pass the raw reset in scan mode so the tester controls every flop
  assign rst_n_out = scan_mode ? rst_n_in : sync_stage2;

endmodule
