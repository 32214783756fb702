# ============================================================================
# setup.tcl  Top routing layers and global route capacity
# ============================================================================

# TopMetal1 carries the register port over the south partitions, TopMetal2
# is left to the supply
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
