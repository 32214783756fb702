# ============================================================================
# bad_corridor.tcl  A top wire across the monitor corridor
# ============================================================================

# Copies the top database with one Metal4 segment of a signal net laid
# across the corridor's channel part, 40 um north of the keep-out, where the
# chip's wires to the monitor's Metal4 pins must pass. check_monitor must
# reject it with the stand-in in place.

read_db $::env(OKBF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]

set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set corridor ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal4 && [$box yMin] >= [$keepout yMax]} {
    set corridor $box
  }
}
if {$keepout eq "" || $corridor eq ""} {
  error "no keep-out or no Metal4 corridor north of it"
}

set net ""
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} {
    set net $candidate
    break
  }
}

set y [expr {[$keepout yMax] + 40 * [$block getDbUnitsPerMicron]}]
set x1 [expr {[$corridor xMin] - 5000}]
set x2 [expr {[$corridor xMax] + 5000}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $metal4 ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder end
puts "bad segment on Metal4 in [$net getName] from ($x1, $y) to ($x2, $y)"

write_db $::env(OKBF_OUT)
