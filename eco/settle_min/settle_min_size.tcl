# ============================================================================
# settle_min_size.tcl
# Setup sizing of the settle floor ECO's new cells on a routed extraction
# ============================================================================

# Run by settle_min_route.tcl in a session of its own after each detailed
# route, with the flow's environment. ECO_SIZE_DB is the routed database in
# the results folder, ECO_SIZE_SPEF the stem of its extraction at each
# corner, ECO_SIZE_CELLS a file that names the new cells, one a line, and
# ECO_SIZE_OUT the file that this session writes: a new cell and its new
# master a line, for each cell it sized. The database is not written.
#
# In the ECO's own session, whose placement estimate stands beside the
# extraction, repair_timing re-estimated the nets of each cell it sized from
# placement and judged its moves wrongly: after run sm3e's first route it
# took blk_data from -0.428 to -0.671 ns on that session's figures. A session
# with only the extraction keeps each sized cell's wires as extracted: on run
# sm3c's routed database it took blk_data from -0.346 to +0.038 ns with 8
# cells (runs/sm3_settle_min_eco.rst).

foreach name {ECO_SIZE_DB ECO_SIZE_SPEF ECO_SIZE_CELLS ECO_SIZE_OUT ECO_SETUP_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "settle_min_size: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_SIZE_DB)] 5_4_eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SIZE_SPEF)_$corner.spef
}

set block [ord::get_db_block]
set stream [open $::env(ECO_SIZE_CELLS)]
set names [split [string trim [read $stream]] \n]
close $stream
array set new {}
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        error "settle_min_size: no new cell $name in [file tail $::env(ECO_SIZE_DB)]"
    }
    set new($name) 1
}
if {![array size new]} {
    error "settle_min_size: $::env(ECO_SIZE_CELLS) names no cell"
}

# Every other cell is held, and only sizing moves run (buffering in front of
# a held cell stops repair with ODB-0370, run sm2f).
set masters [dict create]
foreach inst [$block getInsts] {
    if {[info exists new([$inst getName])]} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    } else {
        $inst setDoNotTouch 1
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "settle_min_size: worst setup slack before [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
# On a database whose every net has wires, repair_timing re-estimates the nets
# it changes through the incremental global router, which this session has
# not started, and it stopped there with a segmentation fault in
# GlobalRouter::addDirtyNet (run sm3j). It runs as on a design that is not
# routed, and with no placement estimate made, each sized cell's nets keep
# their extraction.
rename ::design_is_routed ::design_is_routed_checked
proc ::design_is_routed {args} {
    return 0
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
rename ::design_is_routed {}
rename ::design_is_routed_checked ::design_is_routed
puts "settle_min_size: worst setup slack after [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

set stream [open $::env(ECO_SIZE_OUT) w]
set sized 0
dict for {name master} $masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts $stream "$name $now"
        incr sized
    }
}
close $stream
puts "settle_min_size: $sized new cells sized"
