# ============================================================================
# clock_report.tcl  Clock insertion and skew per block
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 5.1
set skew_limit      0.7

# Insertion is the tree's own delay at the corner, so the OCV derates of the
# SDC are taken off
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc block_of {name} {
  global level
  if {$level ne "flat"} {
    return okbf_partition
  }
  if {[regexp {^(u_part\d+)/} $name -> inst]} {
    return $inst
  }
  return top
}

proc is_sram {pin} {
  return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Latency of the rising edge at the pin from the edge at the clock's port.
# The SDC's driving cell on the port is counted in, as sta puts its delay on
# the port's wire.
proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

set falling [all_registers -fall_clock [all_clocks] -edge_triggered]
if {[llength $falling]} {
  error "[llength $falling] registers take a falling clock edge, which this report does not measure"
}

# Every SRAM clock pin must be a sink of clk
set sram_pins {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    foreach pin [get_pins -quiet [get_full_name $inst]/*CLK] {
      if {[regexp {^([AB]_)?CLK$} [get_property $pin lib_pin_name]]} {
        lappend sram_pins [get_full_name $pin]
      }
    }
  }
}

set sinks [dict create]
set clk_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[is_sram $pin] ? "sram" : "flop"}]
  dict lappend sinks [block_of $name] [list $kind [latency $pin] $name]
  lappend clk_pins $name
}
foreach name $sram_pins {
  if {$name ni $clk_pins} {
    lappend problems "SRAM clock pin $name is not reached by clk"
  }
}

set port_sinks {}
if {$level eq "flat"} {
  foreach pin [all_registers -rise_clock reg_clk -edge_triggered -clock_pins] {
    lappend port_sinks [list [expr {[is_sram $pin] ? "sram" : "flop"}] [latency $pin] [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc spread {entries {kind ""}} {
  set times {}
  foreach entry $entries {
    if {$kind eq "" || [lindex $entry 0] eq $kind} {
      lappend times [lindex $entry 1]
    }
  }
  if {![llength $times]} {
    return {0 - - - -}
  }
  set sorted [lsort -real $times]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [llength $sorted] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

proc row {channel label entries kind} {
  lassign [spread $entries $kind] count low mean high skew
  puts $channel [format "%-16s %-6s %6s %9s %9s %9s %9s" $label [expr {$kind eq "" ? "all" : $kind}] $count $low $mean $high $skew]
}

set blocks [expr {$level eq "flat" ? [concat top $instances] : "okbf_partition"}]
set all_sinks {}
foreach block $blocks {
  if {![dict exists $sinks $block]} {
    lappend problems "no clk sink found in $block"
    continue
  }
  set all_sinks [concat $all_sinks [dict get $sinks $block]]
}
lassign [spread $all_sinks] count low mean high skew

set verdicts {}
if {$count == 0} {
  lappend problems "clk reaches no register"
} else {
  set scope [expr {$level eq "flat" ? "all five blocks" : "okbf_partition alone"}]
  lappend verdicts [list [expr {$high <= $insertion_limit}] "clk insertion, $scope" "$high ns" "at most $insertion_limit ns"]
  lappend verdicts [list [expr {$skew <= $skew_limit}] "clk skew, $scope" "$skew ns" "at most $skew_limit ns"]
}
if {$level eq "flat"} {
  lassign [spread $port_sinks] port_count port_low port_mean port_high port_skew
  if {$port_count == 0} {
    lappend problems "reg_clk reaches no register"
  } else {
    lappend verdicts [list [expr {$port_high <= $insertion_limit}] "reg_clk insertion, top" "$port_high ns" "at most $insertion_limit ns"]
  }
}

# The SRAM models may carry the macro's own clock delay as clock tree path
# arcs, which no pin arrival shows
set internal 0
foreach lib $::env(OKBF_LIBS) {
  if {[string match *RM_IHPSG13_* [file tail $lib]]} {
    set channel [open $lib]
    incr internal [regexp -all {clock_tree_path} [read $channel]]
    close $channel
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed 0
foreach verdict $verdicts {
  if {![lindex $verdict 0]} {
    incr failed
  }
}
if {[llength $problems]} {
  set status FAIL
} elseif {[llength $shortfalls]} {
  set status INCOMPLETE
} elseif {$failed} {
  set status FAIL
} else {
  set status PASS
}

set report [open $out/report.txt w]
puts $report "level $level, corner $corner, mode $mode, derates off"
puts $report "top parasitics [expr {$level eq "flat" ? $top_parasitics : "not read"}]"
puts $report $annotation
puts $report ""
puts $report "Latency of the rising edge in ns from the clk port, with the SDC's driving cell on the port"
puts $report [format "%-16s %-6s %6s %9s %9s %9s %9s" block sinks pins min mean max skew]
foreach block $blocks {
  if {[dict exists $sinks $block]} {
    foreach kind {flop sram ""} {
      row $report $block [dict get $sinks $block] $kind
    }
  }
}
row $report "all blocks" $all_sinks flop
row $report "all blocks" $all_sinks sram
row $report "all blocks" $all_sinks ""
if {$level eq "flat"} {
  puts $report ""
  puts $report "reg_clk, from its port"
  row $report top $port_sinks ""
}
if {$level eq "flat"} {
  puts $report ""
  puts $report "Inside each partition, from the first cells on its clk pin"
  puts $report [format "%-16s %9s %9s %9s %9s" instance pin_ns min max skew]
  foreach inst $instances {
    set entry_times {}
    foreach pin [get_pins -of_objects [get_nets $inst/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry_times [latency $pin]
      }
    }
    if {![llength $entry_times] || ![dict exists $sinks $inst]} {
      continue
    }
    set entry [tcl::mathfunc::min {*}$entry_times]
    lassign [spread [dict get $sinks $inst]] inside_count inside_low inside_mean inside_high inside_skew
    puts $report [format "%-16s %9.3f %9.3f %9.3f %9s" $inst $entry \
      [expr {$inside_low - $entry}] [expr {$inside_high - $entry}] $inside_skew]
  }
}
puts $report ""
if {$internal} {
  puts $report "The SRAM Liberty files hold $internal clock tree path entries: the macros' internal clock delay comes on top of the SRAM pin figures."
} else {
  puts $report "The SRAM Liberty files give no internal clock delay (no clock tree path arcs). It is folded into their setup, hold and clock-to-output tables, and the SRAM figures are pin arrivals."
}
puts $report ""
foreach verdict $verdicts {
  lassign $verdict ok name value limit
  puts $report [format "%-4s  %-34s %10s  %s" [expr {$ok ? "pass" : "FAIL"}] $name $value $limit]
}
foreach line $problems {
  puts $report "problem: $line"
}
foreach line $shortfalls {
  puts $report "incomplete: $line"
}
puts $report "status $status"
close $report

set listing [open $out/clock_pins.txt w]
foreach block $blocks {
  if {[dict exists $sinks $block]} {
    foreach entry [lsort -real -index 1 [dict get $sinks $block]] {
      lassign $entry kind time name
      puts $listing [format "clk      %-16s %-5s %8.3f  %s" $block $kind $time $name]
    }
  }
}
foreach entry [lsort -real -index 1 $port_sinks] {
  lassign $entry kind time name
  puts $listing [format "reg_clk  %-16s %-5s %8.3f  %s" top $kind $time $name]
}
close $listing

set summary [format "%-16s %-6s %-5s clk %5s pins insertion %s to %s ns skew %s ns" \
  $corner $mode $level $count $low $high $skew]
if {$level eq "flat"} {
  append summary [format "  reg_clk %s pins to %s ns" $port_count $port_high]
}
append summary "  $status"
set lines [list $summary]
foreach line $problems {
  lappend lines "    problem: $line"
}
foreach line $shortfalls {
  lappend lines "    incomplete: $line"
}
foreach verdict $verdicts {
  if {![lindex $verdict 0]} {
    lappend lines "    over the limit: [lindex $verdict 1] [lindex $verdict 2], [lindex $verdict 3]"
  }
}
set channel [open $out/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

exit [dict get {PASS 0 FAIL 1 INCOMPLETE 2} $status]
