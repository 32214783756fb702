# ============================================================================
# config.mk  Partition settings for the OpenROAD flow scripts
# ============================================================================

include $(OKBF_ROOT)/flow/common.mk

export DESIGN_NAME          = okbf_partition
export DESIGN_NICKNAME      = okbf_partition

PARTITION_MACROS            = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SDC_FILE             = $(OKBF_ROOT)/constraints/okbf_partition.func.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# From flow/outline.tcl on the first synthesis: 1.2 to 1 at 52% utilization
export DIE_AREA             = 0 0 1265.28 1054.62
export CORE_AREA            = 10.08 11.34 1255.20 1043.28

export MAKE_TRACKS          = $(OKBF_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL        = $(OKBF_ROOT)/flow/okbf_partition/setup.tcl
export FOOTPRINT_TCL        = $(OKBF_ROOT)/flow/okbf_partition/floorplan.tcl
export PDN_TCL              = $(OKBF_ROOT)/flow/okbf_partition/pdn.tcl
export MAX_ROUTING_LAYER    = Metal5

# Wire parasitics for every estimate, with the clock trunk's own layers
export LAYER_PARASITICS_FILE = $(OKBF_ROOT)/flow/okbf_partition/layer_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Both chains are stitched by location once the flops are placed
export POST_GLOBAL_PLACE_TCL = $(OKBF_ROOT)/flow/okbf_partition/global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Hold at the input ports came out 9 ps short at the fast corner on the
# extracted layout, timed one corner a session, after repair to 0.05 ns on
# estimated wires with both corners loaded, so the margin is doubled
export HOLD_SLACK_MARGIN    = 0.1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Diodes beside SRAM inputs and port loads far from their drivers
export POST_GLOBAL_ROUTE_TCL = $(OKBF_ROOT)/flow/okbf_partition/route_diodes.tcl

export USE_FILL             = 1
export FILL_CONFIG          = $(OKBF_BUILD)/okbf_partition/fill.json

# ----------------------------------------------------------------------------
# Clock tree (specification section 11.1)
# ----------------------------------------------------------------------------

# Repeaters from the clk port toward the sinks before the tree is built
export PRE_CTS_TCL          = $(OKBF_ROOT)/flow/okbf_partition/clock_prepare.tcl

# Leaves of up to eight sinks within 50 um on sg13g2_buf_4, trunk repeaters of
# sg13g2_buf_8 every 200 um, no dummy loads; every net above the leaves
# (the trunk) gets the tree builder's rule of twice the spacing, and is
# routed on Metal4 and Metal5 (setup.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -apply_ndr full
