# ============================================================================
# wire_split.tcl
# Long nets over their slew or capacitance limit split by a buffer
# ============================================================================

# Some slew and capacitance misses are set by the wire, not by the driver:
# in run route3 a buf_16 long-wire buffer drove the address pin
# u_shape_table/u_macro/addr0[4] over 798 um, 511 um of it on met1, and 22
# antenna diodes beside the pin, to 0.52 ns at ss; an SRAM data output drove
# 24 fF of wire to a nand2 80 um away, over the SRAM's 27.56 fF limit.
# Neither driver can be sized, and repair_design, which buffers by its own
# estimate of the wire, left both. Such a net gets one buffer that takes every
# load, diodes included: halfway between the driver and the loads where the
# slew is missed, and a fifth of the way where the driver's capacitance is.
# The new cell is legalized and both nets are routed again with the other
# changed nets.

# Nets with a pin over its slew or capacitance limit, less margin percent of
# the limit, at any loaded corner: a dict of net name and check. The report is
# read in full and not only its violators, since a macro output over its
# capacitance limit on one edge is listed with a negative slack there but not
# counted among the violators.
proc wire_split_candidates {margin} {
    set nets [dict create]
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -max_count 1000000 -digits 5 -no_line_splits
        set text [sta::redirect_string_end]
        set lines 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> name limit value slack]} {
                continue
            }
            incr lines
            if {$value <= $limit * (1.0 - $margin / 100.0)} {
                continue
            }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "ECO: $check report names $name, which is no pin"
            }
            set net [$pin net]
            if {$net eq "NULL"} {
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {![dict exists $nets [$db_net getName]]} {
                dict set nets [$db_net getName] $check
            }
        }
        if {$lines == 0} {
            error "ECO: the $check report lists no pin"
        }
    }
    return $nets
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# buffer is the master of the new cells, margin the share of each limit, in
# percent, that a pin must stay under. Returns the number of nets split.
proc split_long_wires {buffer margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {name check} [wire_split_candidates $margin] {
        set net [$block findNet $name]
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            puts "ECO: $check on $name left to repair: a clock, dont_touch or port net"
            continue
        }
        set driver ""
        set loads {}
        set sinks {}
        set held 0
        foreach iterm [$net getITerms] {
            set held [expr {$held || [[$iterm getInst] isDoNotTouch]}]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    lappend sinks $iterm
                }
            }
        }
        if {$held || $driver eq "" || [llength $sinks] == 0} {
            puts "ECO: $check on $name left: no driver, no load or a dont_touch cell"
            continue
        }

        # Only a driver that sizing cannot mend: a macro, or a cell at its
        # family's largest drive.
        set driver_master [[$driver getInst] getMaster]
        if {![$driver_master isBlock] && [stronger_master [$driver_master getName]] ne ""} {
            continue
        }

        lassign [iterm_xy $driver] driver_x driver_y
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [iterm_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set sink_x [expr {$sum_x / [llength $sinks]}]
        set sink_y [expr {$sum_y / [llength $sinks]}]
        set share [expr {$check eq "max_slew" ? 0.5 : 0.2}]
        set x [expr {($driver_x + $share * ($sink_x - $driver_x)) / double($dbu)}]
        set y [expr {($driver_y + $share * ($sink_y - $driver_y)) / double($dbu)}]

        set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
            -location [list $x $y] -buffer_name eco_wire_buffer -net_name eco_wire_net
        puts "ECO: $check on $name, [llength $sinks] loads and [expr {[llength $loads] - [llength $sinks]}]\
              diodes moved to a $buffer at ([format %.1f $x], [format %.1f $y])"
        incr split
    }
    utl::info FLW 621 "wire split: $split nets split by a buffer"
    return $split
}
