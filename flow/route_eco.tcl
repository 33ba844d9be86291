# imd_engine last repair round on the routed database, in a session of its own
# The repair stage's antenna rounds add diodes and route nets again, which moves loads and clock
# arrivals after its repair. This stage reads the database that they leave, extracts it again,
# repairs slew and capacitance (ROUTE_ECO_DESIGN), gives the far loads of the nets still over
# the slew limit a repeater (flow/split_far_loads.tcl), repairs setup and hold with the repair
# stage's margins, routes the changed nets and gives their antennas rounds of diodes. In the
# repair stage's own session the same round stopped with RSZ-0074 (run flow-27), on a net
# buffered earlier in that session. The repairs see the routed nets through the extraction; a
# net that they make has no parasitics until it is routed (EST-0027), so the moves that make
# nets are judged as if the net were free (ROUTE_ECO_SETUP_SKIP).

source flow/load.tcl
source flow/checks.tcl
load_stage 0
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/route_procs.tcl
source flow/split_far_loads.tcl

# ROUTE_ECO=0 passes the repair stage's database on unchanged
if {!$::env(ROUTE_ECO)} {
    puts "flow: last repair round switched off (ROUTE_ECO=0)"
    save_stage
    exit
}

extract_routed route_eco_before
report_stage route_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/route_eco_before_electrical.rpt

note_layout
start_round
if {$::env(ROUTE_ECO_DESIGN)} {
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
}
if {$::env(ROUTE_ECO_SPLIT_BUFFER) ne ""} {
    split_far_loads $::env(ROUTE_ECO_SPLIT_BUFFER)
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 {*}$::env(ROUTE_ECO_SETUP_SKIP)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
finish_round $::env(FLOW_REPORTS)/route_eco_drc.rpt 0
antenna_rounds route_eco 0 $::env(ROUTE_ECO_ANTENNA_ROUNDS)
global_connect

# Check the result
finish_stage route_eco
