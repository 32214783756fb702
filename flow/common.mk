# ============================================================================
# common.mk  Flow settings shared by both levels
# ============================================================================

export PLATFORM              = ihp-sg13g2
export NUM_CORES             = 8
export CORNERS               = slow fast
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS    = 1
export SKIP_REPORT_METRICS   = 1
export MIN_ROUTING_LAYER     = Metal2

# The flow leaves the test inputs free, see the functional SDC
export OKBF_TEST_FREE        = 1

SRAM_DIR                     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(OKBF_ROOT)/flow/connect.tcl
export POST_RESIZE_TCL       = $(OKBF_ROOT)/flow/connect.tcl
export POST_DETAIL_PLACE_TCL = $(OKBF_ROOT)/flow/connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, at its leaves and its root
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.05

# Timing repair waits for the constraints read again after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(OKBF_ROOT)/flow/$(DESIGN_NAME)/clock.tcl
export OKBF_SDC_FILE          = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Decap cells are left out of the fill, only the plain fillers go in after
# detailed routing without disturbing its wires
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
