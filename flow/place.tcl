# imd_engine global placement

source flow/load.tcl
source flow/checks.tcl
load_stage 1

check_macros
check_supplies 0
check_constraints

# Buffer the ports and the high-fanout nets
# Done before placement, because repair_design after placement spent over ten minutes
# re-estimating a reset net of 1,800 loads while it buffered it. It leaves nets that a port
# drives alone, so the ports get their buffers first (scan_en has 27,000 loads).
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# Lay the spare groups at a 50 um pitch
# Fixed before placement, a flop stays on its lattice point, where legalization moved one up to
# about 7 um (run flow-34), so the pitch is 50 um and not 45 um.
source flow/stitch.tcl
source flow/spares.tcl
lay_spares 50.0
global_connect

# Place the cells
# With timing weights, they are taken once at 30% overflow from a virtual repair. A kept
# repair at 63% overflow took ten minutes on nets that the placer had not yet shortened.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set placer_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placer_args -timing_driven -timing_driven_net_reweight_overflow {30} -keep_resize_below_overflow 0
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placer_args -routability_driven
}
global_placement {*}$placer_args

# Put each SRAM output's loads beside the output pin
# An SRAM output may drive 27.56 fF. The capture registers of the ports that face the core
# edge were placed around the macro, up to 440 um of wire away (run flow-12).
source flow/capture.tcl
place_sram_loads

# Give the spare flops their clocks and stitch the scan chains by location
join_spares $::env(FLOW_REPORTS)/scan_chains.json
global_connect
keep_spares

# Legalize
# Flops crowd the mouths of the SRAM channels, and the default search left one of them
# unplaced there (DPL-0036), so the search may reach past the macro halo.
detailed_placement -max_displacement {600 600}
check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Check the result
# The database is written first, so that a failed check can be looked at.
save_stage
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
check_macros
check_supplies
check_constraints
estimate_parasitics -placement
report_stage place
