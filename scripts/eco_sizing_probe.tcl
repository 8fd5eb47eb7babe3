# ============================================================================
# eco_sizing_probe.tcl
# Setup sizing of the new cells alone on a routed ECO database
# ============================================================================

# Run through the flow, so that load.tcl reads the corners' Liberty:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs FLOW_VARIANT=settle_min \
#     run RUN_SCRIPT=$PWD/scripts/eco_sizing_probe.tcl PROBE_DB=... PROBE_SPEF=...
# PROBE_DB is a database in the flow variant's results folder (a copy of
# objects/5_4_eco_routed.odb), PROBE_SPEF the stem of the extraction of that
# database (results/5_4_eco_round2), read for each corner. Every start cell,
# that is every cell whose name has none of the ECO's prefixes, is held
# dont_touch, and setup is sized in func mode with buffering, cloning and pin
# swaps off, as the ECO's repair does after its first route. Nothing is
# written back: the figures are on the wires as routed before the sizing.

foreach name {PROBE_DB PROBE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_sizing_probe: $name is not set"
    }
}
foreach corner $::env(CORNERS) {
    if {![file isfile $::env(PROBE_SPEF)_$corner.spef]} {
        error "eco_sizing_probe: no extraction $::env(PROBE_SPEF)_$corner.spef"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) 5_4_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PROBE_SPEF)_$corner.spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco_sizing_probe: before, [sta::format_time [sta::worst_slack_cmd max] 3] ns"

set held 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_|u_csr/u_settle_gate|u_floor_reset|u_csr/settle_min)} $name]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "eco_sizing_probe: $held start cells held dont_touch"
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap -verbose
puts "eco_sizing_probe: after, [sta::format_time [sta::worst_slack_cmd max] 3] ns"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
