# ============================================================================
# diodes.tcl  Antenna diodes on the nets across the partition edges
# ============================================================================

# Sourced after the global route stage's repair (POST_GLOBAL_ROUTE_TCL) and
# by the ECO after its edits, so that no later buffer leaves a diode on the
# wrong side of itself. Each call adds only the diodes that are missing and
# leaves the names of the cells it added in ::okbf_diode_cells.
#
# The metal rule is cumulative, and neither level's check sees the ratio that
# a partition input builds inside the partition added to the top's wire to
# it. Without a diode at the pin, 15 partition inputs reached ratios of 200 to
# 295 in the flat GDS of R13 (the kit's antenna deck with diodes counted only
# where they protect), while both levels passed alone. In R15 the diodes
# stood beside the pins, but the hold repair of the route stage had since
# put a delay cell ahead of eleven pins and left their diodes on the far
# side: two of those inputs reached 235 and 332. Each partition input whose
# own net has no diode near its pin gets one just outside the partition edge
# nearest the pin.
#
# A top gate far from the partition output that drives it sees the whole top
# wire before the partition's driver is joined to it: one of u_part2's scan
# outputs reached 623 at a buffer 650 um away in R15, though the abstract
# gives the pin its driver's diffusion and the flow's check passed it. Each
# gate more than 100 um from the partition pin that drives it gets a diode
# beside it.

source [file join [file dirname [info script]] .. diode_place.tcl]

proc okbf_place_diode {block master net x y prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return [$inst getName]
}

# A diode of the net within reach of the point
proc okbf_has_diode {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc okbf_partition_diodes {} {
  set block     [ord::get_db_block]
  set partition [[ord::get_db] findMaster okbf_partition]
  set diode     [[ord::get_db] findMaster sg13g2_antennanp]
  if {$partition eq "NULL" || $diode eq "NULL"} {
    utl::error FLW 65 "okbf_partition or sg13g2_antennanp is not in the design"
  }
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {2 * $dbu}]
  set reach [expr {30 * $dbu}]
  set far   [expr {100 * $dbu}]

  set added  {}
  set inputs 0
  set loads  0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

      if {[$iterm isInputSignal]} {
        incr inputs
        if {[okbf_has_diode $net $x $y $reach]} {
          continue
        }
        lassign [okbf_diode_outside $inst $x $y $step] x y
        lappend added [okbf_place_diode $block $diode $net $x $y boundary_diode]
        continue
      }

      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$cell getLocation] lx ly
        if {abs($lx - $x) + abs($ly - $y) <= $far} {
          continue
        }
        incr loads
        if {[okbf_has_diode $net $lx $ly $reach]} {
          continue
        }
        lappend added [okbf_place_diode $block $diode $net $lx $ly load_diode]
      }
    }
  }
  utl::info FLW 63 "[llength $added] antenna diodes added for $inputs partition inputs and $loads far partition loads"
  set ::okbf_diode_cells $added
}

okbf_partition_diodes
