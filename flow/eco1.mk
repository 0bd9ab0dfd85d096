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

# Faults put into revision 1's new logic, each of which the clip-flag run must catch. The bench is
# built from the patched copy with one more patch to its register file.
ECO1_BAD := clear_wins set_lost_on_write flag_a_cycle_early other_writes_clear partitions_swapped
ECO1_BAD_RUN := test=clip_flags,seed=10,verilator+rand+reset+2,verilator+seed+20
ECO1_BENCH_SOURCES = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/crinum_slc_full_rate_eco1.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: bench-eco1-bad

$(ECO1_BUILD)/bench/bad/%/rtl/.patched: tests/cases/mutants/eco1/%.patch $(ECO1_SOURCE)/applied
	rm -rf $(ECO1_BUILD)/bench/bad/$*/rtl
	mkdir -p $(ECO1_BUILD)/bench/bad/$*
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_BUILD)/bench/bad/$*/rtl
	patch -s -d $(ECO1_BUILD)/bench/bad/$* -p1 < $<
	touch $@

$(ECO1_BUILD)/bench/bad/%/bench: $(ECO1_BUILD)/bench/bad/%/rtl/.patched flow/eco1.mk
	$(call bench_build,$(ECO1_BUILD)/bench/bad/$*,$(patsubst $(ECO1_SOURCE)/rtl/%,$(ECO1_BUILD)/bench/bad/$*/rtl/%,\
	  $(ECO1_BENCH_SOURCES)),-DSLC_MAC_COLUMNS=4)

bench-eco1-bad: $(foreach bad,$(ECO1_BAD),$(ECO1_BUILD)/bench/bad/$(bad)/bench)
	@passed=0; \
	$(foreach bad,$(ECO1_BAD),\
	  run=$(ECO1_BAD_RUN); \
	  if $(call bench_run,$(ECO1_BUILD)/bench/bad/$(bad),$$run,+scenes=tests/cases/crinum_slc_full_rate_eco1); then \
	    echo "BAD RTL PASSED $(bad): $$run passed"; \
	    passed=1; \
	  else \
	    echo "caught $(bad): $$run failed, $$last"; \
	  fi;) \
	[ $$passed -eq 0 ]

# Revision 1's scenes come from the patched model, and its unit benches run on the patched copy
check-scenes: $(ECO1_SOURCE)/applied
ifneq ($(ECO_PRODUCT),)
bench-units: $(ECO1_SOURCE)/applied
endif

# The patched copy is synthesized at the full-rate top's own settings: sign-off's equivalence
# compares the changed layout against this netlist, and it gives the logic that the spares build
$(ECO1_BUILD)/synth/crinum_slc.sources: $(ECO1_SOURCE)/applied

# The change itself, a stage on release 2.1's routed top
ifneq ($(ECO_PRODUCT),)
ECO_START_DIR := $(ECO_BASE_BUILD)/pnr/crinum_slc

$(TOP_DIR)/final.odb: $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/spares.tsv flow/top/eco_metal.tcl flow/stage.tcl \
  flow/partition/parasitics.tcl scripts/eco_signals.py $(TOP_VIEWS) $(TOP_NETLIST)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(PYTHON) scripts/eco_signals.py $(ECO_START_DIR)/final.v --liberty $(APPROVED_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  | tee $(TOP_DIR)/reports/eco_signals.txt; test $${PIPESTATUS[0]} -eq 0
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SDC_FILE=$(TOP_SDC) \
	ECO_START=$(ECO_START_DIR)/final.odb ECO_START_SPARES=$(ECO_START_DIR)/spares.tsv \
	PARTITION_LIBS=$(VIEW_DIR)/slc_partition_slow.lib PARTITION_FAST_LIBS=$(VIEW_DIR)/slc_partition_fast.lib \
	MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) GRT_LAYER_ADJUSTMENTS="$(TOP_GRT_LAYER_ADJUSTMENTS)" \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/eco_metal.log flow/top/eco_metal.tcl

# The chain file that the scan checks read: release 2.1's chains as traced in its netlists, with
# the new flops put in where the stage split a link
RELEASED_TOP_NETLIST := $(CHECK_DIR)/crinum_slc_released.v

$(RELEASED_TOP_NETLIST): $(ECO_START_DIR)/final.odb scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_LAYOUT) scripts/scan_shift_sim.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(CHECK_DIR)/released_chains.tsv: $(RELEASED_TOP_NETLIST) $(PARTITION_CHECK_NETLIST) scripts/scan_shift_sim.py
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(RELEASED_TOP_NETLIST) $(PARTITION_CHECK_NETLIST) $(SCAN_TOP_ARGUMENTS) \
	  --models $(CELL_MODELS) --work $(CHECK_DIR)/scan/released --trace-only --write-chains $@

$(TOP_DIR)/scan_chains.tsv: $(CHECK_DIR)/released_chains.tsv $(TOP_DIR)/final.odb scripts/eco_chains.py
	$(PYTHON) scripts/eco_chains.py $< $(TOP_DIR)/scan_splices.tsv --out $@

# Picture of the rewired part of the top, the changed metal drawn over it
ECO_PICTURE ?= klayout -zz -r flow/eco_picture.py

$(PNR_DIR)/crinum_slc_eco.png: $(TOP_DIR)/final.gds $(ECO_START_DIR)/final.gds flow/eco_picture.py
	$(ECO_PICTURE) -rd before=$(ECO_START_DIR)/final.gds -rd after=$(TOP_DIR)/final.gds \
	  -rd map=$(TOP_DIR)/spares_used.tsv -rd spares=$(ECO_START_DIR)/spares.tsv -rd png=$@

# Checks of the change itself: the decodes that it reads, the nets that it routed again, and the
# abstract that the chip sees, which must stay 2.1's
.PHONY: check-eco check-bad-eco

check-eco: $(TOP_DIR)/final.odb $(TOP_VIEW_DIR)/crinum_slc.lef check-masks
	@status=0; \
	$(PYTHON) scripts/eco_signals.py $(ECO_START_DIR)/final.v --liberty $(APPROVED_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  || status=1; \
	$(PYTHON) scripts/compare_wires.py $(ECO_START_DIR)/final.def $(TOP_DIR)/final.def --changed $(TOP_DIR)/eco_nets.tsv \
	  --out $(CHECK_DIR)/rerouted_nets.tsv || status=1; \
	$(PYTHON) scripts/compare_footprints.py $(ECO_START_DIR)/views/crinum_slc.lef $(TOP_VIEW_DIR)/crinum_slc.lef || status=1; \
	exit $$status

# A decode taken from the wrong driver, a net left off the stage's list, and a chain file with two
# flops in the wrong order must each fail
$(BAD_DIR)/eco_nets_short.tsv: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	grep -v '^u_reg_file/clip_flags\\\[0\\\]	' $(TOP_DIR)/eco_nets.tsv > $@

$(BAD_DIR)/swapped_chains.tsv: $(TOP_DIR)/scan_chains.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' '$$3 == "spare_03_flop_0" {$$3 = "spare_03_flop_1"; print; next} \
	  $$3 == "spare_03_flop_1" {$$3 = "spare_03_flop_0"} {print}' $< > $@

# The mask list: 2.1's and the changed top's GDS layer by layer. Any layer other than metal and
# via must be equal.
MASK_DIFF = $(PYTHON) scripts/mask_diff.py --top crinum_slc --cells

.PHONY: check-masks check-masks-bad

check-masks: $(ECO_START_DIR)/final.gds $(TOP_DIR)/final.gds
	@mkdir -p $(CHECK_DIR)
	$(MASK_DIFF) --before $(ECO_START_DIR)/final.gds --after $(TOP_DIR)/final.gds --out $(CHECK_DIR)/mask_diff.tsv

# A standard cell moved in 2.1's top must fail, one Metal2 wire taken away and the same GDS twice
# must pass
$(BAD_DIR)/shifted_cell.gds: $(ECO_START_DIR)/final.gds tests/cases/masks/shift_cell.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/masks/shift_cell.py $< $@

$(BAD_DIR)/removed_metal.gds: $(ECO_START_DIR)/final.gds tests/cases/masks/removed_metal.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/masks/removed_metal.py $< $@

check-masks-bad: $(BAD_DIR)/shifted_cell.gds $(BAD_DIR)/removed_metal.gds
	$(call expect_failure,masks,$(MASK_DIFF) --before $(ECO_START_DIR)/final.gds --after $<,FAIL mask_diff: base layer Activ.drawing 1/0 differs)
	$(MASK_DIFF) --before $(ECO_START_DIR)/final.gds --after $(word 2,$^) > $(BAD_DIR)/masks_metal.log \
	  || { cat $(BAD_DIR)/masks_metal.log; echo "masks_metal: failed on a metal-only change"; exit 1; }
	@grep 'PASS mask_diff: 1 layers differ, all metal or via: Metal2.drawing 10/0$$' $(BAD_DIR)/masks_metal.log \
	  || { cat $(BAD_DIR)/masks_metal.log; echo "masks_metal: the Metal2 wire was not the one difference"; exit 1; }
	$(MASK_DIFF) --before $(ECO_START_DIR)/final.gds --after $(ECO_START_DIR)/final.gds > $(BAD_DIR)/masks_same.log \
	  || { cat $(BAD_DIR)/masks_same.log; echo "masks_same: failed on two copies of one GDS"; exit 1; }
	@grep 'PASS mask_diff: 0 layers differ' $(BAD_DIR)/masks_same.log
	@echo "check-masks-bad: failed on the moved cell, passed on the Metal2 change and on the same GDS"

check-bad-eco: check-masks-bad $(BAD_DIR)/eco_nets_short.tsv $(BAD_DIR)/swapped_chains.tsv $(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)
	$(call expect_failure,eco_signals,$(PYTHON) scripts/eco_signals.py $(ECO_START_DIR)/final.v \
	  --liberty $(APPROVED_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --driver read_page=u_reg_file/_0810_/X,FAIL eco_signals: read_page)
	$(call expect_failure,compare_wires,$(PYTHON) scripts/compare_wires.py $(ECO_START_DIR)/final.def $(TOP_DIR)/final.def \
	  --changed $(BAD_DIR)/eco_nets_short.tsv,FAIL compare_wires: 1 nets that the change was not to route again)
	$(call expect_failure,chain_order,$(PYTHON) scripts/scan_shift_sim.py --netlist $(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST) \
	  $(SCAN_TOP_ARGUMENTS) --models $(CELL_MODELS) --work $(BAD_DIR)/chain_order --trace-only --chains $(BAD_DIR)/swapped_chains.tsv \
	  ,FAIL scan_shift_sim: order of chain 18)
endif

# Files that the ECO stage writes beside its database
ifneq ($(ECO_PRODUCT),)
$(addprefix $(TOP_DIR)/,final.def final.v spares.tsv spares_used.tsv scan_splices.tsv eco_nets.tsv): $(TOP_DIR)/final.odb
	@test -f $@
endif
