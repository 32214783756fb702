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

# The tree builder pads the free tree against its estimate of the gated lane
# tree, whose gate drove its root through a long net before the repair: in
# the first clean run the 538 free flops and the SRAMs came 0.5 ns after the
# lane flops. The top's trim and balance serve here too.
source [file join [file dirname [info script]] .. clock_trim.tcl]
okbf_trim_delay_chains [[$block findBTerm clk] getNet]
source [file join [file dirname [info script]] .. clock_balance.tcl]
okbf_delay_gated_trees [[$block findBTerm clk] getNet] 0.15
okbf_balance_leaves [[$block findBTerm clk] getNet] 0.10 8

repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and hold buffers need their supply pins before routing
source [file join [file dirname [info script]] .. connect.tcl]
