# ============================================================================
# enable_paths.tcl
# Setup paths into the pool slots' clock gate enables, slot by slot
# ============================================================================

# Run as: ODB=... SPEF=... openroad -exit enable_paths.tcl
# For each pool slot, the copies of its clock gate, the span of their
# placement, and the worst setup slack at their GATE pins at ss, with sign-off's
# 5% OCV and 10% on the SRAMs' cell delays. Stops when a slot has no copy or a
# GATE pin is untimed.

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $sram_lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints vsb_sched_func.sdc]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram $srams {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "%-6s %6s %10s %10s %10s  %s" slot copies "span x um" "span y um" "WNS ns" "worst GATE pin"]
for {set slot 0} {$slot < 8} {incr slot} {
  set copies {}
  foreach inst [$block getInsts] {
    # Names keep the netlist's escaped brackets.
    if {[string first "u_loop.u_pool/g_slot\\\[$slot\\\].u_slot_gate.u_cell" [$inst getName]] == 0} {
      lappend copies $inst
    }
  }
  if {[llength $copies] == 0} {
    error "enable_paths: no gate copy found for slot $slot"
  }
  set xs {}
  set ys {}
  set worst ""
  set worst_pin ""
  foreach inst $copies {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set pin [get_pins "[$inst getName]/GATE"]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e10} {
      error "enable_paths: [$inst getName]/GATE is not timed"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [$inst getName]/GATE
    }
  }
  puts [format "%-6d %6d %10.0f %10.0f %10.3f  %s" $slot [llength $copies] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
    $worst $worst_pin]
}
