// Cost unit's clock enable against the source reads

module seq_clock_harness
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n
);

  logic source_read_valid;
  logic cost_clk_en;

  // Every input left open is free
  imd_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .source_read_valid (source_read_valid),
    .cost_clk_en       (cost_clk_en)
  );

  // Follow each source read to the cost unit's capture of its words, as its two registers do
  logic [1:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= '0;
    end else begin
      read_age <= {read_age[0], source_read_valid};
    end
  end

  // Hold reset until the first clock edge, from a start of zeros
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // The cost unit steps at every edge while a source read is on its way
  always @* begin
    reads_clocked: assert (!(source_read_valid || read_age != '0) || cost_clk_en);
  end

  // A background job runs within its phase, which ends only after the last job. The bad input
  // frees the very flag of this step, so it leaves the step out.
`ifndef LATE_JOB
  always @* begin
    job_within_phase: assert (!u_seq.background_continue || (u_seq.phase_running && !u_seq.background_job[2]));
  end
`endif

endmodule
