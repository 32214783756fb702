# ============================================================================
# report_stage.tcl  Slack, area and clock arrivals at one corner
# ============================================================================

foreach lib $::env(OKBF_LIBS) {
  read_liberty $lib
}
read_db $::env(OKBF_DB)

set stage  $::env(OKBF_STAGE)
set corner $::env(OKBF_CORNER)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file join [file dirname $::env(OKBF_DB)] 6_final.spef]
if {$stage eq "6_final" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$stage eq "5_1_grt" && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Port budgets follow the tree once it exists. The constraints are read after
# the parasitics, because the mean clock arrival is measured as they are read.
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(OKBF_SDC)

set report [open $::env(OKBF_REPORT) w]
puts $report "stage $stage, corner $corner, parasitics from $parasitics"

proc figure {name value} {
  puts $::report [format "figure  %-28s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

figure setup_wns_ns [ns [sta::worst_slack_cmd max]]
figure setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
figure hold_wns_ns  [ns [sta::worst_slack_cmd min]]
figure hold_tns_ns  [ns [sta::total_negative_slack_cmd min]]
figure hold_violators [sta::endpoint_violation_count min]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard cells without fill, taps and decap. Hold buffers are the ones that
# timing repair names hold*.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set clock_area [expr {$clock_area + $area}]
  }
}
figure cell_area_um2      [format %.0f $cell_area]
figure hold_buffers       $hold_count
figure hold_buffer_um2    [format %.0f $hold_area]
figure hold_buffer_pct    [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
figure clock_tree_um2     [format %.0f $clock_area]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at each flop and SRAM clock pin, from the clk port.
# Spare flops have their clock pins tied and no arrival.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return $times
}

proc spread {name times} {
  if {![llength $times]} {
    figure ${name}_pins 0
    return
  }
  set sorted [lsort -real $times]
  set total 0.0
  foreach time $sorted {
    set total [expr {$total + $time}]
  }
  figure ${name}_pins           [llength $sorted]
  figure ${name}_insertion_min_ns [format %.3f [lindex $sorted 0]]
  figure ${name}_insertion_mean_ns [format %.3f [expr {$total / [llength $sorted]}]]
  figure ${name}_insertion_max_ns [format %.3f [lindex $sorted end]]
  figure ${name}_skew_ns        [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    lappend flop_pins $pin
  }
}
set sram_pins      {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^[AB]_CLK$} $pin_name]} {
        lappend sram_pins [get_pins [$inst getName]/$pin_name]
      } elseif {$pin_name eq "clk"} {
        lappend partition_pins [get_pins [$inst getName]/$pin_name]
      }
    }
  }
}

# Before the tree the arrivals are those of unbuffered nets and mean nothing
if {$::clock_tree_built} {
  set flop_times [arrivals $flop_pins]
  set sram_times [arrivals $sram_pins]
  spread flop $flop_times
  spread sram $sram_times
  spread all  [concat $flop_times $sram_times]
  if {[llength $partition_pins]} {
    spread partition_clk [arrivals $partition_pins]
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3 >> $::env(OKBF_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3 >> $::env(OKBF_REPORT)
report_checks -path_delay max -digits 3 >> $::env(OKBF_REPORT)
report_checks -path_delay min -digits 3 >> $::env(OKBF_REPORT)
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $::env(OKBF_REPORT)
