# crinum-slc: every result is rebuilt from the committed files and the installed tools
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/synth.mk
include tools/tools.mk
include flow/pnr.mk
include flow/checks.mk
include flow/handoff.mk
include flow/bench.mk
include tools/units.mk

.PHONY: help model-test lib

help:
	@echo "make ci            what CI runs: sign-off of function and constraints, partition flow to global placement"
	@echo "make synth         synthesis of both levels"
	@echo "make partition-place top-place   floorplan, grid and placement"
	@echo "make signoff       every level from a clean build to GDS, then sign-off and the project's own checks"
	@echo "make bench-internal   the top-level testbench with the checks inside the design; bench-internal-bad runs it on bad RTL"
	@echo "make bench-columns    the top-level testbench at four MAC columns on its own scenes (BENCH_COLUMNS, BENCH_COLUMN_SCENES)"
	@echo "make bench-units      the unit testbenches; UNIT_COLUMNS=4 at four MAC columns"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and resolved SDC of both levels in build/handoff; check-views checks them"
	@echo "make report-density   the kit's density deck on the top's hand-off GDS, for the chip's fill"

model-test:
	$(PYTHON) model/test_model.py

lib: approved-lib

# What CI runs on every landing
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
export SIGNOFF_FUNCTION

.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Every level from the committed files to GDS and views, then sign-off and the own checks.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: partition-views partition-final top-views top-final handoff
	signoff run signoff/slc_partition.toml $(SIGNOFF_FLAGS) --out build/signoff/slc_partition
	signoff run signoff/crinum_slc.toml $(SIGNOFF_FLAGS) --out build/signoff/crinum_slc
	$(MAKE) checks check-bad report-cells
