# ============================================================================
# eco.tcl  Slew, setup and hold repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)
read_spef ../base/6_final.spef

set block [ord::get_db_block]

# Masters before the edits, so that new and resized cells can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Free the rows
# ----------------------------------------------------------------------------

remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# Chains 8 to 10 are stitched after the ports were buffered, so a scan input
# can reach its first flop directly and a scan output can share the last
# flop's net with logic. Each such port gets a buffer of its own beside its pin.
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc buffered {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

set index 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net    [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [buffered [lindex $iterms 0]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm $iterms {
      get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]
  } else {
    set loads [get_ports [$bterm getName]]
  }
  utl::info FLW 84 "port buffer for [$bterm getName]"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
    -location [port_location $bterm] -buffer_name eco_port_$index -net_name eco_port_net_$index
  incr index
}

# ----------------------------------------------------------------------------
# Slew, load and setup
# ----------------------------------------------------------------------------

# Only sizing and new buffers, whose nets are rerouted below. Pin swaps,
# clones and removed buffers would change nets that keep their old wires.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Repair at global route left a few pins short where it would not buffer a
# driver with other loads. Each gets a delay cell of its own ahead of the
# pin, if its setup slack can carry the cell.
set margin 0.05
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input" || [lsearch -exact $pins $pin] >= 0} {
    continue
  }
  set setup [get_property $pin slack_max]
  puts [format "eco hold %s: hold %.3f ns, setup %.3f ns" [get_full_name $pin] \
    [get_property $path slack] $setup]
  if {$setup < 1.0} {
    utl::error FLW 80 "[get_full_name $pin] has no setup slack for a delay cell"
  }
  lappend pins $pin
}
if {[llength $pins] > 50} {
  utl::error FLW 82 "[llength $pins] hold misses are more than an ECO should mend"
}

set index 0
foreach pin $pins {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}
utl::info FLW 83 "[llength $new_cells] new or resized cells, [llength $pins] of them delay cells for hold"

source [file join [file dirname [info script]] .. eco_route.tcl]
source [file join [file dirname [info script]] fill.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
