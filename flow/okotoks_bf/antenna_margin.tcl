# ============================================================================
# antenna_margin.tcl  Diodes beside gates near the metal antenna limit
# ============================================================================

# The router's antenna repair and check_antennas stop at the rule's cumulative
# ratio of 200, and count the routed metal from Metal2 up. The kit's deck also
# counts the gate's own Metal1: in R48's top GDS it read 200.3 at the data
# input of u_combiner.g_lane[0].sum23[29] (0.95 on Metal1 and 199.3 on 225 um
# of Metal2, whose driver is joined only on Metal3), where check_antennas
# read 199.31 and passed. R48's routed top had 39 gate pins above 160 and 17
# above 180. Each gate pin whose cumulative ratio on some layer is over
# okbf_antenna_fraction of the limit there, and that has no diode within
# 30 um, gets a diode beside it (beside the pin, outside the edge of a macro
# or partition), and the ECO's route round runs again for those nets.
# Sourced by the top's ECO after its route round, with block, new_cells and
# the route round's procedures and arguments in scope.

set okbf_antenna_fraction 0.9

# Pins over the fraction as {net pin layer ratio limit}, from the verbose
# report of check_antennas. Every line of the report must be one of its known
# kinds, or the report's form has changed and the step stops.
proc okbf_antenna_margin_pins {fraction report} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set text [read $file]
  close $file

  set net   ""
  set pin   ""
  set layer ""
  set cumulative ""
  set counted 0
  set found {}
  set seen [dict create]
  foreach line [split $text "\n"] {
    set words [string trim $line]
    if {$words eq ""} {
      continue
    } elseif {[regexp {^Net: +(\S+)$} $words -> net]} {
      set pin ""
    } elseif {[regexp {^Pin: +(\S+) +\(\S+\)$} $words -> pin]} {
      set layer ""
    } elseif {[regexp {^Layer: +(\S+)$} $words -> layer]} {
      set cumulative ""
    } elseif {[regexp {^Partial area ratio: +(-?[0-9.]+)$} $words]} {
      set cumulative ""
    } elseif {[regexp {^Cumulative area ratio: +(-?[0-9.]+)$} $words -> cumulative]} {
    } elseif {[regexp {^Required ratio: +(-?[0-9.]+) +\((Gate area|Side area|Cumulative side area|Cumulative area)\)$} \
                 $words -> limit kind]} {
      if {$kind ne "Cumulative area"} {
        continue
      }
      if {$cumulative eq "" || $pin eq "" || $layer eq ""} {
        utl::error FLW 56 "antenna report: a cumulative limit without its net, pin, layer or ratio: '$words'"
      }
      incr counted
      if {$limit > 0 && $cumulative > $fraction * $limit && ![dict exists $seen $net/$pin]} {
        dict set seen $net/$pin 1
        lappend found [list $net $pin $layer $cumulative $limit]
      }
    } elseif {[regexp {^\[INFO ANT-000[12]\]} $words]} {
      continue
    } else {
      utl::error FLW 57 "antenna report: a line of unknown form: '$words'"
    }
  }
  if {$counted == 0} {
    utl::error FLW 58 "antenna report $report has no cumulative area ratio"
  }
  utl::info FLW 59 "[llength $found] gate pins over [expr {$fraction * 100}]% of the cumulative limit, of $counted layer ratios"
  return $found
}

# A diode beside each listed pin that has none within 30 um; returns the new
# cells' names
proc okbf_antenna_margin_diodes {block pins} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {30 * $dbu}]
  set step  [expr {2 * $dbu}]
  set added {}
  foreach entry $pins {
    lassign $entry net_name pin_name layer ratio limit
    set net [$block findNet $net_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 69 "antenna report names $pin_name on $net_name, which is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 69 "antenna report names $pin_name on $net_name, which is not in the design"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[okbf_far_diode_near $net $x $y $reach]} {
      utl::info FLW 100 "$pin_name at $ratio on $layer: a diode of its net is within 30 um"
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lassign [okbf_diode_outside $inst $x $y $step] x y
    }
    set name [okbf_place_diode $block $diode $net $x $y margin_diode]
    utl::info FLW 101 "$pin_name at $ratio of $limit on $layer: diode $name"
    lappend added $name
  }
  return $added
}

# Up to two rounds; a pin still over the fraction after them is left to the
# strict deck in make signoff
for {set round 1} {$round <= 3} {incr round} {
  set pins [okbf_antenna_margin_pins $okbf_antenna_fraction \
    [file join $::env(REPORTS_DIR) eco_antenna_margin_$round.log]]
  if {[llength $pins] == 0 || $round == 3} {
    foreach entry $pins {
      utl::warn FLW 102 "[lindex $entry 1] stays at [lindex $entry 3] on [lindex $entry 2] after two rounds"
    }
    break
  }
  # The route round ends with fill, which leaves the rows no room
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  global_route -start_incremental
  set new_cells [okbf_antenna_margin_diodes $block $pins]
  if {[llength $new_cells] == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    density_fill -rules $::env(FILL_CONFIG)
    global_connect
    break
  }
  source [file join $::okbf_flow_dir eco_route.tcl]
}
