# Top-level testbench with the internal checks, which sign-off's bench may not carry, and its runs on bad RTL

PYTHON ?= python3
BENCH_DIR := $(PRODUCT_BUILD)/bench
BENCH_TOP := crinum_slc_tb
BENCH_INTERNAL := tb/slc_tb_internal_checks.sv
BENCH_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The partition's files and its bench's, as sign-off reads them
BENCH_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('designs/slc_partition.json')); print(' '.join(d['files'] + d['bench']['files']))")

# The kit's SRAM models, and the clock gate cell that sign-off models from its Liberty
BENCH_MODELS := $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BENCH_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/sg13g2_slgcp_1.sv

# Jobs of one build; the bad copies build side by side with make -j 4 BENCH_JOBS=1
BENCH_JOBS ?= 4
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module $(BENCH_TOP) -j $(BENCH_JOBS) -o bench

# Runs as their plusargs, with a comma for each space
BENCH_INTERNAL_RUNS := test=coef_meeting test=overrun,seed=7 \
  test=reset_sweep,seed=3,verilator+rand+reset+2,verilator+seed+13 test=reg_reset,seed=2 test=workload
BENCH_PERIOD_NS := 8.5

# Bad RTL copies from tests/cases/mutants, each with the run that must fail on it
BENCH_BAD := port_b_enable forward_term first_read held_reset stop_request held_address
BENCH_BAD_RUN_port_b_enable := test=overrun,seed=7
BENCH_BAD_RUN_forward_term := test=coef_meeting
BENCH_BAD_RUN_first_read := test=overrun,seed=7
BENCH_BAD_RUN_held_reset := test=reset_sweep,seed=3,verilator+rand+reset+2,verilator+seed+13
BENCH_BAD_RUN_stop_request := test=run_edge
BENCH_BAD_RUN_held_address := test=reg_reset,seed=2

# bench_build: folder, sources, further files and options
define bench_build
	@mkdir -p $(1)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(1) $(BENCH_MODELS) $(2) $(3) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# bench_run: folder, run name, further plusargs. It passes when the run's last line is BENCH PASS,
# leaving out the simulator's own lines that begin with "- ".
bench_run = plusargs="+$$(echo $(2) | sed 's/,/ +/g')"; \
  log=$(1)/$$(echo $(2) | tr ',=+' '___').log; \
  timeout 120 $(1)/bench $$plusargs +period_ns=$(BENCH_PERIOD_NS) $(3) > $$log 2>&1; \
  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
  [ "$$last" = "BENCH PASS" ]

# bench_verdict: folder, further plusargs, label. Runs $$run, prints its result and sets failed.
bench_verdict = start=$$SECONDS; \
  if $(call bench_run,$(1),$$run,$(2)); then \
    echo "PASS $(3)$$run ($$((SECONDS - start)) s)"; \
  else \
    echo "FAIL $(3)$$run ($$((SECONDS - start)) s): $$last"; \
    grep -m 5 '^ERROR' $$log | sed 's/^/    /'; \
    failed=1; \
  fi

.PHONY: bench-internal bench-internal-bad

# The product's defines and scenes (PRODUCT=full_rate runs the internal checks at four columns)
BENCH_DEFINES := $(addprefix -D,$(COLUMN_DEFINES))
# The product's scenes, as its design file gives them to sign-off's bench
BENCH_SCENES := $(if $(PRODUCT_SUFFIX),+scenes=$(shell $(PYTHON) -c 'import json; print(json.load(open("designs/crinum_slc$(CONFIG_SUFFIX).json"))["bench"]["data"][0])'))

$(BENCH_DIR)/internal/bench: $(BENCH_SOURCES) $(BENCH_INTERNAL) flow/bench.mk
	$(call bench_build,$(BENCH_DIR)/internal,$(BENCH_SOURCES),$(BENCH_DEFINES) $(BENCH_INTERNAL))

bench-internal: $(BENCH_DIR)/internal/bench
	@failed=0; \
	for run in $(BENCH_INTERNAL_RUNS); do \
	  $(call bench_verdict,$(BENCH_DIR)/internal,$(BENCH_SCENES),); \
	done; \
	[ $$failed -eq 0 ]

# Copies of rtl/ with one patch applied
$(BENCH_DIR)/bad/%/rtl/.patched: tests/cases/mutants/%.patch $(filter rtl/%,$(BENCH_SOURCES))
	rm -rf $(BENCH_DIR)/bad/$*/rtl
	mkdir -p $(BENCH_DIR)/bad/$*
	cp -r rtl $(BENCH_DIR)/bad/$*/rtl
	patch -s -d $(BENCH_DIR)/bad/$* -p1 < $<
	touch $@

$(BENCH_DIR)/bad/%/bench: $(BENCH_DIR)/bad/%/rtl/.patched $(BENCH_SOURCES) $(BENCH_INTERNAL) flow/bench.mk
	$(call bench_build,$(BENCH_DIR)/bad/$*,$(patsubst rtl/%,$(BENCH_DIR)/bad/$*/rtl/%,$(BENCH_SOURCES)),$(BENCH_DEFINES) $(BENCH_INTERNAL))

bench-internal-bad: $(foreach bad,$(BENCH_BAD),$(BENCH_DIR)/bad/$(bad)/bench)
	@passed=0; \
	$(foreach bad,$(BENCH_BAD),\
	  run=$(BENCH_BAD_RUN_$(bad)); \
	  if $(call bench_run,$(BENCH_DIR)/bad/$(bad),$$run,$(BENCH_SCENES)); then \
	    echo "BAD RTL PASSED $(bad): $$run passed"; \
	    passed=1; \
	  else \
	    echo "caught $(bad): $$run failed, $$last"; \
	    grep -m 2 '^ERROR' $$log | sed 's/^/    /'; \
	  fi;) \
	[ $$passed -eq 0 ]

# The top-level testbench at another MAC column count, with the package's define set to it: its
# sign-off runs on that count's scenes, with line coverage. The checks inside the design run at
# four columns with make bench-internal PRODUCT=full_rate.
BENCH_COLUMNS ?= 4
BENCH_COLUMN_SCENES ?= tests/cases/crinum_slc_full_rate
BENCH_COLUMN_DIR := $(BENCH_DIR)/columns$(BENCH_COLUMNS)
BENCH_SIGNOFF_RUNS := $(shell $(PYTHON) -c "import json; d = json.load(open('designs/crinum_slc.json')); print(' '.join(run.replace(' +', ',').lstrip('+') for run in d['bench']['plusargs']))")

.PHONY: bench-columns bench-columns-bad check-scenes

$(BENCH_COLUMN_DIR)/signoff/bench: $(BENCH_SOURCES) flow/bench.mk
	$(call bench_build,$(BENCH_COLUMN_DIR)/signoff,$(BENCH_SOURCES),-DSLC_MAC_COLUMNS=$(BENCH_COLUMNS) --coverage-line)

# Each run's result and figures, then the line and branch coverage of rtl/ over the runs
bench-columns: $(BENCH_COLUMN_DIR)/signoff/bench
	@failed=0; \
	rm -f $(BENCH_COLUMN_DIR)/signoff/*.dat; \
	for run in $(BENCH_SIGNOFF_RUNS); do \
	  extra="+scenes=$(BENCH_COLUMN_SCENES) +verilator+coverage+file+$(BENCH_COLUMN_DIR)/signoff/$$(echo $$run | tr ',=+' '___').dat"; \
	  $(call bench_verdict,$(BENCH_COLUMN_DIR)/signoff,$$extra,); \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	$(PYTHON) scripts/rtl_coverage.py rtl $(BENCH_COLUMN_DIR)/signoff || failed=1; \
	[ $$failed -eq 0 ]

# The two-column scenes against a four-column build must stop at once with the column counts named
bench-columns-bad: $(BENCH_COLUMN_DIR)/signoff/bench
	@if $(call bench_run,$(BENCH_COLUMN_DIR)/signoff,test=workload,+verilator+coverage+file+$(BENCH_COLUMN_DIR)/wrong_scenes.dat); then \
	  echo "two-column scenes passed on a $(BENCH_COLUMNS)-column build"; exit 1; \
	fi; \
	grep '^ERROR' $$log; \
	grep -q 'is for 2 MAC columns and the design is compiled with $(BENCH_COLUMNS);' $$log \
	  && [ "$$last" = "BENCH FAIL: scenes for another column count" ]

# Every scene folder as its generator writes it now, compared with the committed files
check-scenes:
	rm -rf $(BENCH_DIR)/scenes
	$(PYTHON) tests/cases/gen_cases.py --columns 2 --out $(BENCH_DIR)/scenes/crinum_slc
	$(PYTHON) tests/cases/gen_cases.py --columns 4 --out $(BENCH_DIR)/scenes/crinum_slc_full_rate
	$(PYTHON) tests/cases/gen_cases.py --columns 4 --revision 1 --out $(BENCH_DIR)/scenes/crinum_slc_full_rate_rev1
	diff -r tests/cases/crinum_slc $(BENCH_DIR)/scenes/crinum_slc
	diff -r -x README.rst tests/cases/crinum_slc_full_rate $(BENCH_DIR)/scenes/crinum_slc_full_rate
	diff -r -x README.rst tests/cases/crinum_slc_full_rate_rev1 $(BENCH_DIR)/scenes/crinum_slc_full_rate_rev1
