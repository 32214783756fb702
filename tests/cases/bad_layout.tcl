# ============================================================================
# bad_layout.tcl  Layouts that check_layout must reject
# ============================================================================

read_db $::env(OKBF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Signal nets with at least two pins, taken in database order
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend nets $net
  }
  if {[llength $nets] == 2} {
    break
  }
}

# Adds one straight segment to the routing of a net
proc add_segment {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  puts "bad segment on $layer_name in [$net getName] from ($x1, $y1) to ($x2, $y2)"
}

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

if {$::env(OKBF_LEVEL) eq "okbf_partition"} {

  # Signal segment on the partition's supply layer
  add_segment [lindex $nets 0] TopMetal1 $centre_x $centre_y [expr {$centre_x + 40000}] $centre_y

} else {

  # Keep-out from the floorplan's placement blockage
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  set keepout_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
  set keepout_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

  # One standard cell moved into the keep-out
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
      $inst setLocation $keepout_x $keepout_y
      puts "bad cell [$inst getName] at ($keepout_x, $keepout_y)"
      break
    }
  }

  # Signal segment on the chip supply layer, west of the keep-out
  add_segment [lindex $nets 0] TopMetal2 [expr {[$keepout xMin] - 200000}] $keepout_y \
    [expr {[$keepout xMin] - 100000}] $keepout_y

  # Signal segment on Metal3 across the keep-out
  add_segment [lindex $nets 1] Metal3 [expr {[$keepout xMin] - 20000}] $keepout_y \
    [expr {[$keepout xMax] + 20000}] $keepout_y

  # Supply stripe on Metal4 inside the keep-out
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer Metal4] [expr {$keepout_x - 1000}] [expr {[$keepout yMin] + 10000}] \
    [expr {$keepout_x + 1000}] [expr {[$keepout yMax] - 10000}] STRIPE
  puts "bad stripe on Metal4 in VDD at x $keepout_x"
}

write_db $::env(OKBF_OUT)
