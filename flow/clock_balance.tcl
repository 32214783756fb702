# ============================================================================
# clock_balance.tcl  Early leaves and gated trees brought to the median
# ============================================================================

# The tree builder balances a clock gate's pin, not the flops behind it: in
# R28 the FFT's gated tree came about 0.3 ns ahead of the rest of the top and
# set the early end of the five-block skew. Each leaf buffer whose flops come
# more than the allowance before the median flop gets a stage of its own
# ahead of it, one round at a time on the placed estimate, until none is
# that early or the given rounds have passed. Sourced in each level's clock
# stage after clock_trim.tcl, and at the top before the partition branch is
# centred.

proc okbf_flop_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc okbf_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc okbf_balance_leaves {tree_net allowance rounds} {
  set block [ord::get_db_block]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set table [okbf_clock_pin_table]
    set sinks [okbf_sinks_below $tree_net $table]
    set under [dict create]
    foreach pin $sinks {
      dict set under [get_full_name $pin] 1
    }
    set all [okbf_flop_arrivals $sinks]
    set median [okbf_median $all]
    set sorted [lsort -real $all]
    utl::info FLW 51 [format "round %d: %d flops at %.3f to %.3f ns, median %.3f ns" \
      $round [llength $all] [lindex $sorted 0] [lindex $sorted end] $median]
    set early {}
    foreach inst [$block getInsts] {
      if {![okbf_tree_cell $inst] || [string match *lgcp* [[$inst getMaster] getName]]} {
        continue
      }
      set net [okbf_output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      set loads [okbf_net_loads $net]
      if {[llength $loads] == 0} {
        continue
      }
      # A leaf drives sinks only
      set leaf 1
      set pins {}
      foreach iterm $loads {
        if {[okbf_tree_cell [$iterm getInst]]} {
          set leaf 0
          break
        }
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $table $key] && ![[[$iterm getInst] getMaster] isBlock]
            && [dict exists $under [get_full_name [dict get $table $key]]]} {
          lappend pins [dict get $table $key]
        }
      }
      if {!$leaf || [llength $pins] == 0} {
        continue
      }
      set arrivals [okbf_flop_arrivals $pins]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$latest < $median - $allowance} {
        lappend early $inst
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach inst $early {
      set input [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/A]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins $input -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clk_balance_$index -net_name clk_balance_net_$index
      incr index
    }
    utl::info FLW 52 "round $round: a stage ahead of [llength $early] early leaves"
  }
  utl::info FLW 53 "$index balance stages ahead of early leaves"
}

# A gated tree whose flops come well before the rest gets its delay at the
# gate, one stage for all its flops, ahead of the leaf balance. Once the
# FFT's clock gate drove a short net behind a buffer of its own, its 910
# flops came about 0.5 ns before the median, and the leaf balance took 786
# stages to lift them.
proc okbf_delay_gated_trees {tree_net allowance} {
  set block [ord::get_db_block]
  set table [okbf_clock_pin_table]
  set index 0
  for {set round 1} {$round <= 8} {incr round} {
    set median [okbf_median [okbf_flop_arrivals [okbf_sinks_below $tree_net $table]]]
    set added 0
    foreach inst [$block getInsts] {
      if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
      }
      set net [okbf_output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      set arrivals [okbf_flop_arrivals [okbf_sinks_below $net $table]]
      if {[llength $arrivals] == 0 || [okbf_median $arrivals] >= $median - $allowance} {
        continue
      }
      utl::info FLW 54 [format "round %d: %d flops behind %s at a median of %.3f ns against %.3f ns" \
        $round [llength $arrivals] [$inst getName] [okbf_median $arrivals] $median]
      lassign [$inst getLocation] x y
      set loads [lmap iterm [okbf_net_loads $net] {
        sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clk_gate_delay_$index -net_name clk_gate_delay_net_$index
      incr index
      incr added
    }
    if {$added == 0} {
      break
    }
  }
  utl::info FLW 55 "$index delay stages behind clock gates"
}

# SRAM clock pins are no leaves of the balance above. At the top the FFT's
# first store came out earliest of all clock pins once the rehang and the
# trim had shortened its chain (R52: 3.292 ns routed, the early end of the
# five-block skew, 0.2 ns before the top's median flop). Each SRAM whose
# clock pins come more than the allowance before the median flop gets a
# stage of its own ahead of them, one round at a time, until none is that
# early or the rounds have passed.
proc okbf_balance_srams {tree_net allowance rounds} {
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set table  [okbf_clock_pin_table]
    set median [okbf_median [okbf_flop_arrivals [okbf_sinks_below $tree_net $table]]]
    set early  [dict create]
    foreach pin [okbf_sinks_below $tree_net $table 1] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst  [$iterm getInst]
      if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $median - $allowance} {
        dict lappend early [[$iterm getNet] getName] [list $pin $arrival [$inst getName]]
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name entries} $early {
      set pins [lmap entry $entries {lindex $entry 0}]
      set box  [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
      utl::info FLW 144 [format "round %d: %s at %.3f ns against a median flop at %.3f ns, a stage ahead of %d clock pins" \
        $round [lindex $entries 0 2] [lindex $entries 0 1] $median [llength $pins]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
        -buffer_name clk_sram_delay_$index -net_name clk_sram_delay_net_$index
      incr index
    }
  }
  utl::info FLW 145 "$index delay stages ahead of early SRAM clock pins"
}
