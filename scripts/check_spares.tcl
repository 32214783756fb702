# ============================================================================
# check_spares.tcl  Spare cell groups against the spare plan
# ============================================================================

# Run in openroad with OKBF_LEVEL, OKBF_DB (routed) and OKBF_LIST, the file
# that takes the list of spares.

source [file join [file dirname [info script]] check_common.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {OKBF_LEVEL OKBF_DB OKBF_LIST} {
  if {![info exists ::env($name)]} {
    verdict 0 inputs "$name is not set"
    finish
  }
}
if {![file readable $::env(OKBF_DB)] || [catch {read_db $::env(OKBF_DB)}]} {
  verdict 0 database "cannot read $::env(OKBF_DB)"
  finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
verdict [expr {[$block getName] eq $::env(OKBF_LEVEL)}] level "block [$block getName], expected $::env(OKBF_LEVEL)"

set share_limit      3.0
set flop_limit_um    150.0
set cell_limit_um    300.0
set fanout_limit     8

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc flop_cell {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" &&
                [$master findMTerm GATE] eq "NULL" && ![$master isBlock]}]
}

proc tie_master {master} {
  return [string match sg13g2_tie* [$master getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Spares are the cells named spare_<group>_<kind>_<n>. Macros and fillers
# are left out of the standard-cell area; tie, antenna and tap cells count.
set spares {}
set spare_flops {}
set spare_groups [dict create]
set spare_masters [dict create]
set spare_area 0.0
set cell_area 0.0
set flops {}
set cells {}
set misnamed {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(.+)_([a-z]+)_([0-9]+)$} $name -> group kind index]} {
      lappend misnamed $name
      set group unnamed
    }
    lappend spares $inst
    dict lappend spare_groups $group $inst
    dict incr spare_masters [$master getName]
    set spare_area [expr {$spare_area + $area}]
    if {[flop_cell $master]} {
      lappend spare_flops $inst
    }
    continue
  }
  # A fix changes logic gates; the flow's buffers, delay cells, diodes, tie
  # and tap cells are left out of the gate reach
  if {![regexp {^sg13g2_(buf_|dlygate|antennanp|tie|fill|decap)} [$master getName]] && [$master getType] eq "CORE"} {
    lappend cells $inst
  }
  if {[flop_cell $master]} {
    lappend flops $inst
  }
}

verdict [expr {[llength $spares] > 0}] spares_present \
  "[llength $spares] spares in [dict size $spare_groups] groups, [llength $spare_flops] spare flops"
if {![llength $spares]} {
  finish
}
verdict [expr {![llength $misnamed]}] spare_names "[llength $misnamed] not named spare_<group>_<kind>_<n> [lrange $misnamed 0 2]"

foreach master [lsort [dict keys $spare_masters]] {
  set cell [[ord::get_db] findMaster $master]
  set area [expr {double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
  set count [dict get $spare_masters $master]
  puts [format "info  %-28s %4d  %8.1f um2" $master $count [expr {$count * $area}]]
}
set share [expr {100.0 * $spare_area / $cell_area}]
verdict [expr {$share <= $share_limit}] spare_share \
  [format "%.0f um2 of spares, %.2f%% of %.0f um2 of standard cells, limit %.0f%%" $spare_area $share $cell_area $share_limit]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Flops of the level, scan flops all; SRAMs and hardened partitions hold
# their own storage and are not counted
set spare_flop_points [lmap inst $spare_flops {centre $inst}]
set farthest 0
set farthest_name none
foreach flop $flops {
  lassign [centre $flop] x y
  set best inf
  foreach point $spare_flop_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name [$flop getName]
  }
}
set farthest_um [expr {$farthest eq "inf" ? "inf" : [um $farthest]}]
verdict [expr {[llength $spare_flops] && $farthest ne "inf" && $farthest_um <= $flop_limit_um}] flop_reach \
  [format "%d flops, farthest %s um from a spare flop (%s), limit %.0f um" [llength $flops] \
    [expr {$farthest eq "inf" ? "inf" : [format %.1f $farthest_um]}] $farthest_name $flop_limit_um]

# Every other logic gate to the nearest member of a group, through the
# groups' outlines first. In R40 a repeater of the top's repair sat 498 um
# from a group on a long wire with no logic near it.
set outlines {}
foreach {group members} $spare_groups {
  set points [lmap inst $members {centre $inst}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend outlines [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
}
set farthest 0
set farthest_name none
foreach cell $cells {
  lassign [centre $cell] x y
  set best inf
  foreach outline $outlines {
    lassign $outline xl yl xh yh points
    set bound [expr {max($xl - $x, 0, $x - $xh) + max($yl - $y, 0, $y - $yh)}]
    if {$bound >= $best} {
      continue
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name "[$cell getName] [[$cell getMaster] getName]"
  }
}
verdict [expr {[um $farthest] <= $cell_limit_um}] cell_reach \
  [format "%d logic gates, farthest %.1f um from a spare (%s), limit %.0f um" [llength $cells] [um $farthest] \
    $farthest_name $cell_limit_um]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Clock nets: back from every clock pin of a flop, clock gate, SRAM or
# partition through buffers, inverters and clock gates
set clock_nets [dict create]
set queue {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [regexp {^((A_|B_)?CLK|clk|reg_clk)$} [[$iterm getMTerm] getName]]} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv|s?lgcp|dlygate)} [[$driver_inst getMaster] getName]]} {
    foreach pin {A CLK} {
      set input [$driver_inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

set untied {}
set driven {}
set on_clock {}
set clock_untied {}
set loose {}
set tie_nets 0
foreach inst $spares {
  regexp {^spare_(.+)_[a-z]+_[0-9]+$} [$inst getName] -> group
  set master [$inst getMaster]
  if {![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      lappend on_clock $pin
    }
    if {[$iterm isOutputSignal]} {
      if {[tie_master $master]} {
        incr tie_nets
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
          lappend loose $pin
        }
        continue
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend driven $pin
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver ne "NULL" && [tie_master [[$driver getInst] getMaster]] &&
          [string match "spare_${group}_tie*" [[$driver getInst] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend untied $pin
    }
    if {[[$iterm getMTerm] getName] eq "CLK" &&
        (!$tied || [[[driver_iterm $net] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tielo])} {
      lappend clock_untied $pin
    }
  }
}

verdict [expr {![llength $untied]}] spare_inputs \
  "inputs not tied to a tie cell of their group: [llength $untied] [lrange $untied 0 3]"
verdict [expr {![llength $driven]}] spare_outputs \
  "outputs connected to anything: [llength $driven] [lrange $driven 0 3]"
verdict [expr {![llength $on_clock]}] spare_clock_nets \
  "pins on a clock net of [dict size $clock_nets]: [llength $on_clock] [lrange $on_clock 0 3]"
verdict [expr {![llength $clock_untied]}] spare_flop_clocks \
  "spare flop clock pins not tied low: [llength $clock_untied] [lrange $clock_untied 0 3]"
verdict [expr {![llength $loose]}] spare_dont_touch \
  "spares and tie nets of $tie_nets without dont_touch: [llength $loose] [lrange $loose 0 3]"

# Every tie cell of the level, spare or not
set over {}
set ties 0
foreach inst [$block getInsts] {
  if {![tie_master [$inst getMaster]]} {
    continue
  }
  incr ties
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      if {$loads > $fanout_limit} {
        lappend over "[$inst getName] $loads"
      }
    }
  }
}
verdict [expr {![llength $over]}] tie_fanout "$ties tie cells, [llength $over] over $fanout_limit loads [lrange $over 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked back from its output port through the flops' scan
# inputs, past port buffers and hold cells
set chains 0
set chained 0
set in_chain {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$driver getMTerm] getName] ne "Q" || [$inst findITerm SCD] eq "NULL"} {
      break
    }
    incr chained
    if {[string match spare_* [$inst getName]]} {
      lappend in_chain [$inst getName]
    }
    set net [[$inst findITerm SCD] getNet]
  }
}
verdict [expr {$chains > 0 && ![llength $in_chain]}] scan_chains \
  "$chains chains of $chained flops, spares in a chain: [llength $in_chain] [lrange $in_chain 0 3]"

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

set keepouts {}
foreach inst $macros {
  lappend keepouts [list [$inst getName] [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  lappend keepouts [list blockage [$blockage getBBox]]
}
set misplaced {}
foreach inst $spares {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "[$inst getName] [$inst getPlacementStatus]"
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout name other
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
        [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      lappend misplaced "[$inst getName] on $name"
    }
  }
}
verdict [expr {![llength $misplaced]}] spare_sites "unplaced or on a macro or blockage: [llength $misplaced] [lrange $misplaced 0 2]"

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

if {[catch {
  set channel [open $::env(OKBF_LIST) w]
  puts $channel "# $::env(OKBF_LEVEL) spares: name master x_um y_um orientation"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    set location [$inst getLocation]
    puts $channel [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient]]
  }
  close $channel
} message]} {
  verdict 0 spare_list "cannot write $::env(OKBF_LIST): $message"
} else {
  verdict 1 spare_list "[llength $spares] spares written to $::env(OKBF_LIST)"
}

finish
