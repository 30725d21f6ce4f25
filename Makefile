SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_THREADS ?= 4
BENCH_JOBS ?= 9
SIGNOFF_CONFIG := signoff/natore.toml

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: help lock bench early check

help:
	@echo "make bench            lock, design and bench checks of sign-off (RTL only)"
	@echo "make place            synthesis, floorplan, power grid and placement"
	@echo "make early            sign-off's early checks on the placed database"
	@echo "make check-floorplan  floorplan targets on the placed database"
	@echo "make model            Murphi protocol models (outside CI)"
	@echo "make check            everything that CI runs"

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench --out build/signoff/bench

early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $(BUILD_DIR)/4_place.odb --out build/signoff/early

check: bench place early check-floorplan check-floorplan-cases
