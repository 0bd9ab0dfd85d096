# Floorplan, power grid and placement of slc_partition and crinum_slc

# Tools
PNR ?= openroad -no_splash -exit
PNR_THREADS ?= 8
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Kit and the approved library, which scripts/approved_lib.py writes into build/lib
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
APPROVED_LIB_DIR ?= build/lib
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM_DIR := build/pnr/platform
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(APPROVED_LIB_DIR)/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export LIB_FILES := $(APPROVED_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Approved cells that only the RTL may place
export DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1

# Floorplan
export PLACE_SITE := CoreSite
export CORE_UTILIZATION := 52
export MACRO_PLACE_HALO := 10 10
export COVARIANCE_BAND := 125
export IO_PLACER_H := Metal3 Metal5
export IO_PLACER_V := Metal2 Metal4
export NUM_CORES := $(PNR_THREADS)

# Placement and routing layers
export PLACE_DENSITY := 0.60
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export SCAN_CHAINS := 4
export OCV_DERATE := 0.05

# Inputs
PARTITION_NETLIST ?= build/synth/slc_partition/synth.v
PARTITION_SDC ?= constraints/slc_partition_func.sdc
TOP_NETLIST ?= build/synth/crinum_slc/synth.v
TOP_SDC ?= constraints/crinum_slc_func.sdc

PNR_DIR := build/pnr
PARTITION_DIR := $(PNR_DIR)/slc_partition
TOP_DIR := $(PNR_DIR)/crinum_slc

# One stage of one level: $(1) level folder, $(2) design, $(3) stage, $(4) netlist, $(5) SDC
define run_stage
	@mkdir -p $(PNR_DIR)/$(2)/logs $(PNR_DIR)/$(2)/reports
	DESIGN_NAME=$(2) RESULTS_DIR=$(PNR_DIR)/$(2) REPORTS_DIR=$(PNR_DIR)/$(2)/reports \
	SYNTH_NETLIST_FILES=$(4) SDC_FILE=$(5) PARTITION_LEF=$(PARTITION_DIR)/slc_partition.lef \
	PARTITION_LIB=$(PARTITION_DIR)/slc_partition_slow.lib \
	$(PNR) -threads $(PNR_THREADS) -log $(PNR_DIR)/$(2)/logs/$(3).log flow/$(1)/$(3).tcl
endef

.PHONY: partition-floorplan partition-pdn partition-place partition-abstract partition-picture \
  top-floorplan top-pdn top-place top-picture check-floorplan check-floorplan-bad

# Run-time copy of the platform's parasitics settings
$(PLATFORM_DIR)/setRC.tcl: $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
	@mkdir -p $(@D)
	cp $< $@

# Partition stages
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-pdn: $(PARTITION_DIR)/pdn.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-abstract: $(PARTITION_DIR)/slc_partition.lef $(PARTITION_DIR)/slc_partition_slow.lib
partition-picture: $(PNR_DIR)/slc_partition_place.png

$(PARTITION_DIR)/floorplan.odb: flow/partition/floorplan.tcl flow/partition/scan.tcl $(PARTITION_NETLIST) $(PARTITION_SDC)
	$(call run_stage,partition,slc_partition,floorplan,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/floorplan.odb flow/partition/pdn.tcl
	$(call run_stage,partition,slc_partition,pdn,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/pdn.odb flow/partition/place.tcl flow/partition/scan.tcl $(PLATFORM_DIR)/setRC.tcl
	$(call run_stage,partition,slc_partition,place,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/slc_partition.lef: $(PARTITION_DIR)/place.odb flow/partition/abstract.tcl
	$(call run_stage,partition,slc_partition,abstract,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/slc_partition_slow.lib: $(PARTITION_DIR)/place.odb flow/partition/timing_model.tcl $(PLATFORM_DIR)/setRC.tcl
	$(call run_stage,partition,slc_partition,timing_model,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PNR_DIR)/slc_partition_%.png: $(PARTITION_DIR)/%.odb flow/partition/picture.tcl
	DEF_FILE=$(PARTITION_DIR)/$*.def IMAGE_FILE=$@ $(PICTURE) flow/partition/picture.tcl

# Top stages
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-picture: $(PNR_DIR)/crinum_slc_place.png

$(TOP_DIR)/floorplan.odb: flow/top/floorplan.tcl $(PARTITION_DIR)/slc_partition.lef \
  $(PARTITION_DIR)/slc_partition_slow.lib $(TOP_NETLIST) $(TOP_SDC)
	$(call run_stage,top,crinum_slc,floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl
	$(call run_stage,top,crinum_slc,pdn,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb flow/top/place.tcl flow/partition/scan.tcl $(PLATFORM_DIR)/setRC.tcl
	$(call run_stage,top,crinum_slc,place,$(TOP_NETLIST),$(TOP_SDC))

$(PNR_DIR)/crinum_slc_%.png: $(TOP_DIR)/%.odb flow/partition/picture.tcl
	DEF_FILE=$(TOP_DIR)/$*.def IMAGE_FILE=$@ EXTRA_LEFS=$(PARTITION_DIR)/slc_partition.lef $(PICTURE) flow/partition/picture.tcl

# Floorplan and scan targets of the placed partition
check-floorplan: $(PARTITION_DIR)/place.odb
	DEF_FILE=$(PARTITION_DIR)/place.def $(PNR) scripts/check_floorplan.tcl

# A turned SRAM must fail the check
check-floorplan-bad: $(PARTITION_DIR)/place.odb
	@mkdir -p $(PNR_DIR)/checks
	DEF_FILE=$(PARTITION_DIR)/place.def BAD_DEF=$(PNR_DIR)/checks/turned_macro.def \
	  $(PNR) tests/cases/floorplan/turned_macro.tcl
	@if DEF_FILE=$(PNR_DIR)/checks/turned_macro.def $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/checks/turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a turned SRAM"; exit 1; \
	fi
	grep -q 'FAIL orientation' $(PNR_DIR)/checks/turned_macro.log
	@echo "check_floorplan failed on the turned SRAM, as it must"
