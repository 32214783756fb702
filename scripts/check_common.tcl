# ============================================================================
# check_common.tcl  Verdict lines and units for the layout checks
# ============================================================================

set failures 0
set checks   0

proc verdict {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  global failures checks
  if {$failures} {
    puts "CHECK FAIL $failures of $checks"
    exit 1
  }
  puts "CHECK PASS $checks"
  exit 0
}

# Database units of the block that is read, in microns
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}
