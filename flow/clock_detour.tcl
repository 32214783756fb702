# ============================================================================
# clock_detour.tcl  Clock loads moved off drivers across a store
# ============================================================================

# The stores block Metal1 to Metal4, and the router takes no clock net up
# over them on TopMetal1. A clock net whose driver lies on the other side of
# a store from a load routes round the store's end: in trial R46 the twelve
# clock nets that cross a store from south to north routed 1.8 to 6.2 times
# their bounding box (up to 1,723 um for 657 um), while no net that runs
# east to west over a store on Metal5 detoured. The placed estimate sees
# none of it, so those nets met the clock-path limit here and missed it once
# extracted (R45). Each such load is moved to the driver of another net of
# its own tree that reaches it without a crossing, nearby, with a close
# output arrival and room under the fanout limit. Loads that no such driver
# serves go to a copy of their driver placed beside the store's end at their
# own height, on the driver's own input, so that they keep their number of
# stages and both nets run clear of the store as the slew repair after this
# estimates them. Sourced in the top's clock stage with the slow corner
# loaded, before the slew repair.

proc okbf_store_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  return $boxes
}

# Length that a route from a to b adds when its vertical runs may not pass
# over a store, and the column it takes: 0 when some column between them is
# clear, else the way round the nearer end of the stores that block every
# column, 8 um clear of it
proc okbf_store_detour {boxes ax ay bx by} {
  set x_low  [expr {min($ax, $bx)}]
  set x_high [expr {max($ax, $bx)}]
  set y_low  [expr {min($ay, $by)}]
  set y_high [expr {max($ay, $by)}]
  set spans {}
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$yl < $y_high && $yh > $y_low} {
      lappend spans [list $xl $xh]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span xl xh
    if {$xl <= $x_low && $xh >= $x_high} {
      if {$x_low - $xl <= $xh - $x_high} {
        return [list [expr {2.0 * ($x_low - $xl)}] [expr {$xl - 8.0}]]
      }
      return [list [expr {2.0 * ($xh - $x_high)}] [expr {$xh + 8.0}]]
    }
  }
  return {0.0 0.0}
}

# Tree nets with their driver, loads and the clock gate or port above them
proc okbf_tree_drivers {block sources} {
  set drivers [dict create]
  set queue {}
  foreach port $sources {
    set net [[$block findBTerm $port] getNet]
    lappend queue [list $net $port]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net root
    if {[dict exists $drivers [$net getName]]} {
      continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict set drivers [$net getName] [list $net $driver $loads $root]
    foreach iterm $loads {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [okbf_register_master $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next_root [expr {[string match sg13g2_buf_* $master] ? $root : [[$output getNet] getName]}]
          lappend queue [list [$output getNet] $next_root]
        }
      }
    }
  }
  return $drivers
}

proc okbf_rehang_detours {sources reach window} {
  set block   [ord::get_db_block]
  set boxes   [okbf_store_boxes]
  set drivers [okbf_tree_drivers $block $sources]

  # Buffer outputs that can take another load, other than an SRAM's own
  set candidates {}
  dict for {name entry} $drivers {
    lassign $entry net driver loads root
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]]} {
      continue
    }
    lassign [okbf_iterm_xy $driver] x y
    set arrival [get_property [okbf_iterm_pin $driver] arrival_max_rise]
    lappend candidates [list $name $x $y $arrival $root]
  }
  set fanout [dict create]
  dict for {name entry} $drivers {
    dict set fanout $name [llength [lindex $entry 2]]
  }

  set moved  0
  set groups [dict create]
  dict for {name entry} $drivers {
    lassign $entry net driver loads root
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [okbf_iterm_xy $driver] driver_x driver_y
    set arrival [get_property [okbf_iterm_pin $driver] arrival_max_rise]
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [okbf_iterm_xy $iterm] x y
      lassign [okbf_store_detour $boxes $driver_x $driver_y $x $y] detour column
      if {$detour == 0.0} {
        continue
      }

      # Nearest driver of the same tree that reaches the load straight
      set best ""
      set best_distance $reach
      foreach candidate $candidates {
        lassign $candidate other other_x other_y other_arrival other_root
        if {$other eq $name || $other_root ne $root || abs($other_arrival - $arrival) > $window ||
            [dict get $fanout $other] >= 8} {
          continue
        }
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance && [lindex [okbf_store_detour $boxes $other_x $other_y $x $y] 0] == 0.0} {
          set best $other
          set best_distance $distance
        }
      }
      set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best eq ""} {
        dict lappend groups [list $name $column] [list $iterm $y]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex [dict get $drivers $best] 0]
      dict incr fanout $best
      dict incr fanout $name -1
      utl::info FLW 28 [format "%s: %s to %s, %.0f um round a store saved, %.0f um from its new driver" \
        $load_name $name $best $detour $best_distance]
      incr moved
    }
  }

  # Copies of the driver at the store's end. A copy takes the driver's place
  # in the tree, so its loads keep their number of stages, as long as its own
  # input reaches it straight and has room under the fanout limit; else it is
  # a buffer on the driver's net. A driver left with no load would drive
  # nothing, so one whose loads all lie across the store moves there instead.
  # The loads move to the copy's input net in the database first, and the
  # copies are made after one full estimate, because a full estimate leaves
  # the estimator watching the database, and a later resize outside its
  # updates stops the next inserted buffer (EST-0104).
  set index   0
  set copies  0
  set added   0
  set shifted 0
  set plans   {}
  dict for {key group} $groups {
    lassign $key name column
    lassign [dict get $drivers $name] net driver
    set inst   [$driver getInst]
    set input  [[$inst findITerm A] getNet]
    set height [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set source ""
    set fanout_in 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr fanout_in
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    set straight 0
    if {$source ne ""} {
      lassign [okbf_iterm_xy $source] source_x source_y
      set straight [expr {[lindex [okbf_store_detour $boxes $source_x $source_y $column $height] 0] == 0.0}]
    }

    # A driver whose loads all lie across the store moves there itself
    if {$straight && $loads == [llength $group]} {
      $inst setLocation [expr {round($column * 1000)}] [expr {round($height * 1000)}]
      utl::info FLW 39 [format "%d loads of %s across a store: %s moved to (%.1f, %.1f) um" \
        $loads $name [$inst getName] $column $height]
      incr shifted
      continue
    }
    set target $net
    if {$straight && $fanout_in < 8} {
      set target $input
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $input
      }
    }
    lappend plans [list $name [$inst getName] [[$inst getMaster] getName] $target $column $height \
      [lmap entry $group {lindex $entry 0}]]
  }

  # A driver whose every load moved to other drivers drives nothing now
  okbf_prune_clock_buffers "clock loads across a store"
  estimate_parasitics -placement

  foreach plan $plans {
    lassign $plan name driver_name master target column height loads
    insert_buffer -buffer_cell $master -net [$target getName] \
      -load_pins [lmap iterm $loads {okbf_iterm_pin $iterm}] \
      -location [list $column $height] -buffer_name clk_store_$index -net_name clk_store_net_$index
    if {[$target getName] ne $name} {
      incr copies
      utl::info FLW 27 [format "%d loads of %s across a store: copy of %s at (%.1f, %.1f) um" \
        [llength $loads] $name $driver_name $column $height]
    } else {
      incr added
      utl::info FLW 38 [format "%d loads of %s across a store: buffer at (%.1f, %.1f) um" \
        [llength $loads] $name $column $height]
    }
    incr index
  }
  utl::info FLW 29 "clock loads across a store: $moved moved to other drivers, $copies groups on copies of their driver, $added behind a buffer, $shifted drivers moved"
}
