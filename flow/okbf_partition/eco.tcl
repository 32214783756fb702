# ============================================================================
# eco.tcl  Port buffer and data-pin slew fix on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free the rows
# ----------------------------------------------------------------------------

remove_fillers

# Metal fill is drawn again once the new wires are in
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The last flop of chain 0 also feeds logic: the port gets its own buffer
insert_buffer -buffer_cell sg13g2_buf_4 -net {u_step.k3[11]} \
  -load_pins [get_ports {scan_out[0]}] -location {1168 1038} \
  -buffer_name eco_scan_out_buffer -net_name eco_scan_out

# The hold cell ahead of u_spec_bank1's A_DIN[15] also drives a long branch
# to u_spec_bank0, which pushed the pin's slew over its limit: a buffer beside
# the hold cell takes that branch
insert_buffer -buffer_cell sg13g2_buf_2 -net net13046 \
  -load_pins [get_pins place12365/A] -location {1004 146} \
  -buffer_name eco_bank0_data_buffer -net_name eco_bank0_data

# insert_buffer appends a number to each name
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}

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

if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
