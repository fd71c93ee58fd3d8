# Bewick-CRE build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bewick_cre.toml

RTL := rtl/cre_pkg.sv $(filter-out rtl/cre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v models/icg_cell.v models/tie_cells.v

.PHONY: all ci model-test cases lint bench early signoff

all: place

# reference model and its cases
model-test:
	$(PYTHON) model/test_cre_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# static checks of the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bewick_cre $(RTL) $(MODELS)

# testbench, design and lock through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# continuous integration
CI_FLOW := $(BUILD)/ci_flow

ci: model-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 8
	$(MAKE) check-master-rows check-master-rows-fault check-bench-id-fault CHECK_CPUS=$(FLOW_CPUS)
	$(MAKE) check-snapshot-burst check-powerup-mark CHECK_CPUS=$(FLOW_CPUS)
	$(MAKE) corner-check-test CHECK_CPUS=$(FLOW_CPUS)
	$(MAKE) place flow-check flow-check-fault cts-gate-fault FLOW_BUILD=$(CI_FLOW)
	$(MAKE) early FLOW_BUILD=$(CI_FLOW)

# constraints and taps on the placed database
early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/4_place.odb --out $(BUILD)/signoff/early -j 8

# every result from a clean checkout, the hand-off folder, then the full sign-off and the
# project's own checks, the hand-off check among them
# The project's checks run whatever the verdict, and the target fails if either fails.
SIGNOFF_FAILED := $(BUILD)/signoff/full_failed

signoff: synth eco views route-image handoff release-1.0-floorplan
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full -j 8 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k flow-check checks checks-fault handoff-check handoff-check-fault
	@test ! -e $(SIGNOFF_FAILED) || { echo "signoff: the sign-off run did not pass"; exit 1; }

include flow/release.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/rehearsal.mk
