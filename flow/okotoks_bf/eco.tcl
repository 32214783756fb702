# ============================================================================
# eco.tcl  Slew, setup and hold repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)

# signoff's own extraction of the routed base layout, one file per corner,
# so that the repairs below see the clock and the wires as sign-off does. The
# flow's nominal extraction had read the top 0.2 ns better than signoff's slow
# corner, and the map integrator's read-modify-write group passed here by
# 0.3 ns in trial R20 and failed sign-off's flat timing by 0.304 ns.
read_spef -corner slow $::env(OKBF_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(OKBF_ECO_SPEF)/fast_1p32V_m40C.spef

set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Masters before the edits, so that new and resized cells can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Chosen on the extracted wires ahead of the other edits, with 0.08 ns in
# hand, since signoff's fast extraction read an SRAM data pin 0.009 ns over
# its hold in R13 where the flow's extraction had passed it at 0.05 ns
source [file join [file dirname [info script]] .. eco_hold.tcl]
set pins [okbf_eco_hold_pins 0.08]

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

source [file join [file dirname [info script]] .. scan_ports.tcl]

# ----------------------------------------------------------------------------
# Slew, load and setup
# ----------------------------------------------------------------------------

# Only sizing and new buffers, whose nets are rerouted below. Pin swaps,
# clones and removed buffers would change nets that keep their old wires.
# The session times signoff's slow extraction; the margin covers the new
# buffers' wires, which are timed on estimates until they are routed, and
# keeps the flat setup target of +0.05 ns in hand.
# The new buffers' wires carry no parasitics in this session until they are
# routed, so their load reads as pin capacitance alone: R28's ECO put a
# sg13g2_buf_1 (0.3 pF limit) on a net that signoff then read at 0.307 pF.
# The smallest buffer is kept out of this repair.
set_dont_use sg13g2_buf_1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# ----------------------------------------------------------------------------
# Slew and load that repair_design left
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco_drive.tcl]
okbf_eco_drive_fix $::env(SLEW_MARGIN) $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Clock slew on the extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_repair.tcl]
okbf_eco_clock_slew 0.135

# A larger clock driver moves its flops' clock: each pin that it brings
# under the hold margin gets a delay cell as well
set chosen [lmap pin $pins {get_full_name $pin}]
foreach pin [okbf_eco_hold_pins 0.08] {
  if {[get_full_name $pin] ni $chosen} {
    utl::info FLW 26 "[get_full_name $pin]: under the hold margin after the clock edits"
    lappend pins $pin
  }
}

# The nets of new and resized cells are routed again below, and a new wire
# can be shorter than the extracted one timed here. An SRAM's hold time rises
# steeply as its input slew falls: in R48 this ECO sized up place14430 for
# slew, its net to four address pins came back with 0.106 pF for 0.17, the
# pins' fast slew fell from 0.16 to 0.09 ns, the hold time rose from 0.21 to
# 0.28 ns, and u_map_store0's A_ADDR[0], read here at +0.10 ns, ended at
# +0.012 ns in flat timing. Each SRAM input on such a net with less than
# 0.2 ns of hold, and setup in hand for a delay cell, gets one as well.
set chosen [lmap pin $pins {get_full_name $pin}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || ![string match RM_IHPSG13_* [$master getName]]} {
        continue
      }
      set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
      set pin [get_pins -quiet $load_name]
      if {[llength $pin] != 1} {
        utl::error FLW 103 "SRAM input $load_name is not found as one pin"
      }
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[get_full_name $pin] in $chosen || $hold >= 0.2 || $setup < 1.0} {
        continue
      }
      utl::info FLW 25 [format "%s: hold %.4f ns on the rerouted net of %s" $load_name $hold $name]
      lappend pins $pin
      lappend chosen [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

okbf_eco_hold_cells $pins

# ----------------------------------------------------------------------------
# Diodes at the partition edges and beside far gates
# ----------------------------------------------------------------------------

# A delay cell or buffer ahead of a partition pin leaves its diode behind
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. far_diodes.tcl]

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
source [file join [file dirname [info script]] antenna_margin.tcl]
source [file join [file dirname [info script]] fill.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
