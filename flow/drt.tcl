# imd_engine detailed routing

source flow/load.tcl
source flow/checks.tcl
source flow/route_procs.tcl
load_stage 0
# Check that the database carries the global router's guides
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
if {$guided == 0} {
    error "the database has no global routes"
}
puts "flow: $guided nets with route guides"

# Clear the congestion flags that jumper insertion leaves on the guides it reroutes
# The detailed router refuses any flagged guide (DRT-0352).
set rewritten 0
foreach net [[ord::get_db_block] getNets] {
    set congested 0
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            set congested 1
            break
        }
    }
    if {!$congested} continue
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach entry $kept {
        lassign $entry layer via_layer box jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
    incr rewritten
}
puts "flow: congestion flags cleared on the guides of $rewritten nets"

# Route
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -verbose 1]
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt {*}$route_args

# Keep the first routing, in case the antenna round is stopped
write_db [file rootname $::env(FLOW_OUTPUT)]_first.odb

# Repair antennas that the routed wires break, and route again
set violations [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_route_0.rpt]
puts "flow: $violations antenna violations after routing"
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS) && $violations > 0} {incr round} {
    # Take the spacing rules off while the diodes go in, as in the repair stages' rounds: with the
    # spare groups of the 50 um lattice laid after placement, global routing inside the diode
    # insertion stopped with GRT-0183 (heap underflow) once it had taken the rule off a trunk net
    # (run flow-41).
    set ruled [rules_off]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    rules_on $ruled
    detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc_$round.rpt {*}$route_args
    set violations [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_route_$round.rpt]
    puts "flow: $violations antenna violations after antenna round $round"
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
global_connect
save_stage
