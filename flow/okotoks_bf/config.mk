# ============================================================================
# config.mk  Top settings for the OpenROAD flow scripts
# ============================================================================

include $(OKBF_ROOT)/flow/common.mk

export DESIGN_NAME          = okotoks_bf
export DESIGN_NICKNAME      = okotoks_bf

TOP_MACROS                  = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                              RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_VIEWS             = $(OKBF_BUILD)/okbf_partition/abstract

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

export SDC_FILE             = $(OKBF_ROOT)/constraints/okotoks_bf.func.sdc

# The partition enters as its abstract from the placed partition database
export ADDITIONAL_LEFS      = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(PARTITION_VIEWS)/okbf_partition.lef
export ADDITIONAL_GDS       = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                              $(OKBF_BUILD)/okbf_partition/results/ihp-sg13g2/okbf_partition/eco/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PARTITION_VIEWS)/okbf_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PARTITION_VIEWS)/okbf_partition_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(PARTITION_VIEWS)/okbf_partition_typ.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two partitions wide with a 30 um channel, rounded up to whole sites, with
# margins of 20.16 um by 18.90 um, and 1.3 times as tall in whole rows
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_VIEWS)/okbf_partition.lef 2>/dev/null)
TOP_OUTLINE    := $(shell echo $(PARTITION_SIZE) | awk '{mx = 20.16; my = 18.90; \
  cw = 2 * $$1 + 30; cw = (cw / 0.48 == int(cw / 0.48)) ? cw : (int(cw / 0.48) + 1) * 0.48; \
  w = cw + 2 * mx; core = int((1.3 * w - 2 * my) / 3.78) * 3.78; \
  printf "%.2f %.2f %.2f %.2f %.2f %.2f", w, core + 2 * my, mx, my, w - mx, my + core}')
export DIE_AREA             = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA            = $(wordlist 3,6,$(TOP_OUTLINE))

export MAKE_TRACKS          = $(OKBF_ROOT)/flow/okotoks_bf/tracks.tcl
export FASTROUTE_TCL        = $(OKBF_ROOT)/flow/okotoks_bf/setup.tcl
export FOOTPRINT_TCL        = $(OKBF_ROOT)/flow/okotoks_bf/floorplan.tcl
export PDN_TCL              = $(OKBF_ROOT)/flow/okotoks_bf/pdn.tcl
export POST_PDN_TCL         = $(OKBF_ROOT)/flow/okotoks_bf/pdn_trim.tcl
export MAX_ROUTING_LAYER    = TopMetal1

# Wire parasitics for every estimate, with Metal5 and TopMetal1 fitted to
# the extracted top
export LAYER_PARASITICS_FILE = $(OKBF_ROOT)/flow/okotoks_bf/layer_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.50
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains 8 to 10 are stitched by location once the flops are placed
export POST_GLOBAL_PLACE_TCL = $(OKBF_ROOT)/flow/okotoks_bf/global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# As in the partition, whose hold at its ports came out short at the fast
# corner after repair to a smaller margin on estimated wires
export HOLD_SLACK_MARGIN    = 0.1

# The partitions' clock pins get their own branch after the tree
export PRE_CTS_TCL          = $(OKBF_ROOT)/flow/okotoks_bf/clock_prepare.tcl

# Leaves of up to eight sinks within 50 um on sg13g2_buf_4, trunk repeaters of
# sg13g2_buf_8 every 300 um, no dummy loads; every net above the leaves
# (the trunk) gets the tree builder's rule of twice the spacing, and is
# routed on Metal4 to TopMetal1 (setup.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 300 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -apply_ndr full

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(OKBF_ROOT)/flow/okotoks_bf/global_route.tcl

# The register port's nets rise over u_part0 and u_part1 on TopMetal1 to
# input buffers at the band's south edge, and the incremental routes after
# the stage's repairs have more than once (R53, and two trials of the
# clock stage at 077aadc and 3cbf5d0) left one such net in a gcell over
# u_part0's north-east corner that the global router gives no capacity
# (GRT-0232). Congestion is allowed so that the detailed router, which
# works on the real tracks, takes it; route_diodes.tcl lists every gcell
# left over and stops the stage at more than 10
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(OKBF_ROOT)/flow/okotoks_bf/route_diodes.tcl

# Slow-corner extraction is 12% over nominal, and the long top wires were
# estimated low: repair keeps a fifth of every slew and load limit in hand
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

export USE_FILL             = 1
export POST_DENSITY_FILL_TCL = $(OKBF_ROOT)/flow/okotoks_bf/fill.tcl
