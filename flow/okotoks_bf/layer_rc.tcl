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

# The tree's wire delay sits on its long nets. Clock nets over 300 um came out
# of the routed top of R15 at 1.02 ohm and 0.1435 fF per um (Metal2 to
# Metal5, nominal extraction), against the kit's clock estimate of 2.49 ohm
# and 0.145 fF, on which the nets from the tree's first stages to its roots
# read 0.15 to 0.30 ns slower than routed. The tree builder balanced its
# branches on those figures, and once routed the 160 flops behind the
# register core's clock gates came 0.19 ns after the latest other flop.
set_wire_rc -clock -resistance 1.02E-03 -capacitance 1.435E-04
