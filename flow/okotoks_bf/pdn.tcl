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
