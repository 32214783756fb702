# ============================================================================
# setup.tcl  Partition routing layers and global route capacity
# ============================================================================

# TopMetal1 stays free for the supply straps and the top's nets over the partition
# The clock range binds only the nets above the tree's leaves (the trunk),
# which the clock stage estimates with these two layers' figures
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Lower layers carry the rails' via stacks and the pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
