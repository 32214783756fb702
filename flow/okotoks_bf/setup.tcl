# ============================================================================
# setup.tcl  Top routing layers and global route capacity
# ============================================================================

# TopMetal1 carries the register port over the south partitions, TopMetal2
# is left to the supply
# The clock range binds only the nets above the tree's leaves (the trunk),
# which the clock stage estimates with these layers' figures. The SRAMs
# block Metal1 to Metal4, and the coordinate store lies across the band's
# middle: in trial R21 a register trunk net routed around it at 3.3 times its
# estimated capacitance and its 60 flops came 0.245 ns late. TopMetal1 carries
# the trunk across the SRAMs, Metal4 elsewhere, since TopMetal1 alone (3.28 um
# pitch, twice the spacing) left the global router in overflow in R24.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
