# Approved library, source lists and cell audit; the tool rules are in tools/tools.mk

PYTHON ?= python3
BUILD ?= build
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(PRODUCT_BUILD)/synth

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SINGLE_PORT := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_TWO_PORT := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM_SINGLE_PORT)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM_TWO_PORT)_slow_1p08V_125C.lib
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_SINGLE_PORT).lef $(KIT)/sg13g2_sram/lef/$(SRAM_TWO_PORT).lef

RTL := $(wildcard rtl/*.sv)

# Defines of the product's design files, the same at both levels (SLC_MAC_COLUMNS=4 for full_rate)
COLUMN_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/crinum_slc$(CONFIG_SUFFIX).json")); print(" ".join(f"{k}={v}" for k, v in (d.get("defines") or {}).items()))')

APPROVED := $(LIB_DIR)/approved_cells.txt

.PHONY: approved-lib audit-synth audit-selftest

approved-lib: $(APPROVED)

$(APPROVED): scripts/approved_lib.py
	$(PYTHON) scripts/approved_lib.py --out $(LIB_DIR)

# Sources and defines of each level, as the product's design file gives them for sign-off. Each
# list is written again only when it changes, so that a change of the bench's runs in the design
# file leaves the synthesized netlists and the layouts as they are.
$(SYNTH_DIR)/%.sources: designs/%$(CONFIG_SUFFIX).json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/%.defines: designs/%$(CONFIG_SUFFIX).json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; print("\n".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/slc_partition/synth.v: $(SYNTH_DIR)/slc_partition.defines $(RTL)
$(SYNTH_DIR)/crinum_slc/synth.v: $(SYNTH_DIR)/crinum_slc.defines $(RTL)

# Audits of the synthesized netlists
audit-synth: $(APPROVED)
	$(PYTHON) scripts/audit_cells.py $(SYNTH_DIR)/slc_partition/synth.v
	$(PYTHON) scripts/audit_cells.py $(SYNTH_DIR)/crinum_slc/synth.v

# The audit must fail on a netlist that holds sg13g2_nand4_1, and name the instance
audit-selftest: $(APPROVED)
	$(PYTHON) scripts/audit_cells.py tests/cases/audit/nand4_netlist.v > $(BUILD)/audit_selftest.txt; \
	status=$$?; cat $(BUILD)/audit_selftest.txt; \
	test $$status -eq 1 && grep -q 'unapproved sg13g2_nand4_1 u_bad' $(BUILD)/audit_selftest.txt
