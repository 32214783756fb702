# ============================================================================
# global_route.tcl  Antenna areas of the partition pins
# ============================================================================

# The partition abstract carries the gate, diffusion and pin-layer metal
# areas of each pin, so check_antennas and repair_antennas after global and
# detailed routing see the gates behind the partition pins. An abstract
# without these areas would hide those gates from both, so the run stops
# here instead.

set master [[ord::get_db] findMaster okbf_partition]
if {$master eq "NULL"} {
  utl::error FLW 61 "okbf_partition is not in the design"
}

set inputs   0
set modelled 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
    continue
  }
  incr inputs
  if {[$mterm hasDefaultAntennaModel]} {
    incr modelled
  }
}
if {$modelled == 0} {
  utl::error FLW 62 "okbf_partition abstract has no antenna gate area on any of its $inputs inputs"
}
utl::info FLW 60 "okbf_partition abstract: antenna gate areas on $modelled of $inputs inputs"

# The diodes at the partition edges are placed after the stage's repair, by
# diodes.tcl (POST_GLOBAL_ROUTE_TCL)

# Congestion reports of an earlier run of this stage would be counted as
# this run's overflow by route_diodes.tcl (make partition-antenna-test
# sources this hook outside the flow, with no reports folder)
if {[info exists ::env(REPORTS_DIR)]} {
  foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
    file delete -force $report
  }
}
