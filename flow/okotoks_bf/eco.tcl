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

# repair_design times what it changes here on wire load models (EST-0027),
# and on the ECO of R08 it left three drivers over the slew limit and four
# register-port buffers over their load at signoff's slow corner, whose
# extraction reads those wires about 12% heavier than the flow's. So each
# driver over its limit less the flow's margin, timed on the extracted wires,
# is mended here: swapped for a stronger cell of its function where the
# library has one that carries the load, else given a buffer beside it.

# Each standard cell's load limit at the slow corner and the slew limit,
# from the standard cells' Liberty
proc slow_limits {} {
  set caps [dict create]
  set slew 0.0
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *stdcell* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set default 0.0
    set cell ""
    while {[gets $file line] >= 0} {
      if {[regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        set slew $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        dict set caps $cell $default
        set stated 0
      } elseif {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        # The lowest limit that the cell states for any pin
        dict set caps $cell [expr {$stated ? min([dict get $caps $cell], $value) : $value}]
        set stated 1
      }
    }
    close $file
  }
  if {![dict size $caps] || $slew <= 0.0} {
    utl::error FLW 86 "no standard cell Liberty with limits among SLOW_LIB_FILES"
  }
  return [list $caps $slew]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

lassign [slow_limits] cap_limits slew_limit
set slew_keep [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
set cap_keep  [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
# Design limits for this search only; the ECO writes no constraints
set_max_transition [expr {$slew_keep * $slew_limit}] [current_design]
set_max_capacitance [expr {$cap_keep * [tcl::mathfunc::min {*}[dict values $cap_limits]]}] [current_design]
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -violators -digits 4
}

# Driving instance and pin of each pin over its limit
set drivers [dict create]
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name value]} {
    continue
  }
  set pin [get_pins -quiet [escaped $name]]
  if {[llength $pin] != 1} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    utl::warn FLW 87 "$name: $section [format %.3f $value], driven from a port"
    continue
  }
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![dict exists $cap_limits $master]} {
    utl::warn FLW 87 "$name: $section [format %.3f $value], driven by $master, which the ECO cannot mend"
    continue
  }
  if {$section eq "capacitance" && $value <= $cap_keep * [dict get $cap_limits $master]} {
    continue
  }
  set key [get_full_name $driver]
  if {![dict exists $drivers $key] && ![string match *clk* $master]} {
    dict set drivers $key [list $inst $section $value]
  }
}

set index 0
dict for {key entry} $drivers {
  lassign $entry inst section value
  set master [[$inst getMaster] getName]
  # The next stronger cell of the same function that carries the load
  set stronger ""
  if {[regexp {^(.*)_([0-9]+)$} $master -> stem drive]} {
    foreach size {2 3 4 8 16} {
      set name ${stem}_$size
      if {$size > $drive && [dict exists $cap_limits $name]
          && ($section ne "capacitance" || $value <= $cap_keep * [dict get $cap_limits $name])} {
        set stronger $name
        break
      }
    }
  }
  if {$stronger ne ""} {
    utl::info FLW 88 [format "%s: %s %.3f, %s to %s" $key $section $value $master $stronger]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    continue
  }
  lassign [$inst getLocation] x y
  utl::info FLW 89 [format "%s: %s %.3f, a buffer beside %s" $key $section $value $master]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [escaped $key]]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_drive_$index -net_name eco_drive_net_$index
  incr index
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
source [file join [file dirname [info script]] fill.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
