# ============================================================================
# grt_hop_receivers.tcl
# Experiment hook: larger buffers at the end of long single-load hops
# ============================================================================
#
# Given as PRE_GLOBAL_ROUTE_TCL on the flow's command line, with
# EXP_HOP_LENGTH in um and EXP_HOP_BUFFER a buffer master, on a copy of a
# clock tree database. It runs the project's own pre-route hook, then swaps
# each buf_1, buf_2 or buf_4 that is the only load of a net driven by a buf
# cell, with the net's pins spanning at least EXP_HOP_LENGTH, for
# EXP_HOP_BUFFER, whose input has more gate area for the same wire, and
# legalizes. It is not part of the flow.

foreach name {EXP_HOP_LENGTH EXP_HOP_BUFFER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "grt_hop_receivers: $name is not set"
    }
}
source [file join [file dirname [file normalize [info script]]] .. flow hooks grt_pre.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster $::env(EXP_HOP_BUFFER)]
if {$buffer eq "NULL"} {
    error "grt_hop_receivers: no master $::env(EXP_HOP_BUFFER)"
}
set limit [expr {$::env(EXP_HOP_LENGTH) * [$block getDbUnitsPerMicron]}]
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1} {
        continue
    }
    if {![string match "sky130_fd_sc_hd__buf_*" [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {^sky130_fd_sc_hd__buf_[124]$} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }
    lassign [$driver getAvgXY] ok1 x1 y1
    lassign [$load getAvgXY] ok2 x2 y2
    if {!$ok1 || !$ok2} {
        continue
    }
    if {abs($x1 - $x2) + abs($y1 - $y2) >= $limit} {
        $inst swapMaster $buffer
        incr swapped
    }
}
puts "grt_hop_receivers: $swapped hop receivers swapped for $::env(EXP_HOP_BUFFER) at $::env(EXP_HOP_LENGTH) um or more"
detailed_placement
check_placement -verbose
