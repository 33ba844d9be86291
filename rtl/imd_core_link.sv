// Configuration and status crossing, core side
module imd_core_link
  import imd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  // Bit 1 is reserved for FRAME_FORCE and always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  cfg_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_t8x8,

  input  logic [31:0] status,
  output logic        sts_req,
  output logic [31:0] sts_payload,
  input  logic        sts_ack
);

  localparam int SETTLE_CYCLES = 8;

  logic       cfg_req_sync;
  logic [1:0] sync_filled;
  logic       request_armed;
  logic       sts_ack_sync;
  logic [3:0] settle_count;
  logic       sender_settled;
  logic       sts_send;

  // Copy the configuration when the request rises. After reset, first see the request low,
  // because a request that was high then may be one the APB side considers done.
  imd_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      sync_filled <= '0;
      request_armed <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_t8x8 <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;

      // Arm only once both synchronizer stages hold a sampled request, since their reset
      // value 0 is not a low request
      sync_filled <= {sync_filled[0], 1'b1};
      request_armed <= request_armed | (sync_filled[1] & ~cfg_req_sync);
      if (cfg_req_sync & ~cfg_ack & request_armed) begin
        cfg_valid <= 1'b1;
        cfg_enable <= cfg_payload[0];
        cfg_t8x8 <= cfg_payload[2];
      end
    end
  end

  // Send the status by four-phase handshake
  imd_sync u_sts_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sts_ack),
    .q     (sts_ack_sync)
  );

  // Hold every request until the acknowledge has been low for SETTLE_CYCLES cycles in a row.
  // A reset on either side can cut a handshake while the other side's synchronizer still holds
  // it, and the payload must not change until that has drained.
  assign sender_settled = settle_count == 4'(SETTLE_CYCLES);
  assign sts_send = ~sts_req & ~sts_ack_sync & sender_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      sts_req <= 1'b0;
    end else begin
      if (sts_req | sts_ack_sync) begin
        settle_count <= '0;
      end else if (!sender_settled) begin
        settle_count <= settle_count + 4'd1;
      end
      sts_req <= sts_send | (sts_req & ~sts_ack_sync);
    end
  end

  // Load the payload only in the cycle that raises the request
  always_ff @(posedge clk) begin
    if (sts_send) begin
      sts_payload <= status;
    end
  end

endmodule
