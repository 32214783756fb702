# ============================================================================
# layer_rc.tcl  Partition wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock trunk (every clock net above the leaves) is routed on Metal4 and
# Metal5 (setup.tcl), so its wires are estimated with those two layers'
# figures by direction: Metal5 horizontal, with its capacitance as fitted to
# the extracted top (flow/okotoks_bf/layer_rc.tcl), and Metal4 vertical. The
# kit's clock figure of 2.49 ohm per um is a lower-layer one. The leaves take
# the signal figure.
set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 1.585E-04 \
  -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04
