# ============================================================================
# diode_place.tcl  Where a diode for a macro or partition pin goes
# ============================================================================

# Just outside the edge of the instance's outline nearest the point, step
# database units beyond it
proc okbf_diode_outside {inst x y step} {
  set outline [$inst getBBox]
  set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
                 [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$outline xMin] - $step}] }
    1 { set x [expr {[$outline xMax] + $step}] }
    2 { set y [expr {[$outline yMin] - $step}] }
    3 { set y [expr {[$outline yMax] + $step}] }
  }
  return [list $x $y]
}
