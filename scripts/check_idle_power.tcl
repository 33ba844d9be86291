# Idle and full-load power

source [file join [file dirname [info script]] load_design.tcl]

# Count the registers and ports that a dump annotated
proc count_annotated {objects} {
    set annotated 0
    foreach object $objects {
        if {[lindex [get_property $object activity] 2] eq "vcd"} {
            incr annotated
        }
    }
    return $annotated
}

set register_outputs {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[string match "sky130_sram_*" [get_property $cell ref_name]]} {
        continue
    }
    set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
    if {$output ne ""} {
        lappend register_outputs $output
    }
}
set ports [concat [all_inputs] [all_outputs]]
puts "MEASURE registers [llength $register_outputs] ports [llength $ports]"

# Report each window
foreach window {load idle} {
    read_vcd -scope imd_engine $::env(MEASURE_DIR)/${window}_pins.vcd
    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24} {
        error "design_power gave [llength $power] figures, not 24"
    }
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set missing {}
    foreach port $ports {
        if {[lindex [get_property $port activity] 2] ne "vcd"} {
            lappend missing "[get_full_name $port]:[lindex [get_property $port activity] 2]"
        }
    }
    puts "MEASURE window $window ports_missing [lrange $missing 0 9]"
    puts [format "MEASURE window %s registers_annotated %d ports_annotated %d total_w %.6e macro_w %.6e pad_w %.6e" \
        $window [count_annotated $register_outputs] [count_annotated $ports] $total $macro $pad]
    report_power > $::env(MEASURE_DIR)/power_${window}.rpt
}
