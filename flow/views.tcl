# ============================================================================
# views.tcl  Hand-off timing model, abstract and constraints
# ============================================================================

# One corner per session: with several loaded, the fast model would take the
# slow clock-to-output and hide hold misses at the next level.

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)

# The clock port's driving cell would be counted into every arc of the model
set constraints [open $::env(OKBF_SDC)]
set kept [open $::env(OKBF_OUT)/view_$::env(OKBF_MODE).sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $kept $line
  }
}
close $constraints
close $kept

set ::clock_tree_built 1
read_sdc $::env(OKBF_OUT)/view_$::env(OKBF_MODE).sdc
read_spef $::env(OKBF_SPEF)

set level  $::env(OKBF_LEVEL)
set corner $::env(OKBF_CORNER)
set mode   $::env(OKBF_MODE)
set views  $::env(OKBF_VIEWS)

# ----------------------------------------------------------------------------
# Constraints and timing model
# ----------------------------------------------------------------------------

if {"sdc" in $views} {
  write_sdc -no_timestamp $::env(OKBF_OUT)/${level}.${mode}.sdc
}
if {"lib" in $views} {
  write_timing_model -library_name ${level}_$corner $::env(OKBF_OUT)/${level}_$corner.lib
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is covered whole, but for the monitor
# keep-out below TopMetal1, which the chip places its monitor into
if {"lef" in $views} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set holes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$level eq "okotoks_bf" && [llength $holes] != 1} {
    utl::error FLW 70 "expected one keep-out in the top, found [llength $holes]"
  }
  write_abstract_lef -bloat_occupied_layers $::env(OKBF_OUT)/${level}.raw.lef

  set cut_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set source [open $::env(OKBF_OUT)/${level}.raw.lef]
  set lines  {}
  set cut    {}
  set section ""
  set layer  ""
  foreach line [split [read -nonewline $source] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && [string match "END*" $words]} {
      set section ""
    } elseif {$section eq "obs" && [string match "LAYER *" $words]} {
      set layer [lindex $words 1]
    } elseif {$section eq "obs" && [llength $holes] && $layer in $cut_layers && [string match "RECT *" $words]} {
      lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] xl yl xh yh
      lassign [lindex $holes 0] hole_xl hole_yl hole_xh hole_yh
      if {$xh <= $hole_xl || $xl >= $hole_xh || $yh <= $hole_yl || $yl >= $hole_yh} {
        lappend lines $line
        continue
      }
      if {$xl > $hole_xl || $yl > $hole_yl || $xh < $hole_xh || $yh < $hole_yh} {
        utl::error FLW 71 "obstruction on $layer does not cover the keep-out"
      }
      foreach rect [list [list $xl $yl $xh $hole_yl] [list $xl $hole_yh $xh $yh] \
                         [list $xl $hole_yl $hole_xl $hole_yh] [list $hole_xh $hole_yl $xh $hole_yh]] {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
      }
      lappend cut $layer
      continue
    }
    lappend lines $line
  }
  close $source
  if {[llength $holes] && [llength [lsort -unique $cut]] != [llength $cut_layers]} {
    utl::error FLW 72 "keep-out cut only on [lsort -unique $cut]"
  }
  set target [open $::env(OKBF_OUT)/${level}.lef w]
  puts $target [join $lines "\n"]
  close $target
}
