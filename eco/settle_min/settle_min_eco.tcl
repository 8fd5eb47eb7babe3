# ============================================================================
# settle_min_eco.tcl
# Settle floor register as an ECO on the release 1.1 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set flow_eco $::env(ECO_FLOW_DIR)
source [file join $flow_eco route_eco_steps.tcl]
source [file join $flow_eco slew_sizing.tcl]
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir settle_min_steps.tcl]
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

# Raw resets and test_mode, as the core reset synchronizer's bypass mux has
# them
set core_stage2 [eco_inst "u_core_reset.stage2\$_DFF_PN0_"]
set reg_stage2 [eco_inst "u_reg_reset.stage2\$_DFF_PN0_"]
set raw_core_reset [eco_pin_net [eco_inst "u_core_reset.stage1\$_DFF_PN0_"] RESET_B]
set raw_reg_reset [eco_pin_net [eco_inst "u_reg_reset.stage1\$_DFF_PN0_"] RESET_B]
set test_mode ""
foreach iterm [[eco_pin_net $core_stage2 Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
        set test_mode [eco_pin_net [$iterm getInst] S]
    }
}
if {$test_mode eq ""} {
    error "ECO: no test_mode mux after [$core_stage2 getName]"
}

# The flops, the write decode and the read-back go beside the register
# port's field registers and the read-data register, so that only the 21
# SETTLE_MIN nets cross the block to the compare. In runs sm1b to sm1e, with
# all of it beside timing_gen, 43 nets of about 1 mm and the write enable came
# up the column west of u_md_table, and nine tenths of the router's
# violations lay there. The blanker word registers and the queue head's
# drivers stand in that column, so the compare goes north of them, into the
# rows beside u_md_table that are mostly fill.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [eco_centroid $blk_flops] blk_x blk_y
set blk_top 0
foreach flop $blk_flops {
    set blk_top [expr {max($blk_top, [[$flop getBBox] yMax])}]
}
set compare_point [list [expr {$blk_x - round($::env(ECO_COMPARE_WEST) * $dbu)}] \
                       [expr {$blk_top + round($::env(ECO_COMPARE_NORTH) * $dbu)}]]
set field_flops {}
foreach net $field_wdata {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend field_flops [$iterm getInst]
        }
    }
}
set flop_point [eco_centroid [concat $field_flops $read_flops]]

# The new gates hang on the tree tap that clocks the nearest copy of the
# read-data register's own gate, so that the new flops arrive as that
# register's do. A gate on a leaf buffer's net would put its flops 0.44 to
# 0.56 ns after that leaf's other sinks at ss, past the end of the arrival
# window.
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

set pins_before [net_pins]

# The register port's fields, start, access_addr, the resets, test_mode and
# the queue head's settle time reach the new cells through a buffer beside
# their driver, so that a start cell sees one small load more and repair can
# size the new buffer instead of the start cell. In run sm2a the queue head's
# drivers, nand2_1 and nand2_2 cells, drove the compare's inputs 150 um away
# directly, and the routed database missed setup at blk_data by 3.0 ns.
set isolated [concat $field_wdata $field_addr [list $field_write $start] $access_addr \
    [list $raw_core_reset $raw_reg_reset $test_mode] $head_settle]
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
foreach name {field_wdata field_addr access_addr head_settle} {
    set $name [lmap net [set $name] {dict get $taps $net}]
}
set field_write [dict get $taps $field_write]
set start [dict get $taps $start]
foreach name {raw_core_reset raw_reg_reset test_mode} {
    set $name [dict get $taps [set $name]]
}

# SETTLE_MIN's own reset synchronizer, asserted while both resets are and
# bypassed in test_mode, as reset_sync is. Its clock is the clk_core leaf of
# the nearest ungated scan flop. The register port's flops nearby are on
# clk_reg, so each leaf is traced back through its buffers to its port.
set clock_leaves {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfr* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    if {[eco_clock_port $clock] eq "clk_core"} {
        lappend clock_leaves [list $inst {*}[eco_center $inst]]
    }
}
set floor_leaf [eco_pin_net [eco_nearest $clock_leaves $flop_point] CLK]
set floor_or [eco_new_inst $::env(ECO_OR) u_floor_reset_or $flop_point]
set floor_mux [eco_new_inst $::env(ECO_MUX) u_floor_reset_mux $flop_point]
set floor_tie [eco_new_inst $::env(ECO_TIE) u_floor_reset_tie $flop_point]
set floor_in [eco_new_net floor_rst_in_n]
set floor_reset [eco_new_net floor_rst_n]
set floor_one [eco_new_net u_floor_reset_one]
set stage_nets [list [eco_new_net u_floor_reset.stage1] [eco_new_net u_floor_reset.stage2]]
eco_connect $floor_or A $raw_core_reset
eco_connect $floor_or B $raw_reg_reset
eco_connect $floor_or X $floor_in
eco_connect $floor_tie HI $floor_one
set floor_stages {}
foreach stage {1 2} net $stage_nets data [list $floor_one [lindex $stage_nets 0]] {
    set flop [eco_new_inst $::env(ECO_FLOP) "u_floor_reset.stage$stage\$_DFF_PN0_" $flop_point]
    eco_connect $flop CLK $floor_leaf
    eco_connect $flop D $data
    eco_connect $flop Q $net
    eco_connect $flop RESET_B $floor_in
    lappend floor_stages $flop
}
eco_connect $floor_mux A0 [lindex $stage_nets 1]
eco_connect $floor_mux A1 $floor_in
eco_connect $floor_mux S $test_mode
eco_connect $floor_mux X $floor_reset

puts "ECO: SETTLE_MIN reset synchronizer on clock leaf [$floor_leaf getName]"

# The 23 new scan flops take the scan enable of the nearest scan flop through
# a buffer of their own. In run sm3a the 21 SETTLE_MIN flops hung on that
# flop's net directly and read 1.03 ns at their SCE pins after the route, and
# the synchronizer's two stages had no scan enable at all.
set scan_flops [eco_cells_with_pin sky130_fd_sc_hd__sdfr* SCE]
set neighbour [eco_nearest $scan_flops $flop_point]
set scan_enable_buffer [eco_new_inst $::env(ECO_BUFFER) eco_settle_scan_enable $flop_point]
set scan_enable [eco_new_net eco_settle_scan_enable_net]
eco_connect $scan_enable_buffer A [eco_pin_net $neighbour SCE]
eco_connect $scan_enable_buffer X $scan_enable
foreach flop $floor_stages {
    eco_connect $flop SCE $scan_enable
}
set settle_flops {}
set settle_nets {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set flop [eco_new_inst $::env(ECO_FLOP) [eco_bit_name u_csr/settle_min $bit \$_DFF_PN0_] $flop_point]
    set net [eco_new_net [eco_bit_name u_csr/settle_min $bit]]
    eco_connect $flop D [lindex $field_wdata $bit]
    eco_connect $flop Q $net
    eco_connect $flop RESET_B $floor_reset
    eco_connect $flop SCE $scan_enable
    lappend settle_flops $flop
    lappend settle_nets $net
}

# ----------------------------------------------------------------------------
# Logic in front of the changed D pins
# ----------------------------------------------------------------------------

# Each module is mapped on its own and placed at its own point. The compare
# takes SETTLE_MIN through a buffer a bit at its own point, so that its cells
# are drawn to the blanker word registers alone.
proc eco_map_logic {top} {
    set ::env(ECO_LOGIC_TOP) $top
    set ::env(ECO_LOGIC_JSON) $::env(RESULTS_DIR)/$top.json
    set ::env(ECO_LOGIC_V) $::env(RESULTS_DIR)/$top.v
    exec yosys -q -c [file join $::eco_dir logic_synth.tcl] -l $::env(LOG_DIR)/5_4_$top.log > /dev/null
    return $::env(ECO_LOGIC_JSON)
}

set inputs [dict create \
    start        [list $start] \
    field_write  [list $field_write] \
    field_addr   $field_addr \
    access_addr  $access_addr \
    settle_min   $settle_nets \
    read_value   $read_value]
set outputs [dict create \
    settle_write u_csr/settle_write \
    read_next    u_csr/read_next]
set access [eco_logic [eco_map_logic settle_min_access] settle_min_access $inputs $outputs eco_settle $flop_point]

set received {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set buffer [eco_new_inst $::env(ECO_BUFFER) "eco_settle_receiver_$bit" $compare_point]
    set net [eco_new_net "eco_settle_receiver_net$bit"]
    eco_connect $buffer A [lindex $settle_nets $bit]
    eco_connect $buffer X $net
    lappend received $net
}
set inputs [dict create settle_min $received head_settle $head_settle]
set outputs [dict create word_settle u_timing/word_settle]
set access_cells $::eco_logic_cells
set compare [eco_logic [eco_map_logic settle_min_compare] settle_min_compare $inputs $outputs eco_compare $compare_point]
set compare_cells [lrange $::eco_logic_cells [llength $access_cells] end]

set settle_write [lindex [dict get $access settle_write] 0]
foreach flop $blk_flops net [dict get $compare word_settle] {
    eco_connect $flop D $net
}
foreach flop $read_flops net [dict get $access read_next] {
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

# The spread draws the compare to the blanker word registers, over about
# 160 um. It keeps the arrangement that the spread gives it, drawn in by
# ECO_COMPARE_SCALE about its point: in run sm2a, moved whole, its chain of
# nand gates drove 30 to 40 fF a stage and the compare took 6.5 ns at ss.
eco_draw_in $compare_cells $compare_point $::env(ECO_COMPARE_SCALE)

# The spread also draws the read-back gates north along the SETTLE_MIN nets
# to the compare: in run sm3a the access logic stood between y = 37 and
# 545 um, up to 500 um from the read-data register, and its nets read up to
# 2.7 ns of slew after the route. It is drawn in by ECO_ACCESS_SCALE about the
# centroid of the field and read-data registers.
eco_draw_in $access_cells $flop_point $::env(ECO_ACCESS_SCALE)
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

# The synchronizer's first stage goes just ahead of its second, so that it
# feeds that flop alone, as the stitch hook orders every synchronizer.
lappend path {*}$floor_stages

# The scan input of the link's second flop moves to the last new flop.
set tail_net [eco_pin_net $splice_to SCD]
set previous $tail_net
foreach flop $path {
    eco_connect $flop SCD $previous
    set previous [eco_pin_net $flop Q]
}
eco_connect $splice_to SCD $previous
puts "ECO: [llength $path] flops spliced into chain $splice_chain between [$splice_from getName] and [$splice_to getName]\
      at position $splice_index"
set chains [eco_trace_chains]
eco_chain_report $chains $::env(REPORTS_DIR)/scan_chains.rpt

# Repair must not buffer the synchronizer's first stage output, which feeds
# the second stage alone.
[lindex $stage_nets 0] setDoNotTouch 1

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------

# Timing in this session does not see every connection that the edits made
# through the database (run sm2a read setup at blk_data as met before the
# route, and a new session on the same database read -5.2 ns), so repair and
# routing run in a session of their own on the edited database. The wires of
# the changed nets go here, and the state that the next session needs is
# written beside the database.
unwire_changed_nets $pins_before
set stream [open $::env(RESULTS_DIR)/5_4_eco_edited.tcl w]
puts $stream "set ::eco_touched_names [list [lsort -unique [lmap net $::eco_touched_nets {$net getName}]]]"
puts $stream "set ::eco_logic_names [list [lmap inst $::eco_logic_cells {$inst getName}]]"
puts $stream "set ::eco_fill_removed $::eco_fill_removed"
puts $stream "set ::eco_edit_minutes [expr {([clock seconds] - $start_time) / 60}]"
close $stream
write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb

