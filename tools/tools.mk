# Tool commands of the flow; included after flow/synth.mk

SYNTH ?= gatesyn
PNR ?= laypnr -no_splash -exit
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium

# The full-rate top misses its clock by 1.25 ns in gatesyn's own estimate, 0.26 ns more than
# 1.x's, and its solver paths come out deeper; the high effort builds at medium as well and
# keeps the better. 1.x keeps the netlist of its release.
TOP_SYNTH_EFFORT_base := $(SYNTH_EFFORT)
TOP_SYNTH_EFFORT_full_rate := high
PARTITION_KEEP ?= -all
TOP_KEEP ?= -all

# The tree builder's own bound on skew, which it otherwise spends on timing
CTS_TOOL_ARGS ?= -max_skew 0.08
export CTS_TOOL_ARGS

# PARTITION_LIBS names the partition's Liberty view once it exists; until then the top sees it as a black box
PARTITION_LIBS ?=

.PHONY: synth-partition synth-top synth tools-present tools-present-bad

synth: synth-partition synth-top

synth-partition: $(SYNTH_DIR)/slc_partition/synth.v
synth-top: $(SYNTH_DIR)/crinum_slc/synth.v

$(SYNTH_DIR)/slc_partition/synth.v: $(SYNTH_DIR)/slc_partition.sources constraints/slc_partition_func.sdc tools/synth.tcl $(APPROVED)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	SYNTH_TOP=slc_partition \
	SYNTH_DEFINES="$(COLUMN_DEFINES)" \
	SYNTH_FILES=$< \
	SYNTH_SDC=constraints/slc_partition_func.sdc \
	SYNTH_RESETS=rst_n \
	SYNTH_LIB_DIR=$(LIB_DIR) \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_KEEP="$(PARTITION_KEEP)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(dir $@)reports \
	SYNTH_STAGES=$(dir $@)eq/st \
	SYNTH_REFERENCE=$(dir $@)eq/ref.v \
	SYNTH_NETLIST=$@ \
	$(SYNTH) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)
	cp $@ $(dir $@)eq/net.v

$(SYNTH_DIR)/crinum_slc/synth.v: $(SYNTH_DIR)/crinum_slc.sources constraints/crinum_slc_func.sdc tools/synth.tcl $(APPROVED)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	SYNTH_TOP=crinum_slc \
	SYNTH_DEFINES="$(COLUMN_DEFINES)" \
	SYNTH_FILES=$< \
	SYNTH_SDC=constraints/crinum_slc_func.sdc \
	SYNTH_RESETS="rst_n reg_rst_n" \
	SYNTH_LIB_DIR=$(LIB_DIR) \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(PARTITION_LIBS)" \
	SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_BLACKBOXES=slc_partition \
	SYNTH_KEEP="$(TOP_KEEP)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(TOP_SYNTH_EFFORT_$(SETTINGS_PRODUCT)) \
	SYNTH_REPORTS=$(dir $@)reports \
	SYNTH_NETLIST=$@ \
	$(SYNTH) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)

# Every command that the flow, the checks and CI call, as the machine image provides them, and
# the open tools that the sign-off command runs. Each is looked up alone, because command -v
# with several names answers only for the last.
TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy verilator openroad klayout yosys yosys-abc magic

tools-present:
	@missing=0; \
	for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool || { echo "missing: $$tool"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]

# The same lookup must fail with a missing name among the present ones
tools-present-bad:
	! $(MAKE) --no-print-directory tools-present TOOLS_NEEDED="signoff no-such-tool magic"
