OWN_DIR ?= build/own
OWN_THREADS ?= 2
OWN_OPENROAD := openroad -exit -no_init -threads $(OWN_THREADS)

FLOORPLAN_DB ?= $(BUILD_DIR)/2_floorplan.odb
FINAL_DB ?= $(BUILD_DIR)/final.odb
FINAL_GDS ?= $(BUILD_DIR)/final.gds
FINAL_NETLIST ?= $(OWN_DIR)/final.v
OWN_MODES := func constraints/func.sdc shift constraints/shift.sdc bist constraints/bist.sdc
KIT_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

OWN_CHECKS := own-scan-shift own-bist-sim own-four-state-rtl own-four-state-netlist own-layout-targets \
  own-topmetal2 own-clock-slew handoff-check
OWN_CASES := own-case-scan-shift own-case-bist-sim own-case-four-state own-case-utilization \
  own-case-decap-spares own-case-topmetal2 own-case-clock-slew handoff-check-case

.PHONY: own-checks own-checks-cases $(OWN_CHECKS) $(OWN_CASES)

# every check runs even when one before it fails
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=; for check in $(OWN_CHECKS); do $(OWN_MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; echo "OWN CHECKS PASSED"

own-checks-cases:
	@failed=; for case in $(OWN_CASES); do $(OWN_MAKE) $$case || failed="$$failed $$case"; done; \
	  if [ -n "$$failed" ]; then echo "NOT CAUGHT:$$failed"; exit 1; fi; echo "every own check fails on its bad case"

# netlist of the final layout, without decap, filler and bond pads
$(OWN_DIR)/final.v: $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),FORCE) scripts/final_netlist.tcl
	@mkdir -p $(@D)
	@test -f $(FINAL_DB) || { echo "FAIL  final netlist: $(FINAL_DB) does not exist"; exit 1; }
	FINAL_DB=$(FINAL_DB) NETLIST=$@ $(OWN_OPENROAD) scripts/final_netlist.tcl > $(OWN_DIR)/final_netlist.log 2>&1

# simulations
own-scan-shift: $(FINAL_NETLIST)
	scripts/scan_shift.sh $(FINAL_NETLIST) $(OWN_DIR)/scan_shift

own-bist-sim: $(FINAL_NETLIST)
	scripts/bist_sim.sh $(FINAL_NETLIST) $(OWN_DIR)/bist_sim

own-four-state-rtl:
	RTL_FILES="$(RTL_FILES)" scripts/four_state.sh rtl $(OWN_DIR)/four_state_rtl

own-four-state-netlist: $(FINAL_NETLIST)
	scripts/four_state.sh $(FINAL_NETLIST) $(OWN_DIR)/four_state_netlist

# layout targets
own-layout-targets:
	@mkdir -p $(OWN_DIR)
	FLOORPLAN_DB=$(FLOORPLAN_DB) FINAL_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/layout_targets.tcl 2>&1 \
	  | tee $(OWN_DIR)/layout_targets.log | grep -E '^(PASS|FAIL)  '

own-topmetal2:
	GDS=$(FINAL_GDS) python3 scripts/topmetal2_spacing.py

own-clock-slew:
	@mkdir -p $(OWN_DIR)/clock_slew
	SDC_FILES="$(SDC_FILES)" MODES="$(OWN_MODES)" FINAL_DB=$(FINAL_DB) OUT=$(OWN_DIR)/clock_slew \
	  $(OWN_OPENROAD) scripts/clock_slew.tcl 2>&1 | grep -E '^(PASS|FAIL)  '

# power of the BIST pass and of the full receive bus, by unit and by clock; not a check, and outside CI
.PHONY: power-units power-workload
BIST_POWER := build/signoff/full/power/instances.tsv
WORKLOAD_POWER := build/signoff/workload/power/instances.tsv
POWER_SIMULATED := $(if $(and $(wildcard $(BIST_POWER)),$(wildcard $(WORKLOAD_POWER))),,$(FINAL_NETLIST) \
  $(HANDOFF_DIR)/natore_chip_slow.spef)

power-units: $(POWER_SIMULATED) $(SRAM_LIBS)
	scripts/power_units.sh $(FINAL_NETLIST) $(FINAL_DB) $(HANDOFF_DIR)/natore_chip_typ.spef $(OWN_DIR)/power_units \
	  $(BIST_POWER) $(WORKLOAD_POWER)

# sign-off power over the full receive bus, the second peak load beside the BIST pass; power alone brings
# in the final netlist, its parasitics and the activity run
power-workload:
	signoff run signoff/natore_workload.toml -j $(NUM_THREADS) --only power --out build/signoff/workload

# each check on its bad case: the check must fail, with the line that names the fault
CASES := $(OWN_DIR)/cases
expect_failure = mkdir -p $(CASES); ! $(CASE_CHECK) > $(CASES)/$(1).log 2>&1; caught=$$?; \
  grep -E '^(PASS|FAIL)  ' $(CASES)/$(1).log; [ $$caught -eq 0 ] && grep -qE '$(2)' $(CASES)/$(1).log \
  && echo "caught: $(1)"

own-case-scan-shift: CASE_CHECK = scripts/scan_shift.sh $(CASES)/scan_gate_enable_low.v $(CASES)/scan_shift
own-case-scan-shift: $(FINAL_NETLIST)
	@mkdir -p $(CASES)
	python3 tests/cases/scan_gate_enable_low.py $(FINAL_NETLIST) $(CASES)/scan_gate_enable_low.v
	@$(call expect_failure,scan_gate_enable_low,^FAIL  scan_shift:chain)

own-case-bist-sim: CASE_CHECK = scripts/bist_sim.sh $(FINAL_NETLIST) $(CASES)/bist_sim \
  $(KIT_MEMORIES)/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/cases/sram_256x64_stuck_bit.v
own-case-bist-sim: $(FINAL_NETLIST)
	@$(call expect_failure,sram_256x64_stuck_bit,^FAIL  bist_sim:fail)

own-case-four-state: CASE_CHECK = RTL_FILES="$(addprefix $(CASES)/,$(RTL_FILES))" scripts/four_state.sh rtl \
  $(CASES)/four_state
own-case-four-state:
	@rm -rf $(CASES)/rtl && mkdir -p $(CASES)/rtl && cp $(RTL_FILES) $(CASES)/rtl/
	patch --quiet --no-backup-if-mismatch -d $(CASES) -p0 < tests/cases/pkt_tx_sending_without_reset.patch
	@$(call expect_failure,pkt_tx_sending_without_reset,^FAIL  four_state:pkt_tx_val)

own-case-utilization: CASE_CHECK = FLOORPLAN_DB=$(CASES)/floorplan_without_banks.odb FINAL_DB=$(FINAL_DB) \
  $(OWN_OPENROAD) scripts/layout_targets.tcl
own-case-utilization:
	@mkdir -p $(CASES)
	FLOORPLAN_DB=$(FLOORPLAN_DB) CASE_DB=$(CASES)/floorplan_without_banks.odb $(OWN_OPENROAD) \
	  tests/cases/floorplan_without_banks.tcl > $(CASES)/floorplan_without_banks.odb.log 2>&1
	@$(call expect_failure,floorplan_without_banks,^FAIL  utilization)

own-case-decap-spares: CASE_CHECK = FLOORPLAN_DB=$(FLOORPLAN_DB) \
  FINAL_DB=$(CASES)/final_without_decap_and_north_spares.odb $(OWN_OPENROAD) scripts/layout_targets.tcl
own-case-decap-spares:
	@mkdir -p $(CASES)
	FINAL_DB=$(FINAL_DB) CASE_DB=$(CASES)/final_without_decap_and_north_spares.odb $(OWN_OPENROAD) \
	  tests/cases/final_without_decap_and_north_spares.tcl > $(CASES)/final_without_decap_and_north_spares.odb.log 2>&1
	@$(call expect_failure,final_without_decap_and_north_spares,^FAIL  decap)
	@grep -q '^FAIL  spares:distance' $(CASES)/final_without_decap_and_north_spares.log \
	  || { echo "not caught: spares far from the north"; exit 1; }

own-case-topmetal2: CASE_CHECK = GDS=$(CASES)/topmetal2_close_lines.gds python3 scripts/topmetal2_spacing.py
own-case-topmetal2:
	@mkdir -p $(CASES)
	GDS=$(FINAL_GDS) CASE_GDS=$(CASES)/topmetal2_close_lines.gds python3 tests/cases/topmetal2_close_lines.py
	@$(call expect_failure,topmetal2_close_lines,^FAIL  topmetal2: runs)

own-case-clock-slew: CASE_CHECK = SDC_FILES="$(SDC_FILES) tests/cases/clock_path_slew_limit.sdc" \
  MODES="limit tests/cases/clock_path_slew_limit.sdc" FINAL_DB=$(FINAL_DB) OUT=$(CASES)/clock_slew \
  $(OWN_OPENROAD) scripts/clock_slew.tcl
own-case-clock-slew:
	@mkdir -p $(CASES)/clock_slew
	@$(call expect_failure,clock_path_slew_limit,^FAIL  clock_slew:limit:slow: [0-9]+ of)

# hand-off views read back, and the check's own failure on a timing model without one pin
HANDOFF_CHECK = HANDOFF_DIR=$(1) FINAL_DB=$(FINAL_DB) FINAL_GDS=$(FINAL_GDS) $(OWN_OPENROAD) scripts/handoff_check.tcl

handoff-check:
	@mkdir -p $(OWN_DIR)
	$(call HANDOFF_CHECK,$(HANDOFF_DIR)) 2>&1 | tee $(OWN_DIR)/handoff_check.log | grep -E '^(PASS|FAIL|NOTE)  |^HANDOFF'

handoff-check-case: CASE_CHECK = $(call HANDOFF_CHECK,$(CASES)/handoff)
handoff-check-case:
	@rm -rf $(CASES)/handoff && mkdir -p $(CASES)/handoff
	@test -f $(HANDOFF_DIR)/natore_chip_slow.lib \
	  || { echo "FAIL  handoff case: no $(HANDOFF_DIR)/natore_chip_slow.lib"; exit 1; }
	@ln -s $(abspath $(wildcard $(HANDOFF_DIR)/*)) $(CASES)/handoff/
	@rm $(CASES)/handoff/natore_chip_slow.lib
	python3 tests/cases/liberty_missing_pin.py $(HANDOFF_DIR)/natore_chip_slow.lib $(CASES)/handoff/natore_chip_slow.lib
	@$(call expect_failure,liberty_missing_pin,^FAIL  liberty:slow: .*no pin tb_out_par)
