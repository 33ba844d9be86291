# Stage checks

# Stop on an SRAM that is unplaced, off grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "$name is off the manufacturing grid"
        }
        foreach other $srams {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
        lappend srams $inst
    }
    puts "flow: [llength $srams] SRAMs legal"
}

# Stop on any supply pin that is not on VDD or VSS
# Rails are checked against cells only once they are legal, since a cell off its row touches no rail.
proc check_supplies {{cells_legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {$cells_legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "flow: every supply pin connected"
}

# Stop on unconstrained endpoints and other holes in the constraints
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        error "check_setup is not clean"
    }
    puts "flow: check_setup clean"
}

# Report slack at both corners into a file and the log
proc report_stage {name} {
    set path "$::env(FLOW_REPORTS)/$name.rpt"
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    set channel [open $path w]
    puts $channel [format "setup_wns_slow_ns %.3f" [sta::time_sta_ui $setup]]
    puts $channel [format "setup_tns_slow_ns %.3f" [sta::time_sta_ui $tns]]
    puts $channel [format "hold_wns_fast_ns %.3f" [sta::time_sta_ui $hold]]
    puts $channel [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    puts $channel [format "design_area_um2 %.0f" [design_area]]
    close $channel
    puts "flow: [string map {\n {, }} [string trim [read_file $path]]]"
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLOW_REPORTS)/${name}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::env(FLOW_REPORTS)/${name}_hold.rpt
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc design_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}
