# ============================================================================
# bad_floorplan.tcl  Partition floorplan that check_floorplan must reject
# ============================================================================

read_db $::env(OKBF_DB)
set block [ord::get_db_block]

# Phasor store turned so that its pins face north, away from the lanes
foreach inst [$block getInsts] {
  if {[string match *u_phasor_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# Clock pin moved to the south edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm clk]]
odb::dbBox_create $bpin $layer 600000 [$die yMin] [expr {600000 + $width}] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus FIRM

write_db $::env(OKBF_OUT)
