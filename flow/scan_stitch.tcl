# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that an input pin is fed from, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops and their clock
# ----------------------------------------------------------------------------

# A level may name the clock of each chain that it stitches, as pairs of scan
# port bit and clock port; by default every chain runs on clk
if {![info exists ::scan_plan]} {
  set ::scan_plan {}
  for {set chain 0} {$chain < [llength [port_bits scan_in]]} {incr chain} {
    lappend ::scan_plan $chain clk
  }
}
set scan_clocks [lsort -unique [dict values $::scan_plan]]
set flops       [scan_flops]

set clock_flops [dict create]
foreach flop $flops {
  set source [source_port [$flop findITerm CLK]]
  if {$source ni $scan_clocks} {
    utl::error FLW 40 "[$flop getName] is clocked from '$source', which no chain shifts on"
  }
  if {[source_port [$flop findITerm SCE]] ne "scan_en"} {
    utl::error FLW 41 "[$flop getName] has its scan enable off the scan_en port"
  }
  dict lappend clock_flops $source $flop
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The flops of one clock are cut at the median x into one group a chain, west
# to east. Each group is walked in columns, east to west, alternately down and
# up, so that a chain starts and ends near the north edge. The column width
# sqrt(3 * area / flops) balances the jump across a column against the step
# along it.
proc order_chains {flops chain_count} {
  set located {}
  foreach flop $flops {
    lappend located [list $flop {*}[center $flop]]
  }
  set located [lsort -integer -index 1 $located]
  set flop_count [llength $located]

  lassign [core_box] core_xl core_yl core_xh core_yh
  set core_area   [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
  set column_pref [dbu [expr {sqrt(3.0 * $core_area / $flop_count)}]]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set group [lrange $located $first $last]
    set x_low  [lindex $group 0 1]
    set x_high [lindex $group end 1]
    set columns [expr {max(2, 2 * round(double($x_high - $x_low) / (2 * $column_pref)))}]
    set column_width [expr {double($x_high - $x_low + 1) / $columns}]

    set keyed {}
    foreach entry $group {
      lassign $entry flop x y
      set column [expr {$columns - 1 - int(($x - $x_low) / $column_width)}]
      set key [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $flop $column $key]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    lappend chains [lmap entry $ordered {lindex $entry 0}]
    utl::info FLW 42 [format "chain of %d flops in %d columns of %.1f um" \
      [llength $ordered] $columns [um $column_width]]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan port unsynchronized, so such a flop moves up the chain
proc first_stage {flop} {
  return [string match -nocase {*sync*stage1*} [$flop getName]]
}

set chains [dict create]
foreach clock $scan_clocks {
  set ports [dict keys [dict filter $::scan_plan value $clock]]
  set ordered [order_chains [dict get $clock_flops $clock] [llength $ports]]
  foreach chain $ports flops_of_chain $ordered {
    set last [llength $flops_of_chain]
    while {[incr last -1] >= 0 && [first_stage [lindex $flops_of_chain $last]]} {}
    if {$last < 0} {
      utl::error FLW 43 "chain $chain holds only synchronizer first stages"
    }
    set flops_of_chain [concat [lreplace $flops_of_chain $last $last] [list [lindex $flops_of_chain $last]]]
    dict set chains $chain $flops_of_chain
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Net that a scan input reaches, behind its port buffer if there is one
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Input pin or port that drives a scan output, ahead of its port buffer
proc scan_output_sink {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [driver_iterm [$bterm getNet]]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X" &&
      [[$driver getInst] findITerm A] ne "NULL"} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set scan_inputs  [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set old_nets {}

foreach chain [lsort -integer [dict keys $chains]] {
  set previous [scan_input_net [lindex $scan_inputs $chain]]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    [$block findBTerm [lindex $scan_inputs $chain]] connect $previous
  }
  foreach flop [dict get $chains $chain] {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  set sink [scan_output_sink [lindex $scan_outputs $chain]]
  lappend old_nets [$sink getNet]
  $sink disconnect
  $sink connect $previous
  utl::info FLW 44 "chain $chain from [lindex $scan_inputs $chain] to [lindex $scan_outputs $chain]:\
    [llength [dict get $chains $chain]] flops on [dict get $::scan_plan $chain]"
}

# Tie cells that held the outputs low before stitching
foreach net [lsort -unique $old_nets] {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_iterm $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each chain is walked back from its output to its input through the flops
foreach chain [lsort -integer [dict keys $chains]] {
  set sink [scan_output_sink [lindex $scan_outputs $chain]]
  set net [$sink getNet]
  set length 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      break
    }
    incr length
    set net [[[$driver getInst] findITerm SCD] getNet]
  }
  if {$length != [llength [dict get $chains $chain]] ||
      $net ne [scan_input_net [lindex $scan_inputs $chain]]} {
    utl::error FLW 45 "chain $chain traces $length flops back and does not reach its input"
  }
}
