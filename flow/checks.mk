# The project's own checks of what sign-off does not measure, and their runs on bad inputs

PYTHON ?= python3
CHECK_DIR := $(PRODUCT_BUILD)/checks

# The partition's placed netlist for the equivalence proof, with its inputs one folder below
EQUIV_DIR := $(CHECK_DIR)/equivalence/slc_partition
EQUIV_SOURCE ?= $(EQUIV_DIR)/place.v
EQUIV_SPARES ?= $(if $(filter 1,$(SPARES)),$(PARTITION_DIR)/spares.tsv)

include tools/checks.mk

# Databases under check, the final ones unless the make line names others (place.odb of each
# level, say, before the top is routed)
CHECK_PARTITION_DIR ?= $(PARTITION_DIR)
CHECK_TOP_DIR ?= $(PRODUCT_BUILD)/pnr/crinum_slc
PARTITION_CHECK_DB ?= $(CHECK_PARTITION_DIR)/final.odb
TOP_CHECK_DB ?= $(CHECK_TOP_DIR)/final.odb
TOP_CHECK_DEF ?= $(CHECK_TOP_DIR)/floorplan.def
PARTITION_CHECK_LEF ?= $(CHECK_PARTITION_DIR)/slc_partition.lef
partition_check_lib = $(CHECK_PARTITION_DIR)/views/slc_partition_$(1).lib
CHECK_RC_SCRIPT ?= build/pnr/platform/setRC.tcl
RESET_SOURCES ?= $(PRODUCT_BUILD)/synth/crinum_slc.sources

# Extracted parasitics by level and corner, those of the hand-off views. Where there are none,
# as for a placed database, estimates from placement stand in, and the checks say so.
PARTITION_SPEF_slow ?= $(wildcard $(CHECK_PARTITION_DIR)/views/slc_partition_slow.spef)
PARTITION_SPEF_typ ?= $(wildcard $(CHECK_PARTITION_DIR)/views/slc_partition_typ.spef)
PARTITION_SPEF_fast ?= $(wildcard $(CHECK_PARTITION_DIR)/views/slc_partition_fast.spef)
TOP_SPEF_slow ?= $(wildcard $(CHECK_TOP_DIR)/views/crinum_slc_slow.spef)
TOP_SPEF_typ ?= $(wildcard $(CHECK_TOP_DIR)/views/crinum_slc_typ.spef)
TOP_SPEF_fast ?= $(wildcard $(CHECK_TOP_DIR)/views/crinum_slc_fast.spef)

# Targets of the specification
HOLD_LIMIT_PCT := 10
CHANNEL_LIMIT_UM := 30
PARTITION_COUNT := 4
RESET_LENGTH_NS := 160
# Sign-off holds register clock pins to 150 ps at the typical corner. We hold every pin of the
# tree to it at every corner.
CLOCK_SLEW_LIMIT_NS := 0.15

# Libraries and cell models
CHECK_LIB_DIR ?= build/lib
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
corner_libs = $(CHECK_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Netlists written from the databases, named by their stage
PARTITION_CHECK_NETLIST := $(CHECK_DIR)/slc_partition_$(basename $(notdir $(PARTITION_CHECK_DB))).v
TOP_CHECK_NETLIST := $(CHECK_DIR)/crinum_slc_$(basename $(notdir $(TOP_CHECK_DB))).v

$(PARTITION_CHECK_NETLIST): $(PARTITION_CHECK_DB) scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_LAYOUT) scripts/scan_shift_sim.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(TOP_CHECK_NETLIST): $(TOP_CHECK_DB) scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_LAYOUT) scripts/scan_shift_sim.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

.PHONY: checks checks-layout check-scan check-reset check-hold-buffers check-clocks check-channels check-flat check-feed-points check-audit \
  check-spares check-spares-placed \
  check-bad check-bad-scan check-bad-reset check-bad-hold-buffers check-bad-clocks check-bad-channels check-bad-flat \
  check-bad-feed-points check-bad-spares

checks-layout: check-scan check-reset check-hold-buffers check-clocks check-channels check-flat check-feed-points \
  check-audit check-floorplan-top check-spares

# Approved cells and hold buffers again on the netlists that are handed off
checks: checks-layout check-views check-netlists

# Spare cells of each level, as the placement stage lists them, where the product has spares
PARTITION_SPARES := $(if $(filter 1,$(SPARES)),$(CHECK_PARTITION_DIR)/spares.tsv)
TOP_SPARES := $(if $(filter 1,$(SPARES)),$(CHECK_TOP_DIR)/spares.tsv)

# Scan shift through the partition's 4 chains and the top's 20. Spare flops are scan flops in no
# chain, since they serve no function until an ECO connects them, so the check lets off exactly
# those in the spare lists (the partition's in each partition instance).
SCAN_TOP_ARGUMENTS := --top crinum_slc --clocks clk reg_clk --high scan_en test_mode rst_n reg_rst_n
SCAN_PARTITION_SPARES := $(if $(PARTITION_SPARES),--spares slc_partition=$(PARTITION_SPARES))
SCAN_TOP_SPARES := $(if $(TOP_SPARES),--spares crinum_slc=$(TOP_SPARES) slc_partition=$(PARTITION_SPARES))

check-scan: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@status=0; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(PARTITION_CHECK_NETLIST) --top slc_partition $(SCAN_PARTITION_SPARES) \
	  --models $(CELL_MODELS) --work $(CHECK_DIR)/scan/slc_partition || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST) $(SCAN_TOP_ARGUMENTS) \
	  $(SCAN_TOP_SPARES) --models $(CELL_MODELS) \
	  --work $(CHECK_DIR)/scan/crinum_slc || status=1; \
	exit $$status

# Reset sequence alone, on the RTL and on the netlists
RESET_ARGUMENTS := --top crinum_slc --clocks clk:8.5 reg_clk:40 --resets rst_n reg_rst_n --reset-ns $(RESET_LENGTH_NS) \
  --zero in_valid in_data reg_req reg_we reg_addr reg_wdata scan_en test_mode scan_in \
  --watch out_valid reg_ack $(foreach p,0 1 2 3,u_partition$(p).beam_valid u_partition$(p).mem_ack u_partition$(p).slv_rd_valid)

# Revision 1's clip flags must be known too, and in the RTL the register read that carries them
RESET_WATCH_RTL := $(if $(filter full_rate,$(PRODUCT)),u_reg_file.clip_flags u_reg_file.register_value)
RESET_WATCH_NETLIST := $(if $(filter full_rate,$(PRODUCT)),$(foreach p,0 1 2 3,'\u_reg_file/clip_flags[$(p)]'))

check-reset: $(RESET_SOURCES) $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@status=0; \
	echo "reset_sim: RTL"; \
	$(PYTHON) scripts/reset_sim.py $(RESET_ARGUMENTS) $(RESET_WATCH_RTL) --define $(COLUMN_DEFINES) --files $(CELL_MODELS) @$(RESET_SOURCES) \
	  --work $(CHECK_DIR)/reset/rtl || status=1; \
	echo "reset_sim: netlists $(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)"; \
	$(PYTHON) scripts/reset_sim.py $(RESET_ARGUMENTS) $(RESET_WATCH_NETLIST) --files $(CELL_MODELS) $(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST) \
	  --work $(CHECK_DIR)/reset/netlist || status=1; \
	exit $$status

# Hold buffers at each level, against the standard-cell area without fill and without the listed
# spares, which serve no function until an ECO connects them
hold_run = DB=$(1) SPARE_LIST=$(2) HOLD_LIMIT_PCT=$(3) $(CHECK_LAYOUT) scripts/hold_buffers.tcl

HOLD_LOG_PARTITION := $(CHECK_DIR)/hold/slc_partition_$(basename $(notdir $(PARTITION_CHECK_DB))).log
HOLD_LOG_TOP := $(CHECK_DIR)/hold/crinum_slc_$(basename $(notdir $(TOP_CHECK_DB))).log

check-hold-buffers: $(PARTITION_CHECK_DB) $(TOP_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/hold
	@status=0; \
	$(call hold_run,$(PARTITION_CHECK_DB),$(PARTITION_SPARES),$(HOLD_LIMIT_PCT)) > $(HOLD_LOG_PARTITION) 2>&1 || status=1; \
	$(call hold_run,$(TOP_CHECK_DB),$(TOP_SPARES),$(HOLD_LIMIT_PCT)) > $(HOLD_LOG_TOP) 2>&1 || status=1; \
	grep -hv '^read\|^generated' $(HOLD_LOG_PARTITION) $(HOLD_LOG_TOP); \
	exit $$status

# Insertion delay, skew and clock slew at each level and corner
CLOCK_CORNERS ?= slow typ fast
clock_run = CORNER=$(2) CORNER_LIBS="$(call corner_libs,$(2)) $(3)" DB=$(1) SDC_FILE=$(4) SPEF="$(5)" \
  RC_SCRIPT=$(CHECK_RC_SCRIPT) SLEW_LIMIT_NS=$(6) $(CHECK_LAYOUT) scripts/clock_report.tcl

# A routed database is judged only on extracted wires
CHECK_EXTRACTED := $(foreach corner,$(CLOCK_CORNERS),\
  $(if $(filter %final.odb,$(PARTITION_CHECK_DB)),$(or $(PARTITION_SPEF_$(corner)),missing:slc_partition_$(corner).spef)) \
  $(if $(filter %final.odb,$(TOP_CHECK_DB)),$(or $(TOP_SPEF_$(corner)),missing:crinum_slc_$(corner).spef)))

check-clocks: $(PARTITION_CHECK_DB) $(TOP_CHECK_DB) $(CHECK_RC_SCRIPT)
	@mkdir -p $(CHECK_DIR)/clocks
	@if [ -n "$(filter missing:%,$(CHECK_EXTRACTED))" ]; then \
	  echo "FAIL clock_report: no extracted parasitics: $(patsubst missing:%,%,$(filter missing:%,$(CHECK_EXTRACTED)))"; exit 1; fi
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call clock_run,$(PARTITION_CHECK_DB),$(corner),,constraints/slc_partition_func.sdc,$(PARTITION_SPEF_$(corner)),$(CLOCK_SLEW_LIMIT_NS)) \
	    > $(CHECK_DIR)/clocks/slc_partition_$(corner).log 2>&1 || status=1; \
	  $(call clock_run,$(TOP_CHECK_DB),$(corner),$(call partition_check_lib,$(corner)),constraints/crinum_slc_func.sdc,$(TOP_SPEF_$(corner)),$(CLOCK_SLEW_LIMIT_NS)) \
	    > $(CHECK_DIR)/clocks/crinum_slc_$(corner).log 2>&1 || status=1;) \
	grep -h '^clock_report\|^[a-z_]*: \|^  earliest\|^  macro\|^PASS\|^FAIL' $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clocks/slc_partition_$(corner).log $(CHECK_DIR)/clocks/crinum_slc_$(corner).log); \
	exit $$status

# The insertion table of the integration notes: the clock check of each level at every corner,
# and the top timed flat with its partitions' netlists. The table names the commit of the scripts
# and the SHA-256 of the layout that it measured.
CLOCK_TABLE := $(CHECK_DIR)/clock_table.txt
flat_clock_run = CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" NETLISTS="$(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)" \
  TOP=crinum_slc PARTITION_INSTANCES="u_partition0 u_partition1 u_partition2 u_partition3" SPEF=$(TOP_SPEF_$(1)) \
  PARTITION_SPEF=$(PARTITION_SPEF_$(1)) SDC_FILE=constraints/crinum_slc_func.sdc SLEW_LIMIT_NS=$(CLOCK_SLEW_LIMIT_NS) \
  $(CHECK_LAYOUT) scripts/clock_report.tcl

.PHONY: report-clocks
report-clocks: check-clocks $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) scripts/clock_table.py
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  $(call flat_clock_run,$(corner)) > $(CHECK_DIR)/clocks/flat_$(corner).log 2>&1 || status=1;) \
	$(PYTHON) scripts/clock_table.py --logs $(CHECK_DIR)/clocks --corners $(CLOCK_CORNERS) \
	  --layout $(basename $(PARTITION_CHECK_DB)).def $(basename $(TOP_CHECK_DB)).def \
	  --made-by "make report-clocks PRODUCT=$(PRODUCT), scripts at commit $$(git describe --always --dirty)" \
	  > $(CLOCK_TABLE) || status=1; \
	cat $(CLOCK_TABLE); \
	exit $$status

# Channels between the partitions
check-channels: $(TOP_CHECK_DEF) $(PARTITION_CHECK_LEF)
	$(PYTHON) scripts/channels.py --def $(TOP_CHECK_DEF) --lef $(PARTITION_CHECK_LEF) \
	  --count $(PARTITION_COUNT) --max-channel $(CHANNEL_LIMIT_UM)

# Approved cells in each routed layout, fill and diodes included; audit-selftest is its bad input
check-audit: $(PARTITION_CHECK_DB) $(TOP_CHECK_DB) $(APPROVED)
	$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) $(basename $(PARTITION_CHECK_DB)).def
	$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) $(basename $(TOP_CHECK_DB)).def

# The top's feed points in its sign-off configuration, against the routed top's straps
TOP_CHECK_FINAL_DEF ?= $(CHECK_TOP_DIR)/final.def
check-feed-points: $(TOP_CHECK_FINAL_DEF)
	$(PYTHON) scripts/feed_points.py $< --check $(TOP_CONFIG)

# Flat timing: setup at slow and hold at fast, both modes. FLAT_CLOCKS=ideal judges a database
# that has no clock tree yet.
FLAT_CLOCKS ?= propagated
FLAT_MODES := func constraints/crinum_slc_func.sdc shift constraints/crinum_slc_shift.sdc
PARTITION_ESTIMATE := $(CHECK_DIR)/flat/slc_partition_$(basename $(notdir $(PARTITION_CHECK_DB))).spef
TOP_ESTIMATE := $(CHECK_DIR)/flat/crinum_slc_$(basename $(notdir $(TOP_CHECK_DB))).spef
flat_run = CORNER=$(1) CHECK=$(2) CORNER_LIBS="$(call corner_libs,$(1))" MODE_SDCS="$(3)" \
  NETLISTS="$(TOP_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)" TOP=crinum_slc \
  TOP_SPEF=$(or $(TOP_SPEF_$(1)),$(TOP_ESTIMATE)) PARTITION_SPEF=$(or $(PARTITION_SPEF_$(1)),$(PARTITION_ESTIMATE)) \
  PARTITION_INSTANCES="u_partition0 u_partition1 u_partition2 u_partition3" CLOCKS=$(4) \
  REPORT_DIR=$(5) $(CHECK_LAYOUT) scripts/flat_timing.tcl

$(PARTITION_ESTIMATE): $(PARTITION_CHECK_DB) $(CHECK_RC_SCRIPT) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	CORNER_LIBS="$(call corner_libs,slow)" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  $(CHECK_LAYOUT) scripts/flat_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(TOP_ESTIMATE): $(TOP_CHECK_DB) $(CHECK_RC_SCRIPT) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	CORNER_LIBS="$(call corner_libs,slow) $(call partition_check_lib,slow)" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ \
	  RC_SCRIPT=$(CHECK_RC_SCRIPT) $(CHECK_LAYOUT) scripts/flat_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

check-flat: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(PARTITION_ESTIMATE) $(TOP_ESTIMATE)
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; \
	$(call flat_run,slow,setup,$(FLAT_MODES),$(FLAT_CLOCKS),$(CHECK_DIR)/flat/reports) > $(CHECK_DIR)/flat/slow.log 2>&1 || status=1; \
	$(call flat_run,fast,hold,$(FLAT_MODES),$(FLAT_CLOCKS),$(CHECK_DIR)/flat/reports) > $(CHECK_DIR)/flat/fast.log 2>&1 || status=1; \
	grep -h 'flat_timing' $(CHECK_DIR)/flat/slow.log $(CHECK_DIR)/flat/fast.log; \
	exit $$status

# Spare groups of each level against the list that its placement wrote. A product without spares
# (SPARES is 0) is checked for having none: no spare_* instance or net and no list.
PARTITION_SPARE_LIST ?= $(CHECK_PARTITION_DIR)/spares.tsv
TOP_SPARE_LIST ?= $(CHECK_TOP_DIR)/spares.tsv
spare_run = DB=$(1) SPARE_LIST=$(2) SDC_FILE=$(3) CORNER_LIBS="$(call corner_libs,slow) $(4)" \
  SPARES=$(SPARES) SPARE_REACH=$(SPARE_REACH) \
  $(CHECK_LAYOUT) scripts/check_spares.tcl
SPARE_LOG_PARTITION := $(CHECK_DIR)/spares/slc_partition_$(basename $(notdir $(PARTITION_CHECK_DB))).log
SPARE_LOG_TOP := $(CHECK_DIR)/spares/crinum_slc_$(basename $(notdir $(TOP_CHECK_DB))).log

check-spares: $(PARTITION_CHECK_DB) $(TOP_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; \
	$(call spare_run,$(PARTITION_CHECK_DB),$(PARTITION_SPARE_LIST),constraints/slc_partition_func.sdc,) \
	  > $(SPARE_LOG_PARTITION) 2>&1 || status=1; \
	$(call spare_run,$(TOP_CHECK_DB),$(TOP_SPARE_LIST),constraints/crinum_slc_func.sdc,$(call partition_check_lib,slow)) \
	  > $(SPARE_LOG_TOP) 2>&1 || status=1; \
	grep -hv '^read\|^generated' $(SPARE_LOG_PARTITION) $(SPARE_LOG_TOP); \
	exit $$status

# The placed partition, which CI checks
check-spares-placed: $(CHECK_PARTITION_DIR)/place.odb
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; \
	$(call spare_run,$<,$(PARTITION_SPARE_LIST),constraints/slc_partition_func.sdc,) \
	  > $(CHECK_DIR)/spares/slc_partition_place.log 2>&1 || status=1; \
	grep -v '^read\|^generated' $(CHECK_DIR)/spares/slc_partition_place.log; \
	exit $$status

# Placed partition netlist, and a copy without the spare groups and scan outputs for the proof
$(EQUIV_DIR)/place.v: $(PARTITION_DIR)/place.odb scripts/scan_shift_sim.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_LAYOUT) scripts/scan_shift_sim.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(EQUIV_DIR)/eq/net.v: $(EQUIV_SOURCE) scripts/remove_spares.py scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_spares.py $< --top slc_partition $(if $(EQUIV_SPARES),--spares $(EQUIV_SPARES)) \
	  --drop-outputs scan_out --out $@

# Each check on its deliberate bad input must fail, with the line that names the fault
include tests/cases/checks/bad_limits.mk
BAD_DIR := $(CHECK_DIR)/bad

# $(1) name, $(2) command, $(3) text the failure must print
define expect_failure
	@mkdir -p $(BAD_DIR)
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  tail -20 $(BAD_DIR)/$(1).log; echo "$(1): passed its bad input"; exit 1; \
	fi
	@grep -q '$(3)' $(BAD_DIR)/$(1).log || { tail -20 $(BAD_DIR)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@grep '$(3)' $(BAD_DIR)/$(1).log | head -3
	@echo "$(1): failed on its bad input, as it must"
endef

check-bad: check-bad-scan check-bad-reset check-bad-hold-buffers check-bad-clocks check-bad-channels check-bad-flat audit-selftest \
  check-bad-feed-points check-views-bad check-bad-netlists check-bad-spares check-bad-antenna check-bad-cells
	@echo "check-bad: every check failed on its bad input"

$(BAD_DIR)/broken_scan_link.v: $(PARTITION_CHECK_NETLIST) tests/cases/checks/broken_scan_link.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/broken_scan_link.py $< $@

# A spare list with its first flop named as one that the netlist lacks; with no list, that name alone
$(BAD_DIR)/unlisted_spare.tsv: $(PARTITION_SPARES) tests/cases/checks/unlisted_spare.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/unlisted_spare.py $(or $(PARTITION_SPARES),none) $@

check-bad-scan: $(BAD_DIR)/broken_scan_link.v $(BAD_DIR)/unlisted_spare.tsv $(PARTITION_CHECK_NETLIST) $(PARTITION_DIR)/place.odb
	$(call expect_failure,scan,$(PYTHON) scripts/scan_shift_sim.py --netlist $< --top slc_partition $(SCAN_PARTITION_SPARES) \
	  --models $(CELL_MODELS) --work $(BAD_DIR)/scan,FAIL chain .*bits out differ)
	$(call expect_failure,scan_spares,$(PYTHON) scripts/scan_shift_sim.py --netlist $(PARTITION_CHECK_NETLIST) --top slc_partition \
	  --spares slc_partition=$(BAD_DIR)/unlisted_spare.tsv --models $(CELL_MODELS) --work $(BAD_DIR)/scan_spares,FAIL scan_shift_sim: 1 listed spares missing from the netlist: spare_99_flop_0)
	$(if $(PARTITION_SPARES),@grep 'FAIL scan_shift_sim: 1 scan flops in no chain and not listed as spares' $(BAD_DIR)/scan_spares.log \
	  || { echo "scan_spares: the unlisted spare flop went unseen"; exit 1; })
	$(call expect_failure,floorplan_spares,DEF_FILE=$(PARTITION_DIR)/place.def SPARE_LIST=$(BAD_DIR)/unlisted_spare.tsv \
	  $(PNR) scripts/check_floorplan.tcl,FAIL scan: .*1 listed spares missing)
	$(if $(PARTITION_SPARES),@grep 'FAIL scan: 1 scan flops off scan_en' $(BAD_DIR)/floorplan_spares.log \
	  || { echo "floorplan_spares: the unlisted spare flop went unseen"; exit 1; })

$(BAD_DIR)/reset_removed.sources: $(RESET_SOURCES) tests/cases/checks/reset_removed.patch
	rm -rf $(BAD_DIR)/reset_removed
	mkdir -p $(BAD_DIR)/reset_removed/rtl
	cp rtl/slc_serializer.sv $(BAD_DIR)/reset_removed/rtl/
	patch -s -d $(BAD_DIR)/reset_removed -p1 < tests/cases/checks/reset_removed.patch
	sed 's#^\(.*/\)*rtl/slc_serializer.sv$$#$(BAD_DIR)/reset_removed/rtl/slc_serializer.sv#' $< > $@
	grep -q reset_removed $@

check-bad-reset: $(BAD_DIR)/reset_removed.sources
	$(call expect_failure,reset,$(PYTHON) scripts/reset_sim.py $(RESET_ARGUMENTS) --files $(CELL_MODELS) @$< \
	  --work $(BAD_DIR)/reset,FAIL u_partition0.beam_valid)

check-bad-hold-buffers: $(PARTITION_CHECK_DB) $(BAD_DIR)/unlisted_spare.tsv
	$(call expect_failure,hold_buffers,$(call hold_run,$<,$(PARTITION_SPARES),$(BAD_HOLD_LIMIT_PCT)),FAIL hold_buffers)
	$(call expect_failure,hold_buffers_spares,$(call hold_run,$<,$(BAD_DIR)/unlisted_spare.tsv,$(HOLD_LIMIT_PCT)),FAIL hold_buffers: 1 listed spares not in)

check-bad-clocks: $(PARTITION_CHECK_DB) $(CHECK_RC_SCRIPT)
	$(call expect_failure,clocks,$(call clock_run,$<,slow,,constraints/slc_partition_func.sdc,,$(BAD_CLOCK_SLEW_LIMIT_NS)),FAIL clock_report.*limit of $(BAD_CLOCK_SLEW_LIMIT_NS) ns)

$(BAD_DIR)/moved_partition.def: $(TOP_CHECK_DEF) tests/cases/checks/moved_partition.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/moved_partition.py $< $@

check-bad-channels: $(BAD_DIR)/moved_partition.def $(PARTITION_CHECK_LEF)
	$(call expect_failure,channels,$(PYTHON) scripts/channels.py --def $< --lef $(PARTITION_CHECK_LEF) \
	  --count $(PARTITION_COUNT) --max-channel $(CHANNEL_LIMIT_UM),FAIL channel u_partition0 to u_partition1)

check-bad-flat: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(PARTITION_ESTIMATE) $(TOP_ESTIMATE)
	$(call expect_failure,flat,$(call flat_run,slow,setup,shift tests/cases/checks/tight_clock.sdc,ideal,$(BAD_DIR)/flat),FAIL flat_timing: setup slow shift)

$(BAD_DIR)/dropped_feed_point.toml: $(TOP_CONFIG) tests/cases/checks/dropped_feed_point.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/dropped_feed_point.py $< $@

check-bad-feed-points: $(BAD_DIR)/dropped_feed_point.toml $(TOP_CHECK_FINAL_DEF)
	$(call expect_failure,feed_points,$(PYTHON) scripts/feed_points.py $(TOP_CHECK_FINAL_DEF) --check $<,FAIL feed_points: VDD)

# The partition without one group, chosen as the one whose loss leaves a register furthest from
# the rest, and with one spare input untied. A product without spares gets a stray spare instead.
SPARE_BAD_RUN = DB=$(PARTITION_CHECK_DB) SPARE_LIST=$(PARTITION_SPARE_LIST) SPARE_REACH=$(SPARE_REACH) $(CHECK_LAYOUT)

$(BAD_DIR)/spares_removed_group.odb: $(PARTITION_CHECK_DB) tests/cases/spares/removed_group.tcl
	@mkdir -p $(@D)
	BAD_DB=$@ BAD_LIST=$(BAD_DIR)/spares_removed_group.tsv $(SPARE_BAD_RUN) tests/cases/spares/removed_group.tcl \
	  > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@grep '^removed_group' $@.log

$(BAD_DIR)/spares_untied_input.odb: $(PARTITION_CHECK_DB) tests/cases/spares/untied_input.tcl
	@mkdir -p $(@D)
	BAD_DB=$@ $(SPARE_BAD_RUN) tests/cases/spares/untied_input.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@grep '^untied_input' $@.log

$(BAD_DIR)/spares_stray.odb: $(PARTITION_CHECK_DB) tests/cases/spares/stray_spare.tcl
	@mkdir -p $(@D)
	BAD_DB=$@ $(SPARE_BAD_RUN) tests/cases/spares/stray_spare.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

ifeq ($(SPARES),1)
check-bad-spares: $(BAD_DIR)/spares_removed_group.odb $(BAD_DIR)/spares_untied_input.odb
	$(call expect_failure,spares_removed_group,$(call spare_run,$<,$(BAD_DIR)/spares_removed_group.tsv,constraints/slc_partition_func.sdc,),FAIL reach: largest Manhattan distance)
	$(call expect_failure,spares_untied_input,$(call spare_run,$(BAD_DIR)/spares_untied_input.odb,$(PARTITION_SPARE_LIST),constraints/slc_partition_func.sdc,),FAIL tied: spare_[0-9]*_nand2_0/A is unconnected)
else
check-bad-spares: $(BAD_DIR)/spares_stray.odb
	$(call expect_failure,spares_stray,$(call spare_run,$<,$(PARTITION_SPARE_LIST),constraints/slc_partition_func.sdc,),FAIL stray: instances named spare_)
endif

# The partition's equivalence proof on copies of its placed netlist: one in which a spare's input
# is on a functional net (without spares, an unlisted spare), and one with an antenna diode under
# another name, which the proof would let off. Each copy is made here and kept as it is by the
# proof's own make run, which works in a folder of its own.
.PHONY: equivalence-partition-bad

$(BAD_DIR)/connected_spare.v: $(EQUIV_DIR)/place.v tests/cases/checks/connected_spare.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/connected_spare.py $< $@

$(BAD_DIR)/unlisted_diode.v: $(EQUIV_DIR)/place.v tests/cases/checks/unlisted_diode.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/unlisted_diode.py $< $@

equivalence_bad_run = $(MAKE) --no-print-directory -o $(1) equivalence-partition \
  EQUIV_DIR=$(BAD_DIR)/equivalence/$(2) EQUIV_SOURCE=$(1)

equivalence-partition-bad: $(BAD_DIR)/connected_spare.v $(BAD_DIR)/unlisted_diode.v
	$(call expect_failure,equivalence,$(call equivalence_bad_run,$<,connected_spare),FAIL remove_spares: spare_00_inv_0)
	$(call expect_failure,equivalence_diode,$(call equivalence_bad_run,$(word 2,$^),unlisted_diode),FAIL eqcheck_report: .* 1 cells that only load a net let off)

# Cells that each level's layout adds to its netlist, by class, with the spares as their list
# gives them. check-bad-cells gives the partition a list with one flop renamed.
.PHONY: report-cells check-bad-cells
report-cells: $(PARTITION_CHECK_DB) $(TOP_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/cells
	$(PYTHON) scripts/cell_classes.py --floorplan $(CHECK_PARTITION_DIR)/floorplan.def --final $(CHECK_PARTITION_DIR)/final.def \
	  --lef $(SC_LEF) $(if $(PARTITION_SPARES),--spares $(PARTITION_SPARES)) | tee $(CHECK_DIR)/cells/slc_partition.txt
	$(PYTHON) scripts/cell_classes.py --floorplan $(CHECK_TOP_DIR)/floorplan.def --final $(CHECK_TOP_DIR)/final.def \
	  --lef $(SC_LEF) $(if $(TOP_SPARES),--spares $(TOP_SPARES)) \
	  | tee $(CHECK_DIR)/cells/crinum_slc.txt

check-bad-cells: $(BAD_DIR)/unlisted_spare.tsv
	$(call expect_failure,cells,$(PYTHON) scripts/cell_classes.py --floorplan $(CHECK_PARTITION_DIR)/floorplan.def \
	  --final $(CHECK_PARTITION_DIR)/final.def --lef $(SC_LEF) --spares $<,FAIL cell_classes: 1 listed spares not in)
	$(if $(PARTITION_SPARES),@grep 'unclassified spare_N_flop_N' $(BAD_DIR)/cells.log)
