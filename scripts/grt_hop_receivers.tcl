# ============================================================================
# grt_hop_receivers.tcl
# Experiment hook: larger buffers at the end of long single-load hops
# ============================================================================
#
# Given as PRE_GLOBAL_ROUTE_TCL on the flow's command line, with
# EXP_HOP_LENGTH in um and EXP_HOP_BUFFER a buffer master, on a copy of a
# clock tree database (runs grt4e and grt4e-full). It runs the project's own
# pre-route hook, then the swap that the flow's global route stage now makes
# itself (flow/hooks/grt_hop_receivers.tcl), with the experiment's length and
# buffer in place of GRT_HOP_LENGTH and GRT_HOP_BUFFER.

foreach name {EXP_HOP_LENGTH EXP_HOP_BUFFER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "grt_hop_receivers: $name is not set"
    }
}
set ::env(GRT_HOP_LENGTH) $::env(EXP_HOP_LENGTH)
set ::env(GRT_HOP_BUFFER) $::env(EXP_HOP_BUFFER)
set hooks [file join [file dirname [file normalize [info script]]] .. flow hooks]
source [file join $hooks grt_pre.tcl]
source [file join $hooks grt_hop_receivers.tcl]
