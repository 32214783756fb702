# ============================================================================
# route_overflow_bad.tcl  The route stage's overflow count on made-up reports
# ============================================================================

# Runs the overflow block of the top's route hook (from "set overflow 0" to
# the line of FLW-0150) as it stands in the file, on two sets of congestion
# reports in the router's format: one gcell pair as in trial T56, which the
# stage must pass with a warning each, and eleven gcells, which must stop it
# with FLW-0149. Usage: tclsh route_overflow_bad.tcl flow/okotoks_bf/route_diodes.tcl

set hook [lindex $argv 0]
set text [read [set channel [open $hook]]]
close $channel
set first [string first "set overflow 0" $text]
set last  [string first "FLW 150" $text]
if {$first < 0 || $last < $first} {
  puts "FAIL  the overflow block of $hook is not found"
  exit 1
}
set block [string range $text $first [expr {[string first "\n" $text $last] - 1}]]

namespace eval utl {
  variable log {}
  proc warn {tool id message} {
    variable log
    lappend log "WARNING $tool-$id $message"
  }
  proc info {tool id message} {
    variable log
    lappend log "INFO $tool-$id $message"
  }
  proc error {tool id message} {
    variable log
    lappend log "ERROR $tool-$id $message"
    return -code error "$tool-$id $message"
  }
}

proc gcell {kind net x} {
  return "violation type: $kind congestion\n\tsrcs: net:$net\n\tcomment: capacity:0 usage:1 overflow:1\n\tbbox = ($x, 1065.6000) - ([expr {$x + 7.2}], 1072.8000) on Layer -\n"
}

# Runs the block on the given report texts and returns {status log}
proc run_case {reports} {
  global block
  set dir [file join [pwd] build check route_overflow [incr ::case]]
  file delete -force $dir
  file mkdir $dir
  set ::env(REPORTS_DIR) $dir
  dict for {name body} $reports {
    set channel [open [file join $dir $name] w]
    puts -nonewline $channel $body
    close $channel
  }
  set utl::log {}
  set status [catch {eval $block} result]
  return [list $status $utl::log]
}

set case 0
set failed 0

# Two entries in one report, as left by trial T56's route on reg_wdata[4]
lassign [run_case [dict create congestion_post_repair_design.rpt \
  "[gcell Horizontal {reg_wdata[4]} 1274.4000][gcell Vertical {reg_wdata[4]} 1274.4000]"]] status log
set warnings [llength [lsearch -all $log "WARNING FLW-148 *"]]
if {$status == 0 && $warnings == 2 && [lsearch $log "INFO FLW-150 global route leaves 2 congested gcells*"] >= 0} {
  puts "pass  two congested gcells: two warnings, the stage goes on"
} else {
  puts "FAIL  two congested gcells: status $status, log $log"
  set failed 1
}

# Eleven entries over two reports: the stage must stop
set reports [dict create]
set body ""
for {set index 0} {$index < 6} {incr index} {
  append body [gcell Vertical "reg_addr\[$index\]" [expr {1200.0 + 7.2 * $index}]]
}
dict set reports congestion_post_repair_timing.rpt $body
set body ""
for {set index 6} {$index < 11} {incr index} {
  append body [gcell Horizontal "reg_rdata\[$index\]" [expr {1200.0 + 7.2 * $index}]]
}
dict set reports congestion.rpt $body
lassign [run_case $reports] status log
if {$status != 0 && [lsearch $log "ERROR FLW-149 global route leaves 11 congested gcells"] >= 0} {
  puts "pass  eleven congested gcells stop the stage with FLW-0149"
} else {
  puts "FAIL  eleven congested gcells: status $status, log $log"
  set failed 1
}

# No report: the router writes none without overflow
lassign [run_case [dict create]] status log
if {$status == 0 && [lsearch $log "INFO FLW-150 global route leaves 0 congested gcells*"] >= 0} {
  puts "pass  no report: no congested gcell"
} else {
  puts "FAIL  no report: status $status, log $log"
  set failed 1
}

puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
exit $failed
