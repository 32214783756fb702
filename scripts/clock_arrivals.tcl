# ============================================================================
# clock_arrivals.tcl  Clock arrival at every clock pin of a level, one corner
# ============================================================================
#
# Environment: OKBF_LIBS (Liberty views of one corner), OKBF_DB, OKBF_SDC, and
# either OKBF_SPEF (routed, extracted) or OKBF_LAYER_RC (the clock stage's own
# wire figures, estimated on placement), OKBF_OUT. Each line of the output is
# a register or macro clock pin of clk, its latest rising arrival in ns, with
# no derate. scripts/clock_compare.py sets two such lists side by side.

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)
set ::clock_tree_built 1
read_sdc $::env(OKBF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(OKBF_SPEF)] && $::env(OKBF_SPEF) ne ""} {
  read_spef $::env(OKBF_SPEF)
} else {
  source $::env(OKBF_LAYER_RC)
  estimate_parasitics -placement
}
unset_timing_derate

set out [open $::env(OKBF_OUT) w]
set count 0
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "Error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $out [format "%s %.4f" [get_full_name $pin] $arrival]
  incr count
}
close $out
if {$count == 0} {
  puts "Error: no clock pin of clk found"
  exit 1
}
puts "clock arrivals at $count pins written to $::env(OKBF_OUT)"
