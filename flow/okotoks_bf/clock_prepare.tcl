# ============================================================================
# clock_prepare.tcl  Partition clock pins off the tree builder
# ============================================================================

# The partitions get a branch of their own after the tree is built (clock.tcl),
# so the tree builder sees only the top's flops, clock gates and SRAMs
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "okbf_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 90 "[llength $::partition_clock_pins] partition clock pins kept off the tree"

# Repeaters from each clock port toward its sinks
source [file join [file dirname [info script]] .. clock_entry.tcl]
set ::clock_entry_net [okbf_clock_entry clk 200.0]

# reg_clk's chain climbs the south column at its pin's x to 25 um inside the
# band, where its last repeater roots the tree. The column's rows come back
# for it here.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] column.tcl]
column_rows
set pin_box [[lindex [[[ord::get_db_block] findBTerm reg_clk] getBPins] 0] getBBox]
set column_top [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[lindex [south_column] 3] + 25.0}]]
okbf_clock_entry reg_clk 200.0 [list $column_top]

# With free rows in the column, repairs legalize cells there: at its top a
# register port net then found no route past u_part0's north-east corner
# (GRT-0232 in R53, and in a trial of the clock stage of 077aadc on R52's
# placement, on reg_rdata[27] and two repair buffers' nets), so the column
# keeps only the chain's own rows
column_keep_chain reg_clk_entry_*
