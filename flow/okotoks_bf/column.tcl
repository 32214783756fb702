# ============================================================================
# column.tcl  Row column up the south channel
# ============================================================================

# Rows up the channel between the south partitions, from the core's south
# edge to the band, as {x_low y_low x_high y_high} in microns. They start
# 3.36 um east of u_part0, clear of the core grid's TopMetal1 strap that runs
# along the channel's west edge, and end 0.96 um short of u_part1.
proc south_column {} {
  set core_xl [lindex [core_box] 0]
  set core_yl [lindex [core_box] 1]
  set west [[find_macro u_part0] getBBox]
  set east [[find_macro u_part1] getBBox]
  set margin 0.96
  set site   0.48
  set xl [expr {$core_xl + ceil(([um [$west xMax]] + 3.36 - $core_xl) / $site - 1e-6) * $site}]
  set xh [snap [expr {[um [$east xMin]] - $margin}] $site $core_xl]
  return [list $xl $core_yl $xh [um [$west yMax]]]
}

# The column's supply pair on TopMetal1 at its east end, VSS west of VDD, as
# {vss_xl vss_xh vdd_xl vdd_xh} in microns
proc column_straps {} {
  set width   3.28
  set spacing 1.64
  set inset   0.24
  set vdd_xh [expr {[lindex [south_column] 2] - $inset}]
  set vdd_xl [expr {$vdd_xh - $width}]
  set vss_xh [expr {$vdd_xl - $spacing}]
  return [list [expr {$vss_xh - $width}] $vss_xh $vdd_xl $vdd_xh]
}

# Rows over the column, alternating as the core's rows do
proc column_rows {} {
  set block [ord::get_db_block]
  lassign [south_column] column_xl column_yl column_xh column_yh
  set template ""
  foreach row [$block getRows] {
    if {[string match column_* [$row getName]]} {
      utl::error FLW 137 "the column's rows are already in place"
    }
    set template $row
  }
  set site [$template getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set template_index [expr {([[$template getBBox] yMin] - [dbu $column_yl]) / $row_height}]
  set orients [list [$template getOrient] [expr {[$template getOrient] eq "R0" ? "MX" : "R0"}]]
  set sites [expr {([dbu $column_xh] - [dbu $column_xl]) / $site_width}]
  set row_count [expr {([dbu $column_yh] - [dbu $column_yl]) / $row_height}]
  for {set index 0} {$index < $row_count} {incr index} {
    set orient [lindex $orients [expr {($index - $template_index) % 2 != 0}]]
    odb::dbRow_create $block column_$index $site [dbu $column_xl] [expr {[dbu $column_yl] + $index * $row_height}] \
      $orient HORIZONTAL $sites $site_width
  }
  utl::info FLW 133 [format "south column from (%.2f, %.2f) to (%.2f, %.2f), %d rows of %d sites" \
    $column_xl $column_yl $column_xh $column_yh $row_count $sites]
}

# The column's rows shrink to one under each repeater of the chain, which
# is placed and fixed on it, so that no later repair legalizes a cell there
proc column_keep_chain {pattern} {
  set block [ord::get_db_block]
  lassign [south_column] column_xl column_yl column_xh column_yh
  set rows {}
  foreach row [$block getRows] {
    if {[string match column_* [$row getName]]} {
      lappend rows $row
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] < [dbu $column_xl] || [$box xMax] > [dbu $column_xh] || $centre_y > [dbu $column_yh]} {
      continue
    }
    set home ""
    foreach row $rows {
      set row_box [$row getBBox]
      if {$centre_y >= [$row_box yMin] && $centre_y < [$row_box yMax]} {
        set home $row
      }
    }
    if {$home eq ""} {
      utl::error FLW 146 "[$inst getName] lies on no row of the column"
    }
    set row_box [$home getBBox]
    set site_width [[$home getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$row_box xMin] + round(double([$box xMin] - [$row_box xMin]) / $site_width) * $site_width}]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
    $inst setOrient [$home getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend kept [list $home $x [expr {$width / $site_width}] [$inst getName]]
  }
  set index 0
  foreach entry $kept {
    lassign $entry home x sites name
    odb::dbRow_create $block column_chain_$index [$home getSite] $x [[$home getBBox] yMin] [$home getOrient] \
      HORIZONTAL $sites [[$home getSite] getWidth]
    incr index
  }
  foreach row $rows {
    odb::dbRow_destroy $row
  }
  utl::info FLW 147 "[llength $kept] chain repeaters fixed in the column, [llength $rows] column rows cut to theirs"
}
