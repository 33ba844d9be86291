# Stage set-up

# Read both corners' Liberty and a stage database
proc load_stage {{with_sdc 0}} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(FLOW_INPUT)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {$with_sdc} {
        read_constraints $::env(SDC_FILE)
    }
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set misses [regexp -all -line {not found|matched nothing|no objects|STA-0[0-9]+} $text]
    if {$misses} {
        error "$sdc names $misses objects that do not exist"
    }
}

# Save the stage database
proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
    puts "flow: wrote $::env(FLOW_OUTPUT)"
}
