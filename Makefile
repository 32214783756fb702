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

# OpenROAD flow scripts for one block, with this project's hooks
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  OKBF_ROOT=$(ROOT) OKBF_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: all partition top clean
all: partition top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The size study builds each lane count from a copy of the sources with the
# parameter file changed
$(BUILD)/lanes$(LANES)/rtl/okbf_params.vh: rtl/okbf_params.vh $(wildcard rtl/*.v)
	mkdir -p $(dir $@)
	cp rtl/*.v $(dir $@)
	sed 's/localparam integer LANES = [0-9]*;/localparam integer LANES = $(LANES);/' $< > $@

synth_run = mkdir -p $(2) && OKBF_TOP=$(1) OKBF_OUT=$(2) OKBF_PERIOD_PS=7398 \
  OKBF_INCLUDE=$(3) OKBF_FILES="$(4)" OKBF_BLACKBOX="$(5)" \
  yosys -c $(ROOT)/flow/synth.tcl > $(2)/synth.log 2>&1

$(BUILD)/$(PARTITION)/synth/synth.v: flow/synth.tcl flow/scan_map.v $(PARTITION_FILES) rtl/okbf_params.vh
	mkdir -p $(BUILD)
	@$(call timed,$(call synth_run,$(PARTITION),$(dir $@),$(ROOT)/rtl,$(PARTITION_FILES)),partition-synth)

$(BUILD)/lanes$(LANES)/synth/synth.v: $(BUILD)/lanes$(LANES)/rtl/okbf_params.vh flow/synth.tcl
	@$(call timed,$(call synth_run,$(PARTITION),$(dir $@),$(dir $<),$(addprefix $(dir $<),$(notdir $(PARTITION_FILES)))),lanes$(LANES)-synth)

$(BUILD)/$(TOP)/synth/synth.v: flow/synth.tcl flow/scan_map.v $(TOP_FILES) rtl/okbf_params.vh
	mkdir -p $(BUILD)
	@$(call timed,$(call synth_run,$(TOP),$(dir $@),$(ROOT)/rtl,$(TOP_FILES),$(PARTITION)),top-synth)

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
# steps unconditionally once its inputs here have changed, and saves a database.
define stages
$(1)_RESULTS := $$(call results,$(1))
$(1)_HOOKS   := flow/common.tcl flow/common.mk flow/connect.tcl flow/make_tracks.tcl flow/scan_stitch.tcl \
  $$(filter-out flow/$(1)/eco.tcl,$$(wildcard flow/$(1)/*)) constraints/$(1).func.sdc

$$($(1)_RESULTS)/1_synth.odb: $(BUILD)/$(1)/synth/synth.v $$($(1)_HOOKS) $(2)
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD)/$(1)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).func.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	@$$(call timed,$$(call orfs,$(1)) do-1_synth,$(1)-netlist)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb
	@$$(call timed,$$(call orfs,$(1)) do-floorplan,$(1)-floorplan)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	@$$(call timed,$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(1)-global-place)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	@$$(call timed,$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(1)-place)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb
	@$$(call timed,$$(call orfs,$(1)) do-cts,$(1)-cts)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	@$$(call timed,$$(call orfs,$(1)) do-5_1_grt,$(1)-global-route)

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	@$$(call timed,$$(call orfs,$(1)) do-5_2_route,$(1)-detail-route)

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/5_2_route.odb $$($(1)_FILL_CONFIG)
	@$$(call timed,$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc,$(1)-fill)

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb
	@$$(call timed,$$(call orfs,$(1)) do-6_final.sdc do-6_report,$(1)-final)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	@$$(call timed,$$(call orfs,$(1)) do-gds,$(1)-gds)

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

# Metal fill in a partition stays below TopMetal1, which carries its supply
# pins and the top's own wires over it
$(PARTITION)_FILL_CONFIG = $(BUILD)/$(PARTITION)/fill.json

$(BUILD)/$(PARTITION)/fill.json: $(PLATFORM_DIR)/fill.json
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  [rules["layers"].pop(layer) for layer in ("TopMetal1", "TopMetal2")]; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(PARTITION)_PICTURE_SIZE = 1200 1000
$(TOP)_PICTURE_SIZE       = 800 1040

$(eval $(call stages,$(PARTITION)))
$(eval $(call stages,$(TOP),$(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef))

partition: $(PARTITION)-timing $(PARTITION)-picture
top:       $(TOP)-timing $(TOP)-picture

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------

# Edits the routed database into a variant of its own, so the base results
# stay as they are. The base database is not a prerequisite, because eco.tcl
# sits among the stage hooks and would make every base stage look stale. The
# flow's run target pipes through tee and loses the exit status, so the new
# database is checked instead.
ECO_RESULTS := $(BUILD)/$(PARTITION)/results/ihp-sg13g2/$(PARTITION)/eco
eco_orfs     = $(call orfs,$(PARTITION)) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_1_fill.odb: flow/$(PARTITION)/eco.tcl
	test -f $($(PARTITION)_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $($(PARTITION)_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $($(PARTITION)_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@$(call timed,$(eco_orfs) run RUN_SCRIPT=$(ROOT)/flow/$(PARTITION)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  > $(BUILD)/$(PARTITION)/eco.log 2>&1 && test -f $@,$(PARTITION)-eco)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	@$(call timed,$(eco_orfs) do-6_final.sdc do-6_report do-gds,$(PARTITION)-eco-final)

.PHONY: $(PARTITION)-eco
$(PARTITION)-eco: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Taken from the placed partition until its routed database exists
PARTITION_VIEW_DB := $(call results,$(PARTITION))/3_place.odb
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib

$(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef: $(PARTITION_VIEW_DB) flow/abstract.tcl constraints/$(PARTITION).func.sdc
	mkdir -p $(dir $@)
	for view in "slow slow_1p08V_125C slow_1p08V_125C" "fast fast_1p32V_m40C fast_1p32V_m55C" \
	            "typ typ_1p20V_25C typ_1p20V_25C"; do set -- $$view; \
	  OKBF_CORNER=$$1 OKBF_DB=$(PARTITION_VIEW_DB) OKBF_SDC=$(ROOT)/constraints/$(PARTITION).func.sdc \
	  OKBF_OUT=$(dir $@) OKBF_LIBS="$(call view_libs,$$2,$$3)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/abstract.tcl > $(dir $@)/abstract_$$1.log 2>&1 || exit 1; \
	done

.PHONY: partition-views
partition-views: $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef

# The flow's own rule deck on the final GDS, with the number of markers
.PHONY: partition-drc
partition-drc: $(call results,$(PARTITION))/6_final.gds
	mkdir -p $(BUILD)/$(PARTITION)/drc
	klayout -zz -rd in_gds=$< -rd threads=$(NUM_CORES) -rd report_file=$(BUILD)/$(PARTITION)/drc/6_drc.lyrdb \
	  -r $(PLATFORM_DIR)/drc/sg13g2_minimal.lydrc > $(BUILD)/$(PARTITION)/drc/6_drc.log 2>&1
	echo "drc markers $$(grep -c '<value>' $(BUILD)/$(PARTITION)/drc/6_drc.lyrdb)"

# Figures of every partition stage whose database exists
.PHONY: partition-figures
partition-figures:
	$(call report_stages,$(PARTITION))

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
        OKBF_SDC=$(ROOT)/constraints/$(1).$$mode.sdc OKBF_LIBS="$(call view_libs,$$2,$$3)" \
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
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS  ?= lock,design,bench,coverage,mutants
CI_TARGETS := ci-signoff-partition ci-signoff-top check-place check-floorplan \
              check-floorplan-bad early-partition early-top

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
