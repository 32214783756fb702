# ============================================================================
# clock.tcl  Clock sinks, partition branch and repair after the top tree
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# now: read the constraints again with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(OKBF_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]

source [file join [file dirname [info script]] .. clock_fanout.tcl]
source [file join [file dirname [info script]] .. clock_sinks.tcl]
source [file join [file dirname [info script]] .. clock_repair.tcl]
source [file join [file dirname [info script]] .. clock_detour.tcl]
okbf_rehang_detours {clk reg_clk} 250.0 0.10
okbf_repair_clock_slew 0.135 200.0 clk_slew
source [file join [file dirname [info script]] .. clock_trim.tcl]
okbf_trim_delay_chains [[$block findBTerm clk] getNet]
source [file join [file dirname [info script]] .. clock_balance.tcl]
okbf_delay_gated_trees [[$block findBTerm clk] getNet] 0.15
okbf_balance_leaves [[$block findBTerm clk] getNet] 0.10 8
okbf_balance_srams [[$block findBTerm clk] getNet] 0.10 4

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# From a root at the centre of the four clk pins, which is the band centre,
# a buffer at each corner of the band turns the branch toward its partition
# and a buffer beside the pin drives it. The pins face the band in mirror
# image, so the four branches match by construction. Delay stages then set
# the branch against the top's tree, so that the partitions' flops (their pin
# arrival plus their own insertion, from the clock tree path arcs of their
# timing view) centre on the top's flops and SRAMs.
set partitions {}
foreach entry $::partition_clock_pins {
  lassign $entry name net_name
  set iterm [[$block findInst $name] findITerm clk]
  dict set partitions $name [pin_centre $iterm]
}
set clock_net [$block findNet $::clock_entry_net]
foreach name [dict keys $partitions] {
  [[$block findInst $name] findITerm clk] connect $clock_net
}
# The pins joined the net outside the estimator's incremental updates
estimate_parasitics -placement

set centre_x [expr {[tcl::mathop::+ {*}[lmap {name location} $partitions {lindex $location 0}]] / 4.0}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap {name location} $partitions {lindex $location 1}]] / 4.0}]
set partition_pins [lmap name [dict keys $partitions] {get_pins $name/clk}]

# Leg columns. Each leg runs from its corner buffer on the band's horizontal
# centre line to the buffer beside its pin. The coordinate store lies across
# the straight columns of both south legs, so the router took those two round
# it (about 600 um each) while the north legs ran straight, and the pins came
# 0.12 ns apart although the placed-wire estimate had them equal (design
# review DR-19). Where a macro of the top lies across any column, every
# column moves out beyond it by the same distance from the vertical centre
# line, so that the four legs stay equal and route as they are estimated: an
# L from the corner along the column and across to the pin.
set column_clearance 20.0
proc okbf_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "okbf_partition"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  return $boxes
}
# Macros that a vertical run at x between y_a and y_b passes through or
# within the clearance of
proc okbf_column_blocks {x y_a y_b clearance} {
  set blocks {}
  foreach box [okbf_macro_boxes] {
    lassign $box name xl yl xh yh
    if {$x > $xl - $clearance && $x < $xh + $clearance && max($y_a, $y_b) > $yl && min($y_a, $y_b) < $yh} {
      lappend blocks $box
    }
  }
  return $blocks
}
set column_offset 0.0
dict for {name location} $partitions {
  lassign $location x y
  foreach box [okbf_column_blocks $x $y $centre_y $column_clearance] {
    lassign $box macro xl yl xh yh
    set column_offset [expr {max($column_offset, $x < $centre_x ? $centre_x - $xl + $column_clearance : $xh + $column_clearance - $centre_x)}]
  }
}
set columns {}
dict for {name location} $partitions {
  lassign $location x y
  if {$column_offset > 0.0} {
    set column_x [expr {$x < $centre_x ? $centre_x - $column_offset : $centre_x + $column_offset}]
  } else {
    set column_x $x
  }
  set blocks [okbf_column_blocks $column_x $y $centre_y 10.0]
  if {[llength $blocks] > 0} {
    utl::error FLW 37 [format "the clock leg of %s at x %.2f um still crosses %s" $name $column_x [lindex $blocks 0 0]]
  }
  dict set columns $name $column_x
  utl::info FLW 36 [format "clock leg of %s: column at x %.2f um, pin at (%.2f, %.2f) um" $name $column_x $x $y]
}

insert_buffer -buffer_cell sg13g2_buf_16 -net [$clock_net getName] -load_pins $partition_pins \
  -location [list $centre_x $centre_y] -buffer_name clk_branch_root -net_name clk_branch_split

# insert_buffer appends a number to the names that it is given, so each new
# buffer is found as the driver of the pin that it was put ahead of
proc driver_of {pin} {
  return [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
}
proc input_of {inst} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/A]
}
set branch_root [driver_of [lindex $partition_pins 0]]

set corner_pins {}
dict for {name location} $partitions {
  lassign $location x y
  set toward [expr {$centre_y > $y ? 8.0 : -8.0}]
  set pin [get_pins $name/clk]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [dict get $columns $name] $centre_y] -buffer_name clk_branch_corner_$name -net_name clk_branch_leg_$name
  lappend corner_pins [input_of [driver_of $pin]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x [expr {$y + $toward}]] -buffer_name clk_branch_pin_$name -net_name clk_branch_net_$name
}

# The partitions' own insertion at the slow corner
proc clock_tree_paths {} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $lib] ne "okbf_partition_slow.lib"} {
      continue
    }
    set text [read [set file [open $lib]]]
    close $file
    if {[regexp {min_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early]
        && [regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late]} {
      return [list $early $late]
    }
  }
  utl::error FLW 92 "no clock tree path arcs in the partition's slow timing view"
}
lassign [clock_tree_paths] insertion_early insertion_late

proc top_arrivals {sinks} {
  set arrivals {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc partition_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

utl::info FLW 93 [format "partition insertion %.3f to %.3f ns" $insertion_early $insertion_late]

# Delay stages go to the side that leads: between the root and the corners
# when the partitions' flops would come early, and ahead of the top's tree,
# beside the last clk entry repeater, when they would come late. Each stage
# is a clock buffer of about 0.12 ns, and the stages stop once the two
# centres lie within half a stage or a stage would pass the other side.
#
# The top's tree comes earlier once routed than this estimate reads it,
# against the partition pins: in trial T55 (commit 3cbf5d0 on R52's
# placement) the top's clock pins moved -0.076 ns on the mean from the clock
# stage to signoff's extraction of the routed top, and the partition clk
# pins -0.026 ns. The tree builder's long trunk nets read about 0.017 ns a
# stage faster once routed. The partitions' flops then came 0.05 ns late
# against the top's, and their SRAM pins, 0.09 ns after their flops (design
# review DR-26), set the late end of a five-block skew of 0.620 ns. The
# centres are therefore compared with the top's tree taken that much
# earlier, as it will route, which leaves it a stage later than before.
set routing_shift 0.05
lassign [pin_centre [net_driver $clock_net]] entry_x entry_y
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $branch_root && [$iterm isInputSignal]} {
    lappend tree_roots [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
}

set tree_net   [$clock_net getName]
set branch_stages 0
set tree_stages   0
set insertion_centre [expr {($insertion_early + $insertion_late) / 2.0}]
set last_side ""
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set arrivals [top_arrivals [all_registers -clock_pins]]
  set top_centre [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
  set pins_now [partition_arrivals $partition_pins]
  set mean [expr {[tcl::mathop::+ {*}$pins_now] / 4.0}]
  set offset [expr {$mean + $insertion_centre - ($top_centre - $routing_shift)}]
  utl::info FLW 94 [format "top flops and SRAMs %.3f to %.3f ns, partition clk pins %s ns, flop centres %+.3f ns apart, %d branch and %d tree stages" \
    [lindex $arrivals 0] [lindex $arrivals end] [join [lmap arrival $pins_now {format %.3f $arrival}] " "] \
    $offset $branch_stages $tree_stages]
  set side [expr {$offset < 0 ? "branch" : "tree"}]
  if {abs($offset) <= 0.06 || ($last_side ne "" && $side ne $last_side)} {
    break
  }
  if {$round == 16} {
    utl::error FLW 95 "the partition branch and the top's tree are still [format %.3f $offset] ns apart after 16 stages"
  }
  if {$side eq "branch"} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [lindex $corner_pins 0]] -load_pins $corner_pins \
      -location [list $centre_x $centre_y] -buffer_name clk_branch_delay_$branch_stages \
      -net_name clk_branch_stage_$branch_stages
    incr branch_stages
  } else {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $tree_net -load_pins $tree_roots \
      -location [list $entry_x $entry_y] -buffer_name clk_tree_delay_$tree_stages \
      -net_name clk_tree_stage_$tree_stages
    set tree_net [get_full_name [get_nets -of_objects [lindex $tree_roots 0]]]
    incr tree_stages
  }
  set last_side $side
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The branch and the balance stages came after the first slew repair, and
# nets that the first repair read low come up here (clock_repair.tcl). This
# repair first resizes drivers, and only then, after one full estimate,
# gives the nets still over a copy of their driver or a buffer: a buffer
# inserted on a net whose driver the same round had resized stopped the
# stage (EST-0104), and repeaters alone (R52) put 0.3 ns into one trunk
# net's 267 flops after the balance stages, so that the top's flops spread
# over 0.545 ns once routed.
okbf_repair_clock_slew 0.135 200.0 clk_slew_final resize
estimate_parasitics -placement
okbf_repair_clock_slew 0.135 200.0 clk_slew_last insert

# No stage of the tree may leave a clock buffer without load
okbf_prune_clock_buffers "clock stage"

# The band's long wires read about 0.2 ns worse once routed and extracted,
# and the map integrator's read-modify-write adder came out of this stage with
# 0.108 ns behind single-drive buffers (R13), so repair keeps a margin. The
# estimate is made whole first, since a resize that the estimator saw outside
# its own updates stops the repair (EST-0104).
estimate_parasitics -placement
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose

# Tree and hold buffers need their supply pins before routing
source [file join [file dirname [info script]] .. connect.tcl]
