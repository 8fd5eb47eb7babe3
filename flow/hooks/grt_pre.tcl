# ============================================================================
# grt_pre.tcl
# Global route capacities, tie padding and repair bounds
# ============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# Layer capacities
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair bounds
# The flow's timing repair after global routing is limited to the worst
# endpoints, because every pass re-routes the nets that it touches.
set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
