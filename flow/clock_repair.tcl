# ============================================================================
# clock_repair.tcl  Clock nets held to the clock-path slew limit
# ============================================================================

# Every pin of the trees is held to the clock-path limit, not only the
# sinks. In R30 the tree builder left fanout nets of 370 to 780 um behind
# one sg13g2_buf_8, and sink buffers 900 um from a leaf, whose input pins
# read 0.21 to 0.27 ns at the slow corner once extracted. On the placed
# estimate each net over the target gets, in rounds: a buffer beside a clock
# gate, else a larger driver, which moves all its loads alike, else a
# repeater toward its far loads, else a buffer for its farther half. The
# estimate is kept up to date by each edit, and a new full estimate between
# rounds reads stale slews (EST-0104), so none is made. Mode "resize" only
# resizes drivers and mode "insert" only adds buffers; "both" does either.
# A buffer inserted on a net whose driver the same call had resized stopped
# the stage (EST-0104), so a repair that must do both after other edits runs
# the two modes in turn, with one full estimate between them. In mode
# "insert" the far loads of a buffer get a copy of it on its own input in
# place of a repeater, where that input has room, so that they keep their
# number of stages.
#
# The session's readings can lag the database: after the top's rehang across
# the stores, the first repair passed six nets that a new session on the
# same database read at up to 0.214 ns (one net read 0.095 ns in the session
# and 0.199 ns afresh). They read right again once the trim had edited the
# tree, and the final repair takes them. The stage's own check (clock_slew.tcl)
# reads the saved database in a session of its own.
# Sourced in the clock stage with the slow corner loaded.

source [file join [file dirname [info script]] clock_pins.tcl]

proc okbf_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Instance names may already hold escaped brackets, so pins are found by
# their path and never by pattern
proc okbf_iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc okbf_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set slew [get_property [okbf_iterm_pin $iterm] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The input net of a clock buffer, if it can take one more load under the
# fanout limit of 8, else NULL
proc okbf_copy_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return [expr {$loads < 8 && [llength [$net getBTerms]] == 0 ? $net : "NULL"}]
}

proc okbf_repair_clock_slew {target span prefix {mode both}} {
  if {$mode ni {both resize insert}} {
    utl::error FLW 139 "clock slew repair mode '$mode' is not both, resize or insert"
  }
  set block   [ord::get_db_block]
  set sources [okbf_clock_sources]
  set larger  [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set counts  [dict create repeater 0 resize 0 driver 0 split 0 copy 0]
  set index   0
  for {set round 1} {$round <= 12} {incr round} {
    set slow {}
    foreach net [dict get [okbf_clock_tree $block $sources] nets] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set slew [okbf_net_slew $net]
      if {$slew > $target} {
        utl::info FLW 14 [format "  %s %.3f ns" [$net getName] $slew]
        lappend slow [list $net $slew]
      }
    }
    utl::info FLW 7 [format "round %d: %d clock nets over %.3f ns" $round [llength $slow] $target]
    if {[llength $slow] == 0} {
      break
    }

    set edits 0
    foreach entry $slow {
      lassign $entry net slew
      set driver ""
      set loads  {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0} {
        continue
      }
      lassign [okbf_iterm_xy $driver] driver_x driver_y
      set far   {}
      set reach 0.0
      foreach iterm $loads {
        lassign [okbf_iterm_xy $iterm] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 1.2 * $span} {
          lappend far $iterm
        }
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      set next   [expr {[dict exists $larger $master] ? [dict get $larger $master] : ""}]
      set gate   [expr {![string match sg13g2_buf_* $master] && $reach > 20.0}]
      if {$mode eq "resize" && ($gate || $next eq "")} {
        # Left to the insert mode that follows
        continue
      }
      incr edits

      if {$gate} {
        # A clock gate has one size: a buffer beside it takes the loads
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap iterm $loads {okbf_iterm_pin $iterm}] \
          -location [list $driver_x $driver_y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        dict incr counts driver
      } elseif {$next ne "" && $mode ne "insert"} {
        replace_cell [$inst getName] $next
        dict incr counts resize
      } elseif {[llength $far] > 0} {
        # Repeater one span out toward the farthest load and its neighbours,
        # or in mode insert a copy of the driver on the driver's own input
        set farthest [lindex [lsort -real -decreasing -index 1 [lmap iterm $far {
          lassign [okbf_iterm_xy $iterm] x y
          list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
        }]] 0]
        lassign $farthest - - far_x far_y
        set group {}
        foreach iterm $far {
          lassign [okbf_iterm_xy $iterm] x y
          if {abs($x - $far_x) + abs($y - $far_y) <= $span} {
            lappend group [list $iterm $x $y]
          }
        }
        set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        set step [expr {$distance > $span ? $span / $distance : 1.0}]
        set x [expr {$driver_x + ($centre_x - $driver_x) * $step}]
        set y [expr {$driver_y + ($centre_y - $driver_y) * $step}]
        set input [okbf_copy_input $inst]
        if {$mode eq "insert" && $input ne "NULL"} {
          # After the balance stages a repeater would clock its loads a
          # stage late (R52: 0.3 ns on 267 flops). A copy of the driver, half
          # a span toward them on the driver's own input, keeps their number
          # of stages, as the copies of the rehang across the stores do.
          set step [expr {$distance > $span / 2.0 ? $span / 2.0 / $distance : 1.0}]
          set x [expr {$driver_x + ($centre_x - $driver_x) * $step}]
          set y [expr {$driver_y + ($centre_y - $driver_y) * $step}]
          insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
            -load_pins [lmap entry $group {okbf_iterm_pin [lindex $entry 0]}] \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
          set copy [[net_driver [[lindex $group 0 0] getNet]] getInst]
          set copy_input [$copy findITerm A]
          $copy_input disconnect
          $copy_input connect $input
          utl::info FLW 143 [format "%s: %d far loads on %s, a copy of %s on its input %s" \
            [$net getName] [llength $group] [$copy getName] [$inst getName] [$input getName]]
          dict incr counts copy
        } else {
          insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
            -load_pins [lmap entry $group {okbf_iterm_pin [lindex $entry 0]}] \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
          dict incr counts repeater
        }
      } elseif {[llength $loads] > 1} {
        # Farther half behind a buffer at its centre
        set sorted [lsort -real -index 1 [lmap iterm $loads {
          lassign [okbf_iterm_xy $iterm] x y
          list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y
        }]]
        set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 2}]] / [llength $half]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex $entry 3}]] / [llength $half]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -load_pins [lmap entry $half {okbf_iterm_pin [lindex $entry 0]}] \
          -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        dict incr counts split
      } else {
        utl::warn FLW 8 [format "clock net %s at %.3f ns has no repair left" [$net getName] $slew]
        incr edits -1
        continue
      }
      incr index
    }
    if {$edits == 0} {
      break
    }
  }
  utl::info FLW 9 [format "clock slew repair (%s): %d repeaters, %d driver copies, %d drivers resized, %d gates buffered, %d nets split" \
    $mode [dict get $counts repeater] [dict get $counts copy] [dict get $counts resize] [dict get $counts driver] [dict get $counts split]]
}

# In an ECO on signoff's extraction of the routed layout. The top's trunk
# and leaf-level nets read 2 to 3 times their placed estimate once routed
# (R40: 0.075 ns estimated, 0.206 ns extracted on a net of 302 um, routed
# 1,082 um round the coordinate store), so the routed top is judged again
# here: a clock buffer over the target takes the next size up to
# sg13g2_buf_16. A net still over is left as it is and reported. A buffer
# for the farther half of such a net (R44) clocked those loads a stage
# later, and eight FFT flops behind it missed hold at the fast corner.
proc okbf_eco_clock_slew {target} {
  set block   [ord::get_db_block]
  set sources [okbf_clock_sources]
  set larger  [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set left    [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    foreach net [dict get [okbf_clock_tree $block $sources] nets] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set slew [okbf_net_slew $net]
      if {$slew <= $target} {
        continue
      }
      set inst "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[dict exists $larger $master]} {
        utl::info FLW 19 [format "%s at %.3f ns: %s to %s" [$net getName] $slew $master [dict get $larger $master]]
        replace_cell [$inst getName] [dict get $larger $master]
        incr resized
      } else {
        dict set left [$net getName] $slew
      }
    }
    utl::info FLW 18 [format "round %d: %d clock drivers resized on the extraction" $round $resized]
    if {!$resized} {
      break
    }
  }
  dict for {name slew} $left {
    utl::warn FLW 24 [format "%s left at %.3f ns with an sg13g2_buf_16 driver" $name $slew]
  }
}

# Clock buffers that drive nothing. A stage that moves clock loads to other
# drivers can take every load of a buffer (R52: the top's rehang across the
# stores left five, whose nets then had no wire and no parasitics). Such a
# buffer serves no function, so it is removed with its net, and so is a
# buffer above it that is left without load in turn. Antenna diodes on the
# net go with it. A clock gate or other cell left without load stops the
# stage, since it is the design's own. Returns the number removed.
proc okbf_prune_clock_buffers {stage} {
  set block   [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach net [dict get [okbf_clock_tree $block [okbf_clock_sources]] nets] {
      set driver ""
      set loads  0
      set diodes {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [$iterm getInst]
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        continue
      }
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        utl::error FLW 140 [format "%s: clock cell %s (%s) drives no load" $stage [$driver getName] [[$driver getMaster] getName]]
      }
      lappend idle [list $driver $net $diodes]
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach entry $idle {
      lassign $entry driver net diodes
      utl::info FLW 141 [format "%s: clock buffer %s drives no load and is removed with net %s" \
        $stage [$driver getName] [$net getName]]
      foreach diode $diodes {
        odb::dbInst_destroy $diode
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 142 [format "%s: %d clock buffers without load removed" $stage $removed]
  return $removed
}
