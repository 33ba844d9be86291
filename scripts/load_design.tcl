# Design load for the timing and power checks

foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MEASURE_SDC)
if {$::env(MEASURE_SPEF) ne ""} {
    read_spef $::env(MEASURE_SPEF)
} else {
    estimate_parasitics -placement
}
