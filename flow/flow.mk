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
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILES) $(SRAM_LIBS)

.PHONY: synth floorplan pdn place clean check-floorplan check-floorplan-cases FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png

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

$(BUILD_DIR)/4_place.sum: $(BUILD_DIR)/3_pdn.odb $(SRAM_LIBS) FORCE
	$(call input_sum,$(PLACE_INPUTS),SDC_FILE=$(SDC_FILE))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.sum
	$(TIMED) $(OPENROAD) flow/place.tcl > $(LOG) 2>&1 || $(FAILED)
	@grep -E '^setup wns' $(LOG)

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD_DIR)/4_place.def -rd lefs="$(LEFS)" -rd png=$@ -rd size=1200 \
	  > $(LOG) 2>&1 || $(FAILED)

clean:
	rm -rf $(BUILD_DIR)

# floorplan targets, and the check's own failure on a layout and on settings that break them
CHECK_FLOORPLAN = FLOORPLAN_DB=$(1) PLACED_DB=$(2) SETTINGS=$(3) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/4_place.odb
	$(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/4_place.odb,flow/settings.tcl) \
	  | tee $(BUILD_DIR)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|NOTE|FLOORPLAN)'

$(BUILD_DIR)/cases/macro_in_keepout.odb: $(BUILD_DIR)/4_place.odb tests/cases/macro_in_keepout.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< CASE_DB=$@ $(OPENROAD) tests/cases/macro_in_keepout.tcl > $(BUILD_DIR)/logs/macro_in_keepout.log 2>&1

check-floorplan-cases: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/cases/macro_in_keepout.odb
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/cases/macro_in_keepout.odb,flow/settings.tcl) \
	  > $(BUILD_DIR)/logs/case_macro_in_keepout.log 2>&1
	grep -q '^FAIL  keepout:cells' $(BUILD_DIR)/logs/case_macro_in_keepout.log
	! $(call CHECK_FLOORPLAN,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/4_place.odb,tests/cases/routing_above_metal5.tcl) \
	  > $(BUILD_DIR)/logs/case_routing_above_metal5.log 2>&1
	grep -q '^FAIL  settings:layers' $(BUILD_DIR)/logs/case_routing_above_metal5.log
	@echo "the floorplan check fails on both cases"
