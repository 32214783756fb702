# ============================================================================
# report_timing.tcl  Placed timing at the slow corner
# ============================================================================

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)
read_sdc $::env(OKBF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(OKBF_REPORT)
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
