# ============================================================================
# grt_hop_receivers.tcl
# Larger receivers at the end of long single-load hops, before global route
# ============================================================================

# Repair's long-wire chains end each hop of 200 to 600 um on a buf_1, buf_2 or
# buf_4, whose small input gate area is what the hop's antenna ratio is
# counted against. Those receivers took most of the block's diodes (runs
# grt4a to grt4e). Each one that is the only load of a net driven by a buf
# cell, with the net's driver and load pins at least GRT_HOP_LENGTH um apart,
# becomes a GRT_HOP_BUFFER, and the cells are legalized. Fixed cells, nets on
# ports and nets with more than one load are left as they are.

proc swap_hop_receivers {length master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "grt_hop_receivers: no master $master_name"
    }
    set limit [expr {$length * [$block getDbUnitsPerMicron]}]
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
        set receiver [[lindex $loads 0] getInst]
        if {![regexp {^sky130_fd_sc_hd__buf_[124]$} [[$receiver getMaster] getName]] || [$receiver isFixed]} {
            continue
        }
        lassign [$driver getAvgXY] driver_ok x1 y1
        lassign [[lindex $loads 0] getAvgXY] load_ok x2 y2
        if {!$driver_ok || !$load_ok} {
            error "grt_hop_receivers: no pin location on net [$net getName]"
        }
        if {abs($x1 - $x2) + abs($y1 - $y2) >= $limit} {
            $receiver swapMaster $master
            incr swapped
        }
    }
    utl::info FLW 631 "hop receivers: $swapped swapped for $master_name at $length um or more"
    return $swapped
}

if {[swap_hop_receivers $::env(GRT_HOP_LENGTH) $::env(GRT_HOP_BUFFER)] > 0} {
    detailed_placement
    check_placement -verbose
}
