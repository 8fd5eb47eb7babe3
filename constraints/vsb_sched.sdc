# ============================================================================
# vsb_sched.sdc
# Flow constraints, functional clocks with test controls free
# ============================================================================

# The flow reads a copy of this file from its results folder, so the shared
# files are found beside the original that SDC_FILE names.
set sdc_folder [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_folder common.sdc]] && [info exists ::env(SDC_FILE)]} {
    set sdc_folder [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $sdc_folder clocks_func.sdc]

# scan_en and test_mode have no case analysis here, so the flow times shift
# paths as well and repairs their hold. Sign-off fixes them in each mode.

source [file join $sdc_folder common.sdc]

# ----------------------------------------------------------------------------
# Test controls into the clk_reg chain
# ----------------------------------------------------------------------------

# scan_en and test_mode also reach chain 7 and the register port's resets.
# Those paths are timed against clk_reg, the chain's clock, and not as
# crossings from clk_core, whose bound would otherwise take them.
set_input_delay  {*}$reg_clock -max [expr {0.40 * $reg_period}] -add_delay $test_inputs
set_input_delay  {*}$reg_clock -min 0.0 -add_delay $test_inputs
set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg]  -through $test_inputs -to [get_clocks clk_core]
