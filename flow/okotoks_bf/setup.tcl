# ============================================================================
# setup.tcl  Top routing layers and global route capacity
# ============================================================================

# TopMetal1 carries the register port over the south partitions, TopMetal2
# is left to the supply
# The clock range binds only the nets above the tree's leaves (the trunk),
# which the clock stage estimates with these two layers' figures
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
