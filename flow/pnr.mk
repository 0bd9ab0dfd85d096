# Floorplan, power grid and placement of slc_partition and crinum_slc

# Tools
PNR ?= openroad -no_splash -exit
PNR_THREADS ?= 8

# PNR_CPUS=8-15 pins the layout runs to those cores
PNR_CPUS ?=
PNR_PIN := $(if $(PNR_CPUS),taskset -c $(PNR_CPUS))
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
PICTURE_LAYERS ?= Metal1 TopMetal1

# The kit and the OpenROAD flow's IHP SG13G2 platform come from the machine's environment
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT must name the folder that holds the IHP SG13G2 kit)
endif
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the OpenROAD flow folder, whose IHP SG13G2 platform the layout reads)
endif

# Kit and the approved library, which scripts/approved_lib.py writes into build/lib
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
APPROVED_LIB_DIR ?= build/lib
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM_DIR := build/pnr/platform
# Sign-off reads the layout with the flow platform's technology LEF, whose via rules the
# kit's own LEF names differently, so the layout is made with it too
export TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF := $(APPROVED_LIB_DIR)/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export LIB_FILES := $(APPROVED_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export TYP_LIB_FILES := $(APPROVED_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export FAST_LIB_FILES := $(APPROVED_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Approved cells that only the RTL may place
export DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1

# Floorplan
export PLACE_SITE := CoreSite
export CORE_UTILIZATION := 52
# Each product's released partition core, width in um and rows, which keeps both levels' outlines
# and pins for the chip: 1.x's of release 1.0 and the full-rate product's of release 2.0
PARTITION_CORE_base := 2741.28 139
PARTITION_CORE_full_rate := 2823.84 142
export PARTITION_CORE := $(PARTITION_CORE_$(SETTINGS_PRODUCT))
export MACRO_PLACE_HALO := 10 10
export COVARIANCE_BAND := 125

# The top's outline, which sets the partition's height: columns, gaps and margins in um or in
# sites and rows, and the aspect wanted, long side west-east
export TOP_ASPECT := 1.40
export TOP_WEST_COLUMN := 270
export TOP_EAST_COLUMN := 40
export TOP_GAP := 10
export TOP_CHANNEL := 30
export TOP_MARGIN_SITES := 32
export TOP_MARGIN_ROWS := 4
# Every level keeps 1.x's pin order on each edge, and 1.x's own levels keep its pin places too
PIN_ORDER_base := flow/partition/pin_order_base.txt
PIN_ORDER_full_rate := flow/partition/pin_order.txt
export PIN_ORDER := $(PIN_ORDER_$(SETTINGS_PRODUCT))
TOP_PIN_ORDER_base := flow/top/pin_order.txt
TOP_PIN_ORDER_full_rate := flow/top/pin_order.txt
export TOP_PIN_ORDER := $(TOP_PIN_ORDER_$(SETTINGS_PRODUCT))
export IO_PLACER_H := Metal3 Metal5
export IO_PLACER_V := Metal2 Metal4
export NUM_CORES := $(PNR_THREADS)

# TopMetal1 supply straps of the partition, which the top draws at the same width over the whole
# die. The top feeds them only at their ends, so its static drop scales with the current over
# the strap width. The full-rate product draws up to twice the current, and its straps are
# sized for that bound (see the specification's power grid section).
SUPPLY_STRAP_WIDTH_base := 2.2
SUPPLY_STRAP_WIDTH_full_rate := 4.0
export SUPPLY_STRAP_WIDTH := $(SUPPLY_STRAP_WIDTH_$(SETTINGS_PRODUCT))

# Placement and routing layers
export PLACE_DENSITY := 0.60
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export SCAN_CHAINS := 4

# Spare groups, full-rate product only: every register of a level lies within SPARE_REACH um
# (Manhattan) of each cell of some group. The cover aims SPARE_REACH_MARGIN short of that for
# the moves of later steps, on a lattice of places SPARE_LATTICE um apart along every fourth row.
SPARES_base := 0
SPARES_full_rate := 1
export SPARES := $(SPARES_$(SETTINGS_PRODUCT))
export SPARE_REACH := 150
export SPARE_REACH_MARGIN := 10
export SPARE_LATTICE := 10
export OCV_DERATE := 0.05

# Clock tree. Buffers are spaced at most 700 um apart: at 1.5 mm the trunk's long wires
# reached a slew of 0.21 ns at the slow corner, and at 100 um the tree had 26 levels and
# 3.2 ns. Tree nets are then repaired to CLOCK_SLEW_AIM on the estimate, whose clock wires are
# set to the extracted ones, and once more to ECO_CLOCK_SLEW_AIM on extracted wires after
# routing. The partition's timing views carry the routed tree's mean insertion at each
# corner, to which the top balances its own registers.
export CLOCK_INSERTION_TOLERANCE := 0.02
export SRAM_CLOCK_LEAD := 0.40
export SRAM_TAP_REACH := 1000
export SRAM_TAP_REPEAT := 150
export SRAM_TAP_REPEAT_BUF := sg13g2_buf_4
export CLOCK_SLEW_AIM := 0.13
export ECO_CLOCK_SLEW_AIM := 0.14
export CTS_CLUSTER_SIZE := 8
export CTS_BUF_DISTANCE := 700
export CTS_ROOT_BUF := sg13g2_buf_16
export CTS_BUF_LIST := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUF := sg13g2_buf_4
export CTS_PAD_BUFS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Timing repair; the hold margin is what the SRAM inputs need at sign-off. Extraction reads
# long nets slower than the global-route estimate that the tree and route stages repair with,
# so those keep a setup margin; the last repair, on extracted wires, keeps a small one.
export SETUP_SLACK_MARGIN := 0.3
export ECO_SETUP_MARGIN := 0.05
export HOLD_SLACK_MARGIN := 0.1
export HOLD_BUFFER_PERCENT := 10

# Routing. Metal2 and Metal3 are kept emptier in global route, which shortens detailed routing.
# At four columns the traffic between the columns and the canceller overflowed the west mouth of
# the covariance band on the horizontal layers at 0.45 on Metal3 (95 gcell edges, 90 of them
# horizontal, all within x 1,000 to 1,300 um), so the full-rate partition keeps more of Metal3.
GRT_METAL3_ADJUSTMENT_base := 0.45
GRT_METAL3_ADJUSTMENT_full_rate := 0.30
export GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 $(GRT_METAL3_ADJUSTMENT_$(SETTINGS_PRODUCT)) Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_MARGIN := 10
# Decap cells break the rule M1.b, so the rows are filled with plain fill cells
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction. The kit's rules are nominal; the slow and fast corners scale capacitance by the
# spread of its other rule sets, as sign-off does.
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_SPREAD := slow 1.12 typ 1.0 fast 0.88

# Inputs
PARTITION_BUILD := $(PRODUCT_BUILD)
PARTITION_NETLIST ?= $(PARTITION_BUILD)/synth/slc_partition/synth.v
PARTITION_SDC ?= constraints/slc_partition_func.sdc
TOP_NETLIST ?= $(SYNTH_DIR)/crinum_slc/synth.v
TOP_SDC ?= constraints/crinum_slc_func.sdc

PNR_DIR := $(PRODUCT_BUILD)/pnr
PARTITION_DIR := $(PARTITION_BUILD)/pnr/slc_partition
TOP_DIR := $(PNR_DIR)/crinum_slc

# One stage of one level: $(1) level folder, $(2) design, $(3) stage, $(4) netlist, $(5) SDC
define run_stage
	@mkdir -p $(PNR_DIR)/$(2)/logs $(PNR_DIR)/$(2)/reports
	DESIGN_NAME=$(2) RESULTS_DIR=$(PNR_DIR)/$(2) REPORTS_DIR=$(PNR_DIR)/$(2)/reports \
	SYNTH_NETLIST_FILES=$(4) SDC_FILE=$(5) PARTITION_LEF=$(PARTITION_DIR)/slc_partition.lef \
	PARTITION_LIB=$(PARTITION_DIR)/slc_partition_slow.lib \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(PNR_DIR)/$(2)/logs/$(3).log flow/$(1)/$(3).tcl
endef

# Timing of one stage of the partition at one corner: $(1) stage, $(2) corner
PARTITION_TIMING_SCRIPTS := flow/partition/timing.tcl flow/partition/clock.tcl flow/partition/parasitics.tcl flow/stage.tcl
define partition_timing
	@mkdir -p $(PARTITION_DIR)/logs $(PARTITION_DIR)/reports
	DESIGN_NAME=slc_partition RESULTS_DIR=$(PARTITION_DIR) REPORTS_DIR=$(PARTITION_DIR)/reports \
	SDC_FILE=$(PARTITION_SDC) TIMING_STAGE=$(1) TIMING_CORNER=$(2) \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(PARTITION_DIR)/logs/timing_$(1)_$(2).log flow/partition/timing.tcl
endef

.PHONY: partition-floorplan partition-pdn partition-place partition-abstract partition-picture \
  partition-cts partition-groute partition-route partition-final partition-views \
  check-floorplan check-floorplan-top check-floorplan-bad check-stage-guards-bad

# Run-time copy of the platform's parasitics settings, with the layer capacitances fitted to
# extraction after them
$(PLATFORM_DIR)/setRC.tcl: $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl flow/layer_rc.tcl
	@mkdir -p $(@D)
	cat $^ > $@

# Partition stages
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-pdn: $(PARTITION_DIR)/pdn.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb $(PARTITION_DIR)/reports/cts_slow.rpt $(PARTITION_DIR)/reports/cts_fast.rpt
partition-groute: $(PARTITION_DIR)/groute.odb
partition-route: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/reports/final_slow.rpt $(PARTITION_DIR)/reports/final_fast.rpt
partition-abstract: $(PARTITION_DIR)/slc_partition.lef $(PARTITION_DIR)/slc_partition_slow.lib
partition-picture: $(PNR_DIR)/slc_partition_place.png

$(PARTITION_DIR)/floorplan.odb: flow/partition/floorplan.tcl flow/top/outline.tcl flow/partition/scan.tcl $(PARTITION_NETLIST) $(PARTITION_SDC) $(PIN_ORDER)
	$(call run_stage,partition,slc_partition,floorplan,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/floorplan.odb flow/partition/pdn.tcl
	$(call run_stage,partition,slc_partition,pdn,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/pdn.odb flow/partition/place.tcl flow/partition/scan.tcl flow/stage.tcl \
  flow/spares.tcl $(PLATFORM_DIR)/setRC.tcl
	$(call run_stage,partition,slc_partition,place,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/place.odb flow/partition/cts.tcl flow/partition/clock.tcl flow/stage.tcl
	$(call run_stage,partition,slc_partition,cts,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/groute.odb: $(PARTITION_DIR)/cts.odb flow/partition/groute.tcl flow/stage.tcl
	$(call run_stage,partition,slc_partition,groute,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/groute.odb flow/partition/route.tcl
	$(call run_stage,partition,slc_partition,route,$(PARTITION_NETLIST),$(PARTITION_SDC))

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/route.odb flow/eco.tcl flow/stage.tcl flow/spares.tcl flow/partition/parasitics.tcl \
  flow/partition/clock.tcl
	@mkdir -p $(PARTITION_DIR)/logs
	DESIGN_NAME=slc_partition RESULTS_DIR=$(PARTITION_DIR) REPORTS_DIR=$(PARTITION_DIR)/reports \
	SDC_FILE=$(PARTITION_SDC) PARTITION_LIBS= PARTITION_FAST_LIBS= CLOCK_BALANCE= CLOCK_PORTS=clk ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(PARTITION_DIR)/logs/eco.log flow/eco.tcl

# Timing of a stage, one corner a session
$(PARTITION_DIR)/reports/cts_%.rpt: $(PARTITION_DIR)/cts.odb $(PARTITION_TIMING_SCRIPTS)
	$(call partition_timing,cts,$*)

$(PARTITION_DIR)/reports/final_%.rpt: $(PARTITION_DIR)/final.odb $(PARTITION_TIMING_SCRIPTS)
	$(call partition_timing,final,$*)

# Views for the top, each corner in a session of its own: $(1) stage, $(2) folder, $(3) corner
define partition_view
	@mkdir -p $(PARTITION_DIR)/logs $(2)
	DESIGN_NAME=slc_partition RESULTS_DIR=$(PARTITION_DIR) REPORTS_DIR=$(PARTITION_DIR)/reports \
	VIEW_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(2)/slc_partition.sdc \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(PARTITION_DIR)/logs/view_$(1)_$(or $(3),abstract).log \
	  flow/partition/$(if $(3),timing_model,abstract).tcl
endef

# The views' constraints name no driving cell: write_timing_model would count its delay,
# from the slow library, into every arc at every corner
%/slc_partition.sdc: $(PARTITION_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Early views from the placed partition, for the top's floorplan
$(PARTITION_DIR)/slc_partition.lef: $(PARTITION_DIR)/place.odb flow/partition/abstract.tcl
	$(call partition_view,place,$(PARTITION_DIR),)

$(PARTITION_DIR)/slc_partition_slow.lib: $(PARTITION_DIR)/place.odb $(PARTITION_DIR)/slc_partition.sdc \
  flow/partition/timing_model.tcl flow/partition/parasitics.tcl $(PLATFORM_DIR)/setRC.tcl
	$(call partition_view,place,$(PARTITION_DIR),slow)

# Hand-off views of the routed partition
VIEW_DIR := $(PARTITION_DIR)/views
partition-views: $(VIEW_DIR)/slc_partition.lef $(foreach corner,slow typ fast,$(VIEW_DIR)/slc_partition_$(corner).lib) \
  $(foreach corner,slow typ fast,$(VIEW_DIR)/slc_partition_$(corner).insertion) \
  $(VIEW_DIR)/slc_partition.v $(VIEW_DIR)/slc_partition.gds

$(VIEW_DIR)/slc_partition.lef: $(PARTITION_DIR)/final.odb flow/partition/abstract.tcl
	$(call partition_view,final,$(VIEW_DIR),)

$(VIEW_DIR)/slc_partition_%.lib: $(PARTITION_DIR)/final.odb $(VIEW_DIR)/slc_partition.sdc \
  flow/partition/timing_model.tcl flow/partition/parasitics.tcl
	$(call partition_view,final,$(VIEW_DIR),$*)

# The mean insertion comes with each corner's timing view
$(VIEW_DIR)/slc_partition_%.insertion: $(VIEW_DIR)/slc_partition_%.lib
	@test -f $@

$(VIEW_DIR)/slc_partition.v: $(PARTITION_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PARTITION_DIR)/final.v $@

$(VIEW_DIR)/slc_partition.gds: $(PARTITION_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# GDS: the routed DEF with the kit's cell and SRAM layouts merged in
STREAM ?= klayout -zz -r flow/partition/stream.py
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
partition-final: $(PARTITION_DIR)/final.gds $(PNR_DIR)/slc_partition_final.png $(if $(filter 1,$(SPARES)),$(PNR_DIR)/slc_partition_spares.png)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb flow/partition/stream.py
	$(PNR_PIN) $(STREAM) -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)" \
	  -rd source_def=$(PARTITION_DIR)/final.def -rd gds=$@

# Pictures; a routed one shows the signal layers and the straps
$(PNR_DIR)/slc_partition_final.png: PICTURE_LAYERS = Metal2 Metal3 Metal4 Metal5 TopMetal1
$(PNR_DIR)/slc_partition_%.png: $(PARTITION_DIR)/%.odb flow/partition/picture.tcl
	DEF_FILE=$(PARTITION_DIR)/$*.def IMAGE_FILE=$@ PICTURE_LAYERS="$(PICTURE_LAYERS)" $(PICTURE) flow/partition/picture.tcl

# Routed pictures with each spare group framed
SPARE_PICTURE ?= klayout -zz -r flow/spare_picture.py
$(PNR_DIR)/%_spares.png: $(PNR_DIR)/%/final.gds flow/spare_picture.py
	$(SPARE_PICTURE) -rd gds=$< -rd lef=$(SC_LEF) -rd spares=$(PNR_DIR)/$*/spares.tsv -rd png=$@

# Top stages, on the routed partition's hand-off views. The top routes up to TopMetal1 and
# keeps Metal2 and Metal3 emptier in global route, as the partition does.
TOP_VIEWS := $(VIEW_DIR)/slc_partition.lef $(foreach corner,slow fast,$(VIEW_DIR)/slc_partition_$(corner).lib) \
  $(VIEW_DIR)/slc_partition_slow.insertion
TOP_MAX_ROUTING_LAYER := TopMetal1
TOP_GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# The west column holds nearly all of the top's cells at about 60%. At the partition's
# density the placer spills them through the channels into the east column.
TOP_PLACE_DENSITY := 0.75

# The routed tree lets the top's registers lag the partition pins by this much more than the
# placement estimate, mostly on the long wires to the east column
TOP_CLOCK_ROUTE_ALLOWANCE := 0.10

# The top's tree has buffers up to 1.5 mm apart, and its nets are repaired on the estimate as
# the partition's are, to a lower slew: the top's long trunk nets came out up to 0.045 ns
# slower once extracted. With buffers 700 um apart a routed top reached 0.167 ns and its
# registers spread over 0.52 ns (run 007); the route's ECO stage now sizes the branches onto
# the partitions' insertion on extracted wires.
TOP_CTS_BUF_DISTANCE := 1500
TOP_CLOCK_SLEW_AIM := 0.12

# The ECO stage's balance resizes the top's branch buffers to the top's own slew aim too. At the
# partition's 0.13 ns a branch buffer to the east column came out at 0.153 ns in the full-rate
# top, and one in the west column at 0.159 ns in 1.x's top, once routed again and extracted.


# The ECO stage of every level repairs the Liberty limits on its extracted wires with 5% of each
# capacitance limit in hand, since sign-off's extraction can read a net a few percent heavier.
# Placement's repair sees only estimates: a register output in the full-rate partition read 323 fF
# on extracted wires against its 300 fF limit, and a solver link output in the full-rate top
# 305 fF in sign-off.
ECO_CAP_MARGIN := 5

# The routed partition's mean insertion at the slow corner, from its timing view
PARTITION_INSERTION := $(VIEW_DIR)/slc_partition_slow.insertion

# One stage of the top: $(1) stage
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) PARTITION_LEF=$(VIEW_DIR)/slc_partition.lef \
	PARTITION_LIB=$(VIEW_DIR)/slc_partition_slow.lib PARTITION_FAST_LIB=$(VIEW_DIR)/slc_partition_fast.lib \
	MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) GRT_LAYER_ADJUSTMENTS="$(TOP_GRT_LAYER_ADJUSTMENTS)" \
	CLOCK_ROUTE_ALLOWANCE=$(TOP_CLOCK_ROUTE_ALLOWANCE) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	CTS_BUF_DISTANCE=$(TOP_CTS_BUF_DISTANCE) CLOCK_SLEW_AIM=$(TOP_CLOCK_SLEW_AIM) \
	PARTITION_CLOCK_INSERTION=$$(cat $(PARTITION_INSERTION)) \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl
endef

# Timing of one stage of the top at one corner, the partitions by their view of that corner
TOP_TIMING_SCRIPTS := flow/top/timing.tcl flow/top/clock.tcl flow/partition/clock.tcl flow/partition/parasitics.tcl \
  flow/stage.tcl
define top_timing
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
	SDC_FILE=$(TOP_SDC) TIMING_STAGE=$(1) TIMING_CORNER=$(2) PARTITION_CLOCK_INSERTION=$$(cat $(PARTITION_INSERTION)) \
	LIB_FILES="$(LIB_FILES) $(VIEW_DIR)/slc_partition_slow.lib" \
	TYP_LIB_FILES="$(TYP_LIB_FILES) $(VIEW_DIR)/slc_partition_typ.lib" \
	FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEW_DIR)/slc_partition_fast.lib" \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/timing_$(1)_$(2).log flow/top/timing.tcl
endef

.PHONY: top-floorplan top-pdn top-place top-cts top-groute top-route top-final top-views top-picture

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb $(TOP_DIR)/reports/cts_slow.rpt $(TOP_DIR)/reports/cts_fast.rpt
top-groute: $(TOP_DIR)/groute.odb
top-route: $(TOP_DIR)/final.odb $(TOP_DIR)/reports/final_slow.rpt $(TOP_DIR)/reports/final_fast.rpt
top-final: $(TOP_DIR)/final.gds $(PNR_DIR)/crinum_slc_final.png $(if $(filter 1,$(SPARES)),$(PNR_DIR)/crinum_slc_spares.png)
top-picture: $(PNR_DIR)/crinum_slc_place.png

$(TOP_DIR)/floorplan.odb: flow/top/floorplan.tcl flow/top/outline.tcl flow/partition/scan.tcl $(TOP_VIEWS) $(TOP_NETLIST) $(TOP_SDC) $(TOP_PIN_ORDER)
	$(call top_stage,floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl
	$(call top_stage,pdn)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb flow/top/place.tcl flow/partition/scan.tcl flow/stage.tcl flow/spares.tcl \
  $(PLATFORM_DIR)/setRC.tcl
	$(call top_stage,place)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb flow/top/cts.tcl flow/top/clock.tcl flow/partition/clock.tcl flow/stage.tcl
	$(call top_stage,cts)

$(TOP_DIR)/groute.odb: $(TOP_DIR)/cts.odb flow/top/groute.tcl flow/top/clock.tcl flow/partition/clock.tcl flow/stage.tcl
	$(call top_stage,groute)

$(TOP_DIR)/route.odb: $(TOP_DIR)/groute.odb flow/top/route.tcl
	$(call top_stage,route)

$(TOP_DIR)/final.odb: $(TOP_DIR)/route.odb flow/eco.tcl flow/stage.tcl flow/spares.tcl flow/partition/parasitics.tcl \
  flow/partition/clock.tcl flow/top/clock.tcl
	@mkdir -p $(TOP_DIR)/logs
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SDC_FILE=$(TOP_SDC) \
	PARTITION_LIBS=$(VIEW_DIR)/slc_partition_slow.lib PARTITION_FAST_LIBS=$(VIEW_DIR)/slc_partition_fast.lib CLOCK_BALANCE=$$(cat $(PARTITION_INSERTION)) CLOCK_PORTS="clk reg_clk" \
	CLOCK_SLEW_AIM=$(TOP_CLOCK_SLEW_AIM) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) GRT_LAYER_ADJUSTMENTS="$(TOP_GRT_LAYER_ADJUSTMENTS)" \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/eco.log flow/eco.tcl

$(TOP_DIR)/reports/cts_%.rpt: $(TOP_DIR)/cts.odb $(TOP_TIMING_SCRIPTS)
	$(call top_timing,cts,$*)

$(TOP_DIR)/reports/final_%.rpt: $(TOP_DIR)/final.odb $(TOP_TIMING_SCRIPTS)
	$(call top_timing,final,$*)

# GDS with the routed partition's own layout as the partition cell
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds flow/partition/stream.py
	$(PNR_PIN) $(STREAM) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(VIEW_DIR)/slc_partition.lef" \
	  -rd layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds) $(PARTITION_DIR)/final.gds" \
	  -rd source_def=$(TOP_DIR)/final.def -rd gds=$@

$(PNR_DIR)/crinum_slc_final.png: PICTURE_LAYERS = Metal2 Metal3 Metal4 Metal5 TopMetal1
$(PNR_DIR)/crinum_slc_%.png: $(TOP_DIR)/%.odb flow/partition/picture.tcl
	DEF_FILE=$(TOP_DIR)/$*.def IMAGE_FILE=$@ EXTRA_LEFS=$(VIEW_DIR)/slc_partition.lef \
	  PICTURE_LAYERS="$(PICTURE_LAYERS)" $(PICTURE) flow/partition/picture.tcl

# Hand-off views of the routed top, each timing view in a session of its own: $(1) corner
TOP_VIEW_DIR := $(TOP_DIR)/views
define top_view
	@mkdir -p $(TOP_DIR)/logs $(TOP_VIEW_DIR)
	DESIGN_NAME=crinum_slc RESULTS_DIR=$(TOP_DIR) VIEW_DIR=$(TOP_VIEW_DIR) VIEW_CORNER=$(1) \
	VIEW_SDC=$(TOP_VIEW_DIR)/crinum_slc.sdc \
	LIB_FILES="$(LIB_FILES) $(VIEW_DIR)/slc_partition_slow.lib" \
	TYP_LIB_FILES="$(TYP_LIB_FILES) $(VIEW_DIR)/slc_partition_typ.lib" \
	FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEW_DIR)/slc_partition_fast.lib" \
	$(PNR_PIN) $(PNR) -threads $(PNR_THREADS) -log $(TOP_DIR)/logs/view_$(or $(1),abstract).log \
	  flow/top/$(if $(1),timing_model,abstract).tcl
endef

top-views: $(TOP_VIEW_DIR)/crinum_slc.lef $(foreach corner,slow typ fast,$(TOP_VIEW_DIR)/crinum_slc_$(corner).lib) \
  $(TOP_VIEW_DIR)/crinum_slc.v $(TOP_VIEW_DIR)/crinum_slc.gds

$(TOP_VIEW_DIR)/crinum_slc.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEW_DIR)/crinum_slc.lef: $(TOP_DIR)/final.odb flow/top/abstract.tcl
	$(call top_view,)

$(TOP_VIEW_DIR)/crinum_slc_%.lib: $(TOP_DIR)/final.odb $(TOP_VIEW_DIR)/crinum_slc.sdc \
  flow/top/timing_model.tcl flow/partition/parasitics.tcl
	$(call top_view,$*)

$(TOP_VIEW_DIR)/crinum_slc.v: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

$(TOP_VIEW_DIR)/crinum_slc.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Floorplan and scan targets of the placed partition, and where the product has a top pin order,
# the top's pins against it, read from its floorplan
TOP_PIN_STAGE := floorplan

check-floorplan: $(PARTITION_DIR)/place.odb $(if $(TOP_PIN_ORDER),$(TOP_DIR)/$(TOP_PIN_STAGE).odb)
	DEF_FILE=$(PARTITION_DIR)/place.def $(PNR) scripts/check_floorplan.tcl
	$(PYTHON) scripts/pin_order.py $(PARTITION_DIR)/place.def --check flow/partition/pin_order.txt
	$(if $(TOP_PIN_ORDER),$(PYTHON) scripts/pin_order.py $(TOP_DIR)/$(TOP_PIN_STAGE).def --check $(TOP_PIN_ORDER))

# The same on the routed top as well, for its outline and channels
check-floorplan-top: $(PARTITION_DIR)/place.odb $(TOP_DIR)/final.odb
	DEF_FILE=$(PARTITION_DIR)/place.def TOP_DEF=$(TOP_DIR)/final.def $(PNR) scripts/check_floorplan.tcl

# A turned SRAM and a lower partition, which stretches the top, must each fail the check
check-floorplan-bad: $(PARTITION_DIR)/place.odb $(if $(TOP_PIN_ORDER),$(TOP_DIR)/$(TOP_PIN_STAGE).odb)
	@mkdir -p $(PNR_DIR)/checks
	DEF_FILE=$(PARTITION_DIR)/place.def BAD_DEF=$(PNR_DIR)/checks/short_partition.def \
	  $(PNR) tests/cases/floorplan/short_partition.tcl
	@if DEF_FILE=$(PNR_DIR)/checks/short_partition.def $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/checks/short_partition.log 2>&1; then \
	  echo "check_floorplan passed a top drawn around a lower partition"; exit 1; \
	fi
	grep -q 'FAIL top: top drawn' $(PNR_DIR)/checks/short_partition.log
	@echo "check_floorplan failed on the lower partition, as it must"
	DEF_FILE=$(PARTITION_DIR)/place.def BAD_DEF=$(PNR_DIR)/checks/turned_macro.def \
	  $(PNR) tests/cases/floorplan/turned_macro.tcl
	@if DEF_FILE=$(PNR_DIR)/checks/turned_macro.def $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/checks/turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a turned SRAM"; exit 1; \
	fi
	grep -q 'FAIL orientation' $(PNR_DIR)/checks/turned_macro.log
	@echo "check_floorplan failed on the turned SRAM, as it must"
	awk '/^west smp_data\[7\] /{held = $$0; next} {print} /^west smp_data\[3\] /{print held}' \
	  flow/partition/pin_order.txt > $(PNR_DIR)/checks/swapped_pins.txt
	@if $(PYTHON) scripts/pin_order.py $(PARTITION_DIR)/place.def --check $(PNR_DIR)/checks/swapped_pins.txt \
	    > $(PNR_DIR)/checks/swapped_pins.log 2>&1; then \
	  echo "pin_order passed two swapped pins"; exit 1; \
	fi
	grep -q 'FAIL pin_order: west edge differs from pin 0' $(PNR_DIR)/checks/swapped_pins.log
	@echo "pin_order failed on two swapped pins, as it must"
	$(if $(TOP_PIN_ORDER),$(call swapped_top_pins))

# Two neighbouring south pins of the top swapped in a copy of its order: the top floorplan must fail against it
define swapped_top_pins
	awk '/^south reg_req /{held = $$0; next} {print} /^south reg_rdata\[10\] /{print held}' \
	  $(TOP_PIN_ORDER) > $(PNR_DIR)/checks/swapped_top_pins.txt
	@if $(PYTHON) scripts/pin_order.py $(TOP_DIR)/$(TOP_PIN_STAGE).def --check $(PNR_DIR)/checks/swapped_top_pins.txt \
	    > $(PNR_DIR)/checks/swapped_top_pins.log 2>&1; then \
	  echo "pin_order passed two swapped top pins"; exit 1; \
	fi
	grep -q 'FAIL pin_order: south edge differs from pin 1' $(PNR_DIR)/checks/swapped_top_pins.log
	@echo "pin_order failed on two swapped top pins, as it must"
endef

# The placement stage's endpoint, clock and supply guards must stop a design without a clock, a
# spare flop missing from the list and a supply pin cut, and pass the placed partition
check-stage-guards-bad: $(PARTITION_DIR)/place.odb
	@mkdir -p $(PNR_DIR)/checks/guards
	DB=$(PARTITION_DIR)/place.odb SDC_FILE=$(PARTITION_SDC) GUARD_DIR=$(PNR_DIR)/checks/guards \
	  SPARE_LIST=$(PARTITION_DIR)/spares.tsv $(PNR) tests/cases/stage/guards.tcl
