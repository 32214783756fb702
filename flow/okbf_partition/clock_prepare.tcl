# ============================================================================
# clock_prepare.tcl  Clock entry repeaters ahead of the partition tree
# ============================================================================

source [file join [file dirname [info script]] .. clock_entry.tcl]
okbf_clock_entry clk 200.0
