# ============================================================================
# settle_min_route.tcl
# Repair and routing of the settle floor ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set flow_eco $::env(ECO_FLOW_DIR)
source [file join $flow_eco route_eco_steps.tcl]
source [file join $flow_eco slew_sizing.tcl]
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir settle_min_steps.tcl]
load_design 5_4_eco_edited.odb 5_4_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_time [clock seconds]
set ::eco_rerouted [dict create]
source $::env(RESULTS_DIR)/5_4_eco_edited.tcl
set ::eco_touched_nets {}
foreach name $::eco_touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend ::eco_touched_nets $net
    }
}
set ::eco_logic_cells [lmap name $::eco_logic_names {$block findInst $name}]
array set ::eco_new {}
array set ::eco_legal {}

# Start cells, their places and masters, from the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/5_4_eco_start.odb
array set ::eco_start {}
set start_masters [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set ::eco_start([$inst getName]) [$inst getLocation]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_count [array size ::eco_start]
array set ::eco_start_net {}
foreach net [[[$start_db getChip] getBlock] getNets] {
    set ::eco_start_net([$net getName]) 1
}
odb::dbDatabase_destroy $start_db

# The new cells were legalized in the editing session
foreach inst [eco_unplaced_new] {
    set ::eco_legal([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}


set spef_stem 5_4_eco_before

# The nets that the editing session made or unwired changed in another
# session, so an incremental global route started here does not know them:
# after run sm3h's first route 283 new nets had no wires (174 in the compare,
# 41 tap nets, the 21 receiver nets, 17 of word_settle and 11 of read_next),
# and the extraction had nothing for them. Taking a pin of each off and
# putting it back after the start did not change that (run sm3i). A global
# route of the edited database gives them guides: on sm3i's edited database
# it took 12 s, reported 99,567 um of wire, far less than the block has, and
# gave guides to all 275 nets of the compare, taps and receivers that had
# none. The incremental route starts from it.
global_route -allow_congestion -verbose
global_route -start_incremental
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each round repairs slew and capacitance on the nets that the ECO touched,
# setup in functional mode and hold with the test controls free, which
# covers the new scan steps, then legalizes the new cells and routes the
# changed nets. Cells made in the database have no supply nets until
# global_connect, so supply pins are joined before every detailed route. A start cell that repair resized keeps its origin or its old
# master (eco_settle_resized), since no start cell may move.
proc estimate_under_extraction {spef_stem} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${spef_stem}_$corner.spef
    }
}
# Only new nets are repaired here. A start net that the ECO touched gained one
# load beside its driver (a tap buffer, or the new flops' scan enable
# buffer), and met its limits before. Of the 93 wire buffers after run
# sm3a's first round, 65 stood on the SETTLE_MIN nets and 17 on read_next,
# and 11 on start nets in u_window, u_loop and u_timing or nets split from
# them. A start net over a limit after the route is repaired by
# repair_slew_nets.
proc repair_touched_nets {} {
    set repaired 0
    foreach net [lsort -unique $::eco_touched_nets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]
            || [info exists ::eco_start_net([$net getName])]} {
            continue
        }
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} {
            set sta_net [get_nets -quiet [$net getName]]
        }
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "ECO: no timing net [$net getName]"
        }
        rsz::repair_net_cmd $sta_net 0 $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
        incr repaired
    }
    puts "ECO: $repaired touched nets repaired for slew and capacitance"
}
set test_ports [get_ports {scan_en test_mode}]

# Setup repair sizes new cells only: the change may resize at most 70 start
# cells (the frozen figures' targets), and a start cell sized up keeps its
# place only where fillers lie beside it. Start cells are held dont_touch for the
# call, and buffering, cloning and pin swaps are off, since a rebuffer in
# front of a held cell stops the stage (ODB-0370, run sm2f). On sm2g's routed
# database with its extraction, this sizing took blk_data from -0.609 to
# +0.005 ns with 13 cells (runs/sm3_sizing_probe.txt). This procedure sizes
# before the first route, on the estimate, with the margin
# ECO_PREROUTE_SETUP_MARGIN, 0: with 0.5, sizing on the
# new nets' placement estimate took blk_data from +0.039 to about -0.5 ns on
# that estimate, and the first route then read -1.605 and -0.959 ns (runs
# sm3a and sm3b, against -0.609 without it in sm2g).
proc repair_new_cells {margin} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::eco_start([$inst getName])] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set failed [catch {repair_timing_estimated -setup -setup_margin $margin -repair_tns 100 \
                           -skip_buffering -skip_gate_cloning -skip_pin_swap} message options]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    if {$failed} {
        return -options $options $message
    }
}

# Hold repair runs only where a corner misses the hold margin: release 1.1's
# hold at ff is 0.094 ns, and the ECO's runs sm2a to sm2h kept it.
proc hold_needs_repair {} {
    foreach corner $::env(CORNERS) {
        if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9 < $::env(ECO_HOLD_MARGIN)} {
            return 1
        }
    }
    return 0
}

# The detailed router runs with the fillers in place, so that later cells
# find their runs. Taking them out did not change the first pass (runs sm1d
# and sm1e), and putting them back in this session placed 1,080 of about
# 317,000 (runs sm2c to sm3d), since the placer's grid still held the removed
# ones; every later cell then searched a block without fillers.
proc eco_route {} {
    route_detailed
    if {![design_is_routed -verbose]} {
        error "ECO: the detailed route left nets without wires"
    }
}

# After a detailed route, new cells are sized on the extraction of the routed
# wires in a session of its own (settle_min_size.tcl), before the incremental
# global route starts. In this session, where the placement estimate stands
# beside the extraction, repair_timing re-estimated the nets of each cell it
# sized from placement and judged its moves wrongly (runs sm3c to sm3e: from
# -0.346 to -0.589, -0.476 to -0.472 and -0.428 to -0.671 ns on this
# session's figures). The sizes found are made here once the incremental
# global route has started, so that it reroutes the nets of the sized cells.
proc size_new_cells_routed {spef_stem} {
    set database $::env(RESULTS_DIR)/5_4_eco_size.odb
    set cells $::env(RESULTS_DIR)/5_4_eco_size_cells.txt
    set out $::env(RESULTS_DIR)/5_4_eco_size_masters.txt
    file delete $out
    write_db $database
    set stream [open $cells w]
    foreach inst [eco_unplaced_new] {
        puts $stream [$inst getName]
    }
    close $stream
    set ::env(ECO_SIZE_DB) $database
    set ::env(ECO_SIZE_SPEF) $::env(RESULTS_DIR)/$spef_stem
    set ::env(ECO_SIZE_CELLS) $cells
    set ::env(ECO_SIZE_OUT) $out
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::eco_dir settle_min_size.tcl] >& $::env(LOG_DIR)/${spef_stem}_size.log
    file delete $database
    if {![file isfile $out]} {
        error "ECO: the sizing session wrote no $out"
    }
    set stream [open $out]
    set sized {}
    foreach line [split [string trim [read $stream]] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
            error "ECO: unparsed line of $out: $line"
        }
        set inst [[ord::get_db_block] findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "ECO: $out names $name or $master_name, which is not in the database"
        }
        lappend sized $inst $master
    }
    close $stream
    puts "ECO: [expr {[llength $sized] / 2}] new cells sized on the extraction of the routed wires"
    return $sized
}

# After the first detailed route, each round global-routes the nets that
# have no wires, which are the nets whose pins changed or moved, with a plain
# global route, as at the start of the session. On a database with wires it
# routes only those nets, and leaves a gcell that it cannot clear over
# capacity for the detailed route, which clears it or counts it among its
# violations. An incremental global route of the same nets does not end
# there: where one gcell stays over capacity (on met3 beside the output of a
# tap buffer sized up in round 2, capacity 0), it reroutes nets of up to 35
# pins through the block in every iteration, legalizes every cell, fillers
# included, and stops on GRT-0232. The router writes a report of the gcells
# over capacity only where there are any.
proc global_route_unwired {stage} {
    set report $::env(REPORTS_DIR)/5_4_eco_congestion_$stage.rpt
    file delete $report
    global_route -allow_congestion -verbose -congestion_report_file $report
    set overflows 0
    if {[file isfile $report]} {
        set stream [open $report]
        set overflows [regexp -all -line {^violation type:} [read $stream]]
        close $stream
    }
    puts "ECO: global route of the nets without wires ($stage) left $overflows gcells over capacity"
}

for {set repair_round 1} {$repair_round <= $::env(ECO_REPAIR_ROUNDS)} {incr repair_round} {
    if {$repair_round > 1} {
        set spef_stem 5_4_eco_round$repair_round
        extract_corners $spef_stem
        report_figures round$repair_round
        if {![needs_repair]} {
            break
        }
        set pins_before [net_pins]
        set sized [size_new_cells_routed $spef_stem]
        foreach {inst master} $sized {
            $inst swapMaster $master
        }
        # The swaps leave the nets of the sized cells with their parasitics
        # invalid, which stops the next resizer command (EST-0104, run sm3f)
        estimate_under_extraction $spef_stem
    } else {
        estimate_under_extraction $spef_stem
    }

    repair_touched_nets
    if {$repair_round > 1} {
        repair_slew_nets
    }
    estimate_under_extraction $spef_stem

    if {$repair_round == 1} {
        set_case_analysis 0 $test_ports
        repair_new_cells $::env(ECO_PREROUTE_SETUP_MARGIN)
        unset_case_analysis $test_ports
    }
    if {[hold_needs_repair]} {
        repair_timing_estimated -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }

    eco_settle_resized $start_masters
    eco_place_new
    unwire_changed_nets $pins_before
    if {$repair_round == 1} {
        global_route -end_incremental
    } else {
        global_route_unwired round$repair_round
    }
    join_supply_pins
    if {$repair_round == 1} {
        write_db $::env(OBJECTS_DIR)/5_4_eco_preroute.odb
    }
    eco_route
    if {$repair_round == 1} {
        write_db $::env(OBJECTS_DIR)/5_4_eco_routed.odb
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Violations on rerouted nets get diodes. Room is made for them by removing
# fillers beside each diode, and every start cell stays where it is.
set antenna_rounds 0
set violations [antenna_violations $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]
while {[llength $violations] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    incr antenna_rounds
    puts "ECO: antenna round $antenna_rounds, [llength $violations] pins"
    set pins_before [net_pins]
    set diode [[ord::get_db] findMaster $::env(ECO_DIODE)]
    set count 0
    foreach violation $violations {
        lassign $violation net_name pin_name master factor
        set slash [string last / $pin_name]
        set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$gate eq "NULL"} {
            error "ECO: antenna report names $pin_name, whose cell is not in the database"
        }
        set gate_pin [$gate findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$gate_pin eq "NULL"} {
            error "ECO: antenna report names $pin_name, which is no pin of its cell"
        }

        # The diode goes beside the pin, which on an SRAM lies far from the
        # cell's centre (run sm2c stopped on one)
        set box [$gate_pin getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set net [$block findNet $net_name]
        for {set copy 0} {$copy < max(1, int(ceil($factor)))} {incr copy} {
            set cell [eco_new_inst $::env(ECO_DIODE) "eco_settle_diode_[incr ::eco_diodes]" $point]
            eco_connect $cell DIODE $net
            incr count
        }
    }
    puts "ECO: $count diodes added"
    eco_place_new
    unwire_changed_nets $pins_before
    global_route_unwired antenna$antenna_rounds
    join_supply_pins
    eco_route
    set violations [antenna_violations $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]
}
set antenna_nets [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]
if {![design_is_routed -verbose]} {
    error "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

set cells_before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement
set fill_added [expr {[llength [$block getInsts]] - $cells_before_fill}]
join_supply_pins

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_corners 5_4_eco_after
report_figures after

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::eco_start($name)]} {
        incr added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getLocation] ne $::eco_start($name)} {
        incr moved
    }
}
set removed [expr {$start_count - ([llength [$block getInsts]] - $added)}]
puts "ECO result stage=after cells_added=$added cells_removed=$removed cells_resized=$resized cells_moved=$moved\
      fill_removed=$::eco_fill_removed fill_added=$fill_added logic_cells=[llength $::eco_logic_cells]\
      diodes=[expr {[info exists ::eco_diodes] ? $::eco_diodes : 0}] antenna_rounds=$antenna_rounds\
      antenna_nets=$antenna_nets repair_rounds=[expr {$repair_round - 1}] drc=$::eco_drc\
      rerouted_nets=[dict size $::eco_rerouted] runtime_min=[expr {$::eco_edit_minutes + ([clock seconds] - $start_time) / 60}]"
