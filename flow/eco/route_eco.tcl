# ============================================================================
# route_eco.tcl
# Incremental repair of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_eco_steps.tcl]
source [file join [file dirname [info script]] gate_split.tcl]
source [file join [file dirname [info script]] slew_sizing.tcl]
source [file join [file dirname [info script]] wire_split.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's stages each set the platform's don't-use list, and so must this
# one: without it, repair sized a buffer into a probe cell.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_time [clock seconds]
set ::eco_rerouted [dict create]
set ::eco_moved_cells 0

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A net named like an instance makes its SPEF nodes (NET:INDEX) read as that
# instance's pins, and the net is left without parasitics. Such nets (clock
# tree nets named after their drivers, and some of synthesis) are renamed.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name] && [llength [$net getBTerms]] == 0} {
        set new_name "${name}_net"
        while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
            append new_name "_"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "ECO: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

set spef_stem 5_4_route_eco_before
extract_corners $spef_stem
report_figures before
set violations [antenna_violations $::env(REPORTS_DIR)/5_4_route_eco_antennas_before.rpt]
puts "ECO result stage=before antenna_nets=[llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair reads the extracted RC of every net it leaves alone, and the
# placement estimate of the layer RC table on the nets it changes. The global
# router follows each change and routes only the changed nets. A round that
# follows a detailed route starts from a new extraction, and none is run
# once the extraction shows nothing to repair. Fillers come out first, so
# that new and resized cells find room.
remove_fillers
source [file join [file dirname [info script]] .. hooks grt_pre.tcl]
set test_ports [get_ports {scan_en test_mode}]

# New nets leave the parasitics incomplete, which repair_design refuses
# (EST-0104), so the placement estimate is made again under the extraction.
proc estimate_under_extraction {spef_stem} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${spef_stem}_$corner.spef
    }
}

for {set repair_round 1} {$repair_round <= $::env(ECO_REPAIR_ROUNDS)} {incr repair_round} {
    if {$repair_round > 1} {
        set spef_stem 5_4_route_eco_round$repair_round
        extract_corners $spef_stem
        report_figures round$repair_round
        if {![needs_repair]} {
            break
        }

        # Antennas of the first route are left to the rounds below.
        set violations {}
    }
    set masters [instance_masters]
    set pins_before [net_pins]
    global_route -start_incremental

    # Macro pins with antennas
    buffer_macro_pins $violations

    # Slew, capacitance and fanout
    # Clock gate copies whose clock pins are slow are split first, since a
    # split changes their enable and clock nets too.
    if {[split_slow_gate_copies $::env(ECO_GATE_SPLIT_SLEW)] > 0} {
        estimate_under_extraction $spef_stem
    }

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_slew_nets
    size_for_slew 2 sta::delays_invalid

    # What sizing cannot mend, the wire sets: such nets are split by a buffer.
    if {[split_long_wires $::env(ECO_WIRE_BUFFER) $::env(ECO_WIRE_SPLIT_MARGIN)] > 0} {
        estimate_under_extraction $spef_stem
    }

    # Setup is repaired in functional mode, as sign-off times it. With the
    # test controls free, the flow's SDC also times scan_en into the clock
    # gates at the core clock, a path that no sign-off mode has.
    set_case_analysis 0 $test_ports
    repair_timing_estimated -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    unset_case_analysis $test_ports

    # Setup repair sizes loads up after the slew repair above: in run route3
    # a nor2_1 was left at 0.52 ns into an o22ai_4 that setup repair had
    # chosen. Drivers of the pins it put over the limit are sized up again.
    size_for_slew 2 sta::delays_invalid

    # Hold is repaired with the test controls free, which covers the shift
    # paths.
    repair_timing_estimated -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Gates with antennas
    upsize_antenna_gates $violations

    legalize $masters
    unwire_changed_nets $pins_before
    global_route -end_incremental
    route_detailed
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round fixes what the routes left: diodes first, then macro pins and
# undersized gates as above. Diodes go in while every net has wires, because
# repair_antennas gives each net without them wires made from its global
# route, and leaves them there for the detailed router. Each round costs a
# detailed route. Up to ECO_ANTENNA_ROUNDS rounds a call; the violations
# that remain are returned.
set ::eco_antenna_rounds 0
proc antenna_rounds {violations} {
    set rounds 0
    while {[llength $violations] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr rounds
        incr ::eco_antenna_rounds
        puts "ECO: antenna round $::eco_antenna_rounds"
        set masters [instance_masters]
        set pins_before [net_pins]
        repair_antennas -iterations 1

        # The diodes leave the resizer's parasitics stale, and insert_buffer
        # would stop on them (EST-0104).
        estimate_parasitics -placement
        global_route -start_incremental
        buffer_macro_pins $violations
        upsize_antenna_gates $violations
        legalize $masters
        unwire_changed_nets $pins_before
        global_route -end_incremental
        route_detailed
        set violations [antenna_violations $::env(REPORTS_DIR)/5_4_route_eco_antennas.rpt]
    }
    return $violations
}
set violations [antenna_rounds [antenna_violations $::env(REPORTS_DIR)/5_4_route_eco_antennas.rpt]]

# ----------------------------------------------------------------------------
# Slew after the antenna rounds
# ----------------------------------------------------------------------------

# The antenna rounds come after the last repair round, and their diodes and
# larger gates load nets that repair left within its margin: in run route4e
# one net reached 0.524 ns at ss against the 0.5 ns limit. After antenna
# rounds the design is extracted again, and where a pin is over its slew
# limit, the nets are repaired and their drivers sized up as in a repair
# round, the changed cells are routed, and the antenna rounds follow again.
set slew_passes 0
if {$::eco_antenna_rounds > 0} {
    set spef_stem 5_4_route_eco_closing
    extract_corners $spef_stem
    set slew_pins [llength [slew_violator_pins]]
    puts "ECO result stage=closing slew_pins=$slew_pins"
    if {$slew_pins > 0} {
        incr slew_passes
        set masters [instance_masters]
        set pins_before [net_pins]
        global_route -start_incremental
        repair_slew_nets
        size_for_slew 2 sta::delays_invalid
        legalize $masters
        unwire_changed_nets $pins_before
        global_route -end_incremental
        route_detailed
        set violations [antenna_rounds [antenna_violations $::env(REPORTS_DIR)/5_4_route_eco_antennas.rpt]]
    }
}
set antenna_nets [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]]
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement

join_supply_pins

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_corners 5_4_route_eco_after
report_figures after

set clock_nets 0
foreach name [dict keys $::eco_rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
puts "ECO result stage=after antenna_nets=$antenna_nets antenna_rounds=$::eco_antenna_rounds slew_passes=$slew_passes repair_rounds=[expr {$repair_round - 1}]\
      drc=$::eco_drc rerouted_nets=[dict size $::eco_rerouted] rerouted_clock_nets=$clock_nets moved_cells=$::eco_moved_cells\
      runtime_min=[expr {([clock seconds] - $start_time) / 60}]"
