# imd_engine SRAM placement

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(FLOOR_CHANNEL)
set pitch $::env(FLOOR_MACRO_PITCH)
set top_offset $::env(FLOOR_MACRO_TOP_OFFSET)
set edge_gap $::env(FLOOR_SRAM_EDGE_GAP)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find each SRAM by its wrapper instance
proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Move an SRAM by less than one pitch so that its top edge lies 0.8 um above a multiple of 6.9 um
# The halo of the row cut covers the gap left to the core edge, where a short row would get no tap.
proc lift_to_pitch {bottom height pitch offset} {
    set top [expr {$bottom + $height}]
    set lifted [expr {ceil(($top - $offset) / $pitch - 1e-9) * $pitch + $offset}]
    return [expr {round(($lifted - $height) * 200.0) / 200.0}]
}

proc lower_to_pitch {top height pitch offset} {
    set lowered [expr {floor(($top - $offset) / $pitch + 1e-9) * $pitch + $offset}]
    return [expr {round(($lowered - $height) * 200.0) / 200.0}]
}

proc place_sram {wrapper x y orient} {
    set inst [find_sram $wrapper]
    set odb_orient [dict get {N R0 FS MX} $orient]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $odb_orient -exact
    lassign [size_of $inst] width height
    puts [format "flow: %-12s %-5s at %9.3f %9.3f, top %9.3f" $wrapper $orient $x $y [expr {$y + $height}]]
}

# Lay out the rows west to east
# Ports 1 of the source and above-row SRAMs and ports 0 of the reconstruction
# SRAMs carry most data, so each faces the spine between the rows. Port 0 is on
# the bottom edge in N orientation. The other port faces rows of its own, the edge
# gap between the SRAM and the core edge: flush with the edge, its outputs and
# clock pin reached logic only around the macro (run flow-12).
set site_width 0.46
# The first channel is a multiple of the 6.9 um global-routing cell, so that the next column's
# west edge stays on a cell edge, as the source SRAMs' east edge is (see the floorplan stage);
# the second keeps the third column where it stood against the cells in run flow-26.
set row_channels [list [expr {ceil($channel / $pitch - 1e-9) * $pitch}] [expr {ceil(2 * $channel / $site_width) * $site_width}] 0]
set north {u_src_even FS u_above_0 FS u_rec_frame N}
set south {u_src_odd N u_above_1 N u_rec_field FS}
set x $core_left
set index 0
foreach {north_name north_orient} $north {south_name south_orient} $south {
    lassign [size_of [find_sram $north_name]] width north_height
    lassign [size_of [find_sram $south_name]] width south_height
    place_sram $north_name $x [lower_to_pitch [expr {$core_top - $edge_gap}] $north_height $pitch $top_offset] $north_orient
    place_sram $south_name $x [lift_to_pitch [expr {$core_bottom + $edge_gap}] $south_height $pitch $top_offset] $south_orient
    set x [expr {$x + $width + [lindex $row_channels $index]}]
    incr index
}

# Stack the levels SRAMs at the east edge, south to north
# Their write ports face the gaps between them, on the spine side of the column.
lassign [size_of [find_sram u_lvl_0]] width height
set column_x [expr {$core_right - $width}]
set middle [expr {($core_bottom + $core_top - $height) / 2.0}]
place_sram u_lvl_0 $column_x [lift_to_pitch [expr {$core_bottom + $edge_gap}] $height $pitch $top_offset] FS
place_sram u_lvl_1 $column_x [lift_to_pitch $middle $height $pitch $top_offset] N
place_sram u_lvl_2 $column_x [lower_to_pitch [expr {$core_top - $edge_gap}] $height $pitch $top_offset] N

# Check the channels between SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach first $srams {
    foreach second $srams {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
        if {max($gap_x, $gap_y) < $channel} {
            error [format "%s and %s leave %.2f um, less than %s" [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}] $channel]
        }
    }
}

# Block the channels between neighbouring SRAMs softly
# The placer otherwise fills them with logic and global routing overflows at their mouths.
foreach first $srams {
    foreach second $srams {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
        set y_low [expr {max([$a yMin], [$b yMin])}]
        set y_high [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap <= 3 * $channel && $y_high > $y_low} {
            set blockage [odb::dbBlockage_create $block [$a xMax] $y_low [$b xMin] $y_high]
            $blockage setSoft
            puts [format "flow: soft blockage between %s and %s, %.1f um wide" [$first getName] [$second getName] $gap]
        }
    }
}

# Block the edge gaps softly
# The rows between an SRAM and the core edge are for the cells of the port that faces the
# edge: its capture registers and buffers, which the placement stage puts there. Without the
# blockage the placer filled them with other logic, and global routing overflowed in them.
if {$edge_gap > 0} {
    foreach inst $srams {
        set box [$inst getBBox]
        foreach {low high} [list [$box yMax] [$core yMax] [$core yMin] [$box yMin]] {
            set depth [expr {($high - $low) / double($dbu)}]
            if {$depth > 0 && $depth <= 2 * $edge_gap} {
                set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
                $blockage setSoft
                puts [format "flow: soft blockage between %s and the core edge, %.1f um deep" [$inst getName] $depth]
            }
        }
    }
}

# Block the rows along each SRAM's pin edge that faces the core softly
# The pins leave the SRAM upward on met4 and turn onto met3 and met2 in the first two rows
# of global routing cells beyond the keep-out ring. Where the neighbour manager's logic filled
# those rows, global routing took 17 of the read-data nets of u_above_1 round detours of 1.2 to
# 2.9 mm (run flow-23: up to 558.6 fF on a pin of a 27.56 fF limit). The band leaves the rows to
# the capture registers, which the placement stage puts there after global placement.
set band [expr {round($::env(FLOOR_SRAM_PIN_BAND) * $dbu)}]
if {$band > 0} {
    foreach inst $srams {
        set box [$inst getBBox]
        set top 0
        set bottom 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {[$box yMax] - [$pin yMax] < $dbu} {incr top}
            if {[$pin yMin] - [$box yMin] < $dbu} {incr bottom}
        }
        foreach {count low high} [list $top [$box yMax] [expr {[$box yMax] + $band}] $bottom [expr {[$box yMin] - $band}] [$box yMin]] {
            # A side with no pins, or one that faces the core edge (blocked above), gets no band
            if {$count == 0 || $low < [$core yMin] || $high > [$core yMax]} continue
            if {[$core yMax] - [$box yMax] <= 2 * $edge_gap * $dbu && $low == [$box yMax]} continue
            if {[$box yMin] - [$core yMin] <= 2 * $edge_gap * $dbu && $high == [$box yMin]} continue
            set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
            $blockage setSoft
            puts [format "flow: soft blockage of %.1f um along the %d pins of %s at y %.1f" \
                $::env(FLOOR_SRAM_PIN_BAND) $count [$inst getName] [expr {double($low) / $dbu}]]
        }
    }
}

# Keep met1 and met2 routing off the SRAM edges
# Routed wires crossed into the SRAMs' met1 at their edges (run flow-12). A 3 um ring on met1
# and met2 keeps the router off. The SRAM pins are on met3 and met4, which stay open.
set keepout [expr {round(3.0 * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach name {met1 met2} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 [$box yMin]
        odb::dbObstruction_create $block $layer $x0 [$box yMax] $x1 $y1
        odb::dbObstruction_create $block $layer $x0 [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] $x1 [$box yMax]
    }
}
puts "flow: met1 and met2 keep-out of 3 um around [llength $srams] SRAMs"

# Cut rows around the SRAMs and insert taps
# The rows stop 4 um beside an SRAM and 7 um above and below it, so that no cell or cell pin
# lies in the keep-out ring.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 4 -halo_width_y 7

save_stage
