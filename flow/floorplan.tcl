# imd_engine floorplan

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
set edge $::env(FLOOR_EDGE_CHANNEL)

# Sum the SRAM area
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr macro_count
    }
}
puts [format "flow: %d SRAMs, %.0f um2" $macro_count $macro_area]

# Size the die
# The core holds the cells and SRAMs at the target utilization, and the die adds
# the edge channel on every side at the outline's aspect ratio.
set aspect $::env(FLOOR_ASPECT)
set core_target [expr {($::env(FLOOR_CELL_AREA) + $macro_area) / $::env(FLOOR_UTILIZATION)}]
set b [expr {2.0 * $edge * ($aspect + 1.0)}]
set c [expr {4.0 * $edge * $edge - $core_target}]
set die_height [expr {ceil(100.0 * ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)) / 100.0}]
set die_width [expr {$aspect * $die_height}]

# Snap the core to the site grid
# The west core edge is the first site at or beyond the edge channel at which the source SRAMs,
# flush with it, end on a multiple of the 6.9 um global-routing cell: their port 1 address pins
# lie on that east edge, and with the edge 5.06 um inside a cell (core edge at 60.26 um), the
# cell that held the pins also held part of the macro, and global routing overflowed there on
# met1 and met3 (run flow-26). 6.9 um is 15 sites, so such a site exists within 15 of them.
set pitch $::env(FLOOR_MACRO_PITCH)
set source_width {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_src_even/*" [$inst getName]]} {
        set source_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
}
if {$source_width eq {}} {
    error "no SRAM under u_src_even"
}
set first_site [expr {int(ceil($edge / $site_width - 1e-9))}]
set core_left {}
for {set site $first_site} {$site < $first_site + 15} {incr site} {
    set east [expr {$site * $site_width + $source_width}]
    if {abs($east / $pitch - round($east / $pitch)) < 1e-6} {
        set core_left [expr {round($site * $site_width * 1000.0) / 1000.0}]
        break
    }
}
if {$core_left eq {}} {
    error "no site within 15 of the edge channel puts the source SRAMs' east edge on $pitch um"
}
set core_bottom [expr {ceil($edge / $row_height) * $row_height}]
set core_right [expr {floor(($die_width - $edge) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - $edge - $core_bottom) / $row_height) * $row_height}]
puts [format "flow: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" $die_width $die_height $core_left $core_bottom $core_right $core_top]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Report the planned utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "flow: core %.0f um2, planned utilization %.1f%%" $core_area [expr {100.0 * ($::env(FLOOR_CELL_AREA) + $macro_area) / $core_area}]]

save_stage
