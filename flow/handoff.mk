# Hand-off set of both levels from the routed databases, and the checks of its views; included
# after flow/checks.mk

HANDOFF_DIR := $(PRODUCT_BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := slc_partition crinum_slc
HANDOFF_PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3

# A product with a suffix hands off each level, and every other module, cell and GDS structure
# that is not the kit's, under its build name with the suffix, and each Liberty library under its
# file's name. 1.x keeps the build's names.
handoff_name = $(1)$(PRODUCT_SUFFIX)
# Layout folder of a level: an ECO product changes the top only and takes its partition as built
level_dir = $(if $(filter slc_partition,$(1)),$(PARTITION_DIR),$(TOP_DIR))
# $(1) level, $(2) the file's ending (.v, _slow.lib)
handoff_file = $(HANDOFF_DIR)/$(call handoff_name,$(1))/$(call handoff_name,$(1))$(2)

# GDS, abstract, routed netlist, Liberty and SPEF at each corner, SDC of each mode, and where the
# product has spares, the level's spare list for the chip's ECOs: $(1) level
handoff_set = $(foreach ending,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(if $(filter 1,$(SPARES)),_spares.tsv),$(call handoff_file,$(1),$(ending)))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_set,$(level)))
NAME_MAP := $(if $(PRODUCT_SUFFIX),$(HANDOFF_DIR)/name_map.tsv)
NAME_DIR := $(CHECK_DIR)/names

.PHONY: handoff check-views check-liberty-views check-lef-views check-sdc-views check-views-bad \
  check-views-bad-liberty check-views-bad-lef check-views-bad-sdc check-name-map check-handoff-names \
  check-views-bad-name-map check-views-bad-names check-netlists check-netlist-audit check-netlist-hold \
  check-bad-netlists check-bad-netlist-audit check-bad-netlist-hold

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES) $(NAME_MAP)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS
	@ls -l $^ $@

# The SDC files in constraints/ source the sign-off command's SDC procedures and take each
# reference pin from at_mean_arrival. The hand-off copy of each mode is resolved against the
# level's routed netlist and hand-off SPEF at all three corners (the partitions by their views at
# the top): the source line is left out and each at_mean_arrival is written out as the reference
# pin it chose, so that the file reads without the sign-off command. The same session writes every
# port's worst slack with the original file, which check-sdc-views compares with the resolved one.
SDC_CHECK_DIR := $(CHECK_DIR)/sdc
sdc_layout = $(call handoff_file,$(1),.v) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),_$(corner).spef) \
  $(if $(filter crinum_slc,$(1)),$(call handoff_file,slc_partition,_$(corner).lib)))

# $(1) level, $(2) mode, $(3) action, $(4) resolved SDC
sdc_session = ACTION=$(3) LEVEL=$(call handoff_name,$(1)) CORNERS="$(HANDOFF_CORNERS)" NETLIST=$(call handoff_file,$(1),.v) \
  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call handoff_file,$(1),_$(corner).spef) \
    LIBS_$(corner)="$(call corner_libs,$(corner)) $(if $(filter crinum_slc,$(1)),$(call handoff_file,slc_partition,_$(corner).lib))") \
  MODE_SDC=constraints/$(1)_$(2).sdc OUT_SDC=$(or $(4),$(call handoff_file,$(1),_$(2).sdc)) \
  TABLE=$(SDC_CHECK_DIR)/$(1)_$(2)_ports.tsv $(PNR_PIN) $(CHECK_LAYOUT) scripts/resolve_sdc.tcl

# $(1) level, $(2) mode, $(3) resolved SDC, the set's own file unless given
define sdc_resolve
	@mkdir -p $(@D) $(SDC_CHECK_DIR)
	$(call sdc_session,$(1),$(2),resolve,$(3)) > $(SDC_CHECK_DIR)/$(1)_$(2)_resolve.log 2>&1 \
	  || (tail -20 $(SDC_CHECK_DIR)/$(1)_$(2)_resolve.log; rm -f $@; exit 1)
	@grep '^resolve_sdc: at_mean_arrival' $(SDC_CHECK_DIR)/$(1)_$(2)_resolve.log
endef

# The views come from the flow's own rules. Each timing view is written in a session of its
# corner alone, from the functional constraints without driving cells, and that session also
# extracts the routed layout and leaves the corner's SPEF beside the view. That SPEF scales the
# nominal extraction through *C_UNIT, so the hand-off copy multiplies the values out instead.
ifeq ($(PRODUCT_SUFFIX),)
$(HANDOFF_DIR)/slc_partition/slc_partition.%: $(VIEW_DIR)/slc_partition.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/slc_partition/slc_partition_%.lib: $(VIEW_DIR)/slc_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/slc_partition/slc_partition_%.spef: $(VIEW_DIR)/slc_partition_%.lib scripts/spef_units.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spef_units.py $(VIEW_DIR)/slc_partition_$*.spef $@

$(HANDOFF_DIR)/slc_partition/slc_partition_%.sdc: constraints/slc_partition_%.sdc $(call sdc_layout,slc_partition) \
  scripts/resolve_sdc.tcl
	$(call sdc_resolve,slc_partition,$*)

$(HANDOFF_DIR)/crinum_slc/crinum_slc.%: $(TOP_VIEW_DIR)/crinum_slc.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/crinum_slc/crinum_slc_%.lib: $(TOP_VIEW_DIR)/crinum_slc_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/crinum_slc/crinum_slc_%.spef: $(TOP_VIEW_DIR)/crinum_slc_%.lib scripts/spef_units.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spef_units.py $(TOP_VIEW_DIR)/crinum_slc_$*.spef $@

$(HANDOFF_DIR)/crinum_slc/crinum_slc_%.sdc: constraints/crinum_slc_%.sdc $(call sdc_layout,crinum_slc) \
  scripts/resolve_sdc.tcl
	$(call sdc_resolve,crinum_slc,$*)

else
# The same views under the set's names. The SPEF is first written in whole picofarads and the SDC
# resolved on the renamed netlist, both under checks/names, where each rename also leaves its rows
# of the set's name map.
handoff_rename = $(PYTHON) scripts/handoff_names.py rename --suffix $(PRODUCT_SUFFIX) --kit $(KIT) \
  $(1) $@ --rows $(NAME_DIR)/$(notdir $@).tsv

# The check of the name map compares the set's SPEF with these
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(NAME_DIR)/$(level)_$(corner).spef))

# $(1) level, $(2) folder of its views
define renamed_views
$(call handoff_file,$(1),.%): $(2)/$(1).% scripts/handoff_names.py
	@mkdir -p $$(@D) $(NAME_DIR)
	$$(call handoff_rename,$$<)

$(call handoff_file,$(1),_%.lib): $(2)/$(1)_%.lib scripts/handoff_names.py
	@mkdir -p $$(@D) $(NAME_DIR)
	$$(call handoff_rename,$$<)

$(NAME_DIR)/$(1)_%.spef: $(2)/$(1)_%.lib scripts/spef_units.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/spef_units.py $(2)/$(1)_$$*.spef $$@

$(call handoff_file,$(1),_spares.tsv): $(call level_dir,$(1))/final.odb scripts/handoff_names.py
	@mkdir -p $$(@D) $(NAME_DIR)
	$$(call handoff_rename,$(call level_dir,$(1))/spares.tsv)

# The used-spare map names kit cells and RTL signals only, so it goes over as it is, with no rows
# of the name map
$(call handoff_file,$(1),_spares_used.tsv): $(call level_dir,$(1))/final.odb
	@mkdir -p $$(@D) $(NAME_DIR)
	cp $(call level_dir,$(1))/spares_used.tsv $$@
	: > $(NAME_DIR)/$$(notdir $$@).tsv

$(call handoff_file,$(1),_%.spef): $(NAME_DIR)/$(1)_%.spef scripts/handoff_names.py
	@mkdir -p $$(@D)
	$$(call handoff_rename,$$<)

$(call handoff_file,$(1),_%.sdc): constraints/$(1)_%.sdc $(call sdc_layout,$(1)) \
  scripts/resolve_sdc.tcl scripts/handoff_names.py
	@mkdir -p $(NAME_DIR)
	$$(call sdc_resolve,$(1),$$*,$(NAME_DIR)/$(1)_$$*.sdc)
	$$(call handoff_rename,$(NAME_DIR)/$(1)_$$*.sdc) --blocks $(HANDOFF_LEVELS)
endef

$(eval $(call renamed_views,slc_partition,$(VIEW_DIR)))
$(eval $(call renamed_views,crinum_slc,$(TOP_VIEW_DIR)))

# Build name, hand-off name and kind of every renamed name, for the chip team
$(NAME_MAP): $(HANDOFF_FILES) scripts/handoff_names.py
	$(PYTHON) scripts/handoff_names.py table $(foreach file,$(HANDOFF_FILES),$(NAME_DIR)/$(notdir $(file)).tsv) > $@.tmp
	mv $@.tmp $@

# The routed DEF of a level under the set's names, for the abstract's check
$(foreach level,$(HANDOFF_LEVELS),$(NAME_DIR)/$(level)_final.def): $(NAME_DIR)/%_final.def: \
  $(PARTITION_DIR)/final.odb $(TOP_DIR)/final.odb scripts/handoff_names.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_names.py rename --suffix $(PRODUCT_SUFFIX) --kit $(KIT) $(call level_dir,$*)/final.def $@
endif

# Liberty views against the routed netlists with their parasitics, at each level and corner, in
# the functional mode. At the breakpoints (no driving cell, no load) a view agrees with its layout
# exactly wherever the path stays inside the level. In the top's view a path through a partition
# is timed through the partition's view, whose tables are interpolated at the slews and loads of
# the top's wires (up to 22 ps off at the slow corner in run 008). With the mode's driving cells
# and loads the top's tables are interpolated too, and every pin is one lumped capacitance where
# the layout has a wire, which moves the arcs by up to 15 ps at the slow corner.
VIEW_CHECK_DIR := $(CHECK_DIR)/views
VIEW_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
VIEW_TOLERANCE_NS := breakpoints 0.03 constrained 0.05

# $(1) level, $(2) corner, $(3) side (layout or view), $(4) view, $(5) folder for the view's side
liberty_check = SIDE=$(3) CORNER=$(2) TOP=$(call handoff_name,$(1)) WORK=$(or $(5),$(VIEW_CHECK_DIR)/$(1)) \
  MODE_SDC=constraints/$(1)_func.sdc CORNER_LIBS="$(call corner_libs,$(2))" \
  NETLISTS="$(call handoff_file,$(1),.v) $(if $(filter crinum_slc,$(1)),$(call handoff_file,slc_partition,.v))" \
  TOP_SPEF=$(call handoff_file,$(1),_$(2).spef) PARTITION_SPEF=$(call handoff_file,slc_partition,_$(2).spef) \
  PARTITION_INSTANCES="$(if $(filter crinum_slc,$(1)),$(HANDOFF_PARTITIONS))" \
  VIEW_LIB=$(or $(4),$(call handoff_file,$(1),_$(2).lib)) LAYOUT_TABLE=$(VIEW_CHECK_DIR)/$(1)/$(2)_layout.tsv \
  TOLERANCE_NS="$(VIEW_TOLERANCE_NS)" $(PNR_PIN) $(CHECK_LAYOUT) scripts/check_liberty_views.tcl

LAYOUT_TABLES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/$(level)/$(corner)_layout.tsv))

$(VIEW_CHECK_DIR)/slc_partition/%_layout.tsv: $(call handoff_file,slc_partition,.v) \
  $(call handoff_file,slc_partition,_%.spef) constraints/slc_partition_func.sdc \
  scripts/check_liberty_views.tcl
	@mkdir -p $(@D)
	$(call liberty_check,slc_partition,$*,layout) > $(@D)/$*_layout.log 2>&1 || (tail -20 $(@D)/$*_layout.log; exit 1)

$(VIEW_CHECK_DIR)/crinum_slc/%_layout.tsv: $(call handoff_file,crinum_slc,.v) $(call handoff_file,slc_partition,.v) \
  $(call handoff_file,crinum_slc,_%.spef) $(call handoff_file,slc_partition,_%.spef) \
  constraints/crinum_slc_func.sdc scripts/check_liberty_views.tcl
	@mkdir -p $(@D)
	$(call liberty_check,crinum_slc,$*,layout) > $(@D)/$*_layout.log 2>&1 || (tail -20 $(@D)/$*_layout.log; exit 1)

# Each arc that is off shows in the view's log; the summary has every view's spread and verdict
VIEW_LOGS := $(LAYOUT_TABLES:_layout.tsv=_view.log)

check-liberty-views: $(LAYOUT_TABLES) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(call handoff_file,$(level),_$(corner).lib)))
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
	  $(call liberty_check,$(level),$(corner),view) > $(VIEW_CHECK_DIR)/$(level)/$(corner)_view.log 2>&1 || status=1;)) \
	grep -h '^check_liberty_views\|^PASS\|^FAIL' $(VIEW_LOGS) | grep -v '^FAIL check_liberty_views: [a-z]* .* ns off$$'; \
	exit $$status

# Abstracts against the routed DEF of their level, under the set's names
lef_layout = $(if $(PRODUCT_SUFFIX),$(NAME_DIR)/$(1)_final.def,$(call level_dir,$(1))/final.def)
check-lef-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),.lef)) \
  $(PARTITION_DIR)/final.odb $(TOP_DIR)/final.odb $(if $(PRODUCT_SUFFIX),$(foreach level,$(HANDOFF_LEVELS),$(call lef_layout,$(level))))
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(PYTHON) scripts/check_lef_view.py --lef $(call handoff_file,$(level),.lef) --def $(call lef_layout,$(level)) \
	    --tech-lef $(TECH_LEF) || status=1;) \
	exit $$status

# Each resolved hand-off SDC against the original, every port's slack at every corner
check-sdc-views: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(level),_$(mode).sdc)))
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call sdc_session,$(level),$(mode),compare) > $(SDC_CHECK_DIR)/$(level)_$(mode)_compare.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL\|^resolve_sdc' $(SDC_CHECK_DIR)/$(level)_$(mode)_compare.log \
	    || { echo "FAIL check-sdc-views: $(level) $(mode) gave no verdict"; status=1; };)) \
	exit $$status

check-views: check-liberty-views check-lef-views check-sdc-views $(if $(PRODUCT_SUFFIX),check-name-map check-handoff-names)

# Each view check on its deliberate bad input must fail, with the lines that name the faults
check-views-bad: check-views-bad-liberty check-views-bad-lef check-views-bad-sdc \
  $(if $(PRODUCT_SUFFIX),check-views-bad-name-map check-views-bad-names)
	@echo "check-views-bad: every view check failed on its bad input"

$(BAD_DIR)/skewed_crinum_slc_slow.lib: $(call handoff_file,crinum_slc,_slow.lib) tests/cases/checks/skewed_liberty_view.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/skewed_liberty_view.py $< $@

check-views-bad-liberty: $(BAD_DIR)/skewed_crinum_slc_slow.lib $(VIEW_CHECK_DIR)/crinum_slc/slow_layout.tsv
	$(call expect_failure,liberty_views,$(call liberty_check,crinum_slc,slow,view,$<,$(BAD_DIR)/liberty_views),FAIL check_liberty_views: [a-z]* out_data)
	@grep -q 'in_valid setup .* the view has no arc' $(BAD_DIR)/liberty_views.log || { echo "liberty_views: the lost setup arc went unseen"; exit 1; }

$(BAD_DIR)/shifted_slc_partition.lef: $(call handoff_file,slc_partition,.lef) tests/cases/checks/shifted_lef_pin.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/shifted_lef_pin.py $< $@

check-views-bad-lef: $(BAD_DIR)/shifted_slc_partition.lef $(PARTITION_DIR)/final.odb \
  $(if $(PRODUCT_SUFFIX),$(call lef_layout,slc_partition))
	$(call expect_failure,lef_view,$(PYTHON) scripts/check_lef_view.py --lef $< --def $(call lef_layout,slc_partition) \
	  --tech-lef $(TECH_LEF),FAIL check_lef_view: pin beam_data\[0\])
	@grep -q 'Metal2 has .* routed shapes under no obstruction' $(BAD_DIR)/lef_view.log || { echo "lef_view: the missing Metal2 obstruction went unseen"; exit 1; }

# The top's resolved SDC with its reference pins dropped: the port delays then count from the
# ideal clock, as a reader that lacks the sign-off procedures would take them
$(BAD_DIR)/unreferenced_crinum_slc_func.sdc: $(call handoff_file,crinum_slc,_func.sdc) tests/cases/checks/unreferenced_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/unreferenced_sdc.py $< $@

# and the file in constraints/ itself, which still sources the sign-off procedures
check-views-bad-sdc: $(BAD_DIR)/unreferenced_crinum_slc_func.sdc
	$(call expect_failure,sdc_view,$(call sdc_session,crinum_slc,func,compare,$<),FAIL resolve_sdc: unreferenced_crinum_slc_func.sdc: [0-9]* of [0-9]* port slacks differ)
	$(call expect_failure,sdc_view_sourced,$(call sdc_session,crinum_slc,func,compare,constraints/crinum_slc_func.sdc),FAIL resolve_sdc: constraints/crinum_slc_func.sdc still uses source)

# The set under the inverse of its name map, against the build that sign-off read: GDS by KLayout's
# LayoutDiff, netlists by port, instance, master and connection, LEF, Liberty, SPEF and the spare
# lists as text
level_views = $(if $(filter crinum_slc,$(1)),$(TOP_VIEW_DIR),$(VIEW_DIR))
NAME_MAP_CHECK = $(PYTHON) scripts/check_handoff_map.py --names $(NAME_MAP)
NAME_MAP_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  --gds $(call handoff_file,$(level),.gds) $(call level_dir,$(level))/final.gds \
  --netlist $(call handoff_file,$(level),.v) $(call level_dir,$(level))/final.v \
  --text $(call handoff_file,$(level),.lef) $(call level_views,$(level))/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--text $(call handoff_file,$(level),_$(corner).lib) $(call level_views,$(level))/$(level)_$(corner).lib \
    --text $(call handoff_file,$(level),_$(corner).spef) $(NAME_DIR)/$(level)_$(corner).spef) \
  $(if $(filter 1,$(SPARES)),--text $(call handoff_file,$(level),_spares.tsv) $(call level_dir,$(level))/spares.tsv))

check-name-map: $(HANDOFF_DIR)/SHA256SUMS $(if $(PRODUCT_SUFFIX),$(filter $(NAME_DIR)/%,$(NAME_MAP_VIEWS)))
	@test -n "$(PRODUCT_SUFFIX)" || { echo "FAIL check-name-map: 1.x's set keeps the build's names, so it has no map"; exit 1; }
	$(NAME_MAP_CHECK) $(NAME_MAP_VIEWS)

# Suffix on every name of the set that is not the kit's, and no name shared with 1.x's set. A
# make of 1.x's set comes first, which on a clean build runs 1.x's flow through its hand-off.
OTHER_HANDOFF_DIR := build/handoff
HANDOFF_NAMES_CHECK = $(PYTHON) scripts/check_handoff_names.py --suffix $(PRODUCT_SUFFIX) --kit $(KIT) --other $(OTHER_HANDOFF_DIR)

.PHONY: other-handoff
other-handoff:
	$(MAKE) --no-print-directory handoff PRODUCT=base

check-handoff-names: $(HANDOFF_DIR)/SHA256SUMS $(if $(PRODUCT_SUFFIX),other-handoff)
	@test -n "$(PRODUCT_SUFFIX)" || { echo "FAIL check-handoff-names: 1.x's set keeps the build's names"; exit 1; }
	@test -f $(OTHER_HANDOFF_DIR)/SHA256SUMS || { echo "FAIL check-handoff-names: no 1.x set in $(OTHER_HANDOFF_DIR)"; exit 1; }
	$(HANDOFF_NAMES_CHECK) $(HANDOFF_FILES)

# A shape moved in the top's GDS and two data inputs of a mux swapped in the partition's netlist
MOVED_SHAPE_GDS := $(BAD_DIR)/moved_$(call handoff_name,crinum_slc).gds
SWAPPED_PINS_NETLIST := $(BAD_DIR)/swapped_$(call handoff_name,slc_partition).v

$(MOVED_SHAPE_GDS): $(call handoff_file,crinum_slc,.gds) tests/cases/checks/moved_gds_shape.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/moved_gds_shape.py $< $@

$(SWAPPED_PINS_NETLIST): $(call handoff_file,slc_partition,.v) tests/cases/checks/swapped_netlist_pins.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/swapped_netlist_pins.py $< $@

check-views-bad-name-map: $(MOVED_SHAPE_GDS) $(SWAPPED_PINS_NETLIST) $(HANDOFF_DIR)/SHA256SUMS
	$(call expect_failure,name_map_gds,$(NAME_MAP_CHECK) --gds $< $(TOP_DIR)/final.gds,FAIL check_handoff_map: moved_.* only in the hand-off GDS)
	$(call expect_failure,name_map_netlist,$(NAME_MAP_CHECK) --netlist $(word 2,$^) $(PARTITION_DIR)/final.v,FAIL check_handoff_map: swapped_.*/A0 on)

# The top's GDS with one via structure left under its build name, and the top's slow Liberty
# view with its library named as before release 2.1, under the file's own name
UNRENAMED_GDS := $(BAD_DIR)/unrenamed_$(call handoff_name,crinum_slc).gds
MISNAMED_LIBRARY := $(BAD_DIR)/misnamed/$(call handoff_name,crinum_slc)_slow.lib

$(UNRENAMED_GDS): $(call handoff_file,crinum_slc,.gds) tests/cases/checks/unrenamed_structure.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/unrenamed_structure.py $< $@ $(PRODUCT_SUFFIX)

$(MISNAMED_LIBRARY): $(call handoff_file,crinum_slc,_slow.lib)
	@mkdir -p $(@D)
	sed 's/^library (crinum_slc$(PRODUCT_SUFFIX)_slow)/library (crinum_slc_slow$(PRODUCT_SUFFIX))/' $< > $@
	@grep -q '^library (crinum_slc_slow$(PRODUCT_SUFFIX))' $@

check-views-bad-names: $(UNRENAMED_GDS) $(MISNAMED_LIBRARY) $(HANDOFF_DIR)/SHA256SUMS $(if $(PRODUCT_SUFFIX),other-handoff)
	$(call expect_failure,handoff_names,$(HANDOFF_NAMES_CHECK) $(subst $(call handoff_file,crinum_slc,.gds),$<,$(HANDOFF_FILES)),FAIL check_handoff_names: unrenamed_.* does not end in $(PRODUCT_SUFFIX))
	@grep -q 'FAIL check_handoff_names: unrenamed_.* is also in the other set (GDS structure in crinum_slc.gds)' $(BAD_DIR)/handoff_names.log \
	  || { echo "handoff_names: the name shared with 1.x's set went unseen"; exit 1; }
	$(call expect_failure,handoff_library_name,$(HANDOFF_NAMES_CHECK) $(subst $(call handoff_file,crinum_slc,_slow.lib),$(MISNAMED_LIBRARY),$(HANDOFF_FILES)),FAIL check_handoff_names: .*_slow.lib: Liberty library crinum_slc_slow$(PRODUCT_SUFFIX) is not named as its file)

# Approved cells and hold buffers in the netlists of the set. The top's netlist holds the
# partition as a cell, which the audit passes by its build name, so a renamed partition is added
# to a copy of the approved list.
NETLIST_APPROVED := $(if $(PRODUCT_SUFFIX),$(NAME_DIR)/approved_with_partition.txt,$(APPROVED))
netlist_lefs = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(if $(filter crinum_slc,$(1)),$(call handoff_file,slc_partition,.lef))
# $(1) level, $(2) netlist, $(3) limit in percent. The spares keep their names in the set, so the
# level's own list takes them out of the base, as on the routed database.
hold_netlist = LEFS="$(call netlist_lefs,$(1))" NETLIST=$(2) TOP=$(call handoff_name,$(1)) HOLD_LIMIT_PCT=$(3) \
  SPARE_LIST=$(if $(filter 1,$(SPARES)),$(call level_dir,$(1))/spares.tsv) $(CHECK_LAYOUT) scripts/hold_buffers.tcl

$(NAME_DIR)/approved_with_partition.txt: $(APPROVED)
	@mkdir -p $(@D)
	{ cat $<; echo $(call handoff_name,slc_partition); } > $@

check-netlists: check-netlist-audit check-netlist-hold

check-netlist-audit: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),.v)) $(NETLIST_APPROVED)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/audit_cells.py --approved $(NETLIST_APPROVED) \
	  $(call handoff_file,$(level),.v) || status=1;) \
	exit $$status

check-netlist-hold: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),.v) $(call handoff_file,$(level),.lef))
	@mkdir -p $(CHECK_DIR)/hold
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call hold_netlist,$(level),$(call handoff_file,$(level),.v),$(HOLD_LIMIT_PCT)) \
	    > $(CHECK_DIR)/hold/$(level)_netlist.log 2>&1 || status=1; \
	  grep '^hold_buffers\|^  \|^PASS\|^FAIL' $(CHECK_DIR)/hold/$(level)_netlist.log;) \
	exit $$status

# A hold buffer of the partition's netlist made a delay cell, and a hold limit that no netlist meets
DELAY_CELL_NETLIST := $(BAD_DIR)/delay_cell_$(call handoff_name,slc_partition).v

$(DELAY_CELL_NETLIST): $(call handoff_file,slc_partition,.v) tests/cases/checks/delay_cell_hold.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/checks/delay_cell_hold.py $< $@

check-bad-netlists: check-bad-netlist-audit check-bad-netlist-hold

check-bad-netlist-audit: $(DELAY_CELL_NETLIST) $(NETLIST_APPROVED)
	$(call expect_failure,netlist_audit,$(PYTHON) scripts/audit_cells.py --approved $(NETLIST_APPROVED) $<,unapproved sg13g2_dlygate4sd3_1)

check-bad-netlist-hold: $(call handoff_file,slc_partition,.v)
	$(call expect_failure,netlist_hold,$(call hold_netlist,slc_partition,$<,$(BAD_HOLD_LIMIT_PCT)),FAIL hold_buffers)

# Metal and Activ density of the delivered top, with the partitions in it, by the kit's density
# deck. The block has no fill, so the deck's minimum densities are expected to fail; the report
# is for the chip's fill. About 30 minutes, so it is not part of make signoff.
DENSITY_DIR := $(CHECK_DIR)/density
DENSITY_THREADS ?= 4
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: report-density
report-density: $(call handoff_file,crinum_slc,.gds)
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	-$(PYTHON) $(KIT_DRC) --path=$< --topcell=$(call handoff_name,crinum_slc) --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(DENSITY_DIR)/run > $(DENSITY_DIR)/deck.log 2>&1
	@grep -o '[A-Za-z0-9]* *Density % = .*' $(DENSITY_DIR)/deck.log | tee $(DENSITY_DIR)/density.txt
	@grep -q 'TopMetal2 *Density %' $(DENSITY_DIR)/density.txt \
	  || { echo "report-density: the deck gave no density table (see $(DENSITY_DIR)/deck.log)"; exit 1; }
	@grep -o "Violated rules are : .*" $(DENSITY_DIR)/deck.log | tee -a $(DENSITY_DIR)/density.txt || true

# Antennas of the delivered top, with the partitions in it, by a stricter copy of the kit's
# antenna deck, which counts a gate as protected only by a diode that its net reaches on the
# layer under test or below. The kit's deck also takes a diode joined through a higher metal,
# and so passes the nets into a partition's inputs. The copy is made at run time in the build
# folder. About 30 minutes, so it is not part of make signoff.
ANTENNA_DIR := $(CHECK_DIR)/antenna
ANTENNA_THREADS ?= 4
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_DECK := $(ANTENNA_DIR)/strict_antenna.drc
# $(1) GDS, $(2) top cell, $(3) report database. The deck takes a relative report path from the
# GDS file's folder, so both are given in full.
strict_antenna = klayout -b -r $(STRICT_ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS)

# Four lines change: each layer's ratio is zero where a diode is on the net at that layer, the
# deck's own diode flag is always clear, and the deck finds its rule values in the kit
$(STRICT_ANTENNA_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 4 || { echo "strict antenna deck: the kit's deck did not take the four edits"; exit 1; }
	mv $@.tmp $@

.PHONY: report-antenna-strict check-bad-antenna
report-antenna-strict: $(call handoff_file,crinum_slc,.gds) $(STRICT_ANTENNA_DECK) scripts/antenna_report.py
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna.txt
	$(call strict_antenna,$<,$(call handoff_name,crinum_slc),$(ANTENNA_DIR)/antenna.lyrdb) > $(ANTENNA_DIR)/deck.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/deck.log; exit 1; }
	$(PYTHON) scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/antenna.txt; exit $${PIPESTATUS[0]}

# A gate under a Metal2 plate whose diode joins it only on Metal3, which the kit's deck passes
LATE_DIODE_GDS := $(BAD_DIR)/late_diode_antenna.gds

$(LATE_DIODE_GDS): tests/cases/checks/late_diode_antenna.py
	@mkdir -p $(@D)
	$(PYTHON) $< $(KIT) $@

check-bad-antenna: $(LATE_DIODE_GDS) $(STRICT_ANTENNA_DECK) scripts/antenna_report.py
	@rm -f $(BAD_DIR)/late_diode_antenna.lyrdb
	$(call strict_antenna,$<,late_diode_antenna,$(BAD_DIR)/late_diode_antenna.lyrdb) > $(BAD_DIR)/late_diode_antenna_deck.log 2>&1
	$(call expect_failure,antenna,$(PYTHON) scripts/antenna_report.py $(BAD_DIR)/late_diode_antenna.lyrdb,FAIL antenna_report: .*Ant.b_Metal2 in late_diode_antenna at)
