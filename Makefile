SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
PYTHON ?= python3
NUM_CORES ?= 8

-include model/rules.mk
-include tb/rules.mk
-include flow/rules.mk
-include scripts/rules.mk
-include eco/rules.mk

.PHONY: help ci check-function check-early signoff clean views

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model       Murphi models of the flow protocol and the slice pipeline"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make signoff     every level and both ECOs from a clean checkout to GDS and views, then sign-off"
	@echo "make views       hand-off views of the base slice, the top and the slice after both ECOs"

# HAND-OFF VIEWS
# Each level's views go to build/LEVEL/views. The ECO slice's target is in eco/rules.mk.
views: slice-views top-views slice-eco2-views

# FUNCTION
check-function: check-function-slice check-function-top

check-function-slice:
	$(SIGNOFF) run signoff/tre_slice.toml --only lock,design,bench --out build/signoff/function_slice

check-function-top:
	$(SIGNOFF) run signoff/tre_top.toml --only lock,design,bench --out build/signoff/function_top

check-coverage-slice:
	$(SIGNOFF) run signoff/tre_slice.toml --only coverage --out build/signoff/coverage_slice

check-coverage-top:
	$(SIGNOFF) run signoff/tre_top.toml --only coverage --out build/signoff/coverage_top

check-mutants-slice:
	$(SIGNOFF) run signoff/tre_slice.toml --only mutants --out build/signoff/mutants_slice -j 3

check-mutants-top:
	$(SIGNOFF) run signoff/tre_top.toml --only mutants --out build/signoff/mutants_top -j 3

# EARLY SIGN-OFF
check-early-slice: slice-place
	$(SIGNOFF) run signoff/tre_slice.toml --early build/tre_slice_frozen/placed.odb --out build/signoff/early_slice

check-early-top: top-synth
	$(SIGNOFF) run signoff/tre_top.toml --early build/tre_top/synth.v --out build/signoff/early_top

check-utilization-placed: slice-place
	$(OPENROAD_PYTHON) scripts/utilization.py build/tre_slice_frozen/synth.odb build/tre_slice_frozen/floorplan.odb build/tre_slice_frozen/placed.odb

check-vt-placed: slice-place
	$(PYTHON) scripts/vt_mix.py build/tre_slice_frozen/placed.odb

check-physical: slice-check-floorplan check-utilization-placed check-vt-placed check-early-slice check-early-top

# CI
# Every check runs beside the slice flow, which is the longest part of the landing check.
ci:
	$(MAKE) -j 8 check-function-slice check-function-top own-reset-xcheck check-coverage-slice \
		check-coverage-top check-mutants-slice check-mutants-top check-physical check-function-eco1 \
		check-function-eco2

.PHONY: check-function-slice check-function-top check-coverage-slice check-coverage-top check-mutants-slice check-mutants-top check-early-slice check-early-top check-physical check-utilization-placed check-vt-placed
