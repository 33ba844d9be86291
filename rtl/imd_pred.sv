// Intra predictor
module imd_pred
  import imd_pkg::*;
#(
  parameter int TAG_BITS = 8,
  parameter int PRED_LATENCY = 3,
  parameter int PREP_LATENCY = 11
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clk_en,
  input  logic                          scan_en,

  // search port
  input  logic                          ps_valid,
  input  logic                          ps_ctx,
  input  logic                          ps_mb,
  input  kind_t                         ps_kind,
  input  logic [1:0]                    ps_blk,
  input  logic [3:0]                    ps_sub,
  input  logic [BEAT_BITS-1:0]          ps_beat,
  input  logic [3:0]                    ps_mode,
  input  logic [TAG_BITS-1:0]           ps_tag,
  output logic                          ps_out_valid,
  output logic [LANES*SAMPLE_BITS-1:0]  ps_out_samples,
  output logic [TAG_BITS-1:0]           ps_out_tag,
  output logic                          ps_out_ctx,
  output logic                          ps_out_mb,
  output kind_t                         ps_out_kind,
  output logic [1:0]                    ps_out_blk,
  output logic [3:0]                    ps_out_sub,
  output logic [BEAT_BITS-1:0]          ps_out_beat,
  output logic [3:0]                    ps_out_mode,

  // reconstruction port
  input  logic                          pr_valid,
  input  logic                          pr_ctx,
  input  logic                          pr_mb,
  input  kind_t                         pr_kind,
  input  logic [1:0]                    pr_blk,
  input  logic [3:0]                    pr_sub,
  input  logic [BEAT_BITS-1:0]          pr_beat,
  input  logic [3:0]                    pr_mode,
  input  logic [TAG_BITS-1:0]           pr_tag,
  output logic                          pr_out_valid,
  output logic [LANES*SAMPLE_BITS-1:0]  pr_out_samples,
  output logic [TAG_BITS-1:0]           pr_out_tag,
  output logic                          pr_out_ctx,
  output logic                          pr_out_mb,
  output kind_t                         pr_out_kind,
  output logic [1:0]                    pr_out_blk,
  output logic [3:0]                    pr_out_sub,
  output logic [BEAT_BITS-1:0]          pr_out_beat,
  output logic [3:0]                    pr_out_mode,

  // DC and plane preparation, requested at the neighbor manager
  output logic                          prep_done,

  // reference edges from the neighbor manager
  input  logic [12:0][7:0]              ps_edge_samples,
  input  logic [1:0]                    ps_edge_available,
  input  logic [12:0][7:0]              pr_edge_samples,
  input  logic [1:0]                    pr_edge_available,
  input  logic                          edge8_valid,
  input  logic                          edge8_ctx,
  input  logic [24:0][7:0]              edge8_samples,
  input  logic [2:0]                    edge8_available,
  input  logic                          prep_edge_valid,
  input  logic [2:0]                    prep_edge_step,
  input  logic                          prep_edge_ctx,
  input  logic [7:0][7:0]               prep_edge_samples,
  input  logic [7:0]                    prep_edge_corner,
  input  logic [2:0]                    prep_edge_available
);

  logic gated_clk;

  imd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The lanes have three register stages, and preparation ends eleven cycles after its request
  assert property (@(posedge gated_clk) PRED_LATENCY == 3 && PREP_LATENCY == 11);

  logic [1:0][24:0][7:0]      refs8;
  logic [1:0][1:0]            refs8_available;
  logic [1:0][10:0]           refs8_top_sum;
  logic [1:0][10:0]           refs8_left_sum;
  logic [1:0][12:0]           luma_plane_a;
  logic [1:0][10:0]           luma_plane_b;
  logic [1:0][10:0]           luma_plane_c;
  logic [1:0][7:0]            luma_dc;
  logic [1:0][1:0][12:0]      chroma_plane_a;
  logic [1:0][1:0][11:0]      chroma_plane_b;
  logic [1:0][1:0][11:0]      chroma_plane_c;
  logic [1:0][1:0][3:0][7:0]  chroma_dc;

  imd_pred_filter8 u_filter8 (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .edge8_valid     (edge8_valid),
    .edge8_ctx       (edge8_ctx),
    .edge8_samples   (edge8_samples),
    .edge8_available (edge8_available),
    .refs8           (refs8),
    .refs8_available (refs8_available),
    .refs8_top_sum   (refs8_top_sum),
    .refs8_left_sum  (refs8_left_sum)
  );

  imd_pred_plane u_plane (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .prep_edge_valid     (prep_edge_valid),
    .prep_edge_step      (prep_edge_step),
    .prep_edge_ctx       (prep_edge_ctx),
    .prep_edge_samples   (prep_edge_samples),
    .prep_edge_corner    (prep_edge_corner),
    .prep_edge_available (prep_edge_available),
    .prep_done           (prep_done),
    .luma_plane_a        (luma_plane_a),
    .luma_plane_b        (luma_plane_b),
    .luma_plane_c        (luma_plane_c),
    .luma_dc             (luma_dc),
    .chroma_plane_a      (chroma_plane_a),
    .chroma_plane_b      (chroma_plane_b),
    .chroma_plane_c      (chroma_plane_c),
    .chroma_dc           (chroma_dc)
  );

  imd_pred_lanes #(.TAG_BITS(TAG_BITS)) u_search_lanes (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .cmd_valid       (ps_valid),
    .cmd_ctx         (ps_ctx),
    .cmd_mb          (ps_mb),
    .cmd_kind        (ps_kind),
    .cmd_blk         (ps_blk),
    .cmd_sub         (ps_sub),
    .cmd_beat        (ps_beat),
    .cmd_mode        (ps_mode),
    .cmd_tag         (ps_tag),
    .edge_samples    (ps_edge_samples),
    .edge_available  (ps_edge_available),
    .refs8           (refs8),
    .refs8_available (refs8_available),
    .refs8_top_sum   (refs8_top_sum),
    .refs8_left_sum  (refs8_left_sum),
    .luma_plane_a    (luma_plane_a),
    .luma_plane_b    (luma_plane_b),
    .luma_plane_c    (luma_plane_c),
    .luma_dc         (luma_dc),
    .chroma_plane_a  (chroma_plane_a),
    .chroma_plane_b  (chroma_plane_b),
    .chroma_plane_c  (chroma_plane_c),
    .chroma_dc       (chroma_dc),
    .out_valid       (ps_out_valid),
    .out_samples     (ps_out_samples),
    .out_tag         (ps_out_tag),
    .out_ctx         (ps_out_ctx),
    .out_mb          (ps_out_mb),
    .out_kind        (ps_out_kind),
    .out_blk         (ps_out_blk),
    .out_sub         (ps_out_sub),
    .out_beat        (ps_out_beat),
    .out_mode        (ps_out_mode)
  );

  imd_pred_lanes #(.TAG_BITS(TAG_BITS)) u_recon_lanes (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .cmd_valid       (pr_valid),
    .cmd_ctx         (pr_ctx),
    .cmd_mb          (pr_mb),
    .cmd_kind        (pr_kind),
    .cmd_blk         (pr_blk),
    .cmd_sub         (pr_sub),
    .cmd_beat        (pr_beat),
    .cmd_mode        (pr_mode),
    .cmd_tag         (pr_tag),
    .edge_samples    (pr_edge_samples),
    .edge_available  (pr_edge_available),
    .refs8           (refs8),
    .refs8_available (refs8_available),
    .refs8_top_sum   (refs8_top_sum),
    .refs8_left_sum  (refs8_left_sum),
    .luma_plane_a    (luma_plane_a),
    .luma_plane_b    (luma_plane_b),
    .luma_plane_c    (luma_plane_c),
    .luma_dc         (luma_dc),
    .chroma_plane_a  (chroma_plane_a),
    .chroma_plane_b  (chroma_plane_b),
    .chroma_plane_c  (chroma_plane_c),
    .chroma_dc       (chroma_dc),
    .out_valid       (pr_out_valid),
    .out_samples     (pr_out_samples),
    .out_tag         (pr_out_tag),
    .out_ctx         (pr_out_ctx),
    .out_mb          (pr_out_mb),
    .out_kind        (pr_out_kind),
    .out_blk         (pr_out_blk),
    .out_sub         (pr_out_sub),
    .out_beat        (pr_out_beat),
    .out_mode        (pr_out_mode)
  );

endmodule
