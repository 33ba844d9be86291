// Four-state reset bench

`timescale 1ns/1ps

module reset_sim_4state_tb;

  localparam real CLK_PERIOD = 12.345;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 10;
  localparam int LATER_CYCLES = 400;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] src_data = 'x;
  logic        src_first = 1'b0;
  logic        src_valid = 1'b0;
  logic        lvl_ready = 1'b1;
  logic        rec_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = 'x;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         src_ready;
  wire  [31:0] lvl_data;
  wire         lvl_valid;
  wire         lvl_last;
  wire  [31:0] rec_data;
  wire         rec_valid;
  wire         rec_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [8:0]  scan_out;
`ifdef WITH_LVL_FIRST
  wire         lvl_first;
`else
  wire         lvl_first = 1'b0;
`endif
`ifdef WITH_REC_FIRST
  wire         rec_first;
`else
  wire         rec_first = 1'b0;
`endif

  imd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .src_data    (src_data),
    .src_first   (src_first),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .lvl_data    (lvl_data),
    .lvl_valid   (lvl_valid),
`ifdef WITH_LVL_FIRST
    .lvl_first   (lvl_first),
`endif
    .lvl_last    (lvl_last),
    .lvl_ready   (lvl_ready),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
`ifdef WITH_REC_FIRST
    .rec_first   (rec_first),
`endif
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Outputs by clock
  localparam int CORE_OUTPUTS = 8;
  localparam int APB_OUTPUTS = 2;
  wire [CORE_OUTPUTS-1:0] core_outputs = {src_ready, lvl_valid, lvl_first, lvl_last,
                                          rec_valid, rec_first, rec_last, $isunknown(scan_out) ? 1'bx : 1'b0};
  wire [APB_OUTPUTS-1:0]  apb_outputs = {apb_pready, apb_pslverr};
  string core_names [CORE_OUTPUTS] = '{"src_ready", "lvl_valid", "lvl_first", "lvl_last",
                                       "rec_valid", "rec_first", "rec_last", "scan_out"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};

  bit     checking = 1'b0;
  string  phase = "in reset";
  integer unknown_samples = 0;
  integer samples = 0;
  bit     core_reported [CORE_OUTPUTS];
  bit     apb_reported [APB_OUTPUTS];

  // Check every output at the falling edge of its clock
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (core_outputs[CORE_OUTPUTS-1-index] !== 1'b0 && core_outputs[CORE_OUTPUTS-1-index] !== 1'b1) begin
          unknown_samples = unknown_samples + 1;
          if (!core_reported[index]) begin
            $display("reset_sim: %s is %b at %0.3f ns (%s)", core_names[index], core_outputs[CORE_OUTPUTS-1-index], $realtime, phase);
            core_reported[index] = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples = samples + 1;
      for (int index = 0; index < APB_OUTPUTS; index++) begin
        if (apb_outputs[APB_OUTPUTS-1-index] !== 1'b0 && apb_outputs[APB_OUTPUTS-1-index] !== 1'b1) begin
          unknown_samples = unknown_samples + 1;
          if (!apb_reported[index]) begin
            $display("reset_sim: %s is %b at %0.3f ns (%s)", apb_names[index], apb_outputs[APB_OUTPUTS-1-index], $realtime, phase);
            apb_reported[index] = 1'b1;
          end
        end
      end
    end
  end

  task automatic show(input string label);
    $display("reset_sim: %s at %0.3f ns: src_ready=%b lvl_valid=%b lvl_first=%b lvl_last=%b rec_valid=%b rec_first=%b rec_last=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
             label, $realtime, src_ready, lvl_valid, lvl_first, lvl_last, rec_valid, rec_first, rec_last,
             apb_pready, apb_pslverr, scan_out);
  endtask

  initial begin
    // Hold both resets with the clocks running
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES - 2) @(posedge pclk);
    show("in reset");

    // Release both resets away from the clock edges
    #3.1 presetn = 1'b1;
    #2.3 rst_n = 1'b1;
    phase = "after release";
    $display("reset_sim: resets released at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge clk);
    #1.5 show("after release");
    phase = "running";
    for (int cycle = 0; cycle < LATER_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("reset_sim: %0d cycles after release", SETTLE_CYCLES + cycle + 100);
    end
    #1.5 show("later");

    $display("reset_sim: RESULT unknown_samples=%0d samples=%0d", unknown_samples, samples);
    $finish;
  end

endmodule
