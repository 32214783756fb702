# ============================================================================
# route_diodes.tcl  Diodes beside far gates after the route stage's repair
# ============================================================================

global_route -start_incremental
source [file join [file dirname [info script]] .. far_diodes.tcl]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
