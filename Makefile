# crinum-slc: every result is rebuilt from the committed files and the installed tools
SHELL := /bin/bash
.DEFAULT_GOAL := help

# Products. base is release 1.x at two MAC columns and revision 0, built in build/. full_rate is
# the same block at four MAC columns and revision 1, built in build/full_rate/ from its own design
# files, which define SLC_MAC_COLUMNS and SLC_REVISION. PRODUCT picks the one that a make line
# builds; make signoff takes each of PRODUCTS in turn. Revision 1 was first made as a metal-only
# change of release 2.1's routed top (full_rate_eco1, with eco/, flow/eco1.mk and
# flow/top/eco_metal.tcl), which builds at tag 2.2 (commit ba52494) and no longer here.
PRODUCT ?= base
PRODUCTS ?= base full_rate
ifeq ($(PRODUCT),base)
PRODUCT_BUILD := build
PRODUCT_SUFFIX :=
else ifeq ($(PRODUCT),full_rate)
PRODUCT_BUILD := build/full_rate
PRODUCT_SUFFIX := _full_rate
else ifeq ($(PRODUCT),full_rate_eco1)
$(error full_rate_eco1, the metal-only change of release 2.1, builds at tag 2.2 (commit ba52494); the full-rate product now holds revision 1 in its RTL)
else
$(error PRODUCT is base or full_rate, not $(PRODUCT))
endif
# Design files, sign-off configurations, scenes and settings go by the product's own name
CONFIG_SUFFIX := $(PRODUCT_SUFFIX)
SETTINGS_PRODUCT := $(PRODUCT)
PARTITION_CONFIG := signoff/slc_partition$(PRODUCT_SUFFIX).toml
TOP_CONFIG := signoff/crinum_slc$(CONFIG_SUFFIX).toml

include flow/synth.mk
include tools/tools.mk
include flow/pnr.mk
include flow/checks.mk
include flow/handoff.mk
include flow/bench.mk
include flow/power.mk
include tools/units.mk

.PHONY: help model-test lib

help:
	@echo "make ci            what CI runs: sign-off of function and constraints, partition flow to global placement"
	@echo "make synth         synthesis of both levels"
	@echo "make partition-place top-place   floorplan, grid and placement"
	@echo "make signoff       every level of both products from a clean build to GDS, then sign-off and the project's own checks"
	@echo "                   PRODUCT=full_rate builds the four-column product in build/full_rate; PRODUCTS=base signs off 1.x alone"
	@echo "make bench-internal   the top-level testbench with the checks inside the design; bench-internal-bad runs it on bad RTL"
	@echo "make bench-columns    the top-level testbench at four MAC columns on its own scenes (BENCH_COLUMNS, BENCH_COLUMN_SCENES)"
	@echo "make bench-units      the unit testbenches; UNIT_COLUMNS=4 at four MAC columns"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and resolved SDC of both levels in build/handoff; check-views checks them"
	@echo "                   PRODUCT=full_rate: the set in build/full_rate/handoff under names ending in _full_rate, with name_map.tsv"
	@echo "make report-density   the kit's density deck on the top's hand-off GDS, for the chip's fill"
	@echo "make report-antenna-strict   the stricter copy of the kit's antenna deck on the top's hand-off GDS"
	@echo "make report-clocks    the clock insertion table of the integration notes, in checks/clock_table.txt"

model-test:
	$(PYTHON) model/test_model.py

lib: approved-lib

# What CI runs on every landing
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
export SIGNOFF_FUNCTION

.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Every level of every product from the committed files to GDS and views, then sign-off and the
# own checks, the floorplan and pin-order check among them. SIGNOFF_FLAGS=--release applies the
# release bars. Each product runs to its end before the verdict, so a failing product does not
# hide the other one's results.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-product
signoff:
	@failed=""; \
	for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory signoff-product PRODUCT=$$product || failed="$$failed $$product"; \
	done; \
	[ -z "$$failed" ] || { echo "make signoff: failed for$$failed"; exit 1; }

# One product: its partition, top and hand-off set, sign-off of both levels and the own checks
signoff-product: partition-views partition-final top-views top-final handoff
	@status=0; \
	signoff run $(PARTITION_CONFIG) $(SIGNOFF_FLAGS) --out $(PRODUCT_BUILD)/signoff/slc_partition || status=1; \
	signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS) --out $(PRODUCT_BUILD)/signoff/crinum_slc || status=1; \
	$(MAKE) --no-print-directory -k checks check-bad check-floorplan check-floorplan-bad report-cells || status=1; \
	exit $$status
