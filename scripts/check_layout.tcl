# ============================================================================
# check_layout.tcl  Holds a routed level to its layout targets
# ============================================================================

# Run in openroad with OKBF_LEVEL, OKBF_DB (routed) and OKBF_CONFIG (flow
# settings). Prints one line per check and CHECK PASS or CHECK FAIL last.

source [file join [file dirname [info script]] check_common.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {OKBF_LEVEL OKBF_DB OKBF_CONFIG} {
  if {![info exists ::env($name)]} {
    verdict 0 inputs "$name is not set"
    finish
  }
}
set level $::env(OKBF_LEVEL)
if {$level ni {okbf_partition okotoks_bf}} {
  verdict 0 inputs "unknown level $level"
  finish
}
if {![file readable $::env(OKBF_DB)] || [catch {read_db $::env(OKBF_DB)} message]} {
  verdict 0 database "cannot read $::env(OKBF_DB)"
  finish
}
if {[catch {set config [read [open $::env(OKBF_CONFIG)]]}]} {
  verdict 0 inputs "cannot read $::env(OKBF_CONFIG)"
  finish
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# First few names of a list of objects, for the detail of a verdict
proc names {objects} {
  if {![llength $objects]} {
    return ""
  }
  return " ([join [lmap object [lrange $objects 0 2] {$object getName}] {, }])"
}

lassign [box_um [$block getDieArea]]  die_xl die_yl die_xh die_yh
lassign [box_um [$block getCoreArea]] core_xl core_yl core_xh core_yh
set die_width  [expr {$die_xh - $die_xl}]
set die_height [expr {$die_yh - $die_yl}]
set centre_x   [expr {($die_xl + $die_xh) / 2.0}]
set centre_y   [expr {($die_yl + $die_yh) / 2.0}]

# Signal layers of each level, supply above them
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
if {$level eq "okbf_partition"} {
  set top_signal Metal5
  set top_supply TopMetal1
} else {
  set top_signal TopMetal1
  set top_supply TopMetal2
}
set signal_layers [lrange $routing_layers 0 [lsearch -exact $routing_layers $top_signal]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

if {$level eq "okbf_partition"} {
  set aspect [expr {$die_width / $die_height}]
  verdict [near $aspect 1.2 0.02] aspect [format "width to height %.3f, target 1.2" $aspect]
} else {
  set aspect [expr {$die_height / $die_width}]
  verdict [near $aspect 1.3 0.02] aspect [format "height to width %.3f, target 1.3" $aspect]
}

# Fillers are left out, tie and antenna cells are counted
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] xl yl xh yh
  set row_area [expr {$row_area + ($xh - $xl) * ($yh - $yl)}]
}
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
if {$cell_area > 0.0 && $row_area > 0.0} {
  set start [expr {$level eq "okbf_partition" ? "52% at the floorplan" : "set by the partitions"}]
  verdict 1 utilization [format "cells %.0f um2 and macros %.0f um2, %.1f%% of the core (%s), cells %.1f%% of the rows, no bound after routing" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $start \
    [expr {100.0 * $cell_area / $row_area}]]
} else {
  verdict 0 utilization "no placed cells or no rows"
}

# ----------------------------------------------------------------------------
# Keep-out box
# ----------------------------------------------------------------------------

# Shapes on these layers may not enter the keep-out. A TopVia1 is caught by
# its Metal5 enclosure, TopMetal1 and TopMetal2 may pass over.
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] < [[$tech findLayer TopVia1] getNumber]} {
    lappend low_layers [$layer getName]
  }
}

proc in_keepout {xl yl xh yh} {
  global keepout
  lassign $keepout kxl kyl kxh kyh
  return [expr {$xl < $kxh && $xh > $kxl && $yl < $kyh && $yh > $kyl}]
}

# Via boxes on the low layers that reach into the keep-out, from a via
# master placed by the lower left corner of its bounding box
proc via_in_keepout {via x y} {
  global low_layers
  set origin_box [$via getBBox]
  set dx [expr {$x - [$origin_box xMin]}]
  set dy [expr {$y - [$origin_box yMin]}]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ni $low_layers} {
      continue
    }
    if {[in_keepout [um [expr {[$box xMin] + $dx}]] [um [expr {[$box yMin] + $dy}]] \
                    [um [expr {[$box xMax] + $dx}]] [um [expr {[$box yMax] + $dy}]]]} {
      return 1
    }
  }
  return 0
}

set keepout {}
if {$level eq "okotoks_bf"} {
  set part0 [$block findInst u_part0]
  set part2 [$block findInst u_part2]
  if {$part0 eq "NULL" || $part2 eq "NULL"} {
    verdict 0 keepout_box "no u_part0 or u_part2 to find the band from"
  } else {
    set band_yl [lindex [box_um [$part0 getBBox]] 3]
    set band_yh [lindex [box_um [$part2 getBBox]] 1]
    set keepout_xl [expr {$centre_x - 80.0}]
    set keepout_yl [expr {$centre_y + ($band_yh - $band_yl) / 4.0 - 80.0}]
    set keepout [list $keepout_xl $keepout_yl [expr {$keepout_xl + 160.0}] [expr {$keepout_yl + 160.0}]]

    # Blockages as the floorplan drew them
    set placement {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lassign [box_um [$blockage getBBox]] xl yl xh yh
        if {[near $xl $keepout_xl 1.0] && [near $yl $keepout_yl 1.0]} {
          set placement [list $xl $yl $xh $yh]
        }
      }
    }
    if {![llength $placement]} {
      verdict 0 keepout_box [format "no hard placement blockage at (%.2f, %.2f)" $keepout_xl $keepout_yl]
    } else {
      lassign $placement xl yl xh yh
      set offset [expr {($yl + $yh) / 2.0 - $centre_y}]
      set ok [expr {[near [expr {$xh - $xl}] 160.0 0.5] && [near [expr {$yh - $yl}] 160.0 0.5] &&
                    $yl > $centre_y && [near [expr {($xl + $xh) / 2.0}] $centre_x 1.0]}]
      verdict $ok keepout_box [format "%.2f x %.2f um from (%.2f, %.2f), centre %.2f um north of the die centre" \
        [expr {$xh - $xl}] [expr {$yh - $yl}] $xl $yl $offset]
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      lassign [box_um [$obstruction getBBox]] xl yl xh yh
      if {[near $xl $keepout_xl 1.0] && [near $yl $keepout_yl 1.0] &&
          [near $xh [expr {$keepout_xl + 160.0}] 1.0] && [near $yh [expr {$keepout_yl + 160.0}] 1.0]} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set blocked [lsort -unique $blocked]
    verdict [expr {$blocked eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] keepout_blockages \
      "routing blockages on [expr {[llength $blocked] ? $blocked : {no layer}}]"

    # Cells, fillers included
    set inside {}
    foreach inst [$block getInsts] {
      if {[in_keepout {*}[box_um [$inst getBBox]]]} {
        lappend inside $inst
      }
    }
    verdict [expr {![llength $inside]}] keepout_cells "[llength $inside] instances inside[names $inside]"
  }
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

# Length in microns and via landings per layer, over every signal net
foreach name $routing_layers {
  set length($name)   0.0
  set landings($name) 0
  set users($name)    {}
}
set routed    0
set unrouted  {}
set low_hits  {}
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $net
    }
    continue
  }
  incr routed
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_item]} {
      set shape [$path_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          set name [$layer getName]
          incr landings($name)
          if {[lsearch -exact $users($name) $net] < 0 && [llength $users($name)] < 3} {
            lappend users($name) $net
          }
        }
        if {[llength $keepout] && [in_keepout {*}[box_um $shape]] &&
            [via_in_keepout $via [$shape xMin] [$shape yMin]]} {
          lappend low_hits $net
        }
        continue
      }
      set name [[$path_item cget -layer] getName]
      set length($name) [expr {$length($name) + [um [$shape getLength]]}]
      if {[lsearch -exact $users($name) $net] < 0 && [llength $users($name)] < 3} {
        lappend users($name) $net
      }
      if {[llength $keepout] && $name in $low_layers && [in_keepout {*}[box_um $shape]]} {
        lappend low_hits $net
      }
    }
  }
  rename $walker ""
}

if {!$routed} {
  verdict 0 routing "no signal wires, [llength $unrouted] nets unrouted"
} else {
  verdict [expr {![llength $unrouted]}] routing \
    "$routed signal nets routed, [llength $unrouted] with two or more pins unrouted[names $unrouted]"
}

# Every signal layer is reported with its length, a layer above the signal
# layers fails on any segment or via landing
set max_layer [expr {[regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> value] ? $value : "unset"}]
verdict [expr {$max_layer eq $top_signal}] routing_setting \
  "MAX_ROUTING_LAYER $max_layer in [file tail $::env(OKBF_CONFIG)], signals end at $top_signal"
if {!$routed} {
  verdict 0 signal_layers "no signal wires to measure"
} else {
  foreach name $routing_layers {
    set detail [format "%.0f um, %d via landings" $length($name) $landings($name)]
    if {$name in $signal_layers} {
      verdict 1 signal_$name $detail
    } else {
      set used [expr {$length($name) > 0.0 || $landings($name) > 0}]
      verdict [expr {!$used}] signal_$name "$detail, above $top_signal[names $users($name)]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------

set supply_used {}
set supply_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend supply_used [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        if {[llength $keepout] && [in_keepout {*}[box_um $box]] &&
            [via_in_keepout $via [$box xMin] [$box yMin]]} {
          incr supply_hits
        }
      } else {
        set name [[$box getTechLayer] getName]
        lappend supply_used $name
        if {[llength $keepout] && $name in $low_layers && [in_keepout {*}[box_um $box]]} {
          incr supply_hits
        }
      }
    }
  }
}
set supply_layers {}
foreach name $routing_layers {
  if {$name in $supply_used} {
    lappend supply_layers $name
  }
}
verdict [expr {[lindex $supply_layers end] eq $top_supply}] supply_layers \
  "special wires on $supply_layers, top layer $top_supply"

# ----------------------------------------------------------------------------
# Keep-out routing
# ----------------------------------------------------------------------------

if {[llength $keepout]} {
  if {!$routed} {
    verdict 0 keepout_signal_wires "no signal wires to check"
  } else {
    set low_hits [lsort -unique $low_hits]
    verdict [expr {![llength $low_hits]}] keepout_signal_wires \
      "[llength $low_hits] nets below TopMetal1 inside[names $low_hits]"
  }
  verdict [expr {!$supply_hits}] keepout_supply_wires "$supply_hits special shapes below TopMetal1 inside"

  set fill_hits 0
  set fills [$block getFills]
  foreach fill $fills {
    set rect [$fill getRect]
    if {[[$fill getTechLayer] getName] in $low_layers && [in_keepout {*}[box_um $rect]]} {
      incr fill_hits
    }
  }
  verdict [expr {!$fill_hits}] keepout_metal_fill "$fill_hits of [llength $fills] fill shapes below TopMetal1 inside"
}

finish
