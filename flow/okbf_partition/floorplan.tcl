# ============================================================================
# floorplan.tcl  Partition macros, pins and rows
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

lassign [core_box] core_xl core_yl core_xh core_yh
lassign [die_box]  die_xl  die_yl  die_xh  die_yh
set row_height 3.78
set site_width 0.48

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Phasor store on the north edge at the west end, pins facing south to the lanes
set phasor [find_macro *u_phasor_store*]
lassign [macro_size $phasor] phasor_width phasor_height
set phasor_y [snap [expr {$core_yh - $phasor_height}] $row_height $core_yl]
place_macro $phasor $core_xl $phasor_y R0

# Spectrum banks on the south edge toward the pin corner, mirrored so that
# their pins face north to the lanes
set bank_gap 20.16
set bank1 [find_macro *u_spec_bank1*]
set bank0 [find_macro *u_spec_bank0*]
lassign [macro_size $bank1] bank_width bank_height
set bank1_x [snap [expr {$core_xh - $bank_width}] $site_width $core_xl]
set bank0_x [snap [expr {$bank1_x - $bank_gap - $bank_width}] $site_width $core_xl]
place_macro $bank1 $bank1_x $core_yl MX
place_macro $bank0 $bank0_x $core_yl MX

# Rows stop short of each macro so that its pin edge keeps a routing channel
cut_rows -halo_width_x 10.08 -halo_width_y 7.56

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# One group on the north edge east of the phasor store, in data flow order
# from west to east: seeds beside the phasor store, spectrum, control, clock
# and test, then the partial powers
set pins [port_list {seed_valid seed_addr seed_data
                     spec_valid spec_bank spec_addr spec_data
                     ctl_start ctl_bank ctl_reseed ctl_shift
                     rst_n clk scan_mode scan_en scan_in scan_out
                     pwr_valid pwr_data}]

# Four tracks apart on alternating layers, ending 30 um short of the east edge
set pin_pitch 1.92
set pins_east [snap [expr {$die_xh - 30.0}] $site_width]
set pins_west [expr {$pins_east - ([llength $pins] - 1) * $pin_pitch}]
if {$pins_west < $core_xl + $phasor_width + 20.0} {
  utl::error FLW 10 "pins reach over the phasor store: west end at $pins_west"
}
place_edge_pins $pins north $pins_west $pin_pitch {Metal2 Metal4}
utl::info FLW 11 "[llength $pins] pins on the north edge from x $pins_west to $pins_east"
