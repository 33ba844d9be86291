# imd_engine: place the loads of each SRAM output beside its pin
#
# Sourced by the placement stage after global placement and before legalization. Each SRAM
# read-data pin drives its wrapper's capture register. The pin may drive 27.56 fF, so the
# register belongs against the macro edge where the pin is, outside the row cut. Detailed
# placement then legalizes the moved cells.

# Distance from the macro edge, in um: the row cut's halo (2 um across, 7 um above and below)
# and one more micron
set ::capture_clearance_x 3.0
set ::capture_clearance_y 8.0
# Nets with more loads than this are left where the placer put them
set ::capture_max_loads 2

proc place_sram_loads {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clear_x [expr {round($::capture_clearance_x * $dbu)}]
    set clear_y [expr {round($::capture_clearance_y * $dbu)}]
    set moved 0
    set farthest 0.0
    set skipped 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $macro} continue
                if {[[[$other getInst] getMaster] isBlock]} continue
                lappend loads [$other getInst]
            }
            if {[llength $loads] == 0} continue
            if {[llength $loads] > $::capture_max_loads} {
                incr skipped
                continue
            }
            set pin [$iterm getBBox]
            set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # the macro edge nearest the pin
            set edges [list \
                left [expr {$px - [$box xMin]}] right [expr {[$box xMax] - $px}] \
                bottom [expr {$py - [$box yMin]}] top [expr {[$box yMax] - $py}]]
            set side left
            set nearest [lindex $edges 1]
            foreach {name distance} $edges {
                if {$distance < $nearest} {
                    set side $name
                    set nearest $distance
                }
            }
            foreach load $loads {
                set master [$load getMaster]
                set width [$master getWidth]
                set height [$master getHeight]
                switch $side {
                    left   { set x [expr {[$box xMin] - $clear_x - $width}]; set y [expr {$py - $height / 2}] }
                    right  { set x [expr {[$box xMax] + $clear_x}]; set y [expr {$py - $height / 2}] }
                    bottom { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $clear_y - $height}] }
                    top    { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $clear_y}] }
                }
                lassign [$load getLocation] old_x old_y
                set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
                set farthest [expr {max($farthest, $distance)}]
                $load setLocation $x $y
                $load setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts [format "flow: %d loads of SRAM outputs moved beside their pins, the farthest by %.1f um; %d outputs with more than %d loads left" \
        $moved $farthest $skipped $::capture_max_loads]
}
