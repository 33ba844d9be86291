# imd_engine timing repair at placement

source flow/load.tcl
source flow/checks.tcl
load_stage 1
estimate_parasitics -placement
report_stage place_before_repair

# Keep the tie cells
set_dont_touch [get_cells -hier -filter "ref_name == sky130_fd_sc_hd__conb_1"]

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# Legalize
# Repair drops buffers at SRAM pins, deep inside the rows cut around the macro, and the default
# search left one of them unplaced (DPL-0036), so the search may reach past the macro halo.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 600}
check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Check the result
# The database is written first, so that a failed check can be looked at.
save_stage
estimate_parasitics -placement
check_macros
check_supplies
check_constraints
report_stage repair
