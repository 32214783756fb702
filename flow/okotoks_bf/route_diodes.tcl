# ============================================================================
# route_diodes.tcl  Diodes at the partition edges after the route stage's repair
# ============================================================================

# The stage's hold repair puts delay cells ahead of partition pins, so the
# diodes follow it; their nets are routed again incrementally
global_route -start_incremental
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. far_diodes.tcl]
detailed_placement
check_placement -verbose
global_connect
set final_report $::env(REPORTS_DIR)/congestion_post_diodes.rpt
file delete -force $final_report
global_route -end_incremental -congestion_report_file $final_report

# Overflow that the stage leaves (GLOBAL_ROUTE_ARGS allows it): the router
# writes a congestion report only where gcells stay over their capacity
set overflow 0
foreach report [lsort [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt]] {
  set text [read [set channel [open $report]]]
  close $channel
  foreach {- kind nets box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*)} $text] {
    utl::warn FLW 148 "[file tail $report]: $kind at $box, $nets"
    incr overflow
  }
}
if {$overflow > 10} {
  utl::error FLW 149 "global route leaves $overflow congested gcells"
}
utl::info FLW 150 "global route leaves $overflow congested gcells to the detailed router"
