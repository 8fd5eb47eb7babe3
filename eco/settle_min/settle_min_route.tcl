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
odb::dbDatabase_destroy $start_db

# The new cells were legalized in the editing session
foreach inst [eco_unplaced_new] {
    set ::eco_legal([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}


set spef_stem 5_4_eco_before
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
proc repair_touched_nets {} {
    set repaired 0
    foreach net [lsort -unique $::eco_touched_nets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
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

# The detailed router runs with the fillers taken out, as in release 1.1's
# route ECO, and they go back after it so that later cells find their runs.
# Taking them out did not change the first pass (runs sm1d and sm1e).
proc eco_route {} {
    remove_fillers
    route_detailed
    filler_placement $::env(FILL_CELLS)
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
        global_route -start_incremental
    } else {
        estimate_under_extraction $spef_stem
    }

    repair_touched_nets
    if {$repair_round > 1} {
        repair_slew_nets
    }
    estimate_under_extraction $spef_stem

    set_case_analysis 0 $test_ports
    repair_timing_estimated -setup -setup_margin 0 -repair_tns 100
    unset_case_analysis $test_ports
    repair_timing_estimated -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    eco_settle_resized $start_masters
    eco_place_new
    unwire_changed_nets $pins_before
    global_route -end_incremental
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
    global_route -start_incremental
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
    global_route -end_incremental
    join_supply_pins
    eco_route
    set violations [antenna_violations $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]
}
set antenna_nets [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]
if {![design_is_routed]} {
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
