# ============================================================================
# bad_spares.tcl  Spare groups that check_spares must reject
# ============================================================================

read_db $::env(OKBF_DB)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spares {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" &&
            [$master findMTerm GATE] eq "NULL"} {
    lappend flops $inst
  }
}
if {![llength $spares] || ![llength $flops]} {
  utl::error FLW 140 "$::env(OKBF_DB) holds [llength $spares] spares and [llength $flops] flops"
}

# Every group within 200 um of the flop nearest the core centre removed
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set target [lindex [lsort -integer -index 0 [lmap flop $flops {
  lassign [centre $flop] x y
  list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $flop
}]] 0 1]
lassign [centre $target] target_x target_y
set reach [expr {200 * [$block getDbUnitsPerMicron]}]
set removed {}
foreach inst $spares {
  lassign [centre $inst] x y
  if {[[$inst getMaster] findMTerm CLK] ne "NULL" && abs($x - $target_x) + abs($y - $target_y) <= $reach} {
    regexp {^spare_(.+)_[a-z]+_[0-9]+$} [$inst getName] -> group
    lappend removed $group
  }
}
set kept {}
set emptied {}
foreach inst $spares {
  regexp {^spare_(.+)_[a-z]+_[0-9]+$} [$inst getName] -> group
  if {$group ni $removed} {
    lappend kept $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend emptied $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $emptied] {
  odb::dbNet_destroy $net
}
puts "removed groups $removed around [$target getName]"

# One spare NAND output onto a signal net of the design
set nands [lsearch -all -inline -glob [lmap inst $kept {$inst getName}] spare_*_nand_*]
set nand [$block findInst [lindex $nands 0]]
set victim NULL
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set victim $net
    break
  }
}
$nand setDoNotTouch 0
[$nand findITerm Y] connect $victim
$nand setDoNotTouch 1
puts "[$nand getName]/Y drives [$victim getName]"

# One spare NOR input left open
set nors [lsearch -all -inline -glob [lmap inst $kept {$inst getName}] spare_*_nor_*]
set nor [$block findInst [lindex $nors end]]
set tie_net [[$nor findITerm A] getNet]
$nor setDoNotTouch 0
$tie_net setDoNotTouch 0
[$nor findITerm A] disconnect
$tie_net setDoNotTouch 1
$nor setDoNotTouch 1
puts "[$nor getName]/A open"

write_db $::env(OKBF_OUT)
