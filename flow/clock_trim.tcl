# ============================================================================
# clock_trim.tcl  Delay chains of the tree builder shortened to its own tree
# ============================================================================

# The tree builder balances a gated branch against the free tree with a
# chain of delay buffers (delaybuf_*), and overshoots: in R15 twelve stages
# ahead of the register core's clock gates clocked their 160 flops 0.19 ns
# after the latest of the top's other 3,200 flops, and the top's own spread
# of 0.56 ns took most of the five-block skew (0.667 ns of 0.7 ns). Each
# chain loses the stages by which its sinks come later than every other sink
# of the tree that no chain feeds, as long as they do not then come earlier
# than every such sink. SRAM clock pins count as sinks: in the partition of
# the first clean run of release 1.2, chains of 22 stages clocked its four
# SRAMs, and one of 15 its 538 free flops, 0.5 ns after the lane flops.
# Sinks are timed on placed wires, one chain at a time.
#
# Sourced in a clock stage after the tree is built, before anything that is
# centred on the tree's arrivals.

# Cells of the tree that a sink search passes through
proc okbf_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match *lgcp* $name]}]
}

proc okbf_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc okbf_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register and SRAM clock pins by their database names, since a flat name
# with escaped brackets does not survive a search by name
proc okbf_clock_pin_table {} {
  set table [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set table "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
  return $table
}

# Clock sink pins (sta pins) below a net of the tree
proc okbf_sinks_below {net table {macros 0}} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [okbf_net_loads $current] {
      set inst [$iterm getInst]
      if {[okbf_tree_cell $inst]} {
        set next [okbf_output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {($macros || ![[$inst getMaster] isBlock]) && [dict exists $table "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        lappend sinks [dict get $table "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# A buffer taken out of the tree: its loads move to its input net
proc okbf_remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [okbf_output_net $inst]
  if {[llength [$output getBTerms]]} {
    utl::error FLW 67 "[$inst getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A chain runs from its head while a stage drives the next one alone
proc okbf_chain_of {head} {
  set chain [list [[ord::get_db_block] findInst $head]]
  while 1 {
    set loads [okbf_net_loads [okbf_output_net [lindex $chain end]]]
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      return $chain
    }
    lappend chain [[lindex $loads 0] getInst]
  }
}

proc okbf_trim_delay_chains {tree_net} {
  set block [ord::get_db_block]

  # A chain starts at a delay buffer whose driver is none
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      lappend heads [$inst getName]
    }
  }

  # Sinks that no chain feeds
  estimate_parasitics -placement
  set table [okbf_clock_pin_table]
  set chained [dict create]
  foreach head $heads {
    foreach pin [okbf_sinks_below [okbf_output_net [lindex [okbf_chain_of $head] end]] $table 1] {
      dict set chained [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [okbf_sinks_below $tree_net $table 1] {
    if {![dict exists $chained [get_full_name $pin]]} {
      lappend free $pin
    }
  }

  set removed 0
  foreach head [lsort -dictionary $heads] {
    set chain [okbf_chain_of $head]
    estimate_parasitics -placement
    set below [okbf_sinks_below [okbf_output_net [lindex $chain end]] $table 1]
    set rest  $free
    if {![llength $below] || ![llength $rest]} {
      continue
    }
    set late_below  [tcl::mathfunc::max {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
    set early_below [tcl::mathfunc::min {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
    set late_rest   [tcl::mathfunc::max {*}[lmap pin $rest {get_property $pin arrival_max_rise}]]
    set early_rest  [tcl::mathfunc::min {*}[lmap pin $rest {get_property $pin arrival_max_rise}]]
    set first [get_pins [[lindex $chain 0] getName]/A]
    set last  [get_pins [[lindex $chain end] getName]/X]
    set stage [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
    set count [expr {min([llength $chain], int(floor(($late_below - $late_rest) / $stage)),
                         int(floor(($early_below - $early_rest) / $stage)))}]
    utl::info FLW 66 [format "delay chain %s of %d stages of %.3f ns: %d sinks at %.3f to %.3f ns, the %d free sinks at %.3f to %.3f ns, %d stages removed" \
      $head [llength $chain] $stage [llength $below] $early_below $late_below [llength $rest] $early_rest $late_rest \
      [expr {max($count, 0)}]]
    for {set index 0} {$index < $count} {incr index} {
      okbf_remove_buffer [lindex $chain $index]
      incr removed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 68 "$removed delay stages removed from [llength $heads] chains of the tree builder"
}
