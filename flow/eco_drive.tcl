# ============================================================================
# eco_drive.tcl  Drivers over their slew or load limit mended in an ECO
# ============================================================================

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

# The SRAM views' own input slew limit, which the design limit below does
# not tighten
proc macro_slew_limit {} {
  set limit ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match RM_IHPSG13_* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)"?} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    close $file
  }
  return $limit
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc okbf_eco_drive_fix {slew_margin cap_margin} {
  lassign [slow_limits] cap_limits slew_limit
  set slew_keep [expr {1.0 - $slew_margin / 100.0}]
  set cap_keep  [expr {1.0 - $cap_margin / 100.0}]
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

  # SRAM inputs against their own limit less the margin: in R40 the
  # partition's ECO left u_spec_bank1's A_DIN[14] at 0.493 ns on the base
  # layout's extraction and 0.599 ns on the final one, against 0.5952 ns
  set macro_limit [macro_slew_limit]
  if {$macro_limit ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set value [get_property $pin slew_max]
        if {$value <= $slew_keep * $macro_limit} {
          continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
          continue
        }
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set key [get_full_name $driver]
        if {[dict exists $cap_limits [[$driver_inst getMaster] getName]] && ![dict exists $drivers $key]} {
          dict set drivers $key [list $driver_inst slew $value]
        }
      }
    }
  }

  set index 0
  set changed {}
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
      lappend changed [get_full_name [get_nets -of_objects [get_pins [escaped $key]]]]
      continue
    }
    lassign [$inst getLocation] x y
    utl::info FLW 89 [format "%s: %s %.3f, a buffer beside %s" $key $section $value $master]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [escaped $key]]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    lappend changed [get_full_name [get_nets -of_objects [get_pins [escaped $key]]]]
    incr index
  }
  return $changed
}
