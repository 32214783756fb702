# ============================================================================
# clock_entry.tcl  Repeater chain from a clock port to its sinks
# ============================================================================

# The port's own driver reaches only the first buffer. Without the chain
# the partition's clk port drove 851 um to the tree's root and the top's clk
# port 1,312 um, 0.31 to 0.34 ns of slew at the slow corner against the
# clock-path limit of 0.15 ns. The repeaters are sg13g2_buf_16, which is not
# among the tree builder's buffers, so it follows the chain and builds its
# tree below the last one (with its own buffers on the chain it skips every
# net, CTS-0105). Sourced ahead of the tree builder.
proc okbf_on_rows {x y} {
  set block [ord::get_db_block]
  set dbu_x [expr {round($x * [$block getDbUnitsPerMicron])}]
  set dbu_y [expr {round($y * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc okbf_clock_entry {port span {waypoints {}}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set die   [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set inset 10.0
  set x [expr {min(max($x, [$die xMin] / 1000.0 + $inset), [$die xMax] / 1000.0 - $inset)}]
  set y [expr {min(max($y, [$die yMin] / 1000.0 + $inset), [$die yMax] / 1000.0 - $inset)}]

  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] == 0} {
    utl::error FLW 5 "clock port $port drives nothing"
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]

  # One buffer beside the port, then one every span toward the sinks' centre,
  # by way of any waypoints given. A place with no row (a channel between
  # partitions) gets none, since the legalizer would only heap those buffers
  # at the next row.
  set index 0
  set step  [expr {$span / 10.0}]
  set last_x ""
  set targets [concat $waypoints [list [list $centre_x $centre_y]]]
  set target 0
  while {1} {
    if {[okbf_on_rows $x $y]} {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
        -load_pins $loads -location [list $x $y] -buffer_name ${port}_entry_$index -net_name ${port}_entry_net_$index
      incr index
      set last_x $x
      set last_y $y
    }
    while {$target < [llength $targets] - 1 &&
           abs([lindex $targets $target 0] - $x) + abs([lindex $targets $target 1] - $y) < 1.0} {
      incr target
    }
    lassign [lindex $targets $target] target_x target_y
    set final [expr {$target == [llength $targets] - 1}]
    set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$final && $distance <= $span && $last_x ne ""} {
      break
    }
    if {$final && $distance < 1.0} {
      utl::error FLW 16 "no row on the way from clock port $port to its sinks"
    }
    set advance [expr {$last_x ne "" && abs($x - $last_x) + abs($y - $last_y) < 1.0 ? $span : $step}]
    if {$distance <= $advance} {
      set x $target_x
      set y $target_y
    } else {
      set x [expr {$x + ($target_x - $x) * $advance / $distance}]
      set y [expr {$y + ($target_y - $y) * $advance / $distance}]
    }
  }
  utl::info FLW 6 [format "clock port %s: %d entry repeaters toward (%.0f, %.0f) um" $port $index $centre_x $centre_y]
  return [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}
