# imd_engine functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 12.345 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

source constraints/imd_engine_common.tcl

# Hold the test inputs low at sign-off
# The flow reads this file with SIGNOFF_MODE unset and leaves scan_en and scan_mode free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in use
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Give the free test inputs two core cycles in the flow
    # Both are static in every sign-off mode, where case analysis removes these paths. With one cycle
    # the scan enable tree from the west edge set the placed worst slack.
    set_multicycle_path 2 -setup -from [get_ports {scan_en scan_mode}]
    # Keep their hold check on the launch edge
    set_multicycle_path 1 -hold -from [get_ports {scan_en scan_mode}]
}

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Source stream
set source_inputs [get_ports {src_data[*] src_first src_valid}]
set_input_delay {*}$core_clock -max 5.6 $source_inputs
set_input_delay {*}$core_clock -min 0.0 $source_inputs
set_output_delay {*}$core_clock -max 5.6 [get_ports src_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports src_ready]

# Levels and reconstruction streams
set stream_outputs [get_ports {lvl_data[*] lvl_valid lvl_first lvl_last rec_data[*] rec_valid rec_first rec_last}]
set_output_delay {*}$core_clock -max 4.9 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_input_delay {*}$core_clock -max 4.9 [get_ports {lvl_ready rec_ready}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {lvl_ready rec_ready}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Test ports
# Chains 0 to 7 are clocked by clk and chain 8 by pclk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.6 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.9 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 5.6 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 4.9 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Both are asynchronous inputs with no port budget, bounded in the crossings file alone. An
# input delay from the mean clock arrival added the tree's 5.7 ns to the bound, which the
# scan-mode reset bypass then missed by 4 ns once the tree was built.

source constraints/imd_engine_bounds.tcl
