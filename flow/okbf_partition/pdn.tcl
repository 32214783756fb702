# ============================================================================
# pdn.tcl  Partition supply grid with TopMetal1 pins
# ============================================================================

source [file join [file dirname [info script]] .. supply_nets.tcl]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins. Between them the top
# keeps its own TopMetal1 tracks over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring their supplies up on Metal4 only, so Metal5 straps cross
# them and climb to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
