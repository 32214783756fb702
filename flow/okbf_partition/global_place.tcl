# ============================================================================
# global_place.tcl  Scan chains, SRAM buffers, spares and supplies
# ============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. macro_outputs.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] .. connect.tcl]
