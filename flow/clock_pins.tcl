# ============================================================================
# clock_pins.tcl  Nets and pins of the clock trees
# ============================================================================

# Each clock source port is followed through buffers, inverters, clock gates
# and muxes down to the clock pins of flops, SRAMs and hardened blocks.
# Antenna diodes hang on clock nets and have no timing.
proc okbf_register_master {name} {
  return [regexp {^sg13g2_(s?df|dl[hl])} $name]
}

proc okbf_clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  return [lsort -unique $sources]
}

# A dict of the tree's nets (by name, in the order reached) and of its pins
# as {kind name}, kind one of port, driver, input, register, macro, block
proc okbf_clock_tree {block sources} {
  set nets  {}
  set pins  {}
  set seen  [dict create]
  set queue {}
  foreach port $sources {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 4 "clock source $port is not a connected port of [$block getName]"
    }
    lappend pins [list port $port]
    lappend queue [$bterm getNet]
  }

  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst  [$iterm getInst]
      set mname [[$inst getMaster] getName]
      if {$mname eq "sg13g2_antennanp"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend pins [list driver $name]
      } elseif {[string match RM_IHPSG13_* $mname]} {
        lappend pins [list macro $name]
      } elseif {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} {
        lappend pins [list block $name]
      } elseif {[okbf_register_master $mname]} {
        lappend pins [list register $name]
      } else {
        lappend pins [list input $name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict create nets $nets pins [lsort -unique $pins]]
}

proc okbf_sta_pin {entry} {
  lassign $entry kind name
  if {$kind eq "port"} {
    return [sta::get_port_pin_error port [get_ports $name]]
  }
  return [sta::find_pin $name]
}
