# ============================================================================
# layer_rc.tcl  Top wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's table leaves Metal5 at its bare LEF value and TopMetal1 without
# any, so the top's long wires looked half as heavy at placement and global
# route as after extraction (1.9 ns of setup and 78 slew misses in the first
# routed top). These values are a least-squares fit of extracted net
# capacitance against routed length per layer over 8,830 nets of that top.
set_layer_rc -layer Metal5    -resistance 6.84051E-04 -capacitance 1.585E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05    -capacitance 1.226E-04

# The clock trunk (every clock net above the leaves) is routed on Metal4 to
# TopMetal1 (setup.tcl), so its wires are estimated by direction: Metal5's
# figures above horizontally, Metal4's vertically, where TopMetal1 takes only
# the runs across the SRAMs. The leaves take the signal figure. R17
# estimated every trunk net with 1.02 ohm and 0.1435 fF per um, fitted to
# R15's routed nets over 300 um on any layer, and its late register tree came
# out up to 0.33 ns later routed.
set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 1.585E-04 \
  -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04
