# ============================================================================
# common.tcl  Floorplan helpers shared by both levels
# ============================================================================

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core outline in microns as {x_low y_low x_high y_high}
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

# Rounds down to a multiple of the step counted from origin
proc snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

# The one instance of a hard macro whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Port bits of a bus or a scalar, lowest bit first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 2 "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Places a macro by the lower left corner of its outline and fixes it
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 3 [format "%s %s at (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Pins along an edge from start at the given pitch, west to east or south to
# north, alternating over the layers given
proc place_edge_pins {names edge start pitch layers {size {0.2 0.8}}} {
  lassign [die_box] die_xl die_yl die_xh die_yh
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $position $die_yh]}
      south {set location [list $position $die_yl]}
      west  {set location [list $die_xl $position]}
      east  {set location [list $die_xh $position]}
    }
    set pin_size [expr {$edge in {north south} ? $size : [lreverse $size]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}

# Bits of several ports in the order given
proc port_list {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}
