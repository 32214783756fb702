# ============================================================================
# pdn_trim.tcl  Column's stop and rows removed after the grid
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] column.tcl]

set block [ord::get_db_block]
lassign [column_straps] vss_xl vss_xh vdd_xl vdd_xh
set stop_y [dbu [expr {[lindex [south_column] 3] + 2.0}]]
set stops 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box xMin] == [dbu $vss_xl] && [$box yMin] == $stop_y} {
    odb::dbObstruction_destroy $obstruction
    incr stops
  }
}
if {$stops != 1} {
  utl::error FLW 134 "expected one stop over the column pair, found $stops"
}

# Nothing on TopMetal1 or through it may lie in the pair's range north of
# the stop
set north {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [dbu $vss_xl] || [$box xMax] > [dbu $vdd_xh] || [$box yMax] <= $stop_y} {
        continue
      }
      set via [expr {![$box isVia] ? "" : [$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      set layers [expr {$via eq "" ? [[$box getTechLayer] getName]
                        : "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"}]
      if {"TopMetal1" in $layers} {
        lappend north "$net_name $layers [um [$box yMax]]"
      }
    }
  }
}
if {[llength $north]} {
  utl::error FLW 135 "column pair shapes north of its stop: [lrange $north 0 4]"
}
utl::info FLW 136 [format "column pair stops at y %.2f um" [um $stop_y]]

# The rails stay, and the rows come back at the clock stage
set removed 0
foreach row [$block getRows] {
  if {[string match column_* [$row getName]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 138 "$removed column rows removed until the clock stage"
