# ============================================================================
# layer_rc.tcl  Partition wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock trunk (every clock net above the leaves) is routed on Metal4 and
# Metal5 (setup.tcl), so clock wires are estimated with those two layers'
# figures, as at the top: 0.658 ohm and 0.162 fF per um, with Metal5's
# capacitance as fitted to the extracted top (flow/okotoks_bf/layer_rc.tcl).
# The kit's clock figure of 2.49 ohm per um is a lower-layer one.
set_wire_rc -clock -resistance 6.58E-04 -capacitance 1.62E-04
