# ============================================================================
# spares.tcl  Spare cell groups for metal-only fixes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set start_ms [clock milliseconds]

# Every flop is planned within 115 um of a spare flop. The check allows
# 150 um on the routed layout, which leaves 35 um for legalisation and for
# the moves of timing repair.
set cover_um     115.0
set share_limit  3.0
set fanout_limit 8
set grid_um      20.0
set bin_um       20.0
set group_rows   3
set group_width  36.0
set macro_margin 5.0

# ----------------------------------------------------------------------------
# Group mixes
# ----------------------------------------------------------------------------

# The full mix follows the cells within three levels ahead of the narrow
# registers (counters, state, handshakes) of both levels: inverters 17 to
# 19%, NAND2 15%, OAI21 13%, NOR2 11%, AOI21 6 to 9%, buffers 8 to 15%.
# MUX2 and XNOR2 serve select and compare fixes, buf_4 is the clock leaf of
# a spare flop, and dlygate4sd3_1 is the cell of hold repair. Cover groups
# hold what a fix around one flop needs.
set flop_master [apply {{} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      dict incr counts [$master getName]
    }
  }
  if {![llength $counts]} {
    utl::error FLW 120 "no scan flops to take the spare flop master from"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}}]

set mixes [dict create \
  full [list $flop_master 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 \
    sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1] \
  cover [list $flop_master 1 sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 \
    sg13g2_o21ai_1 1 sg13g2_buf_4 1]]

# Short names for instance names
set kinds [dict create $flop_master flop sg13g2_inv_1 inv sg13g2_nand2_1 nand sg13g2_nor2_1 nor \
  sg13g2_a21oi_1 aoi sg13g2_o21ai_1 oai sg13g2_mux2_1 mux sg13g2_xnor2_1 xnor sg13g2_buf_2 buf \
  sg13g2_buf_4 clockbuf sg13g2_dlygate4sd3_1 delay]

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# Control logic where fixes are likeliest. Of the flops that match, those of
# registers up to 16 bits wide place the group, so that a wide data register
# caught by a pattern does not pull it away from the control.
set targets [dict create \
  okbf_partition [dict create \
    lane_control  {u_lane*.capture* u_lane*.load* lane*_first* lane*_last* phase* write_e* u_lane_gate*} \
    read_control  {read_* slot_* tag1_* tag2_* arm_* aligned_valid* aligned_reseed*} \
    bank_control  {bank_enable* bank_write* bank_addr* spec_valid_q* spec_bank_q*} \
    power_control {pwr_timer* pwr_valid* power_valid* power_lane* square_* u_squarer.*_lane* u_squarer.done*}] \
  okotoks_bf [dict create \
    reg_core      {u_reg_core.*} \
    reg_port      {u_reg_port.*} \
    sequencer     {u_sequencer.*} \
    seed_control  {u_seed_generator.sweep_* u_seed_generator.*_valid* u_seed_generator.slot* u_seed_generator.drain*} \
    map_control   {u_map_integrator.rmw_* u_map_integrator.tag_* u_map_integrator.store_enable* u_map_integrator.map_half*} \
    coord_arbiter {u_coord_arbiter.*} \
    frame_input   {u_front_end.u_frame_input.* frame_ready* frame_error*} \
    pixel_output  {u_pixel_output.count* u_pixel_output.*_pointer* pix_valid* push_valid* push_first*}]]

set level [$block getName]
if {![dict exists $targets $level]} {
  utl::error FLW 121 "no spare targets for $level"
}

# ----------------------------------------------------------------------------
# Flops and standard-cell area
# ----------------------------------------------------------------------------

proc flop_cell {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" &&
                [$master findMTerm GATE] eq "NULL" && ![$master isBlock]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set register_bits {}
set cell_area 0.0
set bins {}
set bin [dbu $bin_um]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 122 "spare cells are already in $level"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  lassign [centre $inst] x y
  dict incr bins "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {int($area)}]
  if {[flop_cell $master]} {
    lappend flops [list [$inst getName] $x $y]
    regsub -all {\\\[[0-9]+\\\]} [$inst getName] {} stem
    regsub {\$_.*$} $stem {} stem
    dict incr register_bits $stem
  }
}
set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

# Row segments by their lower edge. Rows are already cut around the macros.
set row_height 0
set rows {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]

# Macros with a margin, placement blockages and routing obstructions
set keepouts {}
set margin [dbu $macro_margin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A group fits where three whole rows hold its width, clear of every keep-out
proc group_fits {x y} {
  global rows row_height group_rows group_width keepouts
  set half [dbu [expr {$group_width / 2.0}]]
  set x_low  [expr {$x - $half}]
  set x_high [expr {$x + $half}]
  set y_low  [expr {$y - $row_height * ($group_rows / 2)}]
  set y_high [expr {$y_low + $row_height * $group_rows}]
  for {set row_y $y_low} {$row_y < $y_high} {incr row_y $row_height} {
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set held 0
    foreach segment [dict get $rows $row_y] {
      if {[lindex $segment 0] <= $x_low && [lindex $segment 1] >= $x_high} {
        set held 1
        break
      }
    }
    if {!$held} {
      return 0
    }
  }
  foreach box $keepouts {
    lassign $box box_xl box_yl box_xh box_yh
    if {$x_low < $box_xh && $x_high > $box_xl && $y_low < $box_yh && $y_high > $box_yl} {
      return 0
    }
  }
  return 1
}

# Cell area in the 3 by 3 bins around a point
proc crowding {x y} {
  global bins bin
  set total 0
  set column [expr {$x / $bin}]
  set line   [expr {$y / $bin}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}],[expr {$line + $j}]"
      if {[dict exists $bins $key]} {
        incr total [dict get $bins $key]
      }
    }
  }
  return $total
}

# Candidate centres on a grid, each on the lower edge of its middle row
lassign [core_box] core_xl core_yl core_xh core_yh
set step [dbu $grid_um]
set candidates {}
for {set x [expr {[dbu $core_xl] + $step / 2}]} {$x < [dbu $core_xh]} {incr x $step} {
  for {set y [expr {[dbu $core_yl] + $step / 2}]} {$y < [dbu $core_yh]} {incr y $step} {
    set row_y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
    set x_site [expr {$x - ($x % $site_width)}]
    if {[group_fits $x_site $row_y]} {
      lappend candidates [list $x_site $row_y [crowding $x_site $row_y]]
    }
  }
}
if {![llength $candidates]} {
  utl::error FLW 123 "no free space for spare groups in $level"
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# Sites taken by a group block the candidates whose group would overlap it
set blocked [dict create]
proc take_site {taken} {
  global candidates blocked group_width group_rows row_height
  lassign [lindex $candidates $taken] x y
  set reach_x [dbu [expr {$group_width + 4.0}]]
  set reach_y [expr {$row_height * $group_rows}]
  set index 0
  foreach candidate $candidates {
    if {abs([lindex $candidate 0] - $x) < $reach_x && abs([lindex $candidate 1] - $y) < $reach_y} {
      dict set blocked $index 1
    }
    incr index
  }
  return [lrange [lindex $candidates $taken] 0 1]
}

# Nearest free candidate to a point, the least crowded within a grid pitch
proc free_site {x y} {
  global candidates blocked grid_um
  set best {}
  set index 0
  foreach candidate $candidates {
    if {![dict exists $blocked $index]} {
      lassign $candidate cx cy load
      lappend best [list [expr {abs($cx - $x) + abs($cy - $y)}] $load $index]
    }
    incr index
  }
  set best [lsort -integer -index 0 $best]
  set reach [expr {[lindex $best 0 0] + [dbu $grid_um]}]
  set near {}
  foreach entry $best {
    if {[lindex $entry 0] > $reach} {
      break
    }
    lappend near $entry
  }
  return [take_site [lindex [lsort -integer -index 1 $near] 0 2]]
}

# Target groups at the median of the control flops, two where they spread
# wider than a group reaches, as the flops of two lanes do
proc median_point {located} {
  set middle [expr {[llength $located] / 2}]
  return [list [lindex [lsort -integer -index 1 $located] $middle 1] [lindex [lsort -integer -index 2 $located] $middle 2]]
}

proc target_clusters {located limit} {
  set sorted_x [lsort -integer -index 1 $located]
  set sorted_y [lsort -integer -index 2 $located]
  set width  [expr {[lindex $sorted_x end 1] - [lindex $sorted_x 0 1]}]
  set height [expr {[lindex $sorted_y end 2] - [lindex $sorted_y 0 2]}]
  set sorted [expr {$width >= $height ? $sorted_x : $sorted_y}]
  set half [expr {[llength $sorted] / 2}]
  set low  [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {[llength $located] < 8} {
    return [list $located]
  }
  lassign [median_point $low] low_x low_y
  lassign [median_point $high] high_x high_y
  if {abs($high_x - $low_x) + abs($high_y - $low_y) <= $limit} {
    return [list $located]
  }
  return [list $low $high]
}

set groups {}
foreach {target patterns} [dict get $targets $level] {
  set matched {}
  foreach flop $flops {
    set name [lindex $flop 0]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matched $flop
        break
      }
    }
  }
  if {![llength $matched]} {
    utl::warn FLW 124 "spare target $target matches no flop"
    continue
  }
  set narrow {}
  foreach flop $matched {
    regsub -all {\\\[[0-9]+\\\]} [lindex $flop 0] {} stem
    regsub {\$_.*$} $stem {} stem
    if {[dict get $register_bits $stem] <= 16} {
      lappend narrow $flop
    }
  }
  if {[llength $narrow]} {
    set matched $narrow
  }
  set clusters [target_clusters $matched [dbu [expr {2.0 * $cover_um}]]]
  set index 0
  foreach cluster $clusters {
    lassign [median_point $cluster] x y
    set name [expr {[llength $clusters] > 1 ? "$target$index" : $target}]
    lappend groups [list $name full {*}[free_site $x $y]]
    utl::info FLW 131 [format "spare group %s for %d flops at (%.1f, %.1f)" $name [llength $cluster] \
      [um [lindex $groups end 2]] [um [lindex $groups end 3]]]
    incr index
  }
}

# Cover groups: greedy cover of the flops not yet within reach of a spare
# flop, each time at the candidate that reaches the most of them
set reach [dbu $cover_um]
set flop_bins {}
foreach flop $flops {
  lassign $flop name x y
  dict lappend flop_bins "[expr {$x / $bin}],[expr {$y / $bin}]" $flop
}
proc flops_near {x y} {
  global flop_bins bin reach
  set found {}
  set span [expr {$reach / $bin + 1}]
  set column [expr {$x / $bin}]
  set line   [expr {$y / $bin}]
  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      set key "[expr {$column + $i}],[expr {$line + $j}]"
      if {![dict exists $flop_bins $key]} {
        continue
      }
      foreach flop [dict get $flop_bins $key] {
        lassign $flop name fx fy
        if {abs($fx - $x) + abs($fy - $y) <= $reach} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

set uncovered [dict create]
foreach flop $flops {
  dict set uncovered [lindex $flop 0] 1
}
foreach group $groups {
  foreach name [flops_near [lindex $group 2] [lindex $group 3]] {
    dict unset uncovered $name
  }
}

set reached {}
set holders [dict create]
set counts {}
set index 0
foreach candidate $candidates {
  set near [flops_near [lindex $candidate 0] [lindex $candidate 1]]
  lappend reached $near
  set count 0
  foreach name $near {
    dict lappend holders $name $index
    incr count [dict exists $uncovered $name]
  }
  lappend counts $count
  incr index
}

set cover_index 0
while {[dict size $uncovered]} {
  set best -1
  set best_count 0
  set best_load 0
  set index 0
  foreach count $counts candidate $candidates {
    if {[dict exists $blocked $index]} {
      incr index
      continue
    }
    if {$count > $best_count || ($count == $best_count && $count > 0 && [lindex $candidate 2] < $best_load)} {
      set best $index
      set best_count $count
      set best_load [lindex $candidate 2]
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 125 "[dict size $uncovered] flops out of reach of any free site, [lindex [dict keys $uncovered] 0] first"
  }
  lappend groups [list grid$cover_index cover {*}[take_site $best]]
  incr cover_index
  foreach name [lindex $reached $best] {
    if {[dict exists $uncovered $name]} {
      dict unset uncovered $name
      foreach holder [dict get $holders $name] {
        lset counts $holder [expr {[lindex $counts $holder] - 1}]
      }
    }
  }
}

# Gate cover at the top, whose logic spreads wider than its flops: the logic
# gate farthest from every group gets a cover group while any lies over
# 250 um from one. The check allows 300 um on the routed layout, and R47's
# top had a gate at 305.4 um without this pass. The partition's farthest gate
# lay at 256.3 um (R45), and its groups stay as they are.
set gate_cover [dict create okbf_partition 0.0 okotoks_bf 250.0]
set gate_reach [dbu [dict get $gate_cover $level]]
if {$gate_reach > 0} {
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(buf_|dlygate|antennanp|tie|fill|decap)} [$master getName]]} {
      lappend gates [centre $inst]
    }
  }
  set gate_index 0
  while {1} {
    set farthest 0
    set far_point {}
    foreach point $gates {
      lassign $point x y
      set nearest inf
      foreach group $groups {
        set distance [expr {abs([lindex $group 2] - $x) + abs([lindex $group 3] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $gate_reach && $nearest > $farthest} {
        set farthest $nearest
        set far_point $point
      }
    }
    if {![llength $far_point]} {
      break
    }
    lappend groups [list gate$gate_index cover {*}[free_site {*}$far_point]]
    utl::info FLW 132 [format "spare group gate%d for a logic gate %.1f um from every group, at (%.1f, %.1f)" \
      $gate_index [um $farthest] [um [lindex $groups end 2]] [um [lindex $groups end 3]]]
    incr gate_index
  }
}

# ----------------------------------------------------------------------------
# Area budget
# ----------------------------------------------------------------------------

set db [ord::get_db]
set tie_high [$db findMaster sg13g2_tiehi]
set tie_low  [$db findMaster sg13g2_tielo]

# Inputs of one group: the flop's reset high, its clock, data and scan pins
# low, and the rest in order on the high tie until it is full, then low
proc group_pins {mix} {
  global db
  set high {}
  set low {}
  set others {}
  foreach {master count} $mix {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      utl::error FLW 126 "no master $master for the spares"
    }
    for {set n 0} {$n < $count} {incr n} {
      foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [list $master $n [$mterm getName]]
        if {[$mterm getName] eq "RESET_B"} {
          lappend high $pin
        } elseif {[$cell findMTerm SCD] ne "NULL"} {
          lappend low $pin
        } else {
          lappend others $pin
        }
      }
    }
  }
  foreach pin $others {
    if {[llength $high] % $::fanout_limit != 0} {
      lappend high $pin
    } else {
      lappend low $pin
    }
  }
  return [list $high $low]
}

proc mix_area {mix} {
  global db fanout_limit tie_high
  set area 0.0
  foreach {master count} $mix {
    set cell [$db findMaster $master]
    set area [expr {$area + $count * double([$cell getWidth]) * [$cell getHeight]}]
  }
  lassign [group_pins $mix] high low
  set ties [expr {($fanout_limit - 1 + [llength $high]) / $fanout_limit + ($fanout_limit - 1 + [llength $low]) / $fanout_limit}]
  set area [expr {$area + $ties * double([$tie_high getWidth]) * [$tie_high getHeight]}]
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

set spare_area 0.0
foreach group $groups {
  set spare_area [expr {$spare_area + [mix_area [dict get $mixes [lindex $group 1]]]}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
utl::info FLW 127 [format "%d spare groups, %d full and %d cover, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [llength $groups] [llength [lsearch -all -index 1 $groups full]] [llength [lsearch -all -index 1 $groups cover]] \
  $spare_area $share $cell_area]
if {$share > $share_limit} {
  utl::error FLW 128 [format "spares would take %.2f%% of the standard-cell area, limit %.1f%%" $share $share_limit]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc spare_inst {group kind index master} {
  global block
  set inst [odb::dbInst_create $block [$::db findMaster $master] "spare_${group}_${kind}_$index"]
  if {$inst eq "NULL"} {
    utl::error FLW 129 "cannot create spare_${group}_${kind}_$index"
  }
  return $inst
}

foreach group $groups {
  lassign $group name mix_name x y
  set mix [dict get $mixes $mix_name]
  set members {}
  set by_pin {}
  foreach {master count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [spare_inst $name [dict get $kinds $master] $n $master]
      dict set by_pin "$master $n" $inst
      lappend members $inst
    }
  }

  # Ties, each on a net of its own of at most eight pins
  lassign [group_pins $mix] high low
  set tie_index 0
  foreach {pins tie_master port} [list $high sg13g2_tiehi L_HI $low sg13g2_tielo L_LO] {
    for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
      set kind [expr {$tie_master eq "sg13g2_tiehi" ? "tiehigh" : "tielow"}]
      set tie [spare_inst $name $kind $tie_index $tie_master]
      lappend members $tie
      set net [odb::dbNet_create $block "spare_${name}_tie_$tie_index"]
      $net setSigType SIGNAL
      [$tie findITerm $port] connect $net
      foreach pin [lrange $pins $first [expr {$first + $fanout_limit - 1}]] {
        lassign $pin master n mterm
        [[dict get $by_pin "$master $n"] findITerm $mterm] connect $net
      }
      $net setDoNotTouch 1
      incr tie_index
    }
  }

  # Widest first, each into the emptiest of the group's rows
  set members [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members]
  set fill [lrepeat $group_rows 0]
  set row_cells [lrepeat $group_rows {}]
  foreach inst $members {
    set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
    set row_list [lindex $row_cells $row]
    lappend row_list $inst
    lset row_cells $row $row_list
    lset fill $row [expr {[lindex $fill $row] + [[$inst getMaster] getWidth]}]
  }
  set y_low [expr {$y - $row_height * ($group_rows / 2)}]
  for {set row 0} {$row < $group_rows} {incr row} {
    set row_y [expr {$y_low + $row * $row_height}]
    set cx [expr {$x - [lindex $fill $row] / 2}]
    set cx [expr {$cx - ($cx % $site_width)}]
    foreach inst [lindex $row_cells $row] {
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $cx $row_y
      $inst setPlacementStatus PLACED
      incr cx [[$inst getMaster] getWidth]
    }
  }
}

# Supplies first: a dont_touch instance takes no new connection
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 130 [format "spare groups inserted in %.1f s" [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
