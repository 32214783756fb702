# ============================================================================
# pdn.tcl  Top supply grid with TopMetal2 pins
# ============================================================================

source [file join [file dirname [info script]] .. supply_nets.tcl]

# ----------------------------------------------------------------------------
# Band and chip grid
# ----------------------------------------------------------------------------

# TopMetal2 carries the chip supply over the whole die and is the top's pin
# layer. TopMetal1 straps feed the band's rails and stay off the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0  -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# South column
# ----------------------------------------------------------------------------

# One pair up the channel between the south partitions feeds the column's
# rails. A TopMetal1 obstruction from 2 um above the column's top rail to the
# core's north edge stops it there, since the band has its own straps and
# the monitor corridor takes the channel north of the band. pdn_trim.tcl
# removes the obstruction once the grid is built.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] column.tcl]
lassign [column_straps] vss_xl vss_xh vdd_xl vdd_xh
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal1] \
  [dbu $vss_xl] [dbu [expr {[lindex [south_column] 3] + 2.0}]] [dbu $vdd_xh] [dbu [lindex [core_box] 3]]
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {$vss_xh - $vss_xl}] -spacing [expr {$vdd_xl - $vss_xh}] \
  -pitch 75.6 -offset [expr {($vss_xl + $vss_xh) / 2.0 - [lindex [core_box] 0]}] -number_of_straps 1 -starts_with GROUND

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition brings its supply up to TopMetal1 straps, which the top's
# TopMetal2 straps cross and join
define_pdn_grid -name partition -macro -cells okbf_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs bring their supplies up on Metal4 only, so Metal5 straps cross
# them and climb to the TopMetal1 straps
define_pdn_grid -name sram -macro \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
