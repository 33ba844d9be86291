// APB registers
module imd_apb
  import imd_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic [2:0]  cfg_payload,
  input  logic        cfg_ack,

  input  logic        sts_req,
  // STATUS has no field above bit 26
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sts_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sts_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h494D4401;
  localparam int STATUS_BITS = 27;
  localparam int SETTLE_CYCLES = 8;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_SCRATCH = 10'd3;

  logic                   setup;
  logic                   write_done;
  logic                   address_known;
  logic [31:0]            read_value;
  logic [9:0]             word;

  logic                   ctrl_enable;
  logic                   ctrl_t8x8;
  logic [31:0]            scratch;
  logic [STATUS_BITS-1:0] status;

  logic                   cfg_ack_sync;
  logic [3:0]             settle_count;
  logic                   sender_settled;
  logic                   cfg_send;
  logic                   sts_req_sync;
  logic [1:0]             sync_filled;
  logic                   request_armed;

  // Decode the transfer
  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_pready;
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign address_known = apb_paddr[11:4] == 8'd0;

  always_comb begin
    case (word)
      WORD_ID:      read_value = BLOCK_ID;
      WORD_CTRL:    read_value = {29'd0, ctrl_t8x8, 1'b0, ctrl_enable};
      WORD_STATUS:  read_value = {{(32 - STATUS_BITS){1'b0}}, status};
      WORD_SCRATCH: read_value = scratch;
      default:      read_value = '0;
    endcase
  end

  // Answer one cycle after setup, so the outputs come from registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= setup;
      apb_pslverr <= setup & ~address_known;
      apb_prdata <= (setup & ~apb_pwrite) ? read_value : '0;
    end
  end

  // Write the registers at the end of the access
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b1;
      ctrl_t8x8 <= 1'b1;
      scratch <= '0;
    end else if (write_done) begin
      if (word == WORD_CTRL) begin
        ctrl_enable <= apb_pwdata[0];
        ctrl_t8x8 <= apb_pwdata[2];
      end
      if (word == WORD_SCRATCH) begin
        scratch <= apb_pwdata;
      end
    end
  end

  // Send CTRL to the core by four-phase handshake
  imd_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  // Hold every request until the acknowledge has been low for SETTLE_CYCLES cycles in a row.
  // A reset on either side can cut a handshake while the other side's synchronizer still holds
  // it, and the payload must not change until that has drained.
  assign sender_settled = settle_count == 4'(SETTLE_CYCLES);
  assign cfg_send = ~cfg_req & ~cfg_ack_sync & sender_settled;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle_count <= '0;
      cfg_req <= 1'b0;
    end else begin
      if (cfg_req | cfg_ack_sync) begin
        settle_count <= '0;
      end else if (!sender_settled) begin
        settle_count <= settle_count + 4'd1;
      end
      cfg_req <= cfg_send | (cfg_req & ~cfg_ack_sync);
    end
  end

  // Load the payload only in the cycle that raises the request
  always_ff @(posedge pclk) begin
    if (cfg_send) begin
      cfg_payload[0] <= ctrl_enable;
      cfg_payload[2] <= ctrl_t8x8;
    end
  end

  assign cfg_payload[1] = 1'b0;

  // Receive the status when the request rises. After reset, first see the request low,
  // because a request that was high then may be one the core considers done.
  imd_sync u_sts_req_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (sts_req),
    .q     (sts_req_sync)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      sts_ack <= 1'b0;
      sync_filled <= '0;
      request_armed <= 1'b0;
      status <= '0;
    end else begin
      sts_ack <= sts_req_sync;

      // Arm only once both synchronizer stages hold a sampled request, since their reset
      // value 0 is not a low request
      sync_filled <= {sync_filled[0], 1'b1};
      request_armed <= request_armed | (sync_filled[1] & ~sts_req_sync);
      if (sts_req_sync & ~sts_ack & request_armed) begin
        status <= sts_payload[STATUS_BITS-1:0];
      end
    end
  end

endmodule
