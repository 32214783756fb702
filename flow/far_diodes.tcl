# ============================================================================
# far_diodes.tcl  Antenna diodes beside gates far from their driver
# ============================================================================

# The kit's antenna deck counts a diode only where the layer being judged
# already joins it to the gate. In R30's top GDS four gates broke the rule
# under that reading: an FFT store's address input (221.3) behind 146 um of
# Metal3, whose Metal4 jog lay next to a driver 180 um away, and the first
# gates of reg_wdata[15] and reg_wdata[18] (214.6, 214.0) at the end of
# about 1,080 um of TopMetal1 from their pins. Every SRAM input and every
# gate on a net from an input port that lies more than 100 um from its
# driver gets a diode beside it, unless one is already within 30 um. A
# diode for an SRAM pin goes just outside the macro edge nearest the pin.
# Sourced after global routing and by each ECO; the names of the diodes
# that it adds are left in ::okbf_far_diode_cells.

source [file join [file dirname [info script]] diode_place.tcl]

proc okbf_far_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc okbf_far_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc okbf_far_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 12 "sg13g2_antennanp is not in the library"
  }
  set dbu   [$block getDbUnitsPerMicron]
  set far   [expr {100 * $dbu}]
  set reach [expr {30 * $dbu}]
  set step  [expr {2 * $dbu}]

  set added  {}
  set counts [dict create sram 0 port 0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }

    # Driver: a cell output or an input port
    set driver    ""
    set from_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [okbf_far_diode_centre [[lindex [$bterm getBPins] 0] getBBox]]
        set from_port 1
      }
    }
    if {$driver eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [okbf_far_diode_centre [$iterm getBBox]]
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver driver_x driver_y

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set macro  [string match RM_IHPSG13_* [$master getName]]
      if {[$master getName] eq "sg13g2_antennanp" || [$master isBlock] && !$macro} {
        continue
      }
      if {!$from_port && !$macro} {
        continue
      }
      lassign [okbf_far_diode_centre [$iterm getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far || [okbf_far_diode_near $net $x $y $reach]} {
        continue
      }
      if {$macro} {
        lassign [okbf_diode_outside $inst $x $y $step] x y
        dict incr counts sram
      } else {
        dict incr counts port
      }
      set index 0
      while {[$block findInst far_diode_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $diode far_diode_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      lappend added far_diode_$index
    }
  }
  utl::info FLW 13 [format "%d antenna diodes beside %d SRAM inputs and %d port loads far from their drivers" \
    [llength $added] [dict get $counts sram] [dict get $counts port]]
  set ::okbf_far_diode_cells $added
}

okbf_far_diodes
