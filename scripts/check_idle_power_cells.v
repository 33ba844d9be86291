// Kit cells for the RTL dump

// Integrated clock gate with test enable
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

// Tie cell
module sky130_fd_sc_hd__conb_1 (
  output HI,
  output LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
