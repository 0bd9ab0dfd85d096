# Tool commands of the project's own checks; included by flow/checks.mk

CHECK_THREADS ?= 4

# Layout tool for the Tcl checks
CHECK_LAYOUT ?= laypnr -no_splash -exit -threads $(CHECK_THREADS)

# Simulator for the scan shift and reset runs; the scripts fill in {top} and {files}. The cell
# models run without their specify blocks, at zero delay.
export SCAN_SIM_COMMAND ?= poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} {files}
export RESET_SIM_COMMAND ?= poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} {files}

# The layout tool's hold repair names each buffer by this prefix and a number, under the
# module path of the pin it serves (u_covariance/u_bank_a/hold5012)
export HOLD_BUFFER_PREFIX ?= hold

# Equivalence of the placed partition with its RTL, the last netlist of CI's flow. scan_en is held
# low, and scan_out, which the RTL ties low and the chains drive, is taken off the reference here
# and off the netlist's copy, which also loses the listed spare groups (flow/checks.mk). eqcheck
# lets off cells that only load a net, such as antenna diodes, so its report must show none, and
# under no_guess it refuses an input with no source instead of leaving it free. The spare list
# then stays the only exception.
.PHONY: equivalence-partition

$(EQUIV_DIR)/eq/ref.v: $(SYNTH_DIR)/slc_partition.sources $(RTL) $(APPROVED)
	@mkdir -p $(@D)
	$(SYNTH) ref --top slc_partition --lib $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lib ,$(SRAM_LIBS)) \
	  $(addprefix -D ,$(COLUMN_DEFINES)) --remove-port scan_out --findings $@.findings -o $@ -f $< > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below, libraries copied beside them
equivalence-partition: $(EQUIV_DIR)/eq/net.v $(EQUIV_DIR)/eq/ref.v
	cp $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(EQUIV_DIR)/eq/cells.lib
	cp $(word 1,$(SRAM_LIBS)) $(EQUIV_DIR)/eq/sram_single_port.lib
	cp $(word 2,$(SRAM_LIBS)) $(EQUIV_DIR)/eq/sram_two_port.lib
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config $(CURDIR)/tools/eqcheck_partition.yaml
	$(PYTHON) tools/eqcheck_report.py $(EQUIV_DIR)/eqcheck_report.json
