# ============================================================================
# settle_min_eco.tcl
# Settle floor register as an ECO on the release 1.1 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set flow_eco $::env(ECO_FLOW_DIR)
source [file join $flow_eco route_eco_steps.tcl]
source [file join $flow_eco slew_sizing.tcl]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settle_min_steps.tcl]
load_design 5_4_eco_start.odb 5_4_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_time [clock seconds]
set ::eco_rerouted [dict create]
set ::eco_moved_cells 0
set ::eco_fill_removed 0
set ::eco_new_nets {}
set ::eco_touched_nets {}
set ::eco_logic_cells {}
array set ::eco_new {}
array set ::eco_legal {}

# Start cells and their places, held through every legalization
array set ::eco_start {}
foreach inst [$block getInsts] {
    set ::eco_start([$inst getName]) [$inst getLocation]
}
set start_masters [instance_masters]
set start_count [array size ::eco_start]

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

set spef_stem 5_4_eco_before
extract_corners $spef_stem
report_figures before

# ----------------------------------------------------------------------------
# Existing pins
# ----------------------------------------------------------------------------

set bits 21
set blk_flops {}
set read_flops {}
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend blk_flops [eco_inst [eco_bit_name u_timing/blk_data $bit \$_DFF_PN0_]]
    lappend read_flops [eco_inst [eco_bit_name u_csr/read_data $bit \$_DFF_P_]]
}
set head_settle [lmap flop $blk_flops {eco_pin_net $flop D}]
set read_value [lmap flop $read_flops {eco_pin_net $flop D}]

# The request fields come straight from the register port's field registers.
set field_addr {}
set access_addr {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend field_addr [eco_pin_net [eco_inst [eco_bit_name u_reg_port.field_addr $bit \$_DFF_P_]] Q]
    lappend access_addr [eco_pin_net [eco_inst [eco_bit_name u_csr/access_addr $bit \$_DFF_PN0_]] Q]
}
set field_wdata {}
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend field_wdata [eco_pin_net [eco_inst [eco_bit_name u_reg_port.field_wdata $bit \$_DFF_P_]] Q]
}
set field_write [eco_pin_net [eco_inst "u_reg_port.field_write\$_DFF_P_"] Q]

# The table access gate is enabled by start alone.
set access_gate [eco_inst "u_csr/u_access_gate.u_cell"]
set start [eco_pin_net $access_gate GATE]

# The flops go beside the blanker word registers, offset to the west, where
# the compare sits between them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [eco_centroid $blk_flops] blk_x blk_y
set flop_point [list [expr {$blk_x - round($::env(ECO_FLOP_OFFSET) * $dbu)}] $blk_y]

# The new gates hang on the tree tap that clocks the nearest copy of the
# blanker word's own gate, so that the floor's launch and the word's capture
# share their clock path down to the gates. A gate on a leaf buffer's net
# would put its flops 0.44 to 0.56 ns after that leaf's other sinks at ss,
# past the end of the arrival window.
set output_gates {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_CLOCK_GATE) [$inst getName]]} {
        lappend output_gates [list $inst {*}[eco_center $inst]]
    }
}
if {![llength $output_gates]} {
    error "ECO: no gate $::env(ECO_CLOCK_GATE)"
}
set output_gate [eco_nearest $output_gates $flop_point]
set leaf [eco_pin_net $output_gate CLK]
set gate_test_enable [eco_pin_net $output_gate SCE]
puts "ECO: new clock gates on tap [$leaf getName] of [$output_gate getName], test enable [$gate_test_enable getName]"

# ----------------------------------------------------------------------------
# Settle floor registers
# ----------------------------------------------------------------------------

global_route -start_incremental
set pins_before [net_pins]

# The register port's fields, start and access_addr reach the new cells
# through a buffer beside their driver, so that a start cell sees one small
# load more and repair can size the new buffer instead of the start cell.
set isolated [concat $field_wdata $field_addr [list $field_write $start] $access_addr]
set taps [dict create]
foreach net $isolated {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "ECO: net [$net getName] has no driver"
    }
    set buffer [eco_new_inst $::env(ECO_BUFFER) "eco_settle_tap_[incr tap_count]" [eco_center $driver]]
    set tapped [eco_new_net "eco_settle_tap_net$tap_count"]
    eco_connect $buffer A $net
    eco_connect $buffer X $tapped
    dict set taps $net $tapped
}
foreach name {field_wdata field_addr access_addr} {
    set $name [lmap net [set $name] {dict get $taps $net}]
}
set field_write [dict get $taps $field_write]
set start [dict get $taps $start]

set reset_flops [eco_cells_with_pin sky130_fd_sc_hd__sdfr* RESET_B]
set settle_flops {}
set settle_nets {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set flop [eco_new_inst $::env(ECO_FLOP) [eco_bit_name u_csr/settle_min $bit \$_DFF_PN0_] $flop_point]
    set net [eco_new_net [eco_bit_name u_csr/settle_min $bit]]
    set neighbour [eco_nearest $reset_flops [eco_center [lindex $blk_flops $bit]]]
    eco_connect $flop D [lindex $field_wdata $bit]
    eco_connect $flop Q $net
    eco_connect $flop RESET_B [eco_pin_net $neighbour RESET_B]
    eco_connect $flop SCE [eco_pin_net $neighbour SCE]
    lappend settle_flops $flop
    lappend settle_nets $net
}

# ----------------------------------------------------------------------------
# Logic in front of the changed D pins
# ----------------------------------------------------------------------------

set inputs [dict create \
    start        [list $start] \
    field_write  [list $field_write] \
    field_addr   $field_addr \
    access_addr  $access_addr \
    settle_min   $settle_nets \
    head_settle  $head_settle \
    read_value   $read_value]
set outputs [dict create \
    settle_write u_csr/settle_write \
    word_settle  u_timing/word_settle \
    read_next    u_csr/read_next]
set ::env(ECO_LOGIC_JSON) $::env(RESULTS_DIR)/settle_min_logic.json
set ::env(ECO_LOGIC_V) $::env(RESULTS_DIR)/settle_min_logic.v
exec yosys -q -c [file join $eco_dir logic_synth.tcl] \
    -l $::env(LOG_DIR)/5_4_settle_min_logic.log > /dev/null
set logic [eco_logic $::env(ECO_LOGIC_JSON) $inputs $outputs eco_settle $flop_point]

set settle_write [lindex [dict get $logic settle_write] 0]
foreach flop $blk_flops net [dict get $logic word_settle] {
    eco_connect $flop D $net
}
foreach flop $read_flops net [dict get $logic read_next] {
    eco_connect $flop D $net
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The flops are split between the copies by bit, each copy within the flow's
# gate load. Copy names follow the tree hook's.
set ordered $settle_flops
set copies $::env(ECO_GATE_COPIES)
set per_copy [expr {int(ceil(double($bits) / $copies))}]
set gates {}
for {set copy 0} {$copy < $copies} {incr copy} {
    set name [expr {$copy == 0 ? "u_csr/u_settle_gate.u_cell" : "u_csr/u_settle_gate.u_cell_copy_$copy"}]
    set net_name [expr {$copy == 0 ? "u_csr/settle_clk" : "u_csr/settle_clk_copy_$copy"}]
    set members [lrange $ordered [expr {$copy * $per_copy}] [expr {($copy + 1) * $per_copy - 1}]]
    set gate [eco_new_inst $::env(ECO_GATE) $name [eco_centroid $members]]
    set gated [eco_new_net $net_name]
    $gated setSigType CLOCK
    eco_connect $gate CLK $leaf
    eco_connect $gate GATE $settle_write
    eco_connect $gate SCE $gate_test_enable
    eco_connect $gate GCLK $gated
    foreach flop $members {
        eco_connect $flop CLK $gated
    }
    lappend gates $gate
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

eco_spread [concat $::eco_logic_cells $gates] 20
eco_place_new

# Once the flops have their places, each copy takes the flops of one part
# of the group by x and moves to their middle.
set ordered [lsort -command {apply {{a b} {
    expr {[lindex [eco_center $a] 0] - [lindex [eco_center $b] 0]}}}} $settle_flops]
foreach gate $gates copy [lsearch -all [lrepeat $copies x] x] {
    set members [lrange $ordered [expr {$copy * $per_copy}] [expr {($copy + 1) * $per_copy - 1}]]
    foreach flop $members {
        eco_connect $flop CLK [eco_pin_net $gate GCLK]
    }
    lassign [eco_centroid $members] gate_x gate_y
    set master [$gate getMaster]
    $gate setLocation [expr {$gate_x - [$master getWidth] / 2}] [expr {$gate_y - [$master getHeight] / 2}]
}
eco_place_new
foreach gate $gates {
    set members {}
    foreach iterm [[eco_pin_net $gate GCLK] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend members [$iterm getInst]
        }
    }
    puts "ECO: [$gate getName] at [eco_center $gate] drives [llength $members] flops"
}

# ----------------------------------------------------------------------------
# Scan splice
# ----------------------------------------------------------------------------

# The new flops go into the chain link whose two ends lie nearest to them,
# in a nearest-neighbour order from the link's first flop.
set chains [eco_trace_chains]
lassign [eco_centroid $settle_flops] flops_x flops_y
set best_cost inf
dict for {chain order} $chains {
    if {$chain == 7} {
        continue
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set a [lindex $order [expr {$index - 1}]]
        set b [lindex $order $index]
        set cost [expr {[eco_distance [eco_center $a] [list $flops_x $flops_y]]
                        + [eco_distance [eco_center $b] [list $flops_x $flops_y]]
                        - [eco_distance [eco_center $a] [eco_center $b]]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set splice [list $chain $index $a $b]
        }
    }
}
lassign $splice splice_chain splice_index splice_from splice_to
set remaining $settle_flops
set path {}
set current $splice_from
while {[llength $remaining]} {
    set next [eco_nearest [lmap flop $remaining {list $flop {*}[eco_center $flop]}] [eco_center $current]]
    lappend path $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set current $next
}

# The scan input of the link's second flop moves to the last new flop.
set tail_net [eco_pin_net $splice_to SCD]
set previous $tail_net
foreach flop $path {
    eco_connect $flop SCD $previous
    set previous [eco_pin_net $flop Q]
}
eco_connect $splice_to SCD $previous
puts "ECO: 21 flops spliced into chain $splice_chain between [$splice_from getName] and [$splice_to getName]\
      at position $splice_index"
set chains [eco_trace_chains]
eco_chain_report $chains $::env(REPORTS_DIR)/scan_chains.rpt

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
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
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
        set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$gate eq "NULL"} {
            error "ECO: antenna report names $pin_name, whose cell is not in the database"
        }
        set net [$block findNet $net_name]
        for {set copy 0} {$copy < max(1, int(ceil($factor)))} {incr copy} {
            set cell [eco_new_inst $::env(ECO_DIODE) "eco_settle_diode_[incr ::eco_diodes]" [eco_center $gate]]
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
      rerouted_nets=[dict size $::eco_rerouted] runtime_min=[expr {([clock seconds] - $start_time) / 60}]"
