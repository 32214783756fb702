# ============================================================================
# Makefile  Okotoks-BF implementation flow
# ============================================================================

ROOT         := $(CURDIR)
BUILD        := $(ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
NUM_CORES    := 8
LANES        ?= 2

export FLOW_HOME PDK_ROOT PLATFORM_DIR
export TMPDIR          := /tmp
export OMP_NUM_THREADS := $(NUM_CORES)

PARTITION := okbf_partition
TOP       := okotoks_bf

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PARTITION_FILES ?= $(call design_files,$(PARTITION))
TOP_FILES       ?= $(call design_files,$(TOP))

# Wall time of each stage goes to one log
timed = start=$$(date +%s); $(1); status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" >> $(BUILD)/stage_times.log; exit $$status

# OpenROAD flow scripts for one block, with this project's hooks. The
# platform's configuration sets FILL_CONFIG after the design's, so a level's
# own fill rules go on the command line (FILL_ARGS below).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  OKBF_ROOT=$(ROOT) OKBF_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $($(1)_FILL_ARGS)

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# The final GDS without time stamps, so that equal layouts give equal files
stamp_gds = klayout -b -r $(ROOT)/flow/gds_stamp.py -rd gds=$(1)

.PHONY: all partition top clean
all: partition top

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' content, not on their dates.
# The stamp is written again on every run but replaced only when a hash
# differs, so new dates alone redo nothing. A stamp is declared with its
# file, the stamp=output pairs of the stages before it, its other inputs and
# its settings. The thread count is left out of the settings. Databases are
# hashed whole, since OpenDB writes the same bytes for the same design and
# holds no time stamp. Parasitics do carry one, which the stamp skips.
define input_stamp_rule
STAMP_FILES += $(1)
$(1): $(foreach pair,$(2),$(lastword $(subst =, ,$(pair))))
$(1): private export STAMP_UPSTREAM = $(2)
$(1): private export STAMP_INPUTS   = $(3)
$(1): private export STAMP_SETTINGS = $(4)
endef
input_stamp = $(eval $(call input_stamp_rule,$(1),$(2),$(3),$(4)))

flow_settings = flow=$(FLOW_HOME) pdk=$(PDK_ROOT)

# Make -n and -q leave every stamp as it was, and show a stage as redone
# when the stage before it is
dry_run    = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp_mode = $(if $(dry_run),--dry)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_PERIOD_PS := 7398
synth_settings   = top=$(1) period=$(SYNTH_PERIOD_PS) $(if $(2),blackbox=$(2)) $(flow_settings)

synth_run = mkdir -p $(2) && OKBF_TOP=$(1) OKBF_OUT=$(2) OKBF_PERIOD_PS=$(SYNTH_PERIOD_PS) \
  OKBF_INCLUDE=$(3) OKBF_FILES="$(4)" OKBF_BLACKBOX="$(5)" \
  yosys -c $(ROOT)/flow/synth.tcl > $(2)/synth.log 2>&1

$(call input_stamp,$(BUILD)/$(PARTITION)/stamps/synth,,\
  flow/synth.tcl flow/scan_map.v $(PARTITION_FILES) rtl/okbf_params.vh,$(call synth_settings,$(PARTITION)))

$(BUILD)/$(PARTITION)/synth/synth.v: $(BUILD)/$(PARTITION)/stamps/synth
	mkdir -p $(BUILD)
	@$(call timed,$(call synth_run,$(PARTITION),$(dir $@),$(ROOT)/rtl,$(PARTITION_FILES)),partition-synth)

$(call input_stamp,$(BUILD)/$(TOP)/stamps/synth,,\
  flow/synth.tcl flow/scan_map.v $(TOP_FILES) rtl/okbf_params.vh,$(call synth_settings,$(TOP),$(PARTITION)))

$(BUILD)/$(TOP)/synth/synth.v: $(BUILD)/$(TOP)/stamps/synth
	mkdir -p $(BUILD)
	@$(call timed,$(call synth_run,$(TOP),$(dir $@),$(ROOT)/rtl,$(TOP_FILES),$(PARTITION)),top-synth)

# The size study builds each lane count from a copy of the sources with the
# parameter file changed
LANES_BUILD := $(BUILD)/lanes$(LANES)
LANES_FILES := $(addprefix $(LANES_BUILD)/rtl/,$(notdir $(PARTITION_FILES)))

$(call input_stamp,$(LANES_BUILD)/stamps/rtl,,rtl/okbf_params.vh $(wildcard rtl/*.v),lanes=$(LANES))

$(LANES_BUILD)/rtl/okbf_params.vh: $(LANES_BUILD)/stamps/rtl
	mkdir -p $(dir $@)
	cp rtl/*.v $(dir $@)
	sed 's/localparam integer LANES = [0-9]*;/localparam integer LANES = $(LANES);/' rtl/okbf_params.vh > $@

$(call input_stamp,$(LANES_BUILD)/stamps/synth,$(LANES_BUILD)/stamps/rtl=$(LANES_BUILD)/rtl/okbf_params.vh,\
  flow/synth.tcl flow/scan_map.v $(LANES_FILES),$(call synth_settings,$(PARTITION)))

$(LANES_BUILD)/synth/synth.v: $(LANES_BUILD)/stamps/synth
	@$(call timed,$(call synth_run,$(PARTITION),$(dir $@),$(LANES_BUILD)/rtl/,$(LANES_FILES)),lanes$(LANES)-synth)

.PHONY: partition-synth top-synth lanes-study
partition-synth: $(BUILD)/$(PARTITION)/synth/synth.v
top-synth:       $(BUILD)/$(TOP)/synth/synth.v

lanes-study:
	for lanes in 1 2; do \
	  $(MAKE) --no-print-directory $(BUILD)/lanes$$lanes/synth/synth.v LANES=$$lanes && \
	  $(MAKE) --no-print-directory partition-outline OUTLINE_NETLIST=$(BUILD)/lanes$$lanes/synth/synth.v \
	    OUTLINE_REPORT=$(BUILD)/lanes$$lanes/synth/outline.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

PARTITION_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PARTITION_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
$(PARTITION)_SLOW_LIBS = $(PARTITION_LIBS)
$(TOP)_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(BUILD)/$(PARTITION)/abstract/$(PARTITION)_slow.lib

OUTLINE_NETLIST ?= $(BUILD)/$(PARTITION)/synth/synth.v
OUTLINE_REPORT  ?= $(BUILD)/$(PARTITION)/synth/outline.txt

.PHONY: partition-outline
partition-outline: $(OUTLINE_NETLIST)
	OKBF_LEFS="$(PARTITION_LEFS)" OKBF_LIBS="$(PARTITION_LIBS)" OKBF_NETLIST=$< \
	  OKBF_TOP=$(PARTITION) OKBF_ASPECT=1.2 OKBF_UTILIZATION=0.52 \
	  OKBF_MARGIN_X=10.08 OKBF_MARGIN_Y=11.34 OKBF_REPORT=$(OUTLINE_REPORT) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/outline.tcl > $(OUTLINE_REPORT:.txt=.log) 2>&1
	cat $(OUTLINE_REPORT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The flow scripts' own dependencies are bypassed: each stage below runs its
# steps unconditionally once its input stamp has changed, and saves a
# database. A stamp holds the database and constraints that its stage reads,
# the hooks that it runs and the level's settings, which every stage reads,
# so that a stage whose database comes out unchanged stops the rerun there.
define stages
$(1)_RESULTS  := $$(call results,$(1))
$(1)_STAMPS   := $(BUILD)/$(1)/stamps
$(1)_SETTINGS := flow/common.mk flow/$(1)/config.mk $$(wildcard flow/$(1)/layer_rc.tcl)
$(1)_LEVEL    := $$($(1)_SETTINGS) $$($(1)_VIEW_MODELS)

$(1)_HOOKS_NETLIST      := constraints/$(1).func.sdc
$(1)_HOOKS_FLOORPLAN    := flow/common.tcl flow/make_tracks.tcl flow/supply_nets.tcl \
  $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/column.tcl flow/$(1)/pdn.tcl flow/$(1)/pdn_trim.tcl flow/$(1)/tracks.tcl \
  flow/$(1)/setup.tcl)
$(1)_HOOKS_GLOBAL_PLACE := flow/common.tcl flow/scan_stitch.tcl flow/macro_outputs.tcl flow/spares.tcl flow/connect.tcl \
  $$(wildcard flow/$(1)/global_place.tcl)
$(1)_HOOKS_PLACE        := flow/connect.tcl
$(1)_HOOKS_CTS          := constraints/$(1).func.sdc flow/common.tcl flow/connect.tcl flow/clock_sinks.tcl flow/clock_fanout.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/clock_slew.tcl \
  flow/clock_pins.tcl flow/clock_entry.tcl flow/clock_repair.tcl flow/clock_detour.tcl \
  $$(wildcard flow/$(1)/clock.tcl flow/$(1)/clock_prepare.tcl flow/$(1)/column.tcl)
$(1)_HOOKS_ROUTE        := flow/far_diodes.tcl flow/diode_place.tcl $$(wildcard flow/$(1)/setup.tcl flow/$(1)/global_route.tcl \
  flow/$(1)/route_diodes.tcl flow/$(1)/diodes.tcl)
$(1)_HOOKS_FILL         := $$(wildcard flow/$(1)/fill.tcl)

$$(call input_stamp,$$($(1)_STAMPS)/netlist,$(BUILD)/$(1)/stamps/synth=$(BUILD)/$(1)/synth/synth.v $(2),\
  $$($(1)_HOOKS_NETLIST) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/netlist
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD)/$(1)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).func.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	@$$(call timed,$$(call orfs,$(1)) do-1_synth,$(1)-netlist)

$$(call input_stamp,$$($(1)_STAMPS)/floorplan,$$($(1)_STAMPS)/netlist=$$($(1)_RESULTS)/1_synth.odb,\
  $$($(1)_RESULTS)/1_synth.sdc $$($(1)_HOOKS_FLOORPLAN) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan
	@$$(call timed,$$(call orfs,$(1)) do-floorplan,$(1)-floorplan)

$$(call input_stamp,$$($(1)_STAMPS)/global-place,$$($(1)_STAMPS)/floorplan=$$($(1)_RESULTS)/2_floorplan.odb,\
  $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_HOOKS_GLOBAL_PLACE) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_STAMPS)/global-place
	@$$(call timed,$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(1)-global-place)

$$(call input_stamp,$$($(1)_STAMPS)/place,$$($(1)_STAMPS)/global-place=$$($(1)_RESULTS)/3_3_place_gp.odb,\
  $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_HOOKS_PLACE) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place
	@$$(call timed,$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(1)-place)

$$(call input_stamp,$$($(1)_STAMPS)/cts,$$($(1)_STAMPS)/place=$$($(1)_RESULTS)/3_place.odb,\
  $$($(1)_RESULTS)/3_place.sdc $$($(1)_HOOKS_CTS) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts
	@$$(call timed,$$(call orfs,$(1)) do-cts,$(1)-cts)
	$$(call clock_slew,$(1)) || { mv $$@ $$(@:.odb=_slew_failed.odb); exit 1; }

$$(call input_stamp,$$($(1)_STAMPS)/global-route,$$($(1)_STAMPS)/cts=$$($(1)_RESULTS)/4_cts.odb,\
  $$($(1)_RESULTS)/4_cts.sdc $$($(1)_HOOKS_ROUTE) $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/global-route
	@$$(call timed,$$(call orfs,$(1)) do-5_1_grt,$(1)-global-route)

$$(call input_stamp,$$($(1)_STAMPS)/detail-route,$$($(1)_STAMPS)/global-route=$$($(1)_RESULTS)/5_1_grt.odb,\
  $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_STAMPS)/detail-route
	@$$(call timed,$$(call orfs,$(1)) do-5_2_route,$(1)-detail-route)

$$(call input_stamp,$$($(1)_STAMPS)/fill,$$($(1)_STAMPS)/detail-route=$$($(1)_RESULTS)/5_2_route.odb $$($(1)_FILL_RULES),\
  $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_HOOKS_FILL) $$($(1)_LEVEL),$$(flow_settings) $$(subst $(ROOT)/,,$$($(1)_FILL_ARGS)))

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_STAMPS)/fill
	@$$(call timed,$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc,$(1)-fill)

$$(call input_stamp,$$($(1)_STAMPS)/final,$$($(1)_STAMPS)/fill=$$($(1)_RESULTS)/6_1_fill.odb,\
  $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/6_final.odb: $$($(1)_STAMPS)/final
	@$$(call timed,$$(call orfs,$(1)) do-6_final.sdc do-6_report,$(1)-final)

$$(call input_stamp,$$($(1)_STAMPS)/gds,$$($(1)_STAMPS)/final=$$($(1)_RESULTS)/6_final.odb $$($(1)_FILL_RULES) $(3),\
  $$($(1)_RESULTS)/6_final.def flow/gds_stamp.py $$($(1)_LEVEL),$$(flow_settings))

$$($(1)_RESULTS)/6_final.gds: $$($(1)_STAMPS)/gds
	@$$(call timed,$$(call orfs,$(1)) do-gds && $$(call stamp_gds,$$@),$(1)-gds)

.PHONY: $(1)-floorplan $(1)-global-place $(1)-place $(1)-timing $(1)-picture
$(1)-floorplan:    $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place:        $$($(1)_RESULTS)/3_place.odb

.PHONY: $(1)-cts $(1)-global-route $(1)-detail-route $(1)-fill $(1)-final $(1)-gds
$(1)-cts:          $$($(1)_RESULTS)/4_cts.odb
$(1)-global-route: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-detail-route: $$($(1)_RESULTS)/5_2_route.odb
$(1)-fill:         $$($(1)_RESULTS)/6_1_fill.odb
$(1)-final:        $$($(1)_RESULTS)/6_final.odb
$(1)-gds:          $$($(1)_RESULTS)/6_final.gds

$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	$$(call report_timing,$(1),3_place.odb)

$(1)-picture: $$($(1)_RESULTS)/3_place.odb
	$$(call picture,$(1),3_place,$$(word 1,$$($(1)_PICTURE_SIZE)),$$(word 2,$$($(1)_PICTURE_SIZE)))
endef

# Clock slew at every pin of the trees after the tree is built, one session
# per corner. Every corner is held to the constraints' clock-path limit
# less the margin.
CLOCK_SLEW_MARGIN := 10
clock_slew = for view in "slow slow_1p08V_125C slow_1p08V_125C" "typ typ_1p20V_25C typ_1p20V_25C" \
                         "fast fast_1p32V_m40C fast_1p32V_m55C"; do set -- $$view; \
  OKBF_CORNER=$$1 OKBF_DB=$(call results,$(1))/4_cts.odb OKBF_SDC=$(ROOT)/constraints/$(1).func.sdc \
  OKBF_LAYER_RC=$(or $(wildcard $(ROOT)/flow/$(1)/layer_rc.tcl),$(PLATFORM_DIR)/setRC.tcl) \
  OKBF_SLEW_MARGIN=$(CLOCK_SLEW_MARGIN) OKBF_LIBS="$(call $($(1)_VIEW_LIBS),$$2,$$3,$$1)" \
  OKBF_REPORT=$(BUILD)/$(1)/clock_slew_$$1.txt \
  openroad -exit -no_init -threads $(NUM_CORES) flow/clock_slew.tcl > $(BUILD)/$(1)/clock_slew_$$1.log 2>&1; \
  status=$$?; head -1 $(BUILD)/$(1)/clock_slew_$$1.txt; [ $$status = 0 ] || exit 1; done

# Metal fill in a partition stays below TopMetal1, which carries its supply
# pins and the top's own wires and fill over it
$(PARTITION)_FILL_RULES := $(BUILD)/$(PARTITION)/stamps/fill-rules=$(BUILD)/$(PARTITION)/fill.json
$(PARTITION)_FILL_ARGS  := FILL_CONFIG=$(BUILD)/$(PARTITION)/fill.json

$(call input_stamp,$(BUILD)/$(PARTITION)/stamps/fill-rules,,$(PLATFORM_DIR)/fill.json)

$(BUILD)/$(PARTITION)/fill.json: $(BUILD)/$(PARTITION)/stamps/fill-rules
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  [rules["layers"].pop(layer) for layer in ("TopMetal1", "TopMetal2")]; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $(PLATFORM_DIR)/fill.json $@

$(PARTITION)_PICTURE_SIZE = 1200 1000
$(TOP)_PICTURE_SIZE       = 800 1040

# The top reads the partition's abstract at its netlist stage, its timing
# models at every stage and its layout when the GDS is merged
PARTITION_ABSTRACT := $(BUILD)/$(PARTITION)/abstract
$(TOP)_VIEW_MODELS := $(foreach corner,slow fast typ,$(PARTITION_ABSTRACT)/$(PARTITION)_$(corner).lib)

$(eval $(call stages,$(PARTITION)))
$(eval $(call stages,$(TOP),$(BUILD)/$(PARTITION)/stamps/views=$(PARTITION_ABSTRACT)/$(PARTITION).lef,\
  $(BUILD)/$(PARTITION)/stamps/eco-final=$(BUILD)/$(PARTITION)/results/ihp-sg13g2/$(PARTITION)/eco/6_final.gds))

partition: $(PARTITION)-timing $(PARTITION)-picture
top:       $(TOP)-timing $(TOP)-picture

# ----------------------------------------------------------------------------
# ECOs
# ----------------------------------------------------------------------------

# Each level's ECO edits its routed database into a variant of its own, so the
# base results stay as they are. The ECO's stamp holds the routed base
# database as well as the ECO's own scripts and the level's settings: a build
# whose base layout was redone with the ECO's inputs unchanged kept its old
# ECO (a copy of R52's build, whose top clock stage was redone), so a new base
# now redoes the ECO. The flow's run target pipes through tee and loses the
# exit status, so the new database is checked instead.
define eco_stages
$(1)_ECO := $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco

$$(call input_stamp,$$($(1)_STAMPS)/eco,$$($(1)_STAMPS)/final=$$($(1)_RESULTS)/6_final.odb $$($(1)_FILL_RULES),flow/$(1)/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl flow/eco_drive.tcl flow/clock_repair.tcl flow/clock_pins.tcl \
  flow/port_routes.py flow/scan_ports.tcl flow/far_diodes.tcl flow/diode_place.tcl \
  $$(wildcard flow/$(1)/setup.tcl flow/$(1)/fill.tcl flow/$(1)/diodes.tcl flow/$(1)/antenna_margin.tcl) $$($(1)_SETTINGS),$$(flow_settings) $$(subst $(ROOT)/,,$$($(1)_FILL_ARGS)))

$$($(1)_ECO)/6_1_fill.odb: $$($(1)_STAMPS)/eco
	test -f $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$($(1)_ECO)
	rm -f $$@
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO)/5_route.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO)/6_1_fill.sdc
	rm -rf $(BUILD)/$(1)/eco_extract
	signoff run signoff/$(1).toml -D layout=base --only parasitics --out $(BUILD)/$(1)/eco_extract -j $(NUM_CORES) \
	  > $(BUILD)/$(1)/eco_extract.log 2>&1 && test -s $(BUILD)/$(1)/eco_extract/parasitics/slow_1p08V_125C.spef \
	  && test -s $(BUILD)/$(1)/eco_extract/parasitics/fast_1p32V_m40C.spef
	@$$(call timed,OKBF_ECO_SPEF=$(BUILD)/$(1)/eco_extract/parasitics $$(call orfs,$(1)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(BUILD)/$(1)/eco.log 2>&1 && test -f $$@,$(1)-eco)

$$(call input_stamp,$$($(1)_STAMPS)/eco-final,$$($(1)_STAMPS)/eco=$$($(1)_ECO)/6_1_fill.odb $$($(1)_FILL_RULES),\
  $$($(1)_ECO)/5_route.sdc $$($(1)_ECO)/6_1_fill.sdc flow/gds_stamp.py $$($(1)_SETTINGS),$$(flow_settings))

$$($(1)_ECO)/6_final.gds: $$($(1)_STAMPS)/eco-final
	@$$(call timed,$$(call orfs,$(1)) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds && \
	  $$(call stamp_gds,$$@),$(1)-eco-final)

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_ECO)/6_final.gds
endef

# Each ECO times the routed base layout on signoff's own extraction at the
# slow and fast corners, so that its repairs see the clock and the wires as
# sign-off will.
$(eval $(call eco_stages,$(PARTITION)))
$(eval $(call eco_stages,$(TOP)))
ECO_RESULTS := $($(PARTITION)_ECO)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Taken from the routed partition after its ECO, timed with the flow's own
# extraction, which serves every corner
PARTITION_VIEW_DB      := $(ECO_RESULTS)/6_final.odb
PARTITION_VIEW_SPEF    := $(ECO_RESULTS)/6_final.spef
PARTITION_VIEW_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C \
                          typ:typ_1p20V_25C:typ_1p20V_25C
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib

$(call input_stamp,$(BUILD)/$(PARTITION)/stamps/views,$(BUILD)/$(PARTITION)/stamps/eco-final=$(ECO_RESULTS)/6_final.gds,\
  $(PARTITION_VIEW_DB) $(PARTITION_VIEW_SPEF) flow/abstract.tcl constraints/$(PARTITION).func.sdc $(PARTITION_LEFS),\
  $(PARTITION_VIEW_CORNERS) $(flow_settings))

$(PARTITION_ABSTRACT)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/stamps/views
	mkdir -p $(dir $@)
	for view in $(PARTITION_VIEW_CORNERS); do set -- $$(echo $$view | tr : ' '); \
	  OKBF_CORNER=$$1 OKBF_DB=$(PARTITION_VIEW_DB) OKBF_SPEF=$(PARTITION_VIEW_SPEF) OKBF_SDC=$(ROOT)/constraints/$(PARTITION).func.sdc \
	  OKBF_OUT=$(dir $@) OKBF_LIBS="$(call view_libs,$$2,$$3)" OKBF_LEFS="$(PARTITION_LEFS)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/abstract.tcl > $(dir $@)/abstract_$$1.log 2>&1 || exit 1; \
	done

.PHONY: partition-views
partition-views: $(PARTITION_ABSTRACT)/$(PARTITION).lef

# The top's route step must refuse the abstract writer's own LEF, which has no
# antenna areas, and accept the annotated one
antenna_pins = printf 'read_lef %s\nread_lef %s\nsource flow/$(TOP)/global_route.tcl\n' \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(1) | openroad -exit -no_init -threads 1 2>&1

.PHONY: partition-antenna-test
partition-antenna-test: $(PARTITION_ABSTRACT)/$(PARTITION).lef
	$(call antenna_pins,$(<:.lef=.raw.lef)) | grep 'ERROR FLW-0062'
	$(call antenna_pins,$<) | grep 'INFO FLW-0060'

# Every stamp is written by one rule, after all of them are declared
$(STAMP_FILES): FORCE
	+@python3 flow/input_stamp.py $(stamp_mode) $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, Liberty per corner and mode, netlist, parasitics per corner
# and constraints per mode of each level, from its signed-off database. The
# netlists and parasitics are signoff's own, so that their names agree, and
# the partition's abstract is the one that the top was built with.
HANDOFF         := $(BUILD)/handoff
TOP_FINAL       := $($(TOP)_ECO)
SIGNOFF_OUT     := $(ROOT)/build/signoff
TOP_VIEW_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(SRAM_DIR)/lib/$(m)_$(2).lib) \
  $(BUILD)/$(PARTITION)/abstract/$(PARTITION)_$(3).lib
PARTITION_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_DIR)/lef/$(m).lef)
TOP_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
  $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef

# Corner as name:cell and parasitics corner:SRAM corner
HANDOFF_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
  fast:fast_1p32V_m40C:fast_1p32V_m55C

# Level, layout folder, views of the slow functional session besides lib and
# sdc, libraries, cell LEFs, and lib where another session writes the model.
# One session per corner and mode, after one that takes the input slews of
# the SDC's driving cell at that corner.
handoff_views = mkdir -p $(HANDOFF)/$(1)/work && \
  test -f $(SIGNOFF_OUT)/$(1)/layout/final.odb || { echo "no signoff database $(SIGNOFF_OUT)/$(1)/layout/final.odb"; exit 1; }; \
  test $(SIGNOFF_OUT)/$(1)/layout/final.odb -nt $(2)/6_final.odb || \
    { echo "signoff database of $(1) is older than $(2)/6_final.odb"; exit 1; }; \
  for corners in $(HANDOFF_CORNERS); do set -- $$(echo $$corners | tr : ' '); \
    spef=$(SIGNOFF_OUT)/$(1)/parasitics/$$2.spef; \
    test -f $$spef || { echo "no extracted parasitics $$spef"; exit 1; }; \
    cp $$spef $(HANDOFF)/$(1)/$(1)_$$1.spef; \
    for mode in slews func shift; do \
      views=lib; [ $$1 = slow ] && views="lib sdc"; [ $$1:$$mode = slow:func ] && views="lib sdc $(3)"; \
      [ $$mode = slews ] && views=slews; \
      [ -z "$(6)" ] || [ $$mode = slews ] || views=$$(echo $$views | sed 's/^lib *//'); \
      [ -n "$$views" ] || continue; \
      OKBF_LEVEL=$(1) OKBF_CORNER=$$1 OKBF_MODE=$$mode OKBF_VIEWS="$$views" \
      OKBF_DB=$(SIGNOFF_OUT)/$(1)/layout/final.odb OKBF_SPEF=$$spef \
      OKBF_SDC=$(ROOT)/constraints/$(1).$$([ $$mode = slews ] && echo func || echo $$mode).sdc \
      OKBF_SLEWS=$(HANDOFF)/$(1)/work/input_slews_$$1.sdc \
      OKBF_OUT=$(HANDOFF)/$(1) OKBF_LIBS="$(call $(4),$$2,$$3,$$1)" OKBF_LEFS="$(5)" \
      openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(HANDOFF)/$(1)/work/views_$$1_$$mode.log 2>&1 || \
        { echo "views of $(1) at $$1 $$mode failed, see $(HANDOFF)/$(1)/work/views_$$1_$$mode.log"; exit 1; }; \
    done; \
  done && \
  cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(SIGNOFF_OUT)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(SIGNOFF_OUT)/$(1)/layout/final.pg.v $(HANDOFF)/$(1)/$(1).pg.v && \
  { $(call check_spares,$(1),$(2)/6_final.odb,$(HANDOFF)/$(1)/$(1).spares.txt) > $(HANDOFF)/$(1)/work/spares.log 2>&1 || \
    { echo "spare list of $(1) failed, see $(HANDOFF)/$(1)/work/spares.log"; exit 1; }; }

# The top's models come from both levels' signoff netlists and parasitics,
# one sta session per corner and mode, with the input slews taken above
TOP_MODEL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist $(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_$(2).lib)
handoff_models = for corners in $(HANDOFF_CORNERS); do set -- $$(echo $$corners | tr : ' '); \
    for file in $(SIGNOFF_OUT)/$(TOP)/layout/final.v $(SIGNOFF_OUT)/$(PARTITION)/layout/final.v \
      $(SIGNOFF_OUT)/$(TOP)/parasitics/$$2.spef $(SIGNOFF_OUT)/$(PARTITION)/parasitics/$$2.spef \
      $(HANDOFF)/$(TOP)/work/input_slews_$$1.sdc; do \
      test -f $$file || { echo "no $$file for the model of $(TOP)"; exit 1; }; \
    done; \
    for mode in func shift; do \
      rm -f $(HANDOFF)/$(TOP)/$(TOP)_$$1_$$mode.lib; \
      OKBF_LEVEL=$(TOP) OKBF_CORNER=$$1 OKBF_MODE=$$mode OKBF_VIEWS=lib \
      OKBF_NETLIST=$(SIGNOFF_OUT)/$(TOP)/layout/final.v OKBF_SPEF=$(SIGNOFF_OUT)/$(TOP)/parasitics/$$2.spef \
      OKBF_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v \
      OKBF_PARTITION_SPEF=$(SIGNOFF_OUT)/$(PARTITION)/parasitics/$$2.spef \
      OKBF_SDC=$(ROOT)/constraints/$(TOP).$$mode.sdc OKBF_SLEWS=$(HANDOFF)/$(TOP)/work/input_slews_$$1.sdc \
      OKBF_OUT=$(HANDOFF)/$(TOP) OKBF_LIBS="$(call TOP_MODEL_LIBS,$$2,$$3)" \
      sta -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(HANDOFF)/$(TOP)/work/model_$$1_$$mode.log 2>&1 || \
        { echo "model of $(TOP) at $$1 $$mode failed, see $(HANDOFF)/$(TOP)/work/model_$$1_$$mode.log"; exit 1; }; \
    done; \
  done

.PHONY: handoff handoff-partition handoff-top handoff-manifest
handoff: handoff-partition handoff-top
	$(MAKE) --no-print-directory handoff-manifest
handoff-partition: $(ECO_RESULTS)/6_final.gds $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef
	$(call handoff_views,$(PARTITION),$(ECO_RESULTS),,view_libs,$(PARTITION_CELL_LEFS))
	cp $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef $(HANDOFF)/$(PARTITION)/
	ls $(HANDOFF)/$(PARTITION)
handoff-top: $(TOP_FINAL)/6_final.gds
	$(call handoff_views,$(TOP),$(TOP_FINAL),lef,TOP_VIEW_LIBS,$(TOP_CELL_LEFS),lib)
	$(handoff_models)
	ls $(HANDOFF)/$(TOP)

# Every file with its checksum and the commit that made it
handoff-manifest:
	scripts/handoff_manifest.sh $(HANDOFF) $(PARTITION) $(TOP)

# The top's slow functional model with the top's port budgets against a flat
# run at the slow corner made on the model's terms (no derates, the model's
# input slews in place of the driving cells), port by port. The bad input is
# the same model with one clock-to-output arc scaled by 2% (about 80 ps),
# compared with the port times of the good model, and only that port may
# fail. The tolerance of 20 ps covers the model's scalar checks and load
# tables against the flat run's own slews and loads, and stays well below
# the bad input's change.
HANDOFF_TOLERANCE_NS := 0.020
HANDOFF_SLEWS        := $(HANDOFF)/$(TOP)/work/input_slews_slow.sdc
HANDOFF_FLAT          = $(FLAT_OUT)/nominal/slow_func/ports.txt
handoff_compare = OKBF_LIB=$(HANDOFF)/$(TOP)/$(TOP)_slow_func.lib \
  OKBF_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  OKBF_SDC=$(ROOT)/constraints/$(TOP).func.sdc OKBF_FLAT_PORTS=$(2) OKBF_INPUT_SLEWS=$(HANDOFF_SLEWS) \
  OKBF_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) OKBF_OUT=$(1) OKBF_SCALE="$(3)" \
  sta -exit -no_init -threads 2 scripts/handoff_compare.tcl > $(1)/compare.log 2>&1

.PHONY: handoff-compare handoff-compare-bad flat-timing-nominal
# Its slack verdict is not the comparison's, so only its port times count
flat-timing-nominal:
	rm -f $(HANDOFF_FLAT)
	scripts/flat_timing.sh --nominal $(HANDOFF_SLEWS) --corners slow --modes func --jobs 1 --threads 4 \
	  --out $(FLAT_OUT)/nominal; test -s $(HANDOFF_FLAT)

handoff-compare: flat-timing-nominal
	mkdir -p $(HANDOFF)/compare
	rm -f $(HANDOFF)/compare/report.txt
	$(call handoff_compare,$(HANDOFF)/compare,$(HANDOFF_FLAT)); status=$$?; \
	  cat $(HANDOFF)/compare/report.txt || tail -5 $(HANDOFF)/compare/compare.log; exit $$status

handoff-compare-bad:
	mkdir -p $(BUILD)/check/handoff_compare/good $(BUILD)/check/handoff_compare/bad
	test -s $(HANDOFF_FLAT) || $(MAKE) --no-print-directory flat-timing-nominal
	$(call handoff_compare,$(BUILD)/check/handoff_compare/good,$(HANDOFF_FLAT)); \
	  test -s $(BUILD)/check/handoff_compare/good/ports.txt
	if $(call handoff_compare,$(BUILD)/check/handoff_compare/bad,$(BUILD)/check/handoff_compare/good/ports.txt,pix_valid 1.02); then \
	  echo "handoff_compare passed a model with a scaled arc"; exit 1; fi
	grep "^FAIL  pix_valid " $(BUILD)/check/handoff_compare/bad/report.txt
	! grep "^FAIL" $(BUILD)/check/handoff_compare/bad/report.txt | grep -v "^FAIL  pix_valid "

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The clock network of each final database, by query from its clock ports:
# cells by master, wire by layer, structure per level and power at signoff's
# workload activity, split into tree cells, clock gates and the sinks' pin
# load. It reads signoff's power table and activity, so it runs after the
# level's signoff run. The bad case takes the partition's tables with the
# rows of its clock buffers left out, which must fail.
TYP_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PARTITION_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
clock_network = openroad -python -exit -no_init scripts/clock_network.py -- --level $(1) --db $(2) \
  --power $(3)/power/instances.tsv --activity $(3)/activity/activity.tcl \
  $(foreach lib,$(TYP_STDCELL_LIB) $(4),--lib $(lib)) $(foreach root,$(5),--root $(root)) \
  --report $(6).txt --json $(6).json
PARTITION_TYP_LIBS = $(foreach m,$(PARTITION_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
TOP_TYP_LIBS       = $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(PARTITION_ABSTRACT)/$(PARTITION)_typ.lib

.PHONY: clock-network-partition clock-network-top clock-network-bad
clock-network-partition:
	$(call clock_network,$(PARTITION),$(ECO_RESULTS)/6_final.odb,$(SIGNOFF_OUT)/$(PARTITION),$(PARTITION_TYP_LIBS),clk,$(BUILD)/$(PARTITION)/clock_network) \
	  > $(BUILD)/$(PARTITION)/clock_network.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|CLOCK|Error|Traceback)" $(BUILD)/$(PARTITION)/clock_network.log; exit $$status
clock-network-top:
	$(call clock_network,$(TOP),$(TOP_FINAL)/6_final.odb,$(SIGNOFF_OUT)/$(TOP),$(TOP_TYP_LIBS),clk reg_clk,$(BUILD)/$(TOP)/clock_network) \
	  > $(BUILD)/$(TOP)/clock_network.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|CLOCK|Error|Traceback)" $(BUILD)/$(TOP)/clock_network.log; exit $$status
clock-network-bad:
	mkdir -p $(BUILD)/check/clock_network_bad/power $(BUILD)/check/clock_network_bad/activity
	grep -v "^clkbuf_" $(SIGNOFF_OUT)/$(PARTITION)/power/instances.tsv > $(BUILD)/check/clock_network_bad/power/instances.tsv
	cp $(SIGNOFF_OUT)/$(PARTITION)/activity/activity.tcl $(BUILD)/check/clock_network_bad/activity/
	if $(call clock_network,$(PARTITION),$(ECO_RESULTS)/6_final.odb,$(BUILD)/check/clock_network_bad,$(PARTITION_TYP_LIBS),clk,$(BUILD)/check/clock_network_bad/report) \
	  > $(BUILD)/check/clock_network_bad.log 2>&1; then echo "FAIL  the clock network passed without its buffers' power"; exit 1; fi
	grep -m1 "^FAIL  clock cell clkbuf_.* is not in the power table" $(BUILD)/check/clock_network_bad.log
	grep "^CLOCK NETWORK FAIL" $(BUILD)/check/clock_network_bad.log

# Slew at every pin of the clock trees on the final layout, with signoff's
# extraction, at each corner and mode, one session each, against the
# constraints' clock-path limit. The bad case must fail on the partition
# held to 0.06 ns, on a missing extraction, on the top's extraction, and on
# the top held to 0.01 ns, where the pins of reg_clk's run from its port to
# the first repeater must be among those judged.
CLOCK_PATH_LIMIT := 0.15
CLOCK_PATH_VIEWS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
                    fast:fast_1p32V_m40C:fast_1p32V_m55C
clock_path_slew = OKBF_DB=$(2) OKBF_SDC=$(ROOT)/constraints/$(1).$(3).sdc OKBF_MODE=$(3) OKBF_CORNER=$(4) \
  OKBF_SPEF=$(or $(9),$(SIGNOFF_OUT)/$(1)/parasitics/$(5).spef) OKBF_LIBS="$(call $($(1)_VIEW_LIBS),$(5),$(6),$(4))" \
  OKBF_LIMIT=$(7) OKBF_REPORT=$(8).txt \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_path_slew.tcl > $(8).log 2>&1
clock_path_all = mkdir -p $(BUILD)/$(1)/clock_path_slew; failed=0; \
  for view in $(CLOCK_PATH_VIEWS); do set -- $$(echo $$view | tr : ' '); for mode in func shift; do \
    out=$(BUILD)/$(1)/clock_path_slew/$${mode}_$$1; \
    $(call clock_path_slew,$(1),$(2),$$mode,$$1,$$2,$$3,$(CLOCK_PATH_LIMIT),$$out) || failed=1; \
    grep -E "^(pass|FAIL|CHECK|  run|  over|Error)" $$out.log; \
  done; done; [ $$failed = 0 ]

.PHONY: clock-path-slew-partition clock-path-slew-top clock-path-slew-bad
clock-path-slew-partition:
	$(call clock_path_all,$(PARTITION),$(ECO_RESULTS)/6_final.odb)
clock-path-slew-top:
	$(call clock_path_all,$(TOP),$(TOP_FINAL)/6_final.odb)
clock-path-slew-bad:
	mkdir -p $(BUILD)/check
	if $(call clock_path_slew,$(PARTITION),$(ECO_RESULTS)/6_final.odb,func,slow,slow_1p08V_125C,slow_1p08V_125C,0.06,$(BUILD)/check/clock_path_tight); then \
	  echo "FAIL  the clock path check passed at 0.06 ns"; exit 1; fi
	grep "^FAIL  slew_func/slow " $(BUILD)/check/clock_path_tight.log
	if $(call clock_path_slew,$(PARTITION),$(ECO_RESULTS)/6_final.odb,func,typ,missing,typ_1p20V_25C,$(CLOCK_PATH_LIMIT),$(BUILD)/check/clock_path_missing); then \
	  echo "FAIL  the clock path check passed without its extraction"; exit 1; fi
	grep "^FAIL  inputs .*missing.spef" $(BUILD)/check/clock_path_missing.log
	if $(call clock_path_slew,$(PARTITION),$(ECO_RESULTS)/6_final.odb,func,slow,slow_1p08V_125C,slow_1p08V_125C,$(CLOCK_PATH_LIMIT),$(BUILD)/check/clock_path_foreign,$(SIGNOFF_OUT)/$(TOP)/parasitics/slow_1p08V_125C.spef); then \
	  echo "FAIL  the clock path check passed on the top's extraction"; exit 1; fi
	grep "^FAIL  parasitics " $(BUILD)/check/clock_path_foreign.log
	if $(call clock_path_slew,$(TOP),$(TOP_FINAL)/6_final.odb,func,slow,slow_1p08V_125C,slow_1p08V_125C,0.01,$(BUILD)/check/clock_path_port_run); then \
	  echo "FAIL  the clock path check passed the top at 0.01 ns"; exit 1; fi
	grep "^FAIL  slew_func/slow " $(BUILD)/check/clock_path_port_run.log
	grep -E "^  [0-9.]+  port +reg_clk$$" $(BUILD)/check/clock_path_port_run.txt
	grep -E "^  [0-9.]+  input +reg_clk_entry_0[0-9]*/A$$" $(BUILD)/check/clock_path_port_run.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare groups of each level against the spare plan, with the list of spares
# for the hand-off
check_spares = OKBF_LEVEL=$(1) OKBF_DB=$(2) OKBF_LIST=$(3) \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_spares.tcl

.PHONY: spares-partition spares-top spares-bad
spares-partition: $(ECO_RESULTS)/6_final.gds
	$(call check_spares,$(PARTITION),$(ECO_RESULTS)/6_final.odb,$(BUILD)/$(PARTITION)/spares.txt) \
	  > $(BUILD)/$(PARTITION)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|info|CHECK|Error)" $(BUILD)/$(PARTITION)/check_spares.log; exit $$status

spares-top: $(TOP_FINAL)/6_final.gds
	$(call check_spares,$(TOP),$(TOP_FINAL)/6_final.odb,$(BUILD)/$(TOP)/spares.txt) \
	  > $(BUILD)/$(TOP)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|info|CHECK|Error)" $(BUILD)/$(TOP)/check_spares.log; exit $$status

# The check must fail on a partition with the spare groups around one flop
# removed, a spare output on a signal net and a spare input left open
spares-bad: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(BUILD)/check
	OKBF_DB=$(ECO_RESULTS)/6_final.odb OKBF_OUT=$(BUILD)/check/bad_spares.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/bad_spares.tcl > $(BUILD)/check/bad_spares.log 2>&1
	if $(call check_spares,$(PARTITION),$(BUILD)/check/bad_spares.odb,$(BUILD)/check/bad_spares.txt) \
	  > $(BUILD)/check/check_spares_bad.log 2>&1; then \
	  echo "check_spares passed bad spares"; exit 1; fi
	for name in flop_reach spare_outputs spare_inputs; do \
	  grep -q "^FAIL  $$name " $(BUILD)/check/check_spares_bad.log || exit 1; done
	grep -E "^(FAIL|CHECK)" $(BUILD)/check/check_spares_bad.log

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The kit's antenna deck, made strict at run time so that a diode counts only
# on the layers where it is already joined to the gate. Left alone, the deck
# takes a thread per processor; on four the partition takes 6 minutes.
ANTENNA_THREADS := 4
antenna_strict   = scripts/antenna_strict.sh $(1) $(2) $(3) $(ANTENNA_THREADS)

.PHONY: antenna-strict-partition antenna-strict-top antenna-strict-bad
antenna-strict-partition: $(ECO_RESULTS)/6_final.gds
	$(call antenna_strict,$<,$(PARTITION),$(BUILD)/$(PARTITION)/antenna_strict) \
	  > $(BUILD)/$(PARTITION)/antenna_strict.log 2>&1; status=$$?; \
	  grep -E "^(antenna deck|pass|FAIL|CHECK|gate|marker|Traceback)" $(BUILD)/$(PARTITION)/antenna_strict.log; exit $$status

antenna-strict-top: $(TOP_FINAL)/6_final.gds
	$(call antenna_strict,$<,$(TOP),$(BUILD)/$(TOP)/antenna_strict) \
	  > $(BUILD)/$(TOP)/antenna_strict.log 2>&1; status=$$?; \
	  grep -E "^(antenna deck|pass|FAIL|CHECK|gate|marker|Traceback)" $(BUILD)/$(TOP)/antenna_strict.log; exit $$status

# The check must fail on two inverters with 500 um of Metal2 on their input,
# one of them with a diode joined only on Metal3, at x 10.7 and 50.7 um, and
# not on a third with 5 um at x 30.7 um. Every other verdict must pass.
antenna-strict-bad:
	mkdir -p $(BUILD)/check/antenna_bad
	OKBF_OUT=$(BUILD)/check/antenna_bad/antenna_bad.gds klayout -b -r tests/cases/antenna_bad.py \
	  > $(BUILD)/check/antenna_bad/build.log 2>&1
	if $(call antenna_strict,$(BUILD)/check/antenna_bad/antenna_bad.gds,antenna_bad,$(BUILD)/check/antenna_bad) \
	  > $(BUILD)/check/antenna_bad.log 2>&1; then echo "FAIL  the strict antenna check passed gates over 200"; exit 1; fi
	grep -E "^gate +[0-9.]+ +Ant\.b_Metal2 +10\.7[0-9] +11\.89 " $(BUILD)/check/antenna_bad.log
	grep -E "^gate +[0-9.]+ +Ant\.b_Metal2 +50\.7[0-9] +11\.89 " $(BUILD)/check/antenna_bad.log
	[ $$(grep -c "^gate " $(BUILD)/check/antenna_bad.log) = 2 ]
	grep -q "^FAIL  Ant.b  2 gates" $(BUILD)/check/antenna_bad.log
	grep -x "CHECK FAIL 1 of 8" $(BUILD)/check/antenna_bad.log

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# The kit's main and maximal decks on the fill layers and the top metals,
# cut out of the final GDS. signoff's drc runs the main deck alone at the
# top, and the fill rules of the maximal deck need only these layers.
FILL_THREADS := 4
fill_drc     = python3 scripts/fill_drc.py --gds $(1) --top $(2) --out $(3) --threads $(FILL_THREADS) $(4)
PARTITION_UNFILLED := --no-fill-on TopMetal1_filler TopMetal2_filler

# The top's route stage stops at more than 10 congested gcells (FLW-0149):
# its overflow block, run as it stands on made-up congestion reports, must
# pass two gcells and stop at eleven
.PHONY: route-overflow-bad
route-overflow-bad:
	tclsh tests/cases/route_overflow_bad.tcl flow/$(TOP)/route_diodes.tcl

.PHONY: fill-drc-partition fill-drc-top fill-drc-bad
fill-drc-partition: $(ECO_RESULTS)/6_final.gds
	$(call fill_drc,$<,$(PARTITION),$(BUILD)/$(PARTITION)/fill_drc,$(PARTITION_UNFILLED)) > $(BUILD)/$(PARTITION)/fill_drc.log 2>&1; \
	  status=$$?; grep -E "^(decks|FAIL|note|CHECK|Traceback)" $(BUILD)/$(PARTITION)/fill_drc.log; exit $$status

fill-drc-top: $(TOP_FINAL)/6_final.gds
	$(call fill_drc,$<,$(TOP),$(BUILD)/$(TOP)/fill_drc) > $(BUILD)/$(TOP)/fill_drc.log 2>&1; \
	  status=$$?; grep -E "^(decks|FAIL|note|CHECK|Traceback)" $(BUILD)/$(TOP)/fill_drc.log; exit $$status

# The check must fail on each of the four filler rules of both top metals,
# on a Metal3 fill pair 0.2 um apart and, read as a partition, on fill on
# both top metals, and on nothing else
fill-drc-bad:
	mkdir -p $(BUILD)/check/fill_bad
	OKBF_OUT=$(BUILD)/check/fill_bad/fill_bad.gds python3 tests/cases/fill_bad.py
	if $(call fill_drc,$(BUILD)/check/fill_bad/fill_bad.gds,fill_bad,$(BUILD)/check/fill_bad,$(PARTITION_UNFILLED)) \
	  > $(BUILD)/check/fill_bad.log 2>&1; then echo "FAIL  the fill check passed broken fill"; exit 1; fi
	for rule in TM1Fil.a TM1Fil.a1 TM1Fil.b TM1Fil.c TM2Fil.a TM2Fil.a1 TM2Fil.b TM2Fil.c M3Fil.b; do \
	  grep -qE "^FAIL  $$rule +1 markers" $(BUILD)/check/fill_bad.log || { echo "FAIL  no $$rule marker"; exit 1; }; done
	for layer in TopMetal1_filler TopMetal2_filler; do \
	  grep -qE "^FAIL  $$layer +6 fill shapes" $(BUILD)/check/fill_bad.log || { echo "FAIL  no $$layer verdict"; exit 1; }; done
	[ $$(grep -c "^FAIL" $(BUILD)/check/fill_bad.log) = 11 ]
	grep -E "^(FAIL|CHECK)" $(BUILD)/check/fill_bad.log

# ----------------------------------------------------------------------------
# Final layout checks
# ----------------------------------------------------------------------------

# Outline, keep-out and routing layers of each routed level, and hold buffer
# area against standard-cell area from the flow's repair logs
flow_logs    = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)
check_layout = OKBF_LEVEL=$(1) OKBF_DB=$(2) OKBF_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_layout.tcl
hold_area    = OKBF_LEVEL=$(1) OKBF_DB=$(2) OKBF_LOGS="$(3)" \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/hold_area.tcl

.PHONY: check-layout-partition check-layout-top check-layout-bad hold-area-partition hold-area-top
check-layout-partition: $(ECO_RESULTS)/6_final.gds
	$(call check_layout,$(PARTITION),$(ECO_RESULTS)/6_final.odb) > $(BUILD)/$(PARTITION)/check_layout.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|CHECK|Error)" $(BUILD)/$(PARTITION)/check_layout.log; exit $$status

check-layout-top: $(TOP_FINAL)/6_final.gds
	$(call check_layout,$(TOP),$(TOP_FINAL)/6_final.odb) > $(BUILD)/$(TOP)/check_layout.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|CHECK|Error)" $(BUILD)/$(TOP)/check_layout.log; exit $$status

# The check must fail on a partition with a wire on TopMetal1 and on a top
# with a cell, a wire and a supply stripe in the keep-out and a wire on TopMetal2
check-layout-bad: $(ECO_RESULTS)/6_final.gds $(TOP_FINAL)/6_final.gds
	mkdir -p $(BUILD)/check
	OKBF_LEVEL=$(PARTITION) OKBF_DB=$(ECO_RESULTS)/6_final.odb OKBF_OUT=$(BUILD)/check/bad_layout_partition.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/bad_layout.tcl > $(BUILD)/check/bad_layout_partition.log 2>&1
	OKBF_LEVEL=$(TOP) OKBF_DB=$(TOP_FINAL)/6_final.odb OKBF_OUT=$(BUILD)/check/bad_layout_top.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/bad_layout.tcl > $(BUILD)/check/bad_layout_top.log 2>&1
	if $(call check_layout,$(PARTITION),$(BUILD)/check/bad_layout_partition.odb) > $(BUILD)/check/check_layout_bad_partition.log 2>&1; then \
	  echo "check_layout passed a bad partition"; exit 1; fi
	if $(call check_layout,$(TOP),$(BUILD)/check/bad_layout_top.odb) > $(BUILD)/check/check_layout_bad_top.log 2>&1; then \
	  echo "check_layout passed a bad top"; exit 1; fi
	grep -q "^FAIL  signal_TopMetal1" $(BUILD)/check/check_layout_bad_partition.log
	for name in keepout_cells keepout_signal_wires keepout_supply_wires signal_TopMetal2; do \
	  grep -q "^FAIL  $$name " $(BUILD)/check/check_layout_bad_top.log || exit 1; done
	grep -h -E "^(FAIL|CHECK)" $(BUILD)/check/check_layout_bad_partition.log $(BUILD)/check/check_layout_bad_top.log

# A stand-in monitor in the keep-out of the top's database and abstract,
# clear of the top's shapes below TopMetal1, with every pin on a reserved
# corridor to the die edge
MONITOR_STANDIN  := tests/cases/monitor_standin.lef
MONITOR_DB       ?= $(TOP_FINAL)/6_final.odb
MONITOR_ABSTRACT ?= $(HANDOFF)/$(TOP)/$(TOP).lef
check_monitor = OKBF_DB=$(or $(2),$(MONITOR_DB)) OKBF_LEF=$(MONITOR_ABSTRACT) OKBF_MONITOR_LEF=$(ROOT)/$(MONITOR_STANDIN) \
  OKBF_MONITOR_SHIFT=$(1) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_monitor.tcl

.PHONY: check-monitor check-monitor-bad
check-monitor: $(MONITOR_DB) $(MONITOR_ABSTRACT) $(MONITOR_STANDIN)
	mkdir -p $(BUILD)/check
	$(call check_monitor,0) > $(BUILD)/check/check_monitor.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|CHECK|Error)" $(BUILD)/check/check_monitor.log; exit $$status

# The check must fail on the stand-in moved 20 um east, across the keep-out
# edge and off the corridor, and on the stand-in in place with a top Metal4
# wire across the corridor in the way of its Metal4 pins
check-monitor-bad: $(MONITOR_DB) $(MONITOR_ABSTRACT) $(MONITOR_STANDIN)
	mkdir -p $(BUILD)/check
	if $(call check_monitor,20) > $(BUILD)/check/check_monitor_bad.log 2>&1; then \
	  echo "check_monitor passed a stand-in moved 20 um east"; exit 1; fi
	for name in monitor_outline monitor_overlap_database monitor_overlap_abstract pin_VDD_MON pin_mon_clk; do \
	  grep -q "^FAIL  $$name " $(BUILD)/check/check_monitor_bad.log || exit 1; done
	grep -E "^(FAIL|CHECK)" $(BUILD)/check/check_monitor_bad.log
	OKBF_DB=$(MONITOR_DB) OKBF_OUT=$(BUILD)/check/bad_corridor.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/bad_corridor.tcl > $(BUILD)/check/bad_corridor.log 2>&1
	if $(call check_monitor,0,$(BUILD)/check/bad_corridor.odb) > $(BUILD)/check/check_monitor_bad_wire.log 2>&1; then \
	  echo "check_monitor passed a wire across the corridor"; exit 1; fi
	net=$$(sed -n 's/^bad segment on Metal4 in \(\S*\) .*/\1/p' $(BUILD)/check/bad_corridor.log); \
	  test -n "$$net" || exit 1; for name in pin_mon_enable pin_mon_valid; do \
	  grep "^FAIL  $$name " $(BUILD)/check/check_monitor_bad_wire.log | grep -q -F "$$net" || exit 1; done
	for name in monitor_overlap_database pin_mon_clk pin_mon_data; do \
	  grep -q "^pass  $$name " $(BUILD)/check/check_monitor_bad_wire.log || exit 1; done
	grep -E "^(FAIL|CHECK)" $(BUILD)/check/check_monitor_bad_wire.log

hold-area-partition: $(ECO_RESULTS)/6_final.gds
	$(call hold_area,$(PARTITION),$(ECO_RESULTS)/6_final.odb,$(call flow_logs,$(PARTITION))/base $(call flow_logs,$(PARTITION))/eco) \
	  > $(BUILD)/$(PARTITION)/hold_area.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|info|CHECK|Error)" $(BUILD)/$(PARTITION)/hold_area.log; exit $$status

hold-area-top: $(TOP_FINAL)/6_final.gds
	$(call hold_area,$(TOP),$(TOP_FINAL)/6_final.odb,$(call flow_logs,$(TOP))/base) > $(BUILD)/$(TOP)/hold_area.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|info|CHECK|Error)" $(BUILD)/$(TOP)/hold_area.log; exit $$status

# ----------------------------------------------------------------------------
# Scan and reset checks
# ----------------------------------------------------------------------------

# A full shift through every chain of each final netlist, and the control
# outputs after reset in a four-state simulation of the RTL. Each check must
# fail on its bad input.
.PHONY: scan-shift-partition scan-shift-top scan-shift-bad x-check x-check-bad
scan-shift-partition: $(ECO_RESULTS)/6_final.gds
	python3 scripts/scan_shift.py --level partition --netlist $(ECO_RESULTS)/6_final.v
scan-shift-top: $(TOP_FINAL)/6_final.gds
	python3 scripts/scan_shift.py --level top --netlist $(TOP_FINAL)/6_final.v \
	  --partition-netlist $(ECO_RESULTS)/6_final.v

# Two scan inputs swapped in a copy of the partition netlist
scan-shift-bad: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(BUILD)/check
	if python3 scripts/scan_shift.py --self-test > $(BUILD)/check/scan_shift_bad.log 2>&1; then \
	  echo "scan_shift passed a netlist with swapped chains"; exit 1; fi
	grep -E "^FAIL  chain [0-9]+ bit" $(BUILD)/check/scan_shift_bad.log | head -4

x-check:
	python3 scripts/x_check.py --map

# The reset of reg_ack removed in a copy of the register port
x-check-bad:
	mkdir -p $(BUILD)/check
	if python3 scripts/x_check.py --self-test > $(BUILD)/check/x_check_bad.log 2>&1; then \
	  echo "x_check passed a design without a reset on reg_ack"; exit 1; fi
	grep "^FAIL  reg_ack is x" $(BUILD)/check/x_check_bad.log

# ----------------------------------------------------------------------------
# Register crossing
# ----------------------------------------------------------------------------

# The register port and core alone in Icarus, with the port reset asserted in
# each clk cycle of a write's crossing. The bad input is a copy of the port
# whose transfer words are cleared by the port reset, and the bench must see
# them change while the clk side's synchronized request is 1.
REG_CROSSING_OUT := $(BUILD)/check/reg_crossing
REG_CROSSING_BAD := $(BUILD)/check/reg_crossing_bad
CELL_MODELS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

reg_crossing = iverilog -g2012 -DFUNCTIONAL -I$(ROOT)/rtl -s okbf_reg_tb -o $(2)/reg_tb.vvp \
  tb/okbf_reg_tb.sv $(1) rtl/okbf_reg_core.v rtl/okbf_sync_bit.v rtl/okbf_clock_gate.v \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v > $(2)/compile.log 2>&1 || \
  { echo "iverilog failed, see $(2)/compile.log"; exit 1; }; \
  vvp -n $(2)/reg_tb.vvp > $(2)/sim.log 2>&1 || { echo "vvp failed, see $(2)/sim.log"; exit 1; }

.PHONY: reg-crossing reg-crossing-bad
reg-crossing:
	rm -rf $(REG_CROSSING_OUT) && mkdir -p $(REG_CROSSING_OUT)
	$(call reg_crossing,rtl/okbf_reg_port.v,$(REG_CROSSING_OUT))
	grep "^REG FAIL" $(REG_CROSSING_OUT)/sim.log | head -4; tail -1 $(REG_CROSSING_OUT)/sim.log | grep "^REG PASS"

reg-crossing-bad:
	rm -rf $(REG_CROSSING_BAD) && mkdir -p $(REG_CROSSING_BAD)
	cp rtl/okbf_reg_port.v $(REG_CROSSING_BAD)/okbf_reg_port.v
	patch --fuzz=0 --batch --silent --no-backup-if-mismatch $(REG_CROSSING_BAD)/okbf_reg_port.v \
	  tests/cases/reg_port_reset_words.patch
	$(call reg_crossing,$(REG_CROSSING_BAD)/okbf_reg_port.v,$(REG_CROSSING_BAD))
	if tail -1 $(REG_CROSSING_BAD)/sim.log | grep -q "^REG PASS"; then \
	  echo "reg_crossing passed a port that clears its transfer words in reset"; exit 1; fi
	grep -m 1 "^REG FAIL .* changed .* while req_sync is 1" $(REG_CROSSING_BAD)/sim.log

# ----------------------------------------------------------------------------
# Input stamp check
# ----------------------------------------------------------------------------

# Stage reruns on a scratch copy after edits that keep the file dates. The
# check must fail when the clock tree stamp leaves out clock.tcl.
.PHONY: stamps-check stamps-check-bad
stamps-check:
	scripts/stamps_check.sh --out $(BUILD)/check/stamps

stamps-check-bad:
	mkdir -p $(BUILD)/check
	if scripts/stamps_check.sh --out $(BUILD)/check/stamps_bad --bad > $(BUILD)/check/stamps_bad.log 2>&1; then \
	  echo "stamps_check passed a stamp without clock.tcl"; exit 1; fi
	grep "^FAIL  flow/$(PARTITION)/clock.tcl edited" $(BUILD)/check/stamps_bad.log

# ----------------------------------------------------------------------------
# Long testbench runs
# ----------------------------------------------------------------------------

# The sixteen-snapshot integration of the top testbench, too long for the
# bench runs of the signoff command. The bad input is a copy of the expected
# maps with one pixel of that integration changed.
.PHONY: saturation16 saturation16-bad
saturation16:
	scripts/bench_run.sh --test saturation16

saturation16-bad:
	mkdir -p $(BUILD)/check
	if scripts/bench_run.sh --test saturation16 --self-test > $(BUILD)/check/saturation16_bad.log 2>&1; then \
	  echo "bench_run passed a saturation16 run against a changed map"; exit 1; fi
	grep "BENCH FAIL" $(BUILD)/check/saturation16_bad.log

# ----------------------------------------------------------------------------
# Flat timing and clock report
# ----------------------------------------------------------------------------

# Both levels from their signoff outputs (final netlist and parasitics per
# corner), one sta session per corner and mode
FLAT_OUT := $(BUILD)/flat

# The top's clock arrivals as the clock stage estimated them (its database and
# wire figures) against the routed top on signoff's slow extraction, per group
# of clock pins. Each group's mean change, less the mean change of all pins,
# must stay within the tolerance of the clock plan (specification 11.1).
CLOCK_ESTIMATE_TOLERANCE := 0.08
CLOCK_ESTIMATE_OUT       := $(BUILD)/$(TOP)/clock_estimate
clock_arrivals = OKBF_LIBS="$($(TOP)_SLOW_LIBS)" OKBF_DB=$(1) OKBF_SDC=$(ROOT)/constraints/$(TOP).func.sdc \
  OKBF_SPEF=$(2) OKBF_LAYER_RC=$(ROOT)/flow/$(TOP)/layer_rc.tcl OKBF_OUT=$(3) \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_arrivals.tcl

.PHONY: clock-estimate
clock-estimate:
	rm -rf $(CLOCK_ESTIMATE_OUT); mkdir -p $(CLOCK_ESTIMATE_OUT)
	$(call clock_arrivals,$(call results,$(TOP))/4_cts.odb,,$(CLOCK_ESTIMATE_OUT)/clock_stage.txt) \
	  > $(CLOCK_ESTIMATE_OUT)/clock_stage.log 2>&1
	$(call clock_arrivals,$(SIGNOFF_OUT)/$(TOP)/layout/final.odb,$(SIGNOFF_OUT)/$(TOP)/parasitics/slow_1p08V_125C.spef,$(CLOCK_ESTIMATE_OUT)/routed.txt) \
	  > $(CLOCK_ESTIMATE_OUT)/routed.log 2>&1
	python3 scripts/clock_compare.py --estimate $(CLOCK_ESTIMATE_OUT)/clock_stage.txt \
	  --routed $(CLOCK_ESTIMATE_OUT)/routed.txt --tolerance $(CLOCK_ESTIMATE_TOLERANCE) > $(CLOCK_ESTIMATE_OUT)/compare.txt; \
	  status=$$?; cat $(CLOCK_ESTIMATE_OUT)/compare.txt; exit $$status

.PHONY: flat-timing clock-report partition-timing-alone partition-clock-report
flat-timing:
	scripts/flat_timing.sh --out $(FLAT_OUT)/timing
clock-report:
	scripts/flat_timing.sh --clock-report --out $(FLAT_OUT)/clock
partition-timing-alone:
	scripts/flat_timing.sh --level $(PARTITION) --corners "slow fast typ" --out $(FLAT_OUT)/partition_timing
partition-clock-report:
	scripts/flat_timing.sh --level $(PARTITION) --clock-report --out $(FLAT_OUT)/partition_clock

# Excerpts of the flat timing and clock reports for the exit record. The bad
# input is a timing report without its crossing table.
EXIT_OUT := $(ROOT)/build/exit

.PHONY: exit-reports exit-reports-bad
exit-reports:
	python3 scripts/exit_reports.py --timing $(FLAT_OUT)/timing --clock $(FLAT_OUT)/clock --out $(EXIT_OUT)

exit-reports-bad:
	rm -rf $(BUILD)/check/exit_reports && mkdir -p $(BUILD)/check/exit_reports
	cp -r $(FLAT_OUT)/timing $(BUILD)/check/exit_reports/timing
	sed -i '/^Paths through the partition ports/,/^$$/d' $(BUILD)/check/exit_reports/timing/fast_func/report.txt
	if python3 scripts/exit_reports.py --timing $(BUILD)/check/exit_reports/timing --clock $(FLAT_OUT)/clock \
	  --out $(BUILD)/check/exit_reports/out > $(BUILD)/check/exit_reports/run.log 2>&1; then \
	  echo "exit_reports passed a timing report without its crossing table"; exit 1; fi
	grep "^FAIL  .*lacks crossing rows" $(BUILD)/check/exit_reports/run.log

# The flow's own rule deck on the final GDS, with the number of markers
.PHONY: partition-drc
partition-drc: $(call results,$(PARTITION))/6_final.gds
	mkdir -p $(BUILD)/$(PARTITION)/drc
	klayout -zz -rd in_gds=$< -rd threads=$(NUM_CORES) -rd report_file=$(BUILD)/$(PARTITION)/drc/6_drc.lyrdb \
	  -r $(PLATFORM_DIR)/drc/sg13g2_minimal.lydrc > $(BUILD)/$(PARTITION)/drc/6_drc.log 2>&1
	echo "drc markers $$(grep -c '<value>' $(BUILD)/$(PARTITION)/drc/6_drc.lyrdb)"

# Figures of every stage whose database exists
$(PARTITION)_VIEW_LIBS = view_libs
$(TOP)_VIEW_LIBS       = TOP_VIEW_LIBS

.PHONY: partition-figures top-figures
partition-figures:
	$(call report_stages,$(PARTITION))
top-figures:
	$(call report_stages,$(TOP))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slow corner alone, one session per mode
report_timing = for mode in func shift; do \
  OKBF_DB=$(call results,$(1))/$(2) OKBF_SDC=$(ROOT)/constraints/$(1).$$mode.sdc \
  OKBF_LIBS="$($(1)_SLOW_LIBS)" \
  OKBF_REPORT=$(BUILD)/$(1)/timing_$(basename $(2))_$$mode.txt \
  openroad -exit -no_init -threads $(NUM_CORES) flow/report_timing.tcl \
    > $(BUILD)/$(1)/timing_$(basename $(2))_$$mode.log 2>&1 || exit 1; \
  head -12 $(BUILD)/$(1)/timing_$(basename $(2))_$$mode.txt; done

# Slack, area, hold buffers and clock arrivals of each saved stage, one
# session per mode and corner
STAGE_DBS = 3_place 4_cts 5_1_grt 6_final
report_stages = mkdir -p $(BUILD)/$(1)/figures; \
  for stage in $(STAGE_DBS); do \
    [ -f $(call results,$(1))/$$stage.odb ] || continue; \
    for view in "slow slow_1p08V_125C slow_1p08V_125C" "fast fast_1p32V_m40C fast_1p32V_m55C"; do set -- $$view; \
      for mode in func shift; do \
        OKBF_DB=$(call results,$(1))/$$stage.odb OKBF_STAGE=$$stage OKBF_CORNER=$$1 \
        OKBF_SDC=$(ROOT)/constraints/$(1).$$mode.sdc OKBF_LIBS="$(call $($(1)_VIEW_LIBS),$$2,$$3,$$1)" \
        OKBF_REPORT=$(BUILD)/$(1)/figures/$${stage}_$${mode}_$$1.txt \
        openroad -exit -no_init -threads $(NUM_CORES) flow/report_stage.tcl \
          > $(BUILD)/$(1)/figures/$${stage}_$${mode}_$$1.log 2>&1 || exit 1; \
      done; \
    done; \
    grep -H "^figure" $(BUILD)/$(1)/figures/$${stage}_*.txt | sed 's|.*/||'; \
  done

# A PNG of the placed level: outline, cells, macros, keep-out, straps and pins
picture = OKBF_DB=$(call results,$(1))/$(2).odb OKBF_BOXES=$(BUILD)/$(1)/$(2).boxes \
  openroad -exit -no_init flow/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 && \
  klayout -zz -rd boxes=$(BUILD)/$(1)/$(2).boxes -rd picture=$(BUILD)/$(1)_$(2).png \
    -rd width=$(3) -rd height=$(4) -r flow/picture.py >> $(BUILD)/$(1)/picture_$(2).log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The flow stops on an unconstrained endpoint, a pattern that matches
# nothing, an illegal macro or a supply pin off the grid, in each mode
check_place = for mode in func shift; do \
  OKBF_DB=$(call results,$(1))/$(2) OKBF_SDC=$(ROOT)/constraints/$(1).$$mode.sdc OKBF_LIBS="$($(1)_SLOW_LIBS)" \
  openroad -exit -no_init -threads $(NUM_CORES) flow/check_place.tcl > $(BUILD)/$(1)/check_place_$$mode.log 2>&1; \
  status=$$?; grep -E "^(FAIL|CHECK)" $(BUILD)/$(1)/check_place_$$mode.log; [ $$status = 0 ] || exit 1; done

check_floorplan = OKBF_LEVEL=$(1) OKBF_DB=$(2) OKBF_FLOORPLAN_DB=$(call results,$(1))/2_floorplan.odb \
  OKBF_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: check-place check-floorplan check-floorplan-top check-floorplan-bad
check-place: $($(PARTITION)_RESULTS)/3_3_place_gp.odb
	$(call check_place,$(PARTITION),3_3_place_gp.odb)

check-floorplan: $($(PARTITION)_RESULTS)/3_3_place_gp.odb
	$(call check_floorplan,$(PARTITION),$<) > $(BUILD)/$(PARTITION)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|CHECK)" $(BUILD)/$(PARTITION)/check_floorplan.log; exit $$status

check-floorplan-top: $($(TOP)_RESULTS)/3_place.odb
	$(call check_floorplan,$(TOP),$<) > $(BUILD)/$(TOP)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|CHECK)" $(BUILD)/$(TOP)/check_floorplan.log; exit $$status

# The check must fail on a partition with a turned macro and a stray pin
check-floorplan-bad: $($(PARTITION)_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/check
	OKBF_DB=$< OKBF_OUT=$(BUILD)/check/bad_floorplan.odb \
	  openroad -exit -no_init tests/cases/bad_floorplan.tcl > $(BUILD)/check/bad_floorplan.log 2>&1
	if $(call check_floorplan,$(PARTITION),$(BUILD)/check/bad_floorplan.odb) > $(BUILD)/check/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q "^FAIL  phasor_store" $(BUILD)/check/check_bad.log
	grep -q "^FAIL  pins" $(BUILD)/check/check_bad.log
	grep -E "^(FAIL|CHECK)" $(BUILD)/check/check_bad.log

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------

.PHONY: early early-partition early-top
early: early-partition early-top
early-partition: $($(PARTITION)_RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(PARTITION).toml --early $<
early-top: $(BUILD)/$(TOP)/synth/synth.v
	signoff run signoff/$(TOP).toml --early $<

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from their netlists to GDS, a whole signoff run of each, the
# hand-off views and the project's own checks. The partition's signoff run
# and strict antenna deck go alongside the top's layout, and the top's run
# waits for them, since it reads the partition's verdict. The top's strict
# antenna deck goes alongside the top's checks. Every step runs even after a failure, its
# log goes to build/flow/steps, and the count closes the log.
STEP_LOGS     := $(BUILD)/steps
SIGNOFF_TOP    := signoff-top handoff scan-shift-top check-layout-top check-layout-bad \
  hold-area-top flat-timing clock-report handoff-compare handoff-compare-bad exit-reports exit-reports-bad \
  check-monitor check-monitor-bad clock-network-top clock-estimate clock-path-slew-top spares-top fill-drc-top
SIGNOFF_CHECKS := scan-shift-partition scan-shift-bad x-check x-check-bad reg-crossing reg-crossing-bad \
  check-layout-partition hold-area-partition partition-antenna-test saturation16 saturation16-bad clock-network-partition clock-network-bad \
  clock-path-slew-partition clock-path-slew-bad spares-partition spares-bad antenna-strict-bad \
  fill-drc-partition fill-drc-bad route-overflow-bad

step = echo "=== make $(1)"; \
  if $(MAKE) --no-print-directory $(1) > $(STEP_LOGS)/$(1).log 2>&1; then echo "pass  $(1)" >> $(STEP_LOGS)/status; \
  else echo "FAIL  $(1)" >> $(STEP_LOGS)/status; echo "=== make $(1) failed, see $(STEP_LOGS)/$(1).log"; fi

.PHONY: signoff partition-layout top-layout signoff-partition signoff-top
signoff:
	@rm -rf $(STEP_LOGS); mkdir -p $(STEP_LOGS); \
	$(call step,partition-layout); $(call step,partition-views); \
	( $(call step,signoff-partition); $(call step,antenna-strict-partition) ) & \
	$(call step,top-layout); \
	wait; \
	( $(call step,antenna-strict-top) ) & \
	for target in $(SIGNOFF_TOP) $(SIGNOFF_CHECKS); do $(call step,$$target); done; \
	wait; \
	cat $(STEP_LOGS)/status; \
	passed=$$(grep -c "^pass" $(STEP_LOGS)/status); failed=$$(grep -c "^FAIL" $(STEP_LOGS)/status); \
	echo "signoff: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
partition-layout:
	$(MAKE) --no-print-directory $(PARTITION)-gds
	$(MAKE) --no-print-directory $(PARTITION)-eco
top-layout:
	$(MAKE) --no-print-directory $(TOP)-gds
	$(MAKE) --no-print-directory $(TOP)-eco
# Whole runs write their main figures to runs/signoff.csv, which goes into
# the repository with the run's record
signoff-partition:
	signoff run signoff/$(PARTITION).toml -j $(NUM_CORES) --record
signoff-top:
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) --record

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS  ?= lock,design,bench,coverage,mutants
CI_TARGETS := ci-signoff-partition ci-signoff-top check-place check-floorplan \
              check-floorplan-bad early-partition early-top reg-crossing reg-crossing-bad fill-drc-bad \
              route-overflow-bad

# Every target runs even after a failure, and the count closes the log
.PHONY: ci ci-signoff-partition ci-signoff-top
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "=== make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
ci-signoff-partition:
	signoff run signoff/$(PARTITION).toml --only $(CI_CHECKS)
ci-signoff-top:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS)

clean:
	rm -rf $(BUILD)
