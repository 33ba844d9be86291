// Kept constant
module imd_tie
  import imd_pkg::*;
#(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] constant_out
);

  logic [WIDTH-1:0] high_level;
  logic [WIDTH-1:0] low_level;

  // One tie cell per bit, so a metal change can move a bit between HI and LO
  sky130_fd_sc_hd__conb_1 u_cell [WIDTH-1:0] (
    .HI (high_level),
    .LO (low_level)
  );

  assign constant_out = (high_level & VALUE) | (low_level & ~VALUE);

endmodule
