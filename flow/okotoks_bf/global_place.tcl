# ============================================================================
# global_place.tcl  Top scan chains, SRAM buffers, spares, supplies
# ============================================================================

# Chains 0 to 7 pass through the partitions in the netlist. The top's own
# flops form two chains on clk and one on reg_clk, so no chain mixes clocks.
set ::scan_plan {8 clk 9 clk 10 reg_clk}

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. macro_outputs.tcl]

# The flow sources this hook inside a procedure, and the spare script's own
# procedures share its settings as globals
uplevel #0 [list source [file join [file dirname [info script]] .. spares.tcl]]

source [file join [file dirname [info script]] .. connect.tcl]
