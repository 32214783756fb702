# ============================================================================
# floorplan.tcl  Top partitions, memories, keep-out and pins
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set block [ord::get_db_block]
lassign [core_box] core_xl core_yl core_xh core_yh
lassign [die_box]  die_xl  die_yl  die_xh  die_yh
set centre_x [expr {($die_xl + $die_xh) / 2.0}]
set centre_y [expr {($die_yl + $die_yh) / 2.0}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Two by two in the core corners, each turned so that its pin group on the
# north edge faces the band near the vertical centre line
set channel 30.0
set part0 [find_macro u_part0]
lassign [macro_size $part0] part_width part_height
set east_x  [expr {$core_xl + $part_width + $channel}]
set north_y [expr {$core_yh - $part_height}]
if {$east_x + $part_width > $core_xh + 1e-6} {
  utl::error FLW 30 "core too narrow for two partitions and a $channel um channel"
}
place_macro $part0                $core_xl $core_yl  R0
place_macro [find_macro u_part1]  $east_x  $core_yl  MY
place_macro [find_macro u_part2]  $core_xl $north_y  MX
place_macro [find_macro u_part3]  $east_x  $north_y  R180

set band_yl [expr {$core_yl + $part_height}]
set band_yh [expr {$core_yh - $part_height}]
set band_height [expr {$band_yh - $band_yl}]
utl::info FLW 31 [format "band from y %.2f to %.2f, %.2f um high" $band_yl $band_yh $band_height]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# FFT stores at the west end and map stores at the east end, each pair facing
# a logic channel along the band centre
set side_gap  60.0
set pair_gap  120.96
set fft0 [find_macro *u_fft_store0*]
set fft1 [find_macro *u_fft_store1*]
lassign [macro_size $fft0] fft_width fft_height
set fft_x [snap [expr {$core_xl + $side_gap}] 0.48 $core_xl]
place_macro $fft0 $fft_x [snap [expr {$centre_y - $pair_gap / 2.0 - $fft_height}] 3.78 $core_yl] MX
place_macro $fft1 $fft_x [snap [expr {$centre_y + $pair_gap / 2.0}] 3.78 $core_yl] R0

set map0 [find_macro *u_map_store0*]
set map1 [find_macro *u_map_store1*]
lassign [macro_size $map0] map_width map_height
set map_x [snap [expr {$core_xh - $side_gap - $map_width}] 0.48 $core_xl]
place_macro $map0 $map_x [snap [expr {$centre_y - $pair_gap / 2.0 - $map_height}] 3.78 $core_yl] MX
place_macro $map1 $map_x [snap [expr {$centre_y + $pair_gap / 2.0}] 3.78 $core_yl] R0

# Coordinate store south of the centre, above the register block and the
# south partitions' pin logic, pins facing north to the seed generator
set coord [find_macro *u_coord_store*]
lassign [macro_size $coord] coord_width coord_height
place_macro $coord [snap [expr {$centre_x - $coord_width / 2.0}] 0.48 $core_xl] \
  [snap [expr {$band_yl + 226.8}] 3.78 $core_yl] MX

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Monitor site a quarter of the band above the die centre, with no cells and
# no routing below TopMetal1
set keepout_xl [expr {$centre_x - 80.0}]
set keepout_yl [expr {$centre_y + $band_height / 4.0 - 80.0}]
set keepout_xh [expr {$keepout_xl + 160.0}]
set keepout_yh [expr {$keepout_yl + 160.0}]
odb::dbBlockage_create $block [dbu $keepout_xl] [dbu $keepout_yl] [dbu $keepout_xh] [dbu $keepout_yh]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_xl] [dbu $keepout_yl] [dbu $keepout_xh] [dbu $keepout_yh]
}
utl::info FLW 32 [format "keep-out from (%.2f, %.2f) to (%.2f, %.2f)" $keepout_xl $keepout_yl $keepout_xh $keepout_yh]

# ----------------------------------------------------------------------------
# Monitor corridor
# ----------------------------------------------------------------------------

# The monitor's signals and supply leave the keep-out to the north die edge,
# which carries no pins of the top, on the centre line of the empty channel
# between the north partitions. Any other edge is 1,220 um or more away
# through band logic and the top's own pins.
set channel_xl [um [[[find_macro u_part2] getBBox] xMax]]
set channel_xh [um [[[find_macro u_part3] getBBox] xMin]]
set corridor_centre [expr {($channel_xl + $channel_xh) / 2.0}]

# Two TopMetal1 supply wires of the strap width, one spacing apart and from
# the top's wires either side, give 2 x 3.28 + 3 x 1.64 = 11.48 um, rounded
# up to 24 Metal2 and Metal4 tracks for the signals
set supply_width   3.28
set supply_spacing 1.64
set signal_pitch   0.48
set corridor_width [expr {ceil((2 * $supply_width + 3 * $supply_spacing) / $signal_pitch - 1e-6) * $signal_pitch}]
set corridor_xl [snap [expr {$corridor_centre - $corridor_width / 2.0}] $signal_pitch]
set corridor_xh [expr {$corridor_xl + $corridor_width}]
if {$corridor_xl < max($channel_xl, $keepout_xl) || $corridor_xh > min($channel_xh, $keepout_xh)} {
  utl::error FLW 34 "monitor corridor leaves the channel or the keep-out"
}

# Only the vertical layers are reserved, so that the band's Metal3 and Metal5
# wires still cross north of the keep-out. TopMetal1 reaches into the
# keep-out by the landing depth, where the supply climbs from the monitor's
# own pins by TopVia1.
set landing 10.0
foreach {layer corridor_yl} [list Metal2 $keepout_yh Metal4 $keepout_yh TopMetal1 [expr {$keepout_yh - $landing}]] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $corridor_xl] [dbu $corridor_yl] [dbu $corridor_xh] [dbu $die_yh]
}
utl::info FLW 35 [format "monitor corridor from x %.2f to %.2f, y %.2f to %.2f, %.2f um wide on Metal2, Metal4 and TopMetal1" \
  $corridor_xl $corridor_xh $keepout_yh $die_yh $corridor_width]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

cut_rows -halo_width_x 10.08 -halo_width_y 7.56

# Rows crossing a box are split around it, so that no cell or rail lands there
proc split_rows {box_xl box_yl box_xh box_yh} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_xl [um [$box xMin]]
    set row_yl [um [$box yMin]]
    set row_xh [um [$box xMax]]
    set row_yh [um [$box yMax]]
    if {$row_yh <= $box_yl || $row_yl >= $box_yh || $row_xh <= $box_xl || $row_xl >= $box_xh} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$site getWidth]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $box_xl] - $origin) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin [dbu $row_yl] $orient HORIZONTAL $west_sites $pitch
    }
    set east_origin [expr {$origin + int(ceil(double([dbu $box_xh] - $origin) / $pitch)) * $pitch}]
    set east_sites [expr {([dbu $row_xh] - $east_origin) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_origin [dbu $row_yl] $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Cells stay in the band: the channels between partitions are kept plain
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $band_yl || [um [$box yMin]] >= $band_yh} {
    odb::dbRow_destroy $row
  }
}
split_rows $keepout_xl $keepout_yl $keepout_xh $keepout_yh
split_rows $corridor_xl $keepout_yh $corridor_xh $die_yh

# ----------------------------------------------------------------------------
# South channel column
# ----------------------------------------------------------------------------

# reg_clk's pin lies in the channel between the south partitions, 1 mm from
# the band, and the port's driver meets the clock-path slew limit only into
# about 0.08 pF. A column of rows up the channel takes the port's repeaters
# (clock_prepare.tcl), fed by a TopMetal1 pair at its east end (pdn.tcl).
# The rows stand here so that the grid lays their rails, and pdn_trim.tcl
# takes them out again until the clock stage, so that placement keeps the
# band's logic out of the channel.
source [file join [file dirname [info script]] column.tcl]
column_rows

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Clock and reset at the band centre on the west edge, frame input above
# them and scan below, on the horizontal layers
set row_pitch 2.52
set west_below [port_list {scan_mode scan_en scan_in scan_out}]
set west_above [port_list {frame_valid frame_data frame_ready}]
set start [expr {$centre_y - ([llength $west_below] + 1) * $row_pitch}]
set start [place_edge_pins $west_below west [snap $start 0.42] $row_pitch {Metal3 Metal5}]
set start [place_edge_pins {rst_n clk} west $start $row_pitch {Metal3 Metal5}]
place_edge_pins $west_above west $start $row_pitch {Metal3 Metal5}

# Pixel stream at the band centre on the east edge
set east [port_list {pix_ready pix_valid pix_data}]
set start [snap [expr {$centre_y - [llength $east] * $row_pitch / 2.0}] 0.42]
place_edge_pins $east east $start $row_pitch {Metal3 Metal5}

# Register port on TopMetal1 along the south edge, one width and one spacing
# apart on free TopMetal1 tracks, closest to the centre line first and clear
# of the south partitions' supply straps and the column's pair. Each net
# rises straight north to the register block.
set register [port_list {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set track_pitch 3.28
set half_width  0.82
set spacing     1.64
set straps {}
foreach name {u_part0 u_part1} {
  foreach iterm [[find_macro $name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "TopMetal1"} {
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
lassign [column_straps] vss_xl vss_xh vdd_xl vdd_xh
lappend straps [list $vss_xl $vss_xh] [list $vdd_xl $vdd_xh]
set candidates {}
set first [expr {1.64 + round(($centre_x - 1.64) / $track_pitch) * $track_pitch}]
for {set step 0} {[llength $candidates] < [llength $register] && $step < 400} {incr step} {
  foreach x [list [expr {$first + $step * $track_pitch}] [expr {$first - ($step + 1) * $track_pitch}]] {
    set clear 1
    foreach strap $straps {
      lassign $strap strap_xl strap_xh
      if {$x + $half_width + $spacing > $strap_xl && $x - $half_width - $spacing < $strap_xh} {
        set clear 0
      }
    }
    if {$clear && [llength $candidates] < [llength $register]} {
      lappend candidates $x
    }
  }
}
set candidates [lsort -real $candidates]
set order [lsort -real -index 1 [lmap x $candidates {list $x [expr {abs($x - $centre_x)}]}]]
set index 0
foreach name $register {
  set x [lindex $order $index 0]
  place_pin -pin_name $name -layer TopMetal1 -location [list $x $die_yl] -pin_size {1.64 3.28} \
    -force_to_die_boundary
  incr index
}
utl::info FLW 33 [format "%d register pins from x %.2f to %.2f" [llength $register] \
  [lindex $candidates 0] [lindex $candidates end]]
