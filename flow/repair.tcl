# imd_engine timing repair at placement

source flow/load.tcl
source flow/checks.tcl
source flow/wire_rc.tcl
load_stage 1
scale_signal_wire_rc
estimate_parasitics -placement
report_stage place_before_repair

# Release the spare groups to legalization
# They stand fixed through global placement. Repair resizes a spare flop on a long scan hop in
# place, and the legalizer must then be free to move it, and a spare tie cell beside which it puts
# a new cell (run flow-40).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_flop_*" [$inst getName]] && [$inst isFixed]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "flow: $released spare cells released to legalization"

# Keep the rounding-constant and spare tie cells, and give every other tie output its own cell
# Synthesis leaves one tie cell for each constant of a unit. Kept from repair with the others,
# one of them drove 438 inputs across u_nbr with 2.4 pF and 4.7 ns of slew, and the sign-off of
# run flow-10 found up to 6.056 ns at those inputs (run flow-12).
set kept_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set keep [expr {[string match "*u_rounding_*" [$inst getName]] || [string match "spare_*" [$inst getName]]}]
    $inst setDoNotTouch $keep
    incr kept_ties $keep
}
puts "flow: $kept_ties rounding-constant and spare tie cells kept"
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# Legalize
# Repair drops buffers at SRAM pins, deep inside the rows cut around the macro, and the default
# search left one of them unplaced (DPL-0036), so the search may reach past the macro halo.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 600}

# Repair again what legalization moved
# Buffers dropped at SRAM pins are legalized up to hundreds of microns away. After the first pass
# 257 nets missed a capacitance limit, SRAM outputs with their 27.56 fF among them (run flow-12).
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
