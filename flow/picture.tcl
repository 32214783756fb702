# ============================================================================
# picture.tcl  Outline, cells, macros and straps of a placed level
# ============================================================================

read_db $::env(OKBF_DB)
set block [ord::get_db_block]
set out   [open $::env(OKBF_BOXES) w]

proc emit {kind box} {
  global out
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

emit die [$block getDieArea]
foreach inst [$block getInsts] {
  emit [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  emit keepout [$blockage getBBox]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        emit [[$wire getTechLayer] getName] $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        emit pin $box
      }
    }
  }
}
close $out
