# imd_engine fill and final views

source flow/load.tcl
source flow/checks.tcl
load_stage 0

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# Write the database, DEF and netlist
save_stage
set base [file rootname $::env(FLOW_OUTPUT)]
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v
