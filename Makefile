SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/starogard.toml
PYTHON ?= python3

.PHONY: all ci test model unit function early signoff clean

all: place

# MODEL
model:
	$(PYTHON) -m pytest -q model

# UNIT BENCHES
unit: unit-bank unit-ingress unit-seqchk unit-dispatch unit-age unit-report

include tests/unit/bank/unit.mk
include tests/unit/ingress/unit.mk
include tests/unit/seqchk/unit.mk
include tests/unit/dispatch/unit.mk
include tests/unit/age/unit.mk
include tests/unit/report/unit.mk

# TOP-LEVEL BENCH
include tb/bench.mk

# FLOW
include flow/flow.mk

# OWN CHECKS BESIDE SIGN-OFF
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include flow/targets.mk

# ECO REVISION
include eco/eco.mk

# SIGN-OFF
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

early: $(BUILD)/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb -j 6 --out $(BUILD)/signoff/early

# The placement chain is the longest, so it starts first
ci: place model unit function floorplan-check floorplan-check-catches early

clean:
	rm -rf $(BUILD)/*

# IR-DROP SOURCES
# The feed points follow the power grid, so they are written again whenever the grid changes
signoff/starogard.sources.toml: $(BUILD)/flow/2_pdn.odb flow/bumps.tcl
	BUMPS_DB=$(BUILD)/flow/2_pdn.odb BUMPS_TOML=$@ openroad -exit -no_init -no_splash flow/bumps.tcl

.PHONY: bump-sources
bump-sources: signoff/starogard.sources.toml

# UNUSED PORT BITS
signoff/starogard.allow.toml: flow/allow_ports.py
	$(PYTHON) flow/allow_ports.py $@
