# imd_engine pins

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sram_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}/*" [$inst getName]]} {
            set box [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    error "no SRAM under $wrapper"
}

proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc present {names} {
    return [lmap name $names {expr {[[ord::get_db_block] findBTerm $name] ne "NULL" ? $name : [continue]}}]
}

# Find the free stretches of each edge
# West and east pins sit between the SRAM rows, so that no signal has to pass a macro.
lassign [sram_box u_src_odd] - - - west_low
lassign [sram_box u_src_even] - west_high - -
lassign [sram_box u_lvl_0] - - - lower_gap_low
lassign [sram_box u_lvl_1] - lower_gap_high - upper_gap_low
lassign [sram_box u_lvl_2] - upper_gap_high - -
lassign [sram_box u_above_0] - - clock_low -
lassign [sram_box u_rec_frame] clock_high - - -
set margin 20
proc span {edge low high margin} {
    return [format "%s:%.2f-%.2f" $edge [expr {$low + $margin}] [expr {$high - $margin}]]
}

# Source stream and APB, west
set source_pins [concat src_first src_valid src_ready [bus src_data]]
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr] [bus apb_pwdata] [bus apb_prdata]]
set test_pins [concat scan_en scan_mode [bus scan_in]]
set west [span left $west_low $west_high $margin]
set_io_pin_constraint -region $west -pin_names [concat $source_pins $apb_pins $test_pins]
set_io_pin_constraint -group -order -pin_names $source_pins
set_io_pin_constraint -group -order -pin_names $apb_pins
set_io_pin_constraint -group -order -pin_names $test_pins

# Output streams, east
set rec_pins [concat rec_valid [present rec_first] rec_last rec_ready [bus rec_data]]
set lvl_pins [concat lvl_valid [present lvl_first] lvl_last lvl_ready [bus lvl_data]]
set scan_out_pins [bus scan_out]
set_io_pin_constraint -region [span right $lower_gap_low $lower_gap_high $margin] -pin_names [concat $rec_pins $scan_out_pins]
set_io_pin_constraint -region [span right $upper_gap_low $upper_gap_high $margin] -pin_names $lvl_pins
set_io_pin_constraint -group -order -pin_names $rec_pins
set_io_pin_constraint -group -order -pin_names $lvl_pins
set_io_pin_constraint -group -order -pin_names $scan_out_pins

# Core clock and reset, north
# The clock enters through the channel between u_above_0 and u_rec_frame.
set_io_pin_constraint -region [span top $clock_low $clock_high $margin] -pin_names {clk rst_n}
set_io_pin_constraint -group -order -pin_names {rst_n clk}

# Check that every port has a side
set placed [concat $source_pins $apb_pins $test_pins $rec_pins $lvl_pins $scan_out_pins clk rst_n]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4 -corner_avoidance 20
save_stage
