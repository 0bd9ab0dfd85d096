# Approved library, source lists and cell audit; the tool rules are in tools/tools.mk

PYTHON ?= python3
BUILD ?= build
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SINGLE_PORT := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_TWO_PORT := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM_SINGLE_PORT)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM_TWO_PORT)_slow_1p08V_125C.lib
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_SINGLE_PORT).lef $(KIT)/sg13g2_sram/lef/$(SRAM_TWO_PORT).lef

RTL := $(wildcard rtl/*.sv)

# MAC_COLUMNS=3 (or 2) builds from a copy of the package in the build folder
MAC_COLUMNS ?=
VARIANT := $(if $(MAC_COLUMNS),columns$(MAC_COLUMNS)/,)
PACKAGE := $(if $(MAC_COLUMNS),$(SYNTH_DIR)/$(VARIANT)slc_pkg.sv,rtl/slc_pkg.sv)

APPROVED := $(LIB_DIR)/approved_cells.txt

.PHONY: approved-lib audit-synth audit-selftest

approved-lib: $(APPROVED)

$(APPROVED): scripts/approved_lib.py
	$(PYTHON) scripts/approved_lib.py --out $(LIB_DIR)

# column_package: count. Writes $@ as rtl/slc_pkg.sv with MAC_COLUMNS set to the count.
define column_package
	mkdir -p $(@D)
	sed -E 's/(parameter int MAC_COLUMNS *= *)[0-9]+/\1$(1)/' rtl/slc_pkg.sv > $@
	grep -q 'MAC_COLUMNS = $(1);' $@ || { rm -f $@; exit 1; }
endef

$(SYNTH_DIR)/$(VARIANT)slc_pkg.sv: rtl/slc_pkg.sv
	$(call column_package,$(MAC_COLUMNS))

# Sources of each level, as its design file lists them for sign-off
$(SYNTH_DIR)/$(VARIANT)%.sources: designs/%.json $(RTL) $(PACKAGE)
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< \
	  | sed 's#^rtl/slc_pkg.sv$$#$(PACKAGE)#' > $@

# Audits of the synthesized netlists
audit-synth: $(APPROVED)
	$(PYTHON) scripts/audit_cells.py $(SYNTH_DIR)/$(VARIANT)slc_partition/synth.v
	$(PYTHON) scripts/audit_cells.py $(SYNTH_DIR)/$(VARIANT)crinum_slc/synth.v

# The audit must fail on a netlist that holds sg13g2_nand4_1, and name the instance
audit-selftest: $(APPROVED)
	$(PYTHON) scripts/audit_cells.py tests/cases/audit/nand4_netlist.v > $(BUILD)/audit_selftest.txt; \
	status=$$?; cat $(BUILD)/audit_selftest.txt; \
	test $$status -eq 1 && grep -q 'unapproved sg13g2_nand4_1 u_bad' $(BUILD)/audit_selftest.txt
