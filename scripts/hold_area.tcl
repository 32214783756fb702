# ============================================================================
# hold_area.tcl  Hold buffer area against standard-cell area
# ============================================================================

# Run in openroad with OKBF_LEVEL, OKBF_DB (routed) and OKBF_LOGS, the flow's
# log folders of the runs that built the database, separated by spaces.

source [file join [file dirname [info script]] check_common.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {OKBF_LEVEL OKBF_DB OKBF_LOGS} {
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

# ----------------------------------------------------------------------------
# Hold repair in the logs
# ----------------------------------------------------------------------------

# repair_timing reports each hold repair with RSZ-0032 (buffers inserted) or
# RSZ-0033 (nothing to repair), so a level with neither was never repaired
set logged   0
set evidence {}
foreach folder $::env(OKBF_LOGS) {
  foreach log [lsort [glob -nocomplain -directory $folder *.log]] {
    set text [read [set channel [open $log]]]
    close $channel
    foreach {line count} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
      incr logged $count
      lappend evidence "[file tail $log] $count"
    }
    if {[regexp {RSZ-0033\]} $text]} {
      lappend evidence "[file tail $log] 0"
    }
  }
}
if {![llength $evidence]} {
  verdict 0 hold_repair "no hold repair reported in $::env(OKBF_LOGS)"
  finish
}
verdict 1 hold_repair "$logged hold buffers inserted ([join $evidence {, }])"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Hold buffers are the cells that repair_timing names hold<number>. Macros
# and fillers are left out of the standard-cell area, tie and antenna cells
# are counted. ECO cells count as standard cells only.
set hold_count  0
set hold_area   0.0
set hold_master {}
set delay_count 0
set delay_hold  0
set cell_count  0
set cell_area   0.0
set macro_count 0
set filler_count 0
set eco_cells   {}
set counted     {tie 0 antenna 0 tap 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr filler_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [lindex [split [$inst getName] /.] end]
  # An ECO's delay cells for hold count as hold buffers too
  set hold [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]
  if {$hold} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_master [$master getName]
  }
  if {[regexp {^sg13g2_dlygate} [$master getName]]} {
    incr delay_count
    incr delay_hold $hold
  }
  if {[regexp {^sg13g2_tie} [$master getName]]} {
    dict incr counted tie
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    dict incr counted antenna
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counted tap
  }
  if {[string match eco_* $name]} {
    lappend eco_cells "$name [$master getName]"
  }
}

puts [format "info  %-28s %d cells, %.0f um2, %d macros and %d fillers left out" \
  standard_cells $cell_count $cell_area $macro_count $filler_count]
puts [format "info  %-28s %d tie, %d antenna and %d well tap cells" counted_in_area \
  [dict get $counted tie] [dict get $counted antenna] [dict get $counted tap]]
puts [format "info  %-28s %d cells, %.0f um2 (%s)" hold_buffers $hold_count $hold_area \
  [join [lmap {master count} $hold_master {list $master $count}] {, }]]
puts [format "info  %-28s %d sg13g2_dlygate cells, %d of them hold buffers" delay_cells $delay_count $delay_hold]
puts [format "info  %-28s %d %s" eco_cells [llength $eco_cells] [join [lrange $eco_cells 0 3] {, }]]

# The repair at global route reports only the buffers of its last pass, so
# the logs can count fewer than the database holds. The name rule is held to
# delay and buffer cells instead.
set other_masters [lsearch -all -inline -not -regexp [dict keys $hold_master] {^sg13g2_(dlygate|buf)}]
puts [format "info  %-28s %d cells named hold<number>, %d reported in the logs" hold_names $hold_count $logged]
verdict [expr {![llength $other_masters]}] hold_masters \
  "cells named hold<number> other than delay cells and buffers: [llength $other_masters] masters $other_masters"

set limit 10.0
if {$cell_area > 0.0} {
  set ratio [expr {100.0 * $hold_area / $cell_area}]
  verdict [expr {$ratio < $limit}] hold_area [format "%.2f%% of standard-cell area, limit %.0f%%" $ratio $limit]
} else {
  verdict 0 hold_area "no standard cells"
}

finish
