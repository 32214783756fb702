# ============================================================================
# eco_route.tcl  Legalize, route and fill after an ECO's edits
# ============================================================================

# Sourced by a level's ECO with new_cells, the names of the cells it added,
# after global_route -start_incremental and the edits

# ----------------------------------------------------------------------------
# Legalize the new cells only
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach name $new_cells {
  set inst [$block findInst $name]
  puts "eco cell $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  puts "eco reroute [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A long net that the repair reroutes can break the rule again
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
