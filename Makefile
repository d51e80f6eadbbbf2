SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
PYTHON ?= python3
NUM_CORES ?= 8

-include model/rules.mk
-include tb/rules.mk
-include flow/rules.mk

.PHONY: help ci check-function check-early signoff clean

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model       Murphi models of the flow protocol and the slice pipeline"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# FUNCTION
check-function:
	$(SIGNOFF) run signoff/tre_slice.toml --only lock,design,bench --out build/signoff/function_slice
	$(SIGNOFF) run signoff/tre_top.toml --only lock,design,bench --out build/signoff/function_top

ci: check-function
