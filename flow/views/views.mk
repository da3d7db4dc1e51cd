# HAND-OFF VIEWS
# One folder a level with the views of its finished layout. Logs, reports
# and input lists go to a work folder.
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ROOT := $(FLOW_ROOT)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
# Constraints are checked where sign-off times them.
VIEW_TIMED_CORNERS := slow fast
VIEW_LEVELS := txc_slice txc_top
TCLSH ?= tclsh

# The texture pipeline's order of the west pins, from the north.
WEST_PIN_ORDER ?= $(FLOW_ROOT)/txc_top/west_pins.txt

# The flow's files are named by their full path, so make takes them as they
# stand and never reruns the flow for a view, and a missing one stops the
# build. The hand-off must come from the layout that was signed off.
VIEW_FLOW := $(abspath $(FLOW_BUILD))
VIEW_SLICE_ABSTRACT := $(abspath $(SLICE_ABSTRACT_DIR))
VIEW_RULES := $(abspath $(RULES_FILE))

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) .v .spef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_TIMED_CORNERS),.$(mode)_$(corner).sdc)) .pins .spares.tsv .spare_groups.tsv)

# A flow file is current while the inputs listed for it still match.
# Arguments: file, its list of inputs.
define flow_current
	@test -s $(1) || { echo "views: $(1) is missing" >&2; exit 1; }
	@sha256sum --check --quiet $(2) > /dev/null 2>&1 \
	  || { echo "views: $(1) no longer matches its inputs in $(2), run the flow first" >&2; exit 1; }
endef

# Copies a file that the flow writes with a database. Arguments: file,
# database, its list of inputs.
define view_copy
	$(call flow_current,$(2),$(3))
	@test -s $(1) || { echo "views: $(1) is missing" >&2; exit 1; }
	@test ! $(2) -nt $(1) || { echo "views: $(1) is older than $(2)" >&2; exit 1; }
	@mkdir -p $(@D)
	cp $(1) $@.tmp && mv $@.tmp $@
endef

# Runs one script of this folder on a finished layout. Arguments: level,
# script, log name, variables.
define view_run
	$(need_pnr)
	$(call flow_current,$(VIEW_FLOW)/$(1)/finish.odb,$(VIEW_FLOW)/$(1)/finish.inputs)
	@mkdir -p $(@D) $(VIEWS_WORK)/$(1)
	FLOW_BUILD=$(VIEWS_WORK)/$(1) VIEW_DB=$(VIEW_FLOW)/$(1)/finish.odb $(4) \
	  $(PNR) $(VIEWS_ROOT)/$(2).tcl > $(VIEWS_WORK)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/$(3).log; exit 1; }
endef

# EVERY LEVEL
# GDS, netlist, parasitics, constraints by mode and the pin order. The
# flow extracts once, with the kit's only set of extraction rules, so one
# SPEF serves every corner.
define level_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEW_FLOW)/$(1)/finish.gds
	$$(call view_copy,$$<,$$<,$$<.inputs)

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEW_FLOW)/$(1)/finish.v $(VIEW_FLOW)/$(1)/finish.odb
	$$(call view_copy,$$<,$(VIEW_FLOW)/$(1)/finish.odb,$(VIEW_FLOW)/$(1)/finish.inputs)

# A net named as a port that it does not reach is renamed in the netlist
# but not in the SPEF, which beside the netlist then gives its wires to the
# port's net. Such a pair is not handed off.
$(VIEWS_WORK)/$(1)/names.inputs: $(VIEW_FLOW)/$(1)/finish.odb $(VIEWS_ROOT)/names.tcl
$(VIEWS_WORK)/$(1)/names.rpt: $(VIEWS_WORK)/$(1)/names.inputs
	$$(call view_run,$(1),names,names)
	grep '^NAMES' $(VIEWS_WORK)/$(1)/names.log > $$@

$(VIEWS_DIR)/$(1)/$(1).spef: $(VIEW_FLOW)/$(1)/finish.spef $(VIEW_FLOW)/$(1)/finish.odb $(VIEWS_WORK)/$(1)/names.rpt
	$$(call view_copy,$$<,$(VIEW_FLOW)/$(1)/finish.odb,$(VIEW_FLOW)/$(1)/finish.inputs)

# The spare list, each cell with its master and place, and each group with
# the worst setup slack at the slow corner among the registers in its reach,
# as the spare report wrote them from the finished layout. After a
# metal-only change the list marks each cell used or free.
$(VIEWS_DIR)/$(1)/$(1).spares.tsv: $(VIEW_FLOW)/$(1)/spares.tsv $(VIEW_FLOW)/$(1)/finish.odb
	$$(call view_copy,$$<,$(VIEW_FLOW)/$(1)/finish.odb,$(VIEW_FLOW)/$(1)/finish.inputs)

$(VIEWS_DIR)/$(1)/$(1).spare_groups.tsv: $(VIEW_FLOW)/$(1)/spare_groups.tsv $(VIEW_FLOW)/$(1)/finish.odb
	$$(call view_copy,$$<,$(VIEW_FLOW)/$(1)/finish.odb,$(VIEW_FLOW)/$(1)/finish.inputs)

$(VIEWS_WORK)/$(1)/$(1).pins.inputs: $(VIEW_FLOW)/$(1)/finish.odb $(VIEWS_ROOT)/pins.tcl $(FLOW_ROOT)/lib/floorplan.tcl
$(VIEWS_DIR)/$(1)/$(1).pins: $(VIEWS_WORK)/$(1)/$(1).pins.inputs
	$$(call view_run,$(1),pins,pins,VIEW_PINS=$$@)
	@grep '^PINS' $(VIEWS_WORK)/$(1)/pins.log

# Delays fall from the slow corner to the fast one in every view.
$(VIEWS_WORK)/$(1)/corners.rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) $(VIEWS_ROOT)/corners.tcl $(VIEWS_ROOT)/verdict.tcl
	@mkdir -p $$(@D)
	$(TCLSH) $(VIEWS_ROOT)/corners.tcl $$@ $$(filter %.lib,$$^)

.PHONY: views-$(1)
views-$(1): $(call view_files,$(1)) $(VIEWS_WORK)/$(1)/corners.rpt $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(1)/$(1).$(mode).sdc.rpt)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# CONSTRAINTS
# The project's constraints take their port budgets from the sign-off
# helper, which the hand-off does not have. Each mode's file is written by
# the timer once the constraints are read, with the slow and the fast
# corner loaded, so the reference pins stand resolved. Read back alone on
# the handed-off netlist and parasitics, the file must time every endpoint
# as the project's constraints do at each corner, to within 1 ps.
VIEW_BLOCKS_txc_top := txc_slice

# Views of a level's hardened blocks. Arguments: level, corners.
view_block_libs = $(foreach block,$(VIEW_BLOCKS_$(1)),$(foreach corner,$(2),$(VIEWS_DIR)/$(block)/$(block)_$(corner).lib))
view_block_lefs = $(foreach block,$(VIEW_BLOCKS_$(1)),$(VIEWS_DIR)/$(block)/$(block).lef)

# Inputs of every constraints session of a level, beside the constraints.
view_sdc_inputs = $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).spef $(call view_block_lefs,$(1)) \
  $(VIEWS_ROOT)/sdc.tcl $(FLOW_ROOT)/lib/kit.tcl $(FLOW_ROOT)/lib/spares_used.tcl $(SPARES_USED_$(1))

# Runs the constraints script on the handed-off views, in the timer that
# sign-off uses. Arguments: level, log name, corners, variables.
define view_sdc_run
	@mkdir -p $(@D) $(VIEWS_WORK)/$(1)
	VIEW_LEVEL=$(1) VIEW_MACROS="$(MACROS_$(1))" VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	  VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef VIEW_CORNERS="$(3)" VIEW_BLOCK_LIBS="$(call view_block_libs,$(1),$(3))" \
	  VIEW_BLOCK_LEFS="$(call view_block_lefs,$(1))" SPARES_USED=$(SPARES_USED_$(1)) $(4) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit $(VIEWS_ROOT)/sdc.tcl > $(VIEWS_WORK)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/$(2).log; exit 1; }
	@grep '^SDC' $(VIEWS_WORK)/$(1)/$(2).log
endef

# Each corner's file is written with that corner alone, so that its port
# budgets count from the register nearest that corner's mean arrival, as
# sign-off times them. Written with both corners loaded, the top's file took
# a register 1.6 ps off the slow corner's mean, the nearest to both means
# that the layout had (run C3). Arguments: level, mode, corner.
define corner_constraints
$(VIEWS_WORK)/$(1)/$(1).$(2)_$(3).sdc.inputs: $(call grade_sdc,$(1),$(2),$(GRADE)) $(call view_sdc_inputs,$(1)) \
  $(call view_block_libs,$(1),$(3))
$(VIEWS_DIR)/$(1)/$(1).$(2)_$(3).sdc: $(VIEWS_WORK)/$(1)/$(1).$(2)_$(3).sdc.inputs
	$$(call view_sdc_run,$(1),sdc_$(2)_$(3),$(3),VIEW_SDC_ROLE=write VIEW_SDC=$(call grade_sdc,$(1),$(2),$(GRADE)) VIEW_SDC_OUT=$$@)
endef

define mode_constraints
$(foreach corner,$(VIEW_TIMED_CORNERS),$(eval $(call corner_constraints,$(1),$(2),$(corner))))

$(VIEWS_WORK)/$(1)/$(2)_%.project.inputs: $(call grade_sdc,$(1),$(2),$(GRADE)) $(call view_sdc_inputs,$(1)) \
  $(call view_block_libs,$(1),%) content-force
	$$(content_sums)
$(VIEWS_WORK)/$(1)/$(2)_%.project.times: $(VIEWS_WORK)/$(1)/$(2)_%.project.inputs
	$$(call view_sdc_run,$(1),$(2)_$$*.project,$$*,VIEW_SDC_ROLE=project VIEW_SDC=$(call grade_sdc,$(1),$(2),$(GRADE)) VIEW_TIMES=$$@)

$(VIEWS_WORK)/$(1)/$(2)_%.handoff.inputs: $(VIEWS_DIR)/$(1)/$(1).$(2)_%.sdc $(call view_sdc_inputs,$(1)) \
  $(call view_block_libs,$(1),%) content-force
	$$(content_sums)
$(VIEWS_WORK)/$(1)/$(2)_%.handoff.times: $(VIEWS_WORK)/$(1)/$(2)_%.handoff.inputs
	$$(call view_sdc_run,$(1),$(2)_$$*.handoff,$$*,VIEW_SDC_ROLE=handoff VIEW_SDC=$(VIEWS_DIR)/$(1)/$(1).$(2)_$$*.sdc VIEW_TIMES=$$@)

.SECONDARY: $(foreach corner,$(VIEW_TIMED_CORNERS),$(VIEWS_WORK)/$(1)/$(2)_$(corner).project.inputs $(VIEWS_WORK)/$(1)/$(2)_$(corner).handoff.inputs)

$(VIEWS_WORK)/$(1)/$(1).$(2).sdc.rpt: $(foreach corner,$(VIEW_TIMED_CORNERS),$(VIEWS_WORK)/$(1)/$(2)_$(corner).project.times \
  $(VIEWS_WORK)/$(1)/$(2)_$(corner).handoff.times) $(VIEWS_ROOT)/sdc_compare.tcl $(VIEWS_ROOT)/verdict.tcl
	$(TCLSH) $(VIEWS_ROOT)/sdc_compare.tcl $$@ $$(filter %.times,$$^)
endef

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,$(level),$(mode)))))

# SLICE
# The abstract and timing views that the flow wrote for the top, from the
# finished slice (make flow-txc_slice-abstract).
define slice_view_copy
	@grep -qx finish $(VIEW_SLICE_ABSTRACT)/view_stage \
	  || { echo "views: the slice views come from stage $$(cat $(VIEW_SLICE_ABSTRACT)/view_stage), not finish" >&2; exit 1; }
	$(call view_copy,$(1),$(1),$(1).inputs)
endef

$(VIEWS_DIR)/txc_slice/txc_slice.lef: $(VIEW_SLICE_ABSTRACT)/txc_slice.lef
	$(call slice_view_copy,$<)

$(VIEWS_DIR)/txc_slice/txc_slice_%.lib: $(VIEW_SLICE_ABSTRACT)/txc_slice_%.lib
	$(call slice_view_copy,$<)

# TOP ABSTRACT
# The reserved M7 tracks stay open for the cluster's routes, and a band
# along each edge stays open for the wires to the pins.
TOP_VIEW_DB := $(VIEW_FLOW)/txc_top/finish.odb

$(VIEWS_WORK)/txc_top/txc_top.lef.inputs: $(TOP_VIEW_DB) $(VIEWS_ROOT)/abstract.tcl $(VIEW_RULES) \
  $(FLOW_ROOT)/rules/tracks.tcl $(FLOW_ROOT)/lib/floorplan.tcl $(FLOW_ROOT)/lib/abstract.tcl
$(VIEWS_DIR)/txc_top/txc_top.lef: $(VIEWS_WORK)/txc_top/txc_top.lef.inputs
	$(call view_run,txc_top,abstract,abstract,RULES_FILE=$(VIEW_RULES) VIEW_RAW_LEF=$(VIEWS_WORK)/txc_top/txc_top.raw.lef VIEW_LEF=$@)
	@grep '^ABSTRACT' $(VIEWS_WORK)/txc_top/abstract.log

# TOP TIMING VIEWS
# Each corner in a session of its own, with the slice's view at the same
# corner and from a copy of the constraints without set_driving_cell.
TOP_VIEW_SDC := $(VIEWS_WORK)/txc_top/txc_top.views.sdc

$(TOP_VIEW_SDC): $(SDC_txc_top)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	@! grep -q set_driving_cell $@.tmp || { echo "views: set_driving_cell is left in $@.tmp" >&2; exit 1; }
	mv $@.tmp $@

$(VIEWS_WORK)/txc_top/txc_top_%.lib.inputs: $(TOP_VIEW_DB) $(VIEW_FLOW)/txc_top/finish.spef $(VIEW_SLICE_ABSTRACT)/txc_slice_%.lib \
  $(TOP_VIEW_SDC) $(VIEWS_ROOT)/timing_view.tcl $(FLOW_ROOT)/lib/kit.tcl $(FLOW_ROOT)/lib/stage.tcl $(VIEW_TIMER_TCL) content-force
	$(content_sums)
# Kept, so that a view is not built again for a list that was only remade.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/txc_top/txc_top_$(corner).lib.inputs)
$(VIEWS_DIR)/txc_top/txc_top_%.lib: $(VIEWS_WORK)/txc_top/txc_top_%.lib.inputs
	$(call flow_current,$(VIEW_SLICE_ABSTRACT)/txc_slice_$*.lib,$(VIEW_SLICE_ABSTRACT)/txc_slice_$*.lib.inputs)
	$(call view_run,txc_top,timing_view,view_$*,VIEW_CORNER=$* VIEW_MACROS="$(MACROS_txc_top)" \
	  VIEW_BLOCK_LIBS=$(VIEW_SLICE_ABSTRACT)/txc_slice_$*.lib VIEW_SPEF=$(VIEW_FLOW)/txc_top/finish.spef \
	  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_TIMER_TCL=$(VIEW_TIMER_TCL) VIEW_LIB=$@)

# WEST PIN ORDER
# The finished top's west pins must stand in the written order.
$(VIEWS_WORK)/txc_top/west_pins.rpt: $(VIEWS_DIR)/txc_top/txc_top.pins $(WEST_PIN_ORDER) $(VIEWS_ROOT)/pin_order.tcl
	@mkdir -p $(@D)
	$(TCLSH) $(VIEWS_ROOT)/pin_order.tcl $(WEST_PIN_ORDER) $< west $@

views-txc_top: $(VIEWS_WORK)/txc_top/west_pins.rpt

.PHONY: views
views: $(addprefix views-,$(VIEW_LEVELS))
