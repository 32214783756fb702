# ============================================================================
# top_estimate.tcl  Top netlist and placement parasitics, unrouted
# ============================================================================

# Stands in for the top's routed views while the top is not routed. Flat
# timing on these files is never a pass.

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells without signal pins (taps, fill) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OKBF_NETLIST)
estimate_parasitics -placement -spef_file $::env(OKBF_SPEF)
