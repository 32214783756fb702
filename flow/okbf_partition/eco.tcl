# ============================================================================
# eco.tcl  Port buffers and data-pin slew fix on the routed partition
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

# Scan ports that meet logic, found by query, since the release layout of R15
# had scan_in[0] on its first flop with no buffer
source [file join [file dirname [info script]] .. scan_ports.tcl]

okbf_eco_hold_cells $pins

# A buffer ahead of a far SRAM input takes the diode's place
source [file join [file dirname [info script]] .. far_diodes.tcl]

# insert_buffer appends a number to each name
set new_cells $::okbf_far_diode_cells
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}

source [file join [file dirname [info script]] .. eco_route.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
