# ============================================================================
# check_floorplan.tcl  Holds a placed level to its floorplan targets
# ============================================================================

# Run in openroad with OKBF_LEVEL, OKBF_DB (placed), OKBF_FLOORPLAN_DB (before
# placement, for the starting utilization) and OKBF_CONFIG (flow settings).
# Prints one line per check and CHECK PASS or CHECK FAIL last.

set level    $::env(OKBF_LEVEL)
source [file join [file dirname [info script]] check_common.tcl]

read_db $::env(OKBF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Edge of the die that a port's pin shapes sit on, with their layers
proc pin_place {bterm} {
  lassign [box_um [[ord::get_db_block] getDieArea]] die_xl die_yl die_xh die_yh
  set edges  {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] xl yl xh yh
      lappend layers [[$box getTechLayer] getName]
      if {$yh >= $die_yh - 0.01} {
        lappend edges north
      } elseif {$yl <= $die_yl + 0.01} {
        lappend edges south
      } elseif {$xl <= $die_xl + 0.01} {
        lappend edges west
      } elseif {$xh >= $die_xh - 0.01} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

proc pin_centre_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
}

# Follows a net back through buffers and inverters to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

lassign [box_um [$block getDieArea]]  die_xl die_yl die_xh die_yh
lassign [box_um [$block getCoreArea]] core_xl core_yl core_xh core_yh
set die_width  [expr {$die_xh - $die_xl}]
set die_height [expr {$die_yh - $die_yl}]
set centre_x   [expr {($die_xl + $die_xh) / 2.0}]
set centre_y   [expr {($die_yl + $die_yh) / 2.0}]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config [read [open $::env(OKBF_CONFIG)]]
set top_layer [expr {$level eq "okbf_partition" ? "Metal5" : "TopMetal1"}]
verdict [regexp "MAX_ROUTING_LAYER\\s*=\\s*$top_layer\\M" $config] \
  routing_layers "signals end at $top_layer in [file tail $::env(OKBF_CONFIG)]"
set setup [read [open [file join [file dirname $::env(OKBF_CONFIG)] setup.tcl]]]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set clock_inside 0
if {[regexp "set_routing_layers -signal Metal2-$top_layer -clock (\\S+)-(\\S+)" $setup -> clock_low clock_high]} {
  set low  [lsearch -exact $layer_order $clock_low]
  set high [lsearch -exact $layer_order $clock_high]
  set top  [lsearch -exact $layer_order $top_layer]
  set clock_inside [expr {$low >= 1 && $high >= $low && $high <= $top}]
}
verdict $clock_inside router_layers "global router limited to Metal2-$top_layer, clock trunk inside it"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(OKBF_FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area   [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {$cell_area / $core_area}]

if {$level eq "okbf_partition"} {
  set aspect [expr {$die_width / $die_height}]
  verdict [near $aspect 1.2 0.02] aspect [format "width to height %.3f, target 1.2" $aspect]
  verdict [near $utilization 0.52 0.02] utilization \
    [format "%.1f%% of the core at the floorplan, target 52%%" [expr {100 * $utilization}]]
} else {
  set aspect [expr {$die_height / $die_width}]
  verdict [near $aspect 1.3 0.02] aspect [format "height to width %.3f, target 1.3" $aspect]
  verdict 1 utilization [format "%.1f%% of the core at the floorplan, set by the partitions" \
    [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Partition macros and pins
# ----------------------------------------------------------------------------

if {$level eq "okbf_partition"} {
  set phasor [lindex [find_inst *u_phasor_store*u_macro] 0]
  lassign [box_um [$phasor getBBox]] xl yl xh yh
  verdict [expr {[$phasor getOrient] eq "R0" && [near $yh $core_yh 3.8] && [near $xl $core_xl 1.0]}] \
    phasor_store "[$phasor getOrient] at the north-west corner, pins facing south"
  set phasor_east $xh

  foreach pattern {*u_spec_bank0*u_macro *u_spec_bank1*u_macro} {
    set bank [lindex [find_inst $pattern] 0]
    lassign [box_um [$bank getBBox]] xl yl xh yh
    verdict [expr {[$bank getOrient] eq "MX" && [near $yl $core_yl 3.8]}] \
      [string trim $pattern *] "[$bank getOrient] on the south edge, pins facing north"
  }

  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lassign [pin_place $bterm] edges layers
      if {$layers ne "TopMetal1"} {
        lappend wrong "[$bterm getName] on $layers"
      }
      continue
    }
    lassign [pin_place $bterm] edges layers
    if {$edges ne "north" || [llength [lsearch -all -inline -not -regexp $layers {^Metal[24]$}]] ||
        [pin_centre_x $bterm] < $phasor_east || [pin_centre_x $bterm] < $centre_x} {
      lappend wrong "[$bterm getName] $edges $layers"
    }
  }
  verdict [expr {![llength $wrong]}] pins \
    "north edge east of the phasor store on Metal2 and Metal4, supply on TopMetal1 [lrange $wrong 0 4]"

  # Metal5 straps of both supplies cross each SRAM
  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set straps 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
            continue
          }
          if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
              [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr straps
          }
        }
      }
      if {$straps < 2} {
        lappend missing "[$inst getName] $net_name"
      }
    }
  }
  verdict [expr {![llength $missing]}] sram_straps "Metal5 straps over every SRAM $missing"
}

# ----------------------------------------------------------------------------
# Top partitions, keep-out, memories and pins
# ----------------------------------------------------------------------------

if {$level eq "okotoks_bf"} {
  set expected {u_part0 {R0 west south} u_part1 {MY east south} u_part2 {MX west north} u_part3 {R180 east north}}
  set boxes {}
  dict for {name want} $expected {
    set inst [lindex [find_inst $name] 0]
    lassign $want orient side_x side_y
    lassign [box_um [$inst getBBox]] xl yl xh yh
    dict set boxes $name [list $xl $yl $xh $yh]
    set ok [expr {[$inst getOrient] eq $orient &&
                  ($side_x eq "west" ? $xh < $centre_x : $xl > $centre_x) &&
                  ($side_y eq "south" ? $yh < $centre_y : $yl > $centre_y)}]
    verdict $ok $name "[$inst getOrient] $side_y-$side_x"
  }
  foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
    set channel [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    verdict [expr {$channel <= 30.01 && $channel >= 29.0}] channel_$west \
      [format "%.2f um to %s, at most 30" $channel $east]
  }
  set band_yl [lindex [dict get $boxes u_part0] 3]
  set band_yh [lindex [dict get $boxes u_part2] 1]
  set band_height [expr {$band_yh - $band_yl}]

  # Partition pins face the band near the centre line
  set far 0
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [lindex [find_inst $name] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shapes [$iterm getGeometries]
      if {![llength $shapes]} {
        continue
      }
      set box [lindex $shapes 0 1]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs($x - $centre_x) > 400.0 || !([near $y $band_yl 1.0] || [near $y $band_yh 1.0])} {
        incr far
      }
    }
  }
  verdict [expr {$far == 0}] partition_pins "pins on the band's edges within 400 um of the centre line, $far outside"

  # Keep-out a quarter of the band above the die centre
  set keepout_x [expr {$centre_x - 80.0}]
  set keepout_y [expr {$centre_y + $band_height / 4.0 - 80.0}]
  set found_placement 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] xl yl xh yh
    if {[near $xl $keepout_x 1.0] && [near $yl $keepout_y 1.0] && [near [expr {$xh - $xl}] 160.0 0.5] &&
        [near [expr {$yh - $yl}] 160.0 0.5] && ![$blockage isSoft]} {
      set found_placement 1
    }
  }
  verdict $found_placement keepout_placement [format "hard blockage 160 x 160 at (%.1f, %.1f)" $keepout_x $keepout_y]
  set routing_layers {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] xl yl xh yh
    if {[near $xl $keepout_x 1.0] && [near $yl $keepout_y 1.0] && [near $xh [expr {$keepout_x + 160.0}] 1.0]} {
      lappend routing_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set routing_layers [lsort -unique $routing_layers]
  verdict [expr {$routing_layers eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] keepout_routing \
    "routing blockages on $routing_layers"
  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] xl yl xh yh
    if {$xl < $keepout_x + 160.0 && $xh > $keepout_x && $yl < $keepout_y + 160.0 && $yh > $keepout_y} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] xl yl xh yh
    if {$xl < $keepout_x + 160.0 && $xh > $keepout_x && $yl < $keepout_y + 160.0 && $yh > $keepout_y} {
      lappend inside "row [$row getName]"
    }
  }
  verdict [expr {![llength $inside]}] keepout_empty "no cell or row in the keep-out [lrange $inside 0 4]"

  # Memories by the data flow along the band
  foreach {pattern where} {*u_fft_store0*u_macro west *u_fft_store1*u_macro west
                           *u_map_store0*u_macro east *u_map_store1*u_macro east
                           *u_coord_store*u_macro south} {
    set inst [lindex [find_inst $pattern] 0]
    lassign [box_um [$inst getBBox]] xl yl xh yh
    set x [expr {($xl + $xh) / 2.0}]
    set y [expr {($yl + $yh) / 2.0}]
    set ok [expr {$yl >= $band_yl && $yh <= $band_yh &&
                  ($where eq "west" ? $x < $centre_x - 300.0 :
                   $where eq "east" ? $x > $centre_x + 300.0 :
                   $y < $centre_y && abs($x - $centre_x) < 500.0)}]
    verdict $ok [string trim $pattern *] "$where in the band, [$inst getOrient]"
  }

  # Top ports by interface
  set wrong {}
  set register_x {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_place $bterm] edges layers
    if {[$bterm getSigType] in {POWER GROUND}} {
      set want_edge {}
      set want_layer TopMetal2
      set edges {}
    } elseif {[regexp {^(clk|rst_n|frame_|scan_)} $name]} {
      set want_edge west
      set want_layer {}
    } elseif {[regexp {^pix_} $name]} {
      set want_edge east
      set want_layer {}
    } else {
      set want_edge south
      set want_layer TopMetal1
      lappend register_x [pin_centre_x $bterm]
    }
    if {$edges ne $want_edge || ($want_layer ne "" && $layers ne $want_layer)} {
      lappend wrong "$name $edges $layers"
    }
  }
  verdict [expr {![llength $wrong]}] top_pins \
    "clock, frame and scan west, pixels east, register port south on TopMetal1, supply on TopMetal2 [lrange $wrong 0 4]"
  set span [expr {[tcl::mathfunc::max {*}$register_x] - [tcl::mathfunc::min {*}$register_x]}]
  set offset [expr {([tcl::mathfunc::max {*}$register_x] + [tcl::mathfunc::min {*}$register_x]) / 2.0 - $centre_x}]
  verdict [expr {$span <= 340.0 && abs($offset) <= 20.0}] register_pins \
    [format "%d pins over %.0f um centred %.1f um from the centre line" [llength $register_x] $span $offset]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched after placement, here every flop must be a scan flop and
# every scan enable must come from the scan_en port. Spare flops have theirs
# tied low and are judged by scripts/check_spares.tcl.
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|dllrq)_} $master]} {
    lappend plain [$inst getName]
  }
  if {[regexp {^sg13g2_(sdfrbpq|sdfrbp|sdfbbp|slgcp)_} $master] && ![string match spare_* [$inst getName]]} {
    incr flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
}
verdict [expr {![llength $plain]}] scan_flops "$flops scan flops and clock gates, [llength $plain] plain flops [lrange $plain 0 2]"
verdict [expr {![llength $loose]}] scan_enable "every SCE from scan_en, [llength $loose] not [lrange $loose 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
