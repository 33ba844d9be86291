# Design load for the timing and power checks

foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MEASURE_SDC)

# Propagate the clocks first
# estimate_parasitics gives no wire to a net driven by an ideal clock. A tree propagated after it
# is timed on its pin loads alone, which put the built clk tree about 3 ns early.
if {$::env(MEASURE_PROPAGATED_CLOCKS)} {
    set_propagated_clock [all_clocks]
}

if {$::env(MEASURE_SPEF) ne ""} {
    read_spef $::env(MEASURE_SPEF)
} else {
    estimate_parasitics -placement
}
