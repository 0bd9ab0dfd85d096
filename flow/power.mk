# Power of the synthesized netlists on the testbench's sustained workload, before layout

POWER_DIR := $(PRODUCT_BUILD)/power
POWER_TOP := slc_power_tb
POWER_BENCH := $(POWER_DIR)/bench/power_bench
POWER_NETLISTS := $(SYNTH_DIR)/crinum_slc/synth.v $(SYNTH_DIR)/slc_partition/synth.v
POWER_PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3

# Path of the design in the simulation, and the scope that the timer reads the SAIF at
POWER_SCOPE := $(POWER_TOP)/bench/dut
POWER_SAIF_SCOPE ?= $(POWER_SCOPE)

# A Liberty wire load model to stand in for wires; none by default
POWER_WIRE_LOAD ?=

# Nearly every register output is named in the simulation. A share below this means the SAIF
# and the netlist do not meet, and the figures would rest on default activities.
POWER_MIN_REGISTER_SHARE ?= 90

# The workload run of the product's design file
POWER_PLUSARGS := $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/crinum_slc$(CONFIG_SUFFIX).json")); print(next((run for run in d["bench"]["plusargs"] if run.split()[0] == "+test=workload"), ""))')

POWER_VERILATOR_FLAGS := $(filter-out --top-module $(BENCH_TOP) -o bench,$(BENCH_VERILATOR_FLAGS)) \
  --top-module $(POWER_TOP) -o power_bench --trace-saif --trace-underscore $(addprefix -D,$(COLUMN_DEFINES))

.PHONY: power-estimate power-estimate-bad

$(POWER_BENCH): $(BENCH_SOURCES) $(BENCH_MODELS) tb/power/slc_power_tb.sv designs/crinum_slc$(CONFIG_SUFFIX).json flow/power.mk
	@mkdir -p $(@D)
	verilator $(POWER_VERILATOR_FLAGS) --Mdir $(@D) $(BENCH_MODELS) $(BENCH_SOURCES) tb/power/slc_power_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# The SAIF is kept only from a run whose checks passed up to the end of the window
$(POWER_DIR)/workload_rtl.saif: $(POWER_BENCH)
	@[ -n "$(POWER_PLUSARGS)" ] || { echo "FAIL power_estimate: no workload run in designs/crinum_slc$(CONFIG_SUFFIX).json"; exit 1; }
	rm -f $@ $@.part
	timeout 600 $(POWER_BENCH) $(POWER_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) +saif=$@.part > $(POWER_DIR)/workload.log 2>&1; \
	grep '^POWER\|^ERROR' $(POWER_DIR)/workload.log; \
	grep -q '^POWER PASS' $(POWER_DIR)/workload.log && [ -s $@.part ] \
	  || { echo "FAIL power_estimate: workload run, see $(POWER_DIR)/workload.log"; exit 1; }
	mv $@.part $@

# power_run: SAIF scope, log
power_run = PRODUCT=$(PRODUCT) TOP=crinum_slc SAIF=$(POWER_DIR)/workload.saif SAIF_SCOPE=$(1) \
  CORNER_LIBS="$(call corner_libs,typ)" NETLISTS="$(POWER_NETLISTS)" PARTITION_INSTANCES="$(POWER_PARTITIONS)" \
  SDC_FILE=constraints/crinum_slc_func.sdc WIRE_LOAD="$(POWER_WIRE_LOAD)" MIN_REGISTER_SHARE=$(POWER_MIN_REGISTER_SHARE) \
  $(CHECK_LAYOUT) scripts/power_estimate.tcl > $(2) 2>&1; \
  status=$$?; \
  grep '^POWER \|^PASS \|^FAIL \|^Error' $(2); \
  [ $$status -eq 0 ] && grep -q '^PASS power_estimate' $(2)

# The netlists are read as they stand and never rebuilt here, so that an estimate does not start
# a synthesis run. The SAIF is renamed to them on every call.
power_saif = for netlist in $(POWER_NETLISTS); do \
    [ -f $$netlist ] || { echo "FAIL power_estimate: no netlist $$netlist (make synth PRODUCT=$(PRODUCT))"; exit 1; }; \
  done; \
  start=$$(awk '$$1 == "POWER" && $$2 == "window_ps" {print $$3}' $(POWER_DIR)/workload.log); \
  [ -n "$$start" ] || { echo "FAIL power_estimate: no window in $(POWER_DIR)/workload.log"; exit 1; }; \
  $(PYTHON) scripts/power_saif.py --saif $(POWER_DIR)/workload_rtl.saif --scope $(POWER_SCOPE) --start-ps $$start \
    --top crinum_slc $(addprefix --netlist ,$(POWER_NETLISTS)) --out $(POWER_DIR)/workload.saif || exit 1

power-estimate: $(POWER_DIR)/workload_rtl.saif
	@$(power_saif); \
	$(call power_run,$(POWER_SAIF_SCOPE),$(POWER_DIR)/estimate.log)

# At the testbench's scope no register of the design is found, and the estimate must fail
power-estimate-bad: $(POWER_DIR)/workload_rtl.saif
	@$(power_saif); \
	if $(call power_run,$(POWER_TOP)/bench,$(POWER_DIR)/estimate_bad.log); then \
	  echo "estimate passed with the SAIF read at $(POWER_TOP)/bench"; exit 1; \
	fi; \
	grep -q '^FAIL power_estimate: .* register outputs annotated' $(POWER_DIR)/estimate_bad.log
