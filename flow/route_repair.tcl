# imd_engine repair on the routed database

source flow/load.tcl
source flow/checks.tcl
load_stage 0
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Procedures of the repair rounds (extraction, rules, rounds, antenna rounds)
source flow/route_procs.tcl

extract_routed route
report_stage route_before_repair

# ROUTE_REPAIR=0 passes the routed database on unchanged, with the figures above
if {!$::env(ROUTE_REPAIR)} {
    puts "flow: repair on the routed database switched off (ROUTE_REPAIR=0)"
    check_supplies
    save_stage
    report_stage route_repair
    exit
}

# Repair slew, capacitance, setup and hold with the routed parasitics
note_layout
start_round
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 {*}$::env(ROUTE_SETUP_SKIP)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
finish_round $::env(FLOW_REPORTS)/route_repair_drc.rpt 1

# Keep the repaired routing, in case the antenna rounds are stopped
write_db [file rootname $::env(FLOW_OUTPUT)]_routed.odb
antenna_rounds route_repair 0 $::env(ROUTE_REPAIR_ANTENNA_ROUNDS)
global_connect

# The repair after the antenna rounds is a stage of its own (flow/route_eco.tcl)

# Check the result
finish_stage route_repair
