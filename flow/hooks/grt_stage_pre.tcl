# ============================================================================
# grt_stage_pre.tcl
# Pre-route hook of the global route stage
# ============================================================================

# The capacities, tie padding and repair bounds of grt_pre.tcl, which the
# route ECO reads as well, then the receivers at the end of long hops, which
# only this stage changes.
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] grt_hop_receivers.tcl]
