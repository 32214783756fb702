# ============================================================================
# clock_fanout.tcl  Clock drivers held to the fanout limit
# ============================================================================

# Where a clock's sinks all lie within one repeater span, the tree builder
# hangs every leaf buffer on the root: at 300 um spacing the top's reg_clk
# root drove 32 buffers, against the kit's fanout limit of 8. Each such
# driver's loads are split by location into groups of at most eight, each
# behind a buffer of its own at the group's centre. Sourced in a clock stage
# after the tree is built.

set fanout_limit 8

proc okbf_clock_nets {block} {
  set nets {}
  set queue {}
  foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc okbf_net_load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split 0
foreach net [okbf_clock_nets $block] {
  set loads [okbf_net_load_pins $net]
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }

  # Groups in order of x, each at most the limit, as few as can be
  set sorted [lsort -real -index 1 [lmap iterm $loads {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }]]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  utl::info FLW 46 [format "clock net %s drives %d loads, split into %d groups" [$net getName] $count $groups]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set pins [lmap entry $group {
      set iterm [lindex $entry 0]
      get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name clk_fanout_$split -net_name clk_fanout_net_$split
    incr split
  }
}

foreach net [okbf_clock_nets $block] {
  set count [llength [okbf_net_load_pins $net]]
  if {$count > $fanout_limit} {
    utl::error FLW 47 "clock net [$net getName] still drives $count loads"
  }
}
utl::info FLW 48 "$split clock fanout buffers"
