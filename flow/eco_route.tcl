# ============================================================================
# eco_route.tcl  Legalize, route and fill after an ECO's edits
# ============================================================================

# Sourced by a level's ECO with new_cells, the names of the cells it added,
# after global_route -start_incremental and the edits
set ::okbf_flow_dir [file dirname [file normalize [info script]]]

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

# The incremental global route can give new guides to a net that keeps its
# old wires, and the router then stops on that net (DRT-0206, a break found
# by its connectivity check), as the top's ECO of trial R22 did on reg_clk.
# The router names the net in the session's log: it loses its wires and the
# route runs again, up to five times.
set route_log [file join $::env(LOG_DIR) 6_0_eco.log]
proc okbf_eco_detailed_route {block route_log route_args} {
  for {set attempt 1} {1} {incr attempt} {
    set offset [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set broken {}
    if {[file exists $route_log]} {
      set file [open $route_log]
      seek $file $offset
      foreach line [split [read $file] "\n"] {
        if {[regexp {^Error: checkConnectivity break, net (\S+)} $line -> name]
            || [regexp {^Error: (\S+) \d+ pin not visited} $line -> name]} {
          if {$name ni $broken} {
            lappend broken $name
          }
        }
      }
      close $file
    }
    if {$broken eq "" || $attempt == 6} {
      error $message
    }
    foreach name $broken {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$message, and the router's net $name is not in the database"
      }
      utl::warn FLW 85 "route attempt $attempt stopped on $name, which is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
okbf_eco_detailed_route $block $route_log $route_args

# A long net that the repair reroutes can break the rule again
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The router can also leave a net short of its port without an error: the
# top's ECO of R28 lost reg_clk's run from its port and ended with the net
# open. Each net that no longer reaches its port loses its wires and is
# routed again, and one that still misses it after two rounds stops the ECO.
set port_script [file join $::okbf_flow_dir port_routes.py]
set check_db [file join $::env(RESULTS_DIR) eco_port_check.odb]
set check_report [file join $::env(REPORTS_DIR) eco_port_routes.txt]
for {set round 1} {1} {incr round} {
  write_db $check_db
  exec [info nameofexecutable] -python -exit -no_init $port_script -- $check_db $check_report >@ stdout 2>@ stderr
  file delete $check_db
  set file [open $check_report]
  set missing [string trim [read $file]]
  close $file
  if {$missing eq ""} {
    break
  }
  if {$round == 3} {
    utl::error FLW 50 "nets still short of their port after two rounds: $missing"
  }
  foreach name [split $missing "\n"] {
    utl::warn FLW 49 "$name does not reach its port and is routed again"
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  okbf_eco_detailed_route $block $route_log $route_args
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
