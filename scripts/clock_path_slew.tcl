# ============================================================================
# clock_path_slew.tcl  Slew at every pin of the clock trees
# ============================================================================

# Run in openroad with OKBF_DB (routed), OKBF_SDC, OKBF_SPEF, OKBF_LIBS,
# OKBF_CORNER, OKBF_MODE, OKBF_LIMIT (ns) and OKBF_REPORT

source [file join [file dirname [info script]] check_common.tcl]

foreach name {OKBF_DB OKBF_SDC OKBF_SPEF OKBF_LIBS OKBF_CORNER OKBF_MODE OKBF_LIMIT OKBF_REPORT} {
  if {![info exists ::env($name)]} {
    verdict 0 inputs "$name is not set"
    finish
  }
}
foreach path [list $::env(OKBF_DB) $::env(OKBF_SDC) $::env(OKBF_SPEF) {*}$::env(OKBF_LIBS)] {
  if {![file readable $path]} {
    verdict 0 inputs "cannot read $path"
    finish
  }
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)
read_sdc $::env(OKBF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OKBF_SPEF)

set block [ord::get_db_block]
set limit $::env(OKBF_LIMIT)
set tag   "$::env(OKBF_MODE)/$::env(OKBF_CORNER)"

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow clock_pins.tcl]
set sources [okbf_clock_sources]
if {[catch {okbf_clock_tree $block $sources} tree]} {
  verdict 0 source $tree
  finish
}
set pins [dict get $tree pins]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A clock net left without parasitics (a stale or foreign extraction) would
# read an optimistic slew
set annotation [file rootname $::env(OKBF_REPORT)]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set section ""
set bare_names [dict create]
set channel [open $annotation]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section bare
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "bare"} {
    dict set bare_names $name 1
  }
}
close $channel
set bare {}
foreach entry $pins {
  lassign $entry kind name
  if {$kind in {port driver} && [dict exists $bare_names $name]} {
    lappend bare $name
  }
}
verdict [expr {![llength $bare]}] parasitics \
  "[llength $bare] clock nets unannotated or partly annotated[expr {[llength $bare] ? ": [lrange $bare 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Slew at each pin
# ----------------------------------------------------------------------------

set rows    {}
set missing {}
foreach entry $pins {
  lassign $entry kind name
  set pin [okbf_sta_pin $entry]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing $name
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend missing $name
    continue
  }
  lappend rows [list [expr {$slew}] $kind $name]
}
set rows [lsort -real -decreasing -index 0 $rows]

set counts [dict create]
set over {}
foreach row $rows {
  dict incr counts [lindex $row 1]
  if {[lindex $row 0] > $limit} {
    lappend over $row
  }
}

set report [open $::env(OKBF_REPORT) w]
puts $report [format "%s %s: %d clock pins, worst %.3f ns, limit %.3f ns, %d over" \
  [$block getName] $tag [llength $rows] [lindex $rows 0 0] $limit [llength $over]]
foreach kind {port driver input register macro block} {
  puts $report [format "  %-8s %6d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
foreach row $rows {
  puts $report [format "  %.3f  %-8s %s" {*}$row]
}
close $report

verdict [expr {[llength $sources] > 0}] sources "[llength $sources] clock source ports: [join $sources {, }]"
verdict [expr {[llength $missing] == 0}] pins \
  "[llength $rows] clock pins timed, [llength $missing] not found[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"
verdict [expr {[dict exists $counts register] && [dict get $counts register] > 0}] sinks \
  "[expr {[dict exists $counts register] ? [dict get $counts register] : 0}] register clock pins"
verdict [expr {[llength $over] == 0}] slew_$tag \
  [format "worst %.3f ns at %s (%s), %d pins over %.3f ns" [lindex $rows 0 0] [lindex $rows 0 2] \
    [lindex $rows 0 1] [llength $over] $limit]
foreach row [lrange $over 0 9] {
  puts [format "  over  %.3f  %-8s %s" {*}$row]
}
finish
