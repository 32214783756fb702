# ============================================================================
# global_place.tcl  Scan chains and supplies after global placement
# ============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. connect.tcl]
