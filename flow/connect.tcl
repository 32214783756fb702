# ============================================================================
# connect.tcl  Supply pins of cells added by a stage
# ============================================================================

# Buffers from placement and repair arrive without supply connections, which
# the flow would otherwise make only in its final report
global_connect
