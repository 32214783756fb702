# ============================================================================
# outline.tcl  Derives a block outline from its synthesized area
# ============================================================================

# Utilization counts standard cells and macros over the core as the flow has
# them at the floorplan, with one tie cell for each tied pin and without the
# buffers that ABC adds.

foreach lef $::env(OKBF_LEFS) {
  read_lef $lef
}
foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OKBF_NETLIST)
link_design $::env(OKBF_TOP)

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
set cells       0
set buffers     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width over height of the die, with the core margins inside it
set aspect      $::env(OKBF_ASPECT)
set utilization $::env(OKBF_UTILIZATION)
set margin_x    $::env(OKBF_MARGIN_X)
set margin_y    $::env(OKBF_MARGIN_Y)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Solve (aspect * h - 2 mx)(h - 2 my) = core area for the die height h
set a $aspect
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the die up to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_width  [expr {ceil(($aspect * $height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

set report [open $::env(OKBF_REPORT) w]
foreach {label value} [list \
    "cells as synthesized"     $cells_before \
    "cells without buffers"    $cells \
    "buffers kept"             $buffers \
    "standard cell area um2"   [format %.0f $cell_area] \
    "macro area um2"           [format %.0f $macro_area] \
    "core area um2"            [format %.0f [expr {$core_width * $core_height}]] \
    "utilization"              [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    "DIE_AREA"                 [format "0 0 %.2f %.2f" $die_width $die_height] \
    "CORE_AREA"                [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                                 [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]] {
  puts $report [format "%-26s %s" $label $value]
}
close $report
puts [exec cat $::env(OKBF_REPORT)]
