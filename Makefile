SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_THREADS ?= 4
BENCH_JOBS ?= 9
SIGNOFF_CONFIG := signoff/natore.toml

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: help lock bench early check signoff checklist

help:
	@echo "make bench            lock, design, bench, coverage and mutants checks of sign-off (RTL only)"
	@echo "make global-place     synthesis to global placement, and a copy with chains stitched for the checks"
	@echo "make place            placement with design and setup repair, from the global placement"
	@echo "make early            sign-off's early checks on the global placement with chains"
	@echo "make check-floorplan  floorplan and scan targets on the global placement with chains"
	@echo "make model            Murphi protocol models (outside CI)"
	@echo "make power-units      power of the BIST pass and the full receive bus by unit and clock (outside CI)"
	@echo "make power-workload   sign-off power over the full receive bus, the other peak load (outside CI)"
	@echo "make check            everything that CI runs"
	@echo "make handoff          hand-off views of the final layout in build/natore/handoff"
	@echo "make handoff-check    reads every hand-off view back against the netlist and the final database"
	@echo "make signoff          the flow to GDS and hand-off, then the whole sign-off and the own checks"
	@echo "make checklist RUN=.. doc/checklist.rst from the last sign-off and own checks, naming the run"

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: $(BUILD_DIR)/3_2_global_place_stitched.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $< --out build/signoff/early

check: bench global-place early check-floorplan check-floorplan-cases

# Sign-off and the own checks both run whatever the other gives, side by side, since both only read the
# flow's results, and each prints its verdict. The target fails when either does not pass.
signoff: gds handoff
	@mkdir -p build/signoff && rm -f build/signoff/own_checks.status
	@{ $(MAKE) --no-print-directory -k own-checks own-checks-cases > build/signoff/own_checks.log 2>&1; \
	    echo $$? > build/signoff/own_checks.status; } & \
	  signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out build/signoff/full 2>&1 | tee build/signoff/full.log; \
	  signoff_status=$${PIPESTATUS[0]}; \
	  wait; \
	  cat build/signoff/own_checks.log; \
	  own_status=$$(cat build/signoff/own_checks.status 2>/dev/null || echo 1); \
	  echo "sign-off: $$(grep -E '^SIGNOFF ' build/signoff/full.log | tail -1) (exit $$signoff_status)"; \
	  echo "own checks: $$(grep -hE '^(OWN CHECKS|NOT CAUGHT|every own check)' build/signoff/own_checks.log \
	    | paste -sd ' ') (exit $$own_status)"; \
	  [ $$signoff_status -eq 0 ] && [ $$own_status -eq 0 ]

# the tapeout checklist from the last make signoff
checklist:
	@test -n "$(RUN)" || { echo "checklist: name the run, as in make checklist RUN='run 19'"; exit 1; }
	python3 scripts/checklist.py --report build/signoff/full/report.json --own build/signoff/own_checks.log \
	  --run "$(RUN)" --commit $$(git rev-parse --short HEAD) --out doc/checklist.rst
