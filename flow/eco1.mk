# Revision 1 of the full-rate top: a metal-only change of release 2.1's routed top

ECO1_BUILD := build/full_rate_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_ORIGINALS := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/unit/*.sv tb/unit/*.f)

.PHONY: eco1-source

eco1-source: $(ECO1_SOURCE)/applied

# A copy of the sources with the patches applied. A patch that needs fuzz or leaves a reject fails.
$(ECO1_SOURCE)/applied: $(ECO1_PATCHES) $(ECO1_ORIGINALS)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@! find $(ECO1_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# The patched copy is synthesized at the full-rate top's own settings: sign-off's equivalence
# compares the changed layout against this netlist, and it gives the logic that the spares build
$(ECO1_BUILD)/synth/crinum_slc.sources: $(ECO1_SOURCE)/applied

# The change itself, a stage on release 2.1's routed top
ifneq ($(ECO_PRODUCT),)
ECO_START_DIR := $(ECO_BASE_BUILD)/pnr/crinum_slc

$(TOP_DIR)/final.odb: $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/spares.tsv flow/top/eco_metal.tcl flow/stage.tcl \
  flow/partition/parasitics.tcl scripts/eco_signals.py $(TOP_VIEWS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(PYTHON) scripts/eco_signals.py $(ECO_START_DIR)/final.v --liberty $(APPROVED_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  | tee $(TOP_DIR)/reports/eco_signals.txt; test $${PIPESTATUS[0]} -eq 0
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SDC_FILE=$(TOP_SDC) \
	ECO_START=$(ECO_START_DIR)/final.odb ECO_START_SPARES=$(ECO_START_DIR)/spares.tsv \
	PARTITION_LIBS=$(VIEW_DIR)/slc_partition_slow.lib PARTITION_FAST_LIBS=$(VIEW_DIR)/slc_partition_fast.lib \
	MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) GRT_LAYER_ADJUSTMENTS="$(TOP_GRT_LAYER_ADJUSTMENTS)" \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/eco_metal.log flow/top/eco_metal.tcl
endif
