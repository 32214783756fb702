# ============================================================================
# eco_hold.tcl  Hold pins and their delay cells in an ECO
# ============================================================================

# Repair at global route leaves a few pins short where it would not buffer a
# driver with other loads, and signoff's fast extraction reads some of them
# shorter than the flow's. Each pin under the margin on the extracted wires
# gets a delay cell of its own ahead of it, if its setup slack can carry the
# cell. A pin with hold in hand but too little setup for a delay cell is
# left as it is. Path objects crash property queries with two corners
# loaded, so the endpoints are read from the report instead.
proc okbf_eco_hold_pins {margin} {
  set ::okbf_hold_margin $margin
  with_output_to_variable report {
    report_checks -path_delay min -slack_max $::okbf_hold_margin -group_path_count 1000 \
      -endpoint_path_count 1 -format end -digits 4
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
      continue
    }
    # Brackets belong to a flop's name, or index a macro's bus pin
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
      utl::warn FLW 71 "$name keeps its hold of [format %.4f $slack] ns, an output port"
      continue
    }
    if {[llength $pin] != 1} {
      utl::error FLW 76 "hold endpoint $name is not found as one pin"
    }
    set setup [get_property $pin slack_max]
    puts [format "eco hold %s: hold %.4f ns, setup %.3f ns" $name $slack $setup]
    if {$setup < 1.0 && $slack < 0.0} {
      utl::error FLW 80 "$name has no setup slack for a delay cell"
    }
    if {$setup < 1.0} {
      utl::warn FLW 81 "$name keeps its hold of [format %.4f $slack] ns, with no setup slack for a delay cell"
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] > 100} {
    utl::error FLW 82 "[llength $pins] hold misses are more than an ECO should mend"
  }
  return $pins
}

# Beside the pin's cell, or beside the pin itself on a macro or partition
proc okbf_eco_hold_cells {pins} {
  set index 0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
