# ============================================================================
# abstract.tcl  Partition LEF and timing view for one corner
# ============================================================================

# One corner per session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)

# The clock port's driving cell would be counted into every arc of the view
set constraints [open $::env(OKBF_SDC)]
set kept [open $::env(OKBF_OUT)/view.sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $kept $line
  }
}
close $constraints
close $kept

# A routed partition is timed through its tree with its extracted wires
if {[info exists ::env(OKBF_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(OKBF_OUT)/view.sdc
  read_spef $::env(OKBF_SPEF)
} else {
  read_sdc $::env(OKBF_OUT)/view.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(OKBF_CORNER)
write_timing_model -library_name okbf_partition_$corner $::env(OKBF_OUT)/okbf_partition_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The partition keeps Metal1 to Metal5 to itself but for a window at each
# signal pin, and the top sees only its TopMetal1 supply straps above them
if {$corner eq "slow"} {
  set kept      [dict create]
  set block     [ord::get_db_block]
  set die       [$block getDieArea]
  set strip     [expr {[$die yMax] - 2000}]
  set clearance 300
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    dict lappend kept $layer_name [list [$die xMin] [$die yMin] [$die xMax] $strip]

    set pins {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set x [$die xMin]
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_xl pin_yl pin_xh pin_yh
      if {$pin_yh != [$die yMax]} {
        utl::error FLW 20 "pin on $layer_name away from the north edge"
      }
      if {$pin_xl - $clearance > $x} {
        dict lappend kept $layer_name [list $x $strip [expr {$pin_xl - $clearance}] [$die yMax]]
      }
      dict lappend kept $layer_name [list [expr {$pin_xl - $clearance}] $strip \
        [expr {$pin_xh + $clearance}] [expr {$pin_yl - $clearance}]]
      set x [expr {$pin_xh + $clearance}]
    }
    dict lappend kept $layer_name [list $x $strip [$die xMax] [$die yMax]]
  }

  # On a routed partition the abstract writer covers each layer whole, pins
  # included, so its obstructions on Metal1 to Metal5 are replaced by these
  write_abstract_lef $::env(OKBF_OUT)/okbf_partition.raw.lef
  set dbu    [$block getDbUnitsPerMicron]
  set source [open $::env(OKBF_OUT)/okbf_partition.raw.lef]
  set lines   {}
  set written {}
  set section ""
  set layer   ""
  foreach line [split [read -nonewline $source] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && [string match "END*" $words]} {
      set section ""
    } elseif {$section eq "obs" && [string match "LAYER *" $words]} {
      set layer [lindex $words 1]
      if {[dict exists $kept $layer]} {
        lappend lines $line
        foreach rect [dict get $kept $layer] {
          lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
        }
        lappend written $layer
        continue
      }
    } elseif {$section eq "obs" && [dict exists $kept $layer] && [string match "RECT *" $words]} {
      continue
    }
    lappend lines $line
  }
  close $source
  if {[llength $written] != [dict size $kept]} {
    utl::error FLW 21 "abstract obstructions found only on $written"
  }
  set target [open $::env(OKBF_OUT)/okbf_partition.lef w]
  puts $target [join $lines "\n"]
  close $target
}
