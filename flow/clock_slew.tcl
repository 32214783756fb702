# ============================================================================
# clock_slew.tcl  Clock slew at every tree pin, one corner
# ============================================================================

# The constraints hold every pin of the clock trees to 150 ps at every
# corner. The tree is judged here on estimated wires, which read long clock
# nets lighter than the extraction, so the stage keeps the flow's slew margin
# in hand.

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)
read_sdc $::env(OKBF_SDC)
set_propagated_clock [all_clocks]
source $::env(OKBF_LAYER_RC)
estimate_parasitics -placement

set limit [expr {0.150 * (1.0 - $::env(OKBF_SLEW_MARGIN) / 100.0)}]

# Every pin of the trees, from each clock port down to the clock pins of
# flops, SRAMs and hardened blocks
source [file join [file dirname [info script]] clock_pins.tcl]
set block [ord::get_db_block]
set tree [okbf_clock_tree $block [okbf_clock_sources]]

set rows {}
foreach entry [dict get $tree pins] {
  set pin [okbf_sta_pin $entry]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 15 "clock pin [lindex $entry 1] is not in the timing graph"
  }
  lappend rows [list [get_property $pin slew_max] [lindex $entry 1]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}

set report [open $::env(OKBF_REPORT) w]
puts $report [format "corner %s, %d clock pins, worst %.3f ns, limit %.3f ns, %d over" \
  $::env(OKBF_CORNER) [llength $rows] [lindex $rows 0 0] $limit $over]
foreach row [lrange $rows 0 9] {
  puts $report [format "  %.3f  %s" {*}$row]
}
close $report

if {![llength $rows]} {
  utl::error FLW 96 "no clock pins found"
}
if {$over} {
  utl::error FLW 97 [format "%d clock pins over %.3f ns at the %s corner" $over $limit $::env(OKBF_CORNER)]
}
