// Source RAM reads against the cost unit's capture of their words

module source_read_harness
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic even_write,
  input  logic odd_write
);

  logic        rd0_even_en;
  logic [7:0]  rd0_even_addr;
  logic        rd0_odd_en;
  logic [7:0]  rd0_odd_addr;
  logic        src_even_p1_en;
  logic [7:0]  src_even_p1_addr;
  logic        src_odd_p1_en;
  logic [7:0]  src_odd_p1_addr;
  logic        source_read_valid;
  logic        source_read_ctx;
  logic        source_read_mb;
  logic [1:0]  source_read_destination;
  logic [1:0]  source_read_slot;
  logic        source_read_row_pair;
  logic [31:0] src_even_p0_rdata;
  logic [31:0] src_even_p1_rdata;
  logic [31:0] src_odd_p0_rdata;
  logic [31:0] src_odd_p1_rdata;

  // Every input left open is free
  imd_seq u_seq (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .rd0_even_en             (rd0_even_en),
    .rd0_even_addr           (rd0_even_addr),
    .rd0_odd_en              (rd0_odd_en),
    .rd0_odd_addr            (rd0_odd_addr),
    .src_even_p1_en          (src_even_p1_en),
    .src_even_p1_addr        (src_even_p1_addr),
    .src_odd_p1_en           (src_odd_p1_en),
    .src_odd_p1_addr         (src_odd_p1_addr),
    .source_read_valid       (source_read_valid),
    .source_read_ctx         (source_read_ctx),
    .source_read_mb          (source_read_mb),
    .source_read_destination (source_read_destination),
    .source_read_slot        (source_read_slot),
    .source_read_row_pair    (source_read_row_pair)
  );

  // Port 0 reads win over writes, as in the source input
  imd_sram_256x32 u_src_even (
    .clk      (clk),
    .p0_en    (rd0_even_en || even_write),
    .p0_we    (!rd0_even_en),
    .p0_wmask (4'hf),
    .p0_addr  (rd0_even_addr),
    .p0_wdata (32'd0),
    .p0_rdata (src_even_p0_rdata),
    .p1_en    (src_even_p1_en),
    .p1_addr  (src_even_p1_addr),
    .p1_rdata (src_even_p1_rdata)
  );

  // The odd RAM takes the wrapper under test
  `SOURCE_ODD_WRAPPER u_src_odd (
    .clk      (clk),
    .p0_en    (rd0_odd_en || odd_write),
    .p0_we    (!rd0_odd_en),
    .p0_wmask (4'hf),
    .p0_addr  (rd0_odd_addr),
    .p0_wdata (32'd0),
    .p0_rdata (src_odd_p0_rdata),
    .p1_en    (src_odd_p1_en),
    .p1_addr  (src_odd_p1_addr),
    .p1_rdata (src_odd_p1_rdata)
  );

  imd_cost #(
    .PRED_LATENCY (3)
  ) u_cost (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clk_en                  (1'b1),
    .scan_en                 (1'b0),
    .source_read_valid       (source_read_valid),
    .source_read_ctx         (source_read_ctx),
    .source_read_mb          (source_read_mb),
    .source_read_destination (source_read_destination),
    .source_read_slot        (source_read_slot),
    .source_read_row_pair    (source_read_row_pair),
    .source_even_port0       (src_even_p0_rdata),
    .source_even_port1       (src_even_p1_rdata),
    .source_odd_port0        (src_odd_p0_rdata),
    .source_odd_port1        (src_odd_p1_rdata)
  );

  // Hold reset until the first clock edge, from a start of zeros
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Gather the words of the source block buffers
  logic buffers_clear;

  always @* begin
    buffers_clear = 1'b1;
    for (int i = 0; i < 8 * BEATS_4X4; i++) begin
      buffers_clear &= u_cost.choice_samples[i] == '0;
    end
  end

  // A one bit in a source word came from a RAM port outside its read cycle
  always @* begin
    words_taken_fresh: assert (!u_cost.read_valid[1] || u_cost.row_pair_samples == '0);
    sources_fresh: assert (u_cost.search_source == '0 && u_cost.recon_source == '0);
    buffers_fresh: assert (buffers_clear);
  end

endmodule
