FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
NUM_THREADS ?= 4
REORDER_WINDOW ?=

BUILD_DIR ?= build/natore
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

export FLOW_HOME BUILD_DIR NUM_THREADS REORDER_WINDOW RTL_FILES SDC_FILE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
KLAYOUT := klayout -zz
LOG = $(BUILD_DIR)/logs/$(@F).log
TIMED = /usr/bin/time -f '$(@F): %e s, %M kB' -o $(BUILD_DIR)/logs/$(@F).time
FAILED = { tail -25 $(LOG); exit 1; }

SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
  $(BUILD_DIR)/lib/$(master)_$(corner).lib))
LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  $(addsuffix .lef,$(SRAM_MASTERS)))

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(SRAM_LIBS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/settings.tcl \
  flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/pad_feeds.tcl flow/settings.tcl flow/checks.tcl
SCAN_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/scan.tcl flow/settings.tcl flow/checks.tcl
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/3_1_scan.odb flow/global_place.tcl flow/stitch.tcl flow/scan_chains.tcl \
  flow/spares.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
PLACE_INPUTS := $(BUILD_DIR)/3_2_global_place.odb flow/place.tcl flow/stitch.tcl flow/scan_chains.tcl flow/spares.tcl \
  flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/corners.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) \
  $(SRAM_LIBS)
TEST_HOLD_INPUTS := $(BUILD_DIR)/5_cts.odb flow/test_hold.tcl flow/corners.tcl flow/settings.tcl flow/checks.tcl \
  $(SDC_FILES) $(SRAM_LIBS)
GRT_INPUTS := $(BUILD_DIR)/5_1_test_hold.odb flow/global_route.tcl flow/grt_setup.tcl flow/corners.tcl \
  flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
GRT_HOLD_INPUTS := $(BUILD_DIR)/6_1_grt.odb flow/grt_hold.tcl flow/grt_setup.tcl flow/hold_delays.tcl \
  flow/mode_hold.tcl flow/corners.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
GRT_FINAL_INPUTS := $(BUILD_DIR)/6_2_grt_hold.odb flow/grt_final.tcl flow/grt_setup.tcl flow/decap.tcl \
  flow/corners.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
ROUTE_INPUTS := $(BUILD_DIR)/6_grt.odb flow/route.tcl flow/antenna_rounds.tcl flow/settings.tcl flow/checks.tcl
ECO_TRY_INPUTS := $(BUILD_DIR)/7_route.odb flow/eco.tcl flow/eco_steps.tcl flow/antenna_rounds.tcl flow/hold_delays.tcl \
  flow/mode_hold.tcl flow/extract.tcl flow/corners.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)
ECO_MEND_INPUTS := flow/eco_mend.tcl flow/eco_steps.tcl flow/eco_slack.tcl flow/eco_fallback.tcl flow/antenna_rounds.tcl \
  flow/hold_delays.tcl flow/mode_hold.tcl flow/extract.tcl flow/corners.tcl flow/settings.tcl flow/checks.tcl \
  $(SDC_FILES) $(SRAM_LIBS)
FINAL_INPUTS := $(BUILD_DIR)/8_eco.odb flow/final.tcl flow/settings.tcl flow/checks.tcl

.PHONY: synth floorplan pdn scan global-place place cts test-hold grt-repair grt-hold grt route eco-try eco-mend1 eco final gds handoff clean check-floorplan check-floorplan-cases FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/3_1_scan.odb
global-place: $(BUILD_DIR)/3_2_global_place.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png
cts: $(BUILD_DIR)/5_cts.odb
test-hold: $(BUILD_DIR)/5_1_test_hold.odb
grt-repair: $(BUILD_DIR)/6_1_grt.odb
grt-hold: $(BUILD_DIR)/6_2_grt_hold.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
eco-try: $(BUILD_DIR)/8_eco_try.odb
eco-mend1: $(BUILD_DIR)/8_eco_mend1.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

# a stage reruns only when the checksum of its inputs changes. The .sum file is rewritten only then, so its
# date moves with the content and not with the inputs' dates.
define input_sum
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@{ sha256sum $(1); echo $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(BUILD_DIR)/1_synth.sum: $(SRAM_LIBS) FORCE
	$(call input_sum,$(SYNTH_INPUTS),REORDER_WINDOW=$(REORDER_WINDOW) RTL_FILES=$(RTL_FILES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sum
	$(TIMED) $(YOSYS) -c flow/synth.tcl > $(LOG) 2>&1 || $(FAILED)
	@cat $(BUILD_DIR)/1_synth_area.rpt

$(BUILD_DIR)/2_floorplan.sum: $(BUILD_DIR)/1_synth.v $(SRAM_LIBS) FORCE
	$(call input_sum,$(FLOORPLAN_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sum
	$(TIMED) $(OPENROAD) flow/floorplan.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(macros|die) ' $(LOG)

$(BUILD_DIR)/3_pdn.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_sum,$(PDN_INPUTS),)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.sum
	$(TIMED) $(OPENROAD) flow/pdn.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E 'PSM-0040' $(LOG)

$(BUILD_DIR)/3_1_scan.sum: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call input_sum,$(SCAN_INPUTS),)

$(BUILD_DIR)/3_1_scan.odb: $(BUILD_DIR)/3_1_scan.sum
	$(TIMED) $(OPENROAD) flow/scan.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^scan flops' $(LOG)

$(BUILD_DIR)/3_2_global_place.sum: $(BUILD_DIR)/3_1_scan.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(GLOBAL_PLACE_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/3_2_global_place.odb: $(BUILD_DIR)/3_2_global_place.sum
	$(TIMED) $(OPENROAD) flow/global_place.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(scan lockup|spare groups)' $(LOG)

$(BUILD_DIR)/3_2_global_place_stitched.odb: $(BUILD_DIR)/3_2_global_place.odb

$(BUILD_DIR)/4_place.sum: $(BUILD_DIR)/3_2_global_place.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(PLACE_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.sum
	$(TIMED) $(OPENROAD) flow/place.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^setup wns' $(LOG)

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD_DIR)/4_place.def -rd lefs="$(LEFS)" -rd png=$@ -rd size=1200 \
	  > $(LOG) 2>&1 || $(FAILED)

$(BUILD_DIR)/5_cts.sum: $(BUILD_DIR)/4_place.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(CTS_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.sum
	$(TIMED) $(OPENROAD) flow/cts.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(before|after) repair' $(LOG)

$(BUILD_DIR)/5_1_test_hold.sum: $(BUILD_DIR)/5_cts.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(TEST_HOLD_INPUTS),)

$(BUILD_DIR)/5_1_test_hold.odb: $(BUILD_DIR)/5_1_test_hold.sum
	$(TIMED) $(OPENROAD) flow/test_hold.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^shift (before|after) repair' $(LOG)

$(BUILD_DIR)/6_1_grt.sum: $(BUILD_DIR)/5_1_test_hold.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(GRT_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/6_1_grt.sum
	$(TIMED) $(OPENROAD) flow/global_route.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(global route|after repair)|GRT-0096' $(LOG)

$(BUILD_DIR)/6_2_grt_hold.sum: $(BUILD_DIR)/6_1_grt.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(GRT_HOLD_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/6_2_grt_hold.odb: $(BUILD_DIR)/6_2_grt_hold.sum
	$(TIMED) $(OPENROAD) flow/grt_hold.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^global route|GRT-0096' $(LOG)

$(BUILD_DIR)/6_grt.sum: $(BUILD_DIR)/6_2_grt_hold.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(GRT_FINAL_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/6_grt.sum
	$(TIMED) $(OPENROAD) flow/grt_final.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(global route|decap)' $(LOG)

$(BUILD_DIR)/7_route.sum: $(BUILD_DIR)/6_grt.odb FORCE
	$(call input_sum,$(ROUTE_INPUTS),)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.sum
	$(TIMED) $(OPENROAD) flow/route.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^detailed route|ANT-0002' $(LOG)

$(BUILD_DIR)/8_eco_try.sum: $(BUILD_DIR)/7_route.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(ECO_TRY_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/8_eco_try.odb: $(BUILD_DIR)/8_eco_try.sum
	$(TIMED) $(OPENROAD) flow/eco.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(routed|eco):' $(LOG)

$(BUILD_DIR)/8_eco_mend1.sum: $(BUILD_DIR)/8_eco_try.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(BUILD_DIR)/8_eco_try.odb $(ECO_MEND_INPUTS),SDC_FILE=$(SDC_FILE) ECO_ROUND=1)

$(BUILD_DIR)/8_eco_mend1.odb: $(BUILD_DIR)/8_eco_mend1.sum
	$(TIMED) env ECO_ROUND=1 $(OPENROAD) flow/eco_mend.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(round|estimate|mended|eco):' $(LOG)

$(BUILD_DIR)/8_eco.sum: $(BUILD_DIR)/8_eco_mend1.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(BUILD_DIR)/8_eco_mend1.odb $(ECO_MEND_INPUTS),SDC_FILE=$(SDC_FILE) ECO_ROUND=2)

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.sum
	$(TIMED) env ECO_ROUND=2 $(OPENROAD) flow/eco_mend.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^(routed|round|estimate|mended|eco):' $(LOG)

$(BUILD_DIR)/final.sum: $(BUILD_DIR)/8_eco.odb FORCE
	$(call input_sum,$(FINAL_INPUTS),)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sum
	$(TIMED) $(OPENROAD) flow/final.tcl > $(LOG) 2>&1 || $(FAILED)
	@cat $(BUILD_DIR)/final_figures.rpt

# GDS: the kit's cells under the routed DEF, the kit's seal ring, the kit's metal fill, then Activ and GatPoly
# fill by the kit's rules on a light copy of the chip
PDK_ROOT ?= /opt/pdk
KIT_KLAYOUT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
  $(addsuffix .gds,$(SRAM_MASTERS)))
DIE_UM = $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(BUILD_DIR)/final.def)

$(BUILD_DIR)/9_stream.gds: $(BUILD_DIR)/final.odb flow/stream.py
	$(TIMED) $(KLAYOUT) -r flow/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(LEFS)" -rd def_file=$(BUILD_DIR)/final.def -rd top=natore_chip -rd gds_files="$(GDS_FILES)" \
	  -rd out=$@ > $(LOG) 2>&1 || $(FAILED)

$(BUILD_DIR)/9_sealed.gds: $(BUILD_DIR)/9_stream.gds
	$(TIMED) $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd input=$< \
	  -rd output=$@ > $(LOG) 2>&1 || $(FAILED)

$(BUILD_DIR)/9_metal_fill.gds: $(BUILD_DIR)/9_sealed.gds flow/fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(BUILD_DIR)/9_top_fill.gds -rd no_activ -rd no_metal $< \
	  > $(LOG) 2>&1 || $(FAILED)
	$(TIMED) $(KLAYOUT) -r flow/fill.py -rd step=metal -rd input=$(BUILD_DIR)/9_top_fill.gds -rd output=$@ \
	  >> $(LOG) 2>&1 || $(FAILED)

$(BUILD_DIR)/9_light_fill.gds: $(BUILD_DIR)/9_sealed.gds flow/fill.py
	$(KLAYOUT) -r flow/fill.py -rd step=light -rd input=$< -rd output=$(BUILD_DIR)/9_light.gds > $(LOG) 2>&1 || $(FAILED)
	$(TIMED) $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_metal -rd no_topmetal \
	  $(BUILD_DIR)/9_light.gds >> $(LOG) 2>&1 || $(FAILED)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/9_metal_fill.gds $(BUILD_DIR)/9_light_fill.gds flow/fill.py
	$(KLAYOUT) -r flow/fill.py -rd step=merge -rd input=$< -rd fill=$(BUILD_DIR)/9_light_fill.gds -rd output=$@ \
	  > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^fill' $(LOG)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/9_stream.gds flow/layout_picture.py
	$(KLAYOUT) -r flow/layout_picture.py -rd gds=$< -rd png=$@ -rd size=1200 > $(LOG) 2>&1 || $(FAILED)

clean:
	rm -rf $(BUILD_DIR)

# floorplan targets, and the check's own failure on a layout and on settings that break them
CHECK_FLOORPLAN = FLOORPLAN_DB=$(1) PLACED_DB=$(2) SETTINGS=$(3) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_2_global_place_stitched.odb
	$(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/3_2_global_place_stitched.odb,flow/settings.tcl) \
	  | tee $(BUILD_DIR)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|NOTE|FLOORPLAN)'

$(BUILD_DIR)/cases/macro_in_keepout.odb: $(BUILD_DIR)/3_2_global_place_stitched.odb tests/cases/macro_in_keepout.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< CASE_DB=$@ $(OPENROAD) tests/cases/macro_in_keepout.tcl > $(BUILD_DIR)/logs/macro_in_keepout.log 2>&1

$(BUILD_DIR)/cases/scan_chain_cut.odb: $(BUILD_DIR)/3_2_global_place_stitched.odb tests/cases/scan_chain_cut.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< CASE_DB=$@ $(OPENROAD) tests/cases/scan_chain_cut.tcl > $(BUILD_DIR)/logs/scan_chain_cut.log 2>&1

$(BUILD_DIR)/cases/scan_select_cut.odb: $(BUILD_DIR)/3_2_global_place_stitched.odb tests/cases/scan_select_cut.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< CASE_DB=$@ $(OPENROAD) tests/cases/scan_select_cut.tcl > $(BUILD_DIR)/logs/scan_select_cut.log 2>&1

check-floorplan-cases: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/cases/macro_in_keepout.odb \
  $(BUILD_DIR)/cases/scan_chain_cut.odb $(BUILD_DIR)/cases/scan_select_cut.odb
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/cases/macro_in_keepout.odb,flow/settings.tcl) \
	  > $(BUILD_DIR)/logs/case_macro_in_keepout.log 2>&1
	grep -q '^FAIL  keepout:cells' $(BUILD_DIR)/logs/case_macro_in_keepout.log
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/3_2_global_place_stitched.odb,tests/cases/routing_above_metal5.tcl) \
	  > $(BUILD_DIR)/logs/case_routing_above_metal5.log 2>&1
	grep -q '^FAIL  settings:layers' $(BUILD_DIR)/logs/case_routing_above_metal5.log
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/cases/scan_chain_cut.odb,flow/settings.tcl) \
	  > $(BUILD_DIR)/logs/case_scan_chain_cut.log 2>&1
	grep -q '^FAIL  scan:flops' $(BUILD_DIR)/logs/case_scan_chain_cut.log
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/cases/scan_select_cut.odb,flow/settings.tcl) \
	  > $(BUILD_DIR)/logs/case_scan_select_cut.log 2>&1
	grep -q '^FAIL  scan:chains: 5 of 6' $(BUILD_DIR)/logs/case_scan_select_cut.log
	@echo "the floorplan check fails on all four cases"

# hand-off views of the final layout
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF = HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) $(OPENROAD) flow/handoff.tcl
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,natore_chip.lef natore_chip.v natore_chip_lvs.v pad_map.csv \
  spare_cells.csv)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/natore_chip_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/natore_chip.gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/natore_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/natore_chip_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/natore_chip.gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the extraction's nominal copy is the typical corner
$(HANDOFF_SPEF) &: $(BUILD_DIR)/final.odb flow/extract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	EXTRACT_DB=$(BUILD_DIR)/final.odb EXTRACT_SPEF=$(HANDOFF_WORK)/natore_chip $(OPENROAD) flow/extract.tcl \
	  > $(LOG) 2>&1 || $(FAILED)
	mv $(HANDOFF_WORK)/natore_chip_nominal.spef $(HANDOFF_WORK)/natore_chip_typ.spef
	for corner in $(HANDOFF_CORNERS); do \
	  { echo "// natore_chip at the $$corner corner, extracted by flow/extract.tcl from final.odb"; \
	    cat $(HANDOFF_WORK)/natore_chip_$$corner.spef; } > $(HANDOFF_DIR)/natore_chip_$$corner.spef \
	  && rm $(HANDOFF_WORK)/natore_chip_$$corner.spef || exit 1; \
	done

$(HANDOFF_LAYOUT) &: $(BUILD_DIR)/final.odb flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF,views) > $(LOG) 2>&1 || $(FAILED)
	@grep -E 'spare groups' $(LOG)

$(HANDOFF_DIR)/natore_chip_%.lib: $(HANDOFF_DIR)/natore_chip_%.spef flow/handoff.tcl $(SDC_FILES) $(SRAM_LIBS)
	$(call HANDOFF,model,$*) > $(LOG) 2>&1 || $(FAILED)

$(HANDOFF_DIR)/natore_chip_%.sdc: $(BUILD_DIR)/final.odb flow/handoff.tcl $(SDC_FILES) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call HANDOFF,sdc,,$*) > $(LOG) 2>&1 || $(FAILED)

# setup and hold of a stage's database in each mode at each corner, one session apiece
TIMING_STAGE ?= 5_cts
TIMING_REPORTS := $(foreach mode,func shift bist,$(foreach corner,slow fast,\
  $(BUILD_DIR)/reports/$(TIMING_STAGE)_$(mode)_$(corner).rpt))
.PHONY: timing
timing: $(TIMING_REPORTS)
	@head -qn1 $(TIMING_REPORTS)

$(BUILD_DIR)/reports/$(TIMING_STAGE)_%.rpt: $(BUILD_DIR)/$(TIMING_STAGE).odb flow/timing.tcl flow/corners.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/timing.tcl > $(LOG) 2>&1 || $(FAILED)
