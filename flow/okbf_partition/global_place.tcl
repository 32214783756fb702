# ============================================================================
# global_place.tcl  Scan chains, SRAM buffers, spares and supplies
# ============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. macro_outputs.tcl]

# The flow sources this hook inside a procedure, and the spare script's own
# procedures share its settings as globals
uplevel #0 [list source [file join [file dirname [info script]] .. spares.tcl]]

source [file join [file dirname [info script]] .. connect.tcl]
