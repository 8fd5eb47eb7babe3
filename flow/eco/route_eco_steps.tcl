# ============================================================================
# route_eco_steps.tcl
# Procedures of the route ECO
# ============================================================================

set ::eco_folder [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The design as it stands is written out and extracted in a session of its
# own (route_eco_extract.tcl). The nets that repair changes later fall back
# to the placement estimate.
proc extract_corners {stem} {
    set database $::env(OBJECTS_DIR)/$stem.odb
    write_db $database
    set ::env(ECO_EXTRACT_DB) $database
    set ::env(ECO_EXTRACT_STEM) $stem
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::eco_folder route_eco_extract.tcl] >& $::env(LOG_DIR)/$stem.log
    file delete $database

    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Pins over a limit at one corner
proc violator_count {corner check} {
    sta::redirect_string_begin
    report_check_types -$check -scenes $corner -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}

# Each line reads "ECO result stage=... corner=... mode=..." followed by
# key=value pairs, times in ns. Mode flow is the flow's SDC, with scan_en and
# test_mode free. Mode func holds both at 0, as sign-off's functional mode
# does.
proc report_figures {stage} {
    set test_ports [get_ports {scan_en test_mode}]
    foreach mode {flow func} {
        if {$mode eq "func"} {
            set_case_analysis 0 $test_ports
        }
        foreach corner $::env(CORNERS) {
            set scene [sta::find_scene $corner]
            set values [list \
                setup_wns   [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]] \
                setup_tns   [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]] \
                hold_wns    [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]] \
                slew        [violator_count $corner max_slew] \
                capacitance [violator_count $corner max_capacitance] \
                fanout      [violator_count $corner max_fanout]]
            puts "ECO result stage=$stage corner=$corner mode=$mode [join [lmap {key value} $values {string cat $key = $value}]]"
        }
        if {$mode eq "func"} {
            unset_case_analysis $test_ports
        }
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# One entry a violating gate pin: net, pin, master and the worst factor by
# which a ratio exceeds its limit
proc antenna_violations {report} {
    return [read_antenna_report $report [check_antennas -report_file $report]]
}

# The report must name exactly the number of nets that check_antennas counted.
proc read_antenna_report {report nets} {
    set worst [dict create]
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            continue
        }
        if {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
            continue
        }
        if {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
            set factor [expr {$ratio / max($limit, 1e-6)}]
            if {![dict exists $worst $pin] || [lindex [dict get $worst $pin] 3] < $factor} {
                dict set worst $pin [list $net $pin $master $factor]
            }
        }
    }
    close $stream
    set violations [dict values $worst]
    set read_nets [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]
    if {$read_nets != $nets} {
        error "ECO: check_antennas found $nets nets, $report gives $read_nets"
    }
    return $violations
}

# Antenna gate area of each cell input, from the cell LEF
proc gate_areas {lef} {
    set areas [dict create]
    set master ""
    set stream [open $lef]
    foreach line [split [read $stream] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            dict set areas $master/$pin $area
        }
    }
    close $stream
    return $areas
}

proc is_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Violating pins on a macro and on standard cells, each entry with its
# instance and pin name, skipping dont_touch cells and nets
proc antenna_gates {violations on_macro} {
    set block [ord::get_db_block]
    set gates {}
    foreach violation $violations {
        lassign $violation net_name pin_name master_name factor
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "ECO: antenna pin $pin_name or net $net_name not in the design"
        }
        if {[[$inst getMaster] isBlock] != $on_macro} {
            continue
        }
        if {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
            puts "ECO: antenna on $pin_name left to diodes, the cell or net is dont_touch"
            continue
        }
        # A buffer or a larger cell on a clock net would move the tree's
        # arrivals after the tree was balanced: in run route4c a buf_4 before
        # an SRAM's clock pin made that pin 3.276 ns late and the skew
        # 0.726 ns. Clock nets are left to the diodes of repair_antennas.
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {[$net getSigType] eq "CLOCK" || ($iterm ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
            puts "ECO: antenna on $pin_name left to diodes, a clock net"
            continue
        }
        lappend gates [list $inst [string range $pin_name [expr {$split + 1}] end] $pin_name $factor]
    }
    return $gates
}

# A macro input gets a buffer just outside the macro's halo, so that the long
# wire ends on a cell input and only a short stub reaches the macro pin. The
# SRAM pins are on met4, where a jumper is not possible, and diodes stop
# helping once the diffusion term of the rule saturates.
proc buffer_macro_pins {violations} {
    set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    foreach gate [antenna_gates $violations 1] {
        lassign $gate inst pin pin_name factor
        set pin_box [[$inst findITerm $pin] getBBox]
        set macro_box [$inst getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box yMin] == [$macro_box yMin]} {
            set y [expr {[$macro_box yMin] - $halo}]
        } elseif {[$pin_box yMax] == [$macro_box yMax]} {
            set y [expr {[$macro_box yMax] + $halo}]
        } elseif {[$pin_box xMin] == [$macro_box xMin]} {
            set x [expr {[$macro_box xMin] - $halo}]
        } else {
            set x [expr {[$macro_box xMax] + $halo}]
        }
        # Without a name of its own, insert_buffer crashes while naming the
        # buffer inside the SRAM wrapper's module.
        insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -load_pins [sta::find_pin $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name antenna_buffer -net_name antenna_net
        puts "ECO: antenna on $pin_name (x[format %.2f $factor]), buffer before the macro pin"
    }
}

# A standard cell gets the smallest master of its family whose gate area
# brings the worst ratio under the limit with ECO_ANTENNA_MARGIN percent to
# spare. The master is swapped outside the resizer, which leaves the
# resizer's parasitics stale, and insert_buffer or repair then stop
# (EST-0104): no resizer command may follow in the same round.
proc upsize_antenna_gates {violations} {
    set db [ord::get_db]
    set areas [gate_areas $::env(SC_LEF)]
    set spare [expr {1.0 - $::env(ECO_ANTENNA_MARGIN) / 100.0}]
    foreach gate [antenna_gates $violations 0] {
        lassign $gate inst pin pin_name factor
        set master_name [[$inst getMaster] getName]
        set area [dict get $areas $master_name/$pin]
        set needed [expr {$area * $factor / $spare}]
        regsub {_[0-9]+$} $master_name {} family
        set choice ""
        set choice_area $area
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![regexp "^${family}_\[0-9\]+\$" $name] || [is_dont_use $name]
                    || ![dict exists $areas $name/$pin]} {
                    continue
                }
                set candidate [dict get $areas $name/$pin]
                if {($choice_area < $needed && $candidate > $choice_area)
                    || ($candidate >= $needed && $candidate < $choice_area)} {
                    set choice $master
                    set choice_area $candidate
                }
            }
        }
        if {$choice eq ""} {
            puts "ECO: antenna on $pin_name (x[format %.2f $factor]) left to diodes, no larger $family"
            continue
        }
        $inst swapMaster $choice
        puts "ECO: antenna on $pin_name (x[format %.2f $factor]), $master_name to [$choice getName]"
    }
}

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# repair_design leaves some nets over the limit that it can mend: a weak
# driver with its loads 100 um away (o21ai_1 at 1.01 ns) kept its size. Each
# net that still has a pin over its limit is repaired on its own.
proc repair_slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "ECO: slew report names $name, which is no pin"
        }
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set nets [sta::get_full_name $net] $net
        }
    }
    set repaired 0
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        set held [expr {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"}]
        foreach iterm [$db_net getITerms] {
            set held [expr {$held || [[$iterm getInst] isDoNotTouch]}]
        }
        if {$held} {
            puts "ECO: slew on $name left, the net or one of its cells is dont_touch or a clock"
            continue
        }
        rsz::repair_net_cmd $net 0 $::env(ECO_SLEW_MARGIN) 0
        incr repaired
    }
    puts "ECO: $repaired nets over the slew limit repaired one by one"
}

# Repair is needed while a corner misses setup or hold in functional mode or
# has a pin over its slew limit.
proc needs_repair {} {
    set test_ports [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_ports
    set needed 0
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0
            || [violator_count $corner max_slew] > 0} {
            set needed 1
        }
    }
    unset_case_analysis $test_ports
    return $needed
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# While every net has wires, repair_timing estimates the nets it changes from
# the stored global routes, and those no longer reach the diodes that antenna
# repair added after global routing (RSZ-0074). It is run as on a design that
# is not routed, so that the changed nets get the placement estimate. Buffer
# removal stays off: the global router then merges the routes of the two
# nets and stops where they do not meet (GRT-0703).
proc repair_timing_estimated {args} {
    rename ::design_is_routed ::design_is_routed_checked
    proc ::design_is_routed {args} {
        return 0
    }
    set failed [catch {repair_timing -skip_buffer_removal {*}$args} message options]
    rename ::design_is_routed {}
    rename ::design_is_routed_checked ::design_is_routed
    if {$failed} {
        return -options $options $message
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The clock tree hook places its cells without joining their supply pins to
# the supply nets, and marks them dont_touch, which global_connect skips.
# Their rails abut the rows' followpin rails; the pins are joined here in the
# database as well, with dont_touch lifted for the moment.
proc join_supply_pins {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }

    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "ECO: $loose supply pins are still on no net"
    }
}

# ----------------------------------------------------------------------------
# Placement and nets
# ----------------------------------------------------------------------------

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that kept their master are locked through legalization, so that only
# new and resized cells move. A locked cell that already breaks a padding
# stops it (DPL-0033): the routed database of run grt4e-rebuild had two
# antenna diodes of the detailed route's repair abutting a conb_1, since that
# stage legalized them without the tie padding, and every cell was legalized
# instead. The route stage now sets the padding (PRE_DETAIL_ROUTE_TCL). Should
# a legalization with locked neighbours still fail, every cell may move, and
# the log says so.
proc legalize {masters} {
    set block [ord::get_db_block]
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend free $inst
        }
    }
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    # A free cell legalized against an unchanged neighbour can take the
    # access points of the neighbour's pins, which the detailed route then
    # misses once that neighbour's net is routed again (DRT-1231 in run
    # route4): the free cells keep a site clear on each side.
    set padded {}
    foreach inst $free {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL"} {
            error "ECO: no timing instance for [$inst getName]"
        }
        lappend padded $cell
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    set failed [catch {detailed_placement; check_placement -verbose} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "ECO: legalization with locked neighbours failed ($message), legalizing all cells"
        detailed_placement
        check_placement -verbose
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    set ::eco_moved_cells [expr {$::eco_moved_cells + $moved}]
    puts "ECO: legalization with [llength $free] cells free and [llength $locked] locked moved $moved cells"
}

# A net's pins, each with its cell's master, origin and orientation
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                               {*}[$inst getOrigin] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# The wires of every net whose pins changed or moved are removed. Kept, they
# no longer meet their pins and stop the detailed router (DRT-1010).
proc unwire_changed_nets {pins_before} {
    set unwired 0
    dict for {name terms} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
            continue
        }
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "ECO: wires of $unwired changed nets removed"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's passes on a routed design take in every pin that a wire of a
# routed net ends on inside a region, and stop when none of the pin's access
# points lies in that region (DRT-1231), on nets that the ECO did not touch.
# Its regions are squares of seven gcells, and each pass shifts them by a
# number of gcells: 0, 2 and 5 in the first three passes, which cover the
# whole block, and 0 to 6 in the later ones, which work where violations are.
# So every gcell line is a region edge in some pass. A pin that reaches
# across such a line by less than a track pitch of the lowest routing layer,
# with its access points on the other side and a wire point on this side, is
# such a case. The wires of its net are removed, so that the net is routed
# again from its guides. A failed detailed route cannot be run again in the
# same session: the router keeps the half-routed nets of the failed run.
# Checking only the lines of the first pass's regions (run route4d) left a
# flop's reset pin on a line of the third pass's, where the router stopped.
proc unwire_split_pins {} {
    set block [ord::get_db_block]
    set lowest [[ord::get_db_tech] findRoutingLayer 1]
    set reach [expr {max([$lowest getPitchX], [$lowest getPitchY])}]
    set grid [$block getGCellGrid]
    set edges {}
    foreach axis {X Y} {
        set lines [$grid getGrid$axis]
        set axis_edges {}
        for {set index 0} {$index < [llength $lines]} {incr index} {
            lappend axis_edges [lindex $lines $index]
        }
        lappend edges $axis_edges
    }
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set points {}
        set split 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set bounds [list [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]]
            foreach axis {0 1} {
                lassign [lindex $bounds $axis] low high
                foreach edge [lindex $edges $axis] {
                    if {$edge < $low || $edge > $high} {
                        continue
                    }
                    set origin [lindex [[$iterm getInst] getLocation] $axis]
                    set below 0
                    set above 0
                    foreach access [$iterm getPrefAccessPoints] {
                        set at [expr {$origin + [lindex [$access getPoint] $axis]}]
                        incr below [expr {$at <= $edge}]
                        incr above [expr {$at >= $edge}]
                    }
                    if {$below + $above == 0 || ($below && $above)
                        || ($below ? $high - $edge : $edge - $low) >= $reach} {
                        continue
                    }
                    if {![llength $points]} {
                        set points [wire_points [$net getWire]]
                    }
                    foreach point $points {
                        lassign $point x y
                        set at [lindex $point $axis]
                        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
                            && ($below ? $at >= $edge : $at <= $edge)} {
                            set split 1
                        }
                    }
                }
            }
        }
        if {$split} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    puts "ECO: wires of $unwired nets with pins across router regions removed"
}

# Points of a wire's paths and vias
proc wire_points {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend points [$decoder getPoint]
        }
    }
    return $points
}

# Every net without wires is routed again. The names are kept across rounds
# for the count of rerouted nets, and the DRC count is that of the last run.
proc route_detailed {} {
    unwire_split_pins
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        dict set ::eco_rerouted [$net getName] 1
        incr unrouted
    }
    puts "ECO: detailed route of $unrouted nets without wires"

    set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$arguments
    set ::eco_drc [drt::detailed_route_num_drvs]
}
