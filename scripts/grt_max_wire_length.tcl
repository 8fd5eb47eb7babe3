# ============================================================================
# grt_max_wire_length.tcl
# Experiment hook: repair with a maximum wire length before global routing
# ============================================================================
#
# Given as PRE_GLOBAL_ROUTE_TCL on the flow's command line, with
# EXP_MAX_WIRE_LENGTH in um, on a copy of a clock tree database. It runs the
# project's own pre-route hook, then repair_design with that bound and the
# flow's margins, and legalizes. It is not part of the flow.

if {![info exists ::env(EXP_MAX_WIRE_LENGTH)] || ![string is double -strict $::env(EXP_MAX_WIRE_LENGTH)]} {
    error "grt_max_wire_length: EXP_MAX_WIRE_LENGTH is not set to a length in um"
}
source [file join [file dirname [file normalize [info script]]] .. flow hooks grt_pre.tcl]

# The flow sets the don't-use list only after global routing, so it is set
# here, or repair picks probe cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set before [llength [get_cells *]]
repair_design -max_wire_length $::env(EXP_MAX_WIRE_LENGTH) \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
puts "grt_max_wire_length: $::env(EXP_MAX_WIRE_LENGTH) um, [expr {[llength [get_cells *]] - $before}] instances added"
detailed_placement
check_placement -verbose
