# ============================================================================
# clock.tcl  Clock sinks and repair after the partition tree
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# now: read the constraints again with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(OKBF_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. clock_fanout.tcl]
source [file join [file dirname [info script]] .. clock_sinks.tcl]
source [file join [file dirname [info script]] .. clock_repair.tcl]
okbf_repair_clock_slew 0.135 200.0 clk_slew

repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and hold buffers need their supply pins before routing
source [file join [file dirname [info script]] .. connect.tcl]
