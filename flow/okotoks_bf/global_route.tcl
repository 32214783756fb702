# ============================================================================
# global_route.tcl  Antenna diodes at the partition boundaries
# ============================================================================

# The partition's abstract carries no antenna areas, so a long top wire into
# a partition input, or from a partition output into a top gate, could break
# the antenna rule in the GDS while check_antennas passes. Each such input and
# each gate that a partition drives gets a diode beside it before routing.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set step  [expr {2 * [$block getDbUnitsPerMicron]}]

proc place_diode {net x y} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set name "boundary_diode_[llength [$block getInsts]]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "okbf_partition"} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Inputs: a diode just outside the partition edge nearest the pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$outline xMin] - $step}] }
        1 { set x [expr {[$outline xMax] + $step}] }
        2 { set y [expr {[$outline yMin] - $step}] }
        3 { set y [expr {[$outline yMax] + $step}] }
      }
      place_diode $net $x $y
      incr diodes
      continue
    }

    # Outputs: a diode beside each top gate on the net
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $partition || ![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set location [$inst getLocation]
      place_diode $net [lindex $location 0] [lindex $location 1]
      incr diodes
    }
  }
}
utl::info FLW 60 "$diodes antenna diodes at the partition boundaries"

global_connect
detailed_placement
check_placement -verbose
