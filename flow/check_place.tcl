# ============================================================================
# check_place.tcl  Stops the flow on loose constraints or bad macros
# ============================================================================

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every pattern of every object query in the SDC must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags    {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $flags && "-quiet" ni $flags} {
      foreach pattern $patterns {
        if {![llength [strict_COMMAND -quiet {*}$flags $pattern]]} {
          fail "COMMAND $pattern matches nothing"
        }
      }
    }
    return [strict_COMMAND {*}$args]
  }]
}
read_sdc $::env(OKBF_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename strict_$command $command
}

if {![check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]} {
  fail "check_setup finds unconstrained endpoints or loops"
}

# Unclocked registers, less the spare flops, whose clock pins are tied
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    incr spares
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "unclocked register pins: [llength $unclocked], spare flops left out: $spares"
if {[llength $unclocked]} {
  fail "[llength $unclocked] unclocked registers, [lindex $unclocked 0] first"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins on no supply net"
}

# Placed cells are not yet on rows here, so the grid is checked to the macros
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply [$net getName] is broken: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL $failures"
  exit 1
}
puts "CHECK PASS [llength $macros] macros, constraints of $::env(OKBF_SDC)"
