// Sequencer's preparation against the units that answer it

module seq_prep_harness
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic free_done
);

  logic            prep_valid;
  logic            prep_ctx;
  logic            prep_done;
  logic            prep_edge_valid;
  logic [2:0]      prep_edge_step;
  logic            prep_edge_ctx;
  logic [7:0][7:0] prep_edge_samples;
  logic [7:0]      prep_edge_corner;
  logic [2:0]      prep_edge_available;
  logic            plane_done;
  logic            pred_clk_en;
  logic            nbr_clk_en;

  // Every input left open is free
  imd_seq_probe u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .prep_valid  (prep_valid),
    .prep_ctx    (prep_ctx),
    .prep_done   (prep_done),
    .pred_clk_en (pred_clk_en),
    .nbr_clk_en  (nbr_clk_en)
  );

  imd_nbr_prep u_prep (
    .clk                 (clk),
    .rst_n               (rst_n),
    .prep_valid          (prep_valid),
    .prep_ctx            (prep_ctx),
    .prep_edge_valid     (prep_edge_valid),
    .prep_edge_step      (prep_edge_step),
    .prep_edge_ctx       (prep_edge_ctx),
    .prep_edge_samples   (prep_edge_samples),
    .prep_edge_corner    (prep_edge_corner),
    .prep_edge_available (prep_edge_available)
  );

  imd_pred_plane u_plane (
    .clk                 (clk),
    .rst_n               (rst_n),
    .prep_edge_valid     (prep_edge_valid),
    .prep_edge_step      (prep_edge_step),
    .prep_edge_ctx       (prep_edge_ctx),
    .prep_edge_samples   (prep_edge_samples),
    .prep_edge_corner    (prep_edge_corner),
    .prep_edge_available (prep_edge_available),
    .prep_done           (plane_done)
  );

  // The bad input takes prep_done from a free input, as if no unit answered the sequencer
`ifdef FREE_PREP_DONE
  assign prep_done = free_done;
`else
  assign prep_done = plane_done;
`endif

  // Hold reset until the first clock edge, from a start of zeros
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // The mutant's prep_ready, and a preparation chain at rest whenever the sequencer waits for none.
  // The bad input checks the first only, since its prep_done comes from no chain.
  always @* begin
    prep_ready_equal: assert (u_seq.prep_ready == u_seq.prep_ready_mutant);
`ifndef FREE_PREP_DONE
    chain_idle: assert (u_seq.prep_busy || !(prep_valid || u_prep.busy || prep_edge_valid || u_plane.sums_valid
                                             || u_plane.finish || prep_done));
`endif
  end

  // Both units step at every edge while a preparation is on its way
  always @* begin
    preparation_clocked: assert (!u_seq.prep_busy || (pred_clk_en && nbr_clk_en));
  end

  // Both preparations of a phase complete
  always @* begin
    both_prepared: cover (u_seq.prep_ready == 2'b11);
  end

endmodule
