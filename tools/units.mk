# Unit testbenches of tb/unit, in the simulator's four states: the covariance bench leaves the
# words it never wrote unknown and compares only known ones. Included after flow/bench.mk.

# UNIT_COLUMNS=4 (or 3) compiles the package with that column count
UNIT_COLUMNS ?=
UNIT_DIR := $(BENCH_DIR)/units/$(if $(UNIT_COLUMNS),columns$(UNIT_COLUMNS),package)
UNIT_DEFINES := $(if $(UNIT_COLUMNS),-DSLC_MAC_COLUMNS=$(UNIT_COLUMNS))

UNIT_BENCHES := slc_beamformer_tb slc_canceller_tb slc_covariance_tb slc_partition_tb slc_solver_tb slc_top_units_tb

# UNIT_SOURCE, a folder that holds rtl/ and tb/ (an ECO product's patched copy), stands in for the
# repository's own sources
UNIT_SOURCE ?=
unit_source = $(foreach file,$(1),$(if $(filter rtl/% tb/%,$(file)),$(UNIT_SOURCE)$(file),$(file)))

# Sources of each bench
UNIT_SINGLE_PORT := $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BENCH_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_TWO_PORT := $(BENCH_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(BENCH_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

UNIT_FILES_slc_beamformer_tb := $(call unit_source,$(strip $(file < tb/unit/slc_beamformer_tb.f)) $(UNIT_SINGLE_PORT))
UNIT_FILES_slc_solver_tb := $(call unit_source,$(strip $(file < tb/unit/slc_solver_tb.f)))
UNIT_FILES_slc_canceller_tb := $(call unit_source,rtl/slc_pkg.sv rtl/slc_sram_tp_512x32.sv rtl/slc_canceller.sv $(UNIT_TWO_PORT) \
  tb/unit/slc_canceller_tb.sv)
UNIT_FILES_slc_covariance_tb := $(call unit_source,rtl/slc_pkg.sv rtl/slc_clock_gate.sv rtl/slc_sram_sp_512x64.sv rtl/slc_covariance.sv \
  $(UNIT_SINGLE_PORT) tb/sg13g2_slgcp_1.sv tb/unit/slc_covariance_tb.sv)
UNIT_FILES_slc_partition_tb := $(call unit_source,rtl/slc_pkg.sv rtl/slc_clock_gate.sv rtl/slc_sram_sp_512x64.sv rtl/slc_sram_tp_512x32.sv \
  rtl/slc_sample_buffer.sv rtl/slc_weight_seq.sv rtl/slc_mac_column.sv rtl/slc_beamformer.sv rtl/slc_covariance.sv \
  rtl/slc_canceller.sv rtl/slc_serializer.sv rtl/slc_partition_mem.sv rtl/slc_partition.sv \
  $(UNIT_SINGLE_PORT) $(UNIT_TWO_PORT) tb/sg13g2_slgcp_1.sv tb/unit/slc_partition_tb.sv)
UNIT_FILES_slc_top_units_tb := $(call unit_source,rtl/slc_pkg.sv rtl/slc_sync.sv rtl/slc_reset_sync.sv rtl/slc_input_unit.sv \
  rtl/slc_reg_bridge.sv rtl/slc_reg_file.sv rtl/slc_output_merge.sv tb/unit/slc_top_units_tb.sv)

# The SRAM models' timing checks see the benches' zero-delay clock and data and are left out, as
# in the top-level testbench's builds
UNIT_SIM_FLAGS := --timescale 1ns/1ps -nospecify --seed 1 --build-threads $(BENCH_JOBS) $(UNIT_DEFINES)

# A bench passes on exit 0 with its own pass line last
UNIT_PASS_slc_beamformer_tb := PASS: columns .*
UNIT_PASS_slc_canceller_tb := slc_canceller_tb PASSED
UNIT_PASS_slc_covariance_tb := slc_covariance_tb PASSED
UNIT_PASS_slc_partition_tb := slc_partition_tb PASSED
UNIT_PASS_slc_solver_tb := slc_solver_tb: [1-9][0-9]* passed, 0 failed
UNIT_PASS_slc_top_units_tb := slc_top_units_tb: [1-9][0-9]* passed, 0 failed

.PHONY: bench-units

bench-units:
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),\
	  mkdir -p $(UNIT_DIR)/$(bench); \
	  log=$(UNIT_DIR)/$(bench)/run.log; \
	  start=$$SECONDS; \
	  timeout 600 $(SIM) sim $(UNIT_SIM_FLAGS) --top $(bench) \
	    $(UNIT_FILES_$(bench)) > $$log 2>&1; \
	  status=$$?; \
	  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	  if [ $$status -eq 0 ] && echo "$$last" | grep -Eqx '$(UNIT_PASS_$(bench))'; then \
	    echo "PASS $(bench) ($$((SECONDS - start)) s)"; \
	  else \
	    echo "FAIL $(bench) ($$((SECONDS - start)) s, exit $$status): $$last"; \
	    grep -m 5 -E 'ERROR|[Ee]rror:|FAILED' $$log | sed 's/^/    /'; \
	    failed=1; \
	  fi;) \
	[ $$failed -eq 0 ]
