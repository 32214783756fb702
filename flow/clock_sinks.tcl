# ============================================================================
# clock_sinks.tcl  Buffers beside clock sinks far from the tree
# ============================================================================

set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The tree builder hangs a few sinks on upper branches and delay chains, up
# to 900 um from their driver in the rebuild of R11, where two of them went
# over the clock slew limit. Each sink that far from its driver, or already
# slow on the estimate, gets a buffer beside it, which also brings it to the
# depth of its neighbours.
set sink_reach_um 150.0
set sink_slew_ns  0.12

# The tree builder also hangs a few sinks on a trunk net, beside the buffers
# of the next level, which puts them a level or two ahead of their
# neighbours: nine FFT flops of trial R21 came 0.16 ns before the next
# earliest top flop. Such a sink gets a buffer beside it as well, unless it
# is an SRAM's, which the tree already clocks late.
proc drives_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  }
}

set far {}
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getInst] isDoNotTouch]} {
    continue
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [pin_centre $iterm] x y
  lassign [pin_centre $driver] driver_x driver_y
  set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set slew  [get_property $pin slew_max]
  set on_trunk [expr {![[[$iterm getInst] getMaster] isBlock] && [drives_clock_buffer [$iterm getNet]]}]
  if {$reach > $sink_reach_um || $slew > $sink_slew_ns || $on_trunk} {
    lappend far [list $pin $x $y $reach $slew]
  }
}

set index 0
foreach entry $far {
  lassign $entry pin x y reach slew
  utl::info FLW 91 [format "clock sink %s, %.0f um from its driver, %.3f ns slew" [get_full_name $pin] $reach $slew]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name clk_sink_$index -net_name clk_sink_net_$index
  incr index
}
utl::info FLW 99 "$index clock sinks buffered beside their pins"
