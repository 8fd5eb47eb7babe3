# ============================================================================
# detail_place_pre.tcl
# Tie padding, and the tree's local skew in the placement figure
# ============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# Placement times ideal clocks, so its figure leaves out the local skew that
# the tree gives the loop's paths. The loop-stage budget allows 0.2 ns
# (vsb_sched specification, section 6.1); on release 1.0's clock tree database
# placement's 100 worst clk_core endpoints got 0.12 ns on average and 0.30 ns
# at the 90th percentile. PLACE_LOCAL_SKEW is added to the 0.375 ns of
# clocks_func.sdc here, after global placement and resizing, so that it
# counts in the stage's figure; 3_place.sdc is the floorplan's and keeps
# 0.375 ns. Detailed placement does not
# read timing. With the skew in the SDC from the floorplan on, timing-driven
# placement answered erratically: its figure came out 0.16 ns (0.12 ns added)
# and 0.82 ns (0.2 ns added) beyond the shift itself, while the clock tree
# stage read within 15 ps of release 1.0 (runs pl5a and pl5b). The tree
# stage reads the SDC again with the tree built, which restores 0.375 ns.
set_clock_uncertainty -setup [expr {0.375 + $::env(PLACE_LOCAL_SKEW)}] [get_clocks clk_core]
