# ============================================================================
# eco.tcl  Port buffers, drive and hold fixes on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)

# signoff's own extraction of the routed base layout, one file per corner:
# with the flow's nominal extraction the partition of R25 missed hold at
# signoff's fast corner by 0.015 ns at three SRAM data pins
read_spef -corner slow $::env(OKBF_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(OKBF_ECO_SPEF)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Chosen on the extracted wires ahead of the edits, with 0.05 ns in hand
source [file join [file dirname [info script]] .. eco_hold.tcl]
set pins [okbf_eco_hold_pins 0.05]

# ----------------------------------------------------------------------------
# Free the rows
# ----------------------------------------------------------------------------

remove_fillers

# Metal fill is drawn again once the new wires are in
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The last flop of chain 0 also feeds logic: the port gets its own buffer
insert_buffer -buffer_cell sg13g2_buf_4 -net {u_step.k3[11]} \
  -load_pins [get_ports {scan_out[0]}] -location {1168 1038} \
  -buffer_name eco_scan_out_buffer -net_name eco_scan_out

# Drivers over their slew or load limit on the extracted wires: in R30 and
# R40 a hold cell ahead of u_spec_bank1's data pins also drove a long branch
# to u_spec_bank0, 0.004 ns over the pin's limit in R40
source [file join [file dirname [info script]] .. eco_drive.tcl]
set driven [okbf_eco_drive_fix 20 20]

# A stronger drive brings its loads' data earlier: in the trial of that fix
# A_DIN[14] then missed hold by 0.037 ns at the fast corner. Each load of a
# mended net under the hold margin gets a delay cell too.
set chosen [lmap pin $pins {get_full_name $pin}]
foreach net $driven {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    if {[get_property $pin slack_min] < 0.05 && [get_full_name $pin] ni $chosen} {
      utl::info FLW 17 [format "%s: hold %.4f ns behind a mended driver" [get_full_name $pin] [get_property $pin slack_min]]
      lappend pins $pin
    }
  }
}

# Scan ports that meet logic, found by query, since the release layout of R15
# had scan_in[0] on its first flop with no buffer
source [file join [file dirname [info script]] .. scan_ports.tcl]

okbf_eco_hold_cells $pins

# A hold cell ahead of a far SRAM input needs a diode of its own
source [file join [file dirname [info script]] .. far_diodes.tcl]

# New and resized cells
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}

source [file join [file dirname [info script]] .. eco_route.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
