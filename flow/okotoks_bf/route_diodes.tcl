# ============================================================================
# route_diodes.tcl  Diodes at the partition edges after the route stage's repair
# ============================================================================

# The stage's hold repair puts delay cells ahead of partition pins, so the
# diodes follow it; their nets are routed again incrementally
global_route -start_incremental
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. far_diodes.tcl]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
