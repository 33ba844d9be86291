# imd_engine global routing

source flow/load.tcl
source flow/checks.tcl
source flow/route_procs.tcl
load_stage 0
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Give the SRAM inputs a gate area
# Their LEFs state none, so the antenna checker would pass any wire into them. The run-time
# LEF copies carry the same value.
set tech_layer [[ord::get_db_tech] findLayer met1]
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set master [[ord::get_db] findMaster $name]
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
        }
        [$mterm getDefaultAntennaModel] addGateAreaEntry $::env(SRAM_GATE_AREA)
        incr count
    }
    puts "flow: $count inputs of $name given a gate area of $::env(SRAM_GATE_AREA) um2"
}

# Take the clock trunk's spacing rule off for global routing
# With any overflow left, the router drops the rule of one net at a time and runs all its
# iterations again, about 1.5 minutes a net for the 214 trunk nets (run flow-19). The detailed
# router gets the rule back below.
set ruled_nets [rules_off]
puts "flow: [llength $ruled_nets] nets routed globally without their spacing rule"

# Route on met1 to met4
# Lower capacity on the lower layers leaves the detailed router room at the pins. The SRAMs'
# met1 and met2 keep-out rings stand in for a macro extension, which blocked every layer at the
# SRAM pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $::env(GRT_MACRO_EXTENSION)
set route_args [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend route_args -allow_congestion
}
global_route {*}$route_args

# Repair antennas
estimate_parasitics -global_routing
report_stage grt_before_antennas
# With GRT_ANTENNA_DIODES at 0 only layer jumpers go in here, and the routing stage's antenna
# round puts the diodes in.
if {$::env(GRT_ANTENNA_DIODES)} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
} else {
    # Later rounds found no more jumpers, at four minutes each.
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -jumper_only
}
check_placement -verbose
global_connect

# Give the trunk its spacing rule back for the detailed router
rules_on $ruled_nets

# Check the result
save_stage
# After jumper insertion the router holds no routes in memory, though the database keeps every guide.
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    puts "flow: the report below uses placement parasitics"
    estimate_parasitics -placement
}
check_supplies
report_stage grt
