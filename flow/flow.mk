# PLACE AND ROUTE FLOW
# One target for each stage of each block. A stage reads the database of the
# stage before it and writes its own, so make restarts from the stage whose
# inputs changed. $(PNR) comes from tools/tools.mk and runs one Tcl script.

-include tools/tools.mk

FLOW_ROOT := flow
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
RULES_FILE := $(FLOW_BUILD)/rules/asap7_rules.tcl

NETLIST_txc_slice ?= build/synth/txc_slice/synth.v
NETLIST_txc_top ?= build/synth/txc_top/synth.v
SDC_txc_slice ?= constraints/txc_slice.func.sdc
SDC_txc_top ?= constraints/txc_top.func.sdc
SHIFT_SDC_txc_slice ?= constraints/txc_slice.shift.sdc
SHIFT_SDC_txc_top ?= constraints/txc_top.shift.sdc

MACROS_txc_slice := fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64
MACROS_txc_top := fakeregfile_64x64 fakeregfile_128x64

# The abstract and timing-view scripts read a finished layout and are inputs
# of the views alone, the path classes script of its report alone, and the
# spare report and the reader of the used spares of the own scripts alone.
FLOW_VIEW_LIB := $(FLOW_ROOT)/lib/abstract.tcl $(FLOW_ROOT)/lib/timing_view.tcl
FLOW_REPORT_LIB := $(FLOW_ROOT)/lib/path_classes.tcl
FLOW_SPARE_REPORT := $(FLOW_ROOT)/lib/spare_report.tcl $(FLOW_ROOT)/lib/spares_used.tcl
FLOW_LIB := $(filter-out $(FLOW_VIEW_LIB) $(FLOW_REPORT_LIB) $(FLOW_SPARE_REPORT),$(wildcard $(FLOW_ROOT)/lib/*.tcl)) $(FLOW_ROOT)/rules/tracks.tcl $(RULES_FILE)

# The slice views come from its finished layout. CI plans the top against
# the placed slice instead.
SLICE_VIEW_STAGE ?= finish
SLICE_ABSTRACT_DIR := $(FLOW_BUILD)/txc_slice/abstract
SLICE_CORNERS := slow typical fast
SLICE_LIBS := $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT_DIR)/txc_slice_$(corner).lib)
SLICE_ABSTRACT := $(SLICE_ABSTRACT_DIR)/txc_slice.lef $(SLICE_LIBS)

# A router hook may come with the tools, to be sourced ahead of global routing,
# another ahead of the finish stage's repair, and another for the timer that
# writes the timing views.
PRE_GLOBAL_ROUTE_TCL ?=
FINISH_REPAIR_TCL ?=
VIEW_TIMER_TCL ?=

export PLATFORM_DIR RULES_FILE

define need_pnr
	@test -n "$(PNR)" || { echo "flow: PNR is not set, tools/tools.mk must give the router command" >&2; exit 1; }
endef

# Runs one stage script of a block and keeps its log beside the database.
# Arguments: block, script, log name, further variables.
define run_stage
	$(need_pnr)
	@mkdir -p $(FLOW_BUILD)/$(1)
	FLOW_BUILD=$(FLOW_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	  SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL) FINISH_REPAIR_TCL=$(FINISH_REPAIR_TCL) $(4) \
	  $(PNR) $(FLOW_ROOT)/$(1)/$(2).tcl > $(FLOW_BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }
endef

# RULES
$(RULES_FILE:.tcl=.inputs): $(FLOW_ROOT)/rules/rules.tcl $(FLOW_ROOT)/lib/kit.tcl
$(RULES_FILE): $(RULES_FILE:.tcl=.inputs)
	$(need_pnr)
	@mkdir -p $(dir $@)
	RULES_MODE=derive $(PNR) $(FLOW_ROOT)/rules/rules.tcl > $(FLOW_BUILD)/rules/derive.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/rules/derive.log; exit 1; }
	@grep '^RULES' $(FLOW_BUILD)/rules/derive.log

# STAGES
# Each stage depends on a list of its inputs' checksums, which changes only
# when their content does (see the Makefile). Every stage reads the
# constraints again, and a stage that prints slack lines times the shift
# constraints too.
# Arguments: block, extra inputs of the floorplan.
CLOCK_INPUTS_txc_top = $(SLICE_ABSTRACT_DIR)/txc_slice_slow.insertion

define block_stages
$(FLOW_BUILD)/$(1)/floorplan.inputs: $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW_LIB) $(2) \
  $(FLOW_ROOT)/$(1)/setup.tcl $(FLOW_ROOT)/$(1)/floorplan.tcl $(FLOW_ROOT)/$(1)/pdn.tcl $(FLOW_ROOT)/scan/swap.tcl
$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.inputs
	$$(call run_stage,$(1),floorplan,floorplan)

$(FLOW_BUILD)/$(1)/place.inputs: $(FLOW_BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_ROOT)/$(1)/place.tcl $(FLOW_ROOT)/scan/stitch.tcl \
  $(FLOW_ROOT)/lib/spares.tcl
$(FLOW_BUILD)/$(1)/place.odb: $(FLOW_BUILD)/$(1)/place.inputs
	$$(call run_stage,$(1),place,place)

$(FLOW_BUILD)/$(1)/cts.inputs: $(FLOW_BUILD)/$(1)/place.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_ROOT)/$(1)/clock.tcl $(CLOCK_INPUTS_$(1))
$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.inputs
	$$(call run_stage,$(1),clock,cts)

$(FLOW_BUILD)/$(1)/route.inputs: $(FLOW_BUILD)/$(1)/cts.odb $(SDC_$(1)) $(FLOW_ROOT)/$(1)/route.tcl $(FLOW_ROOT)/steps/route.tcl $(PRE_GLOBAL_ROUTE_TCL) \
  $(FLOW_ROOT)/steps/trunk_jogs.tcl $(FLOW_ROOT)/rules/report.tcl
$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.inputs
	$$(call run_stage,$(1),route,route)

$(FLOW_BUILD)/$(1)/finish.inputs: $(FLOW_BUILD)/$(1)/route.odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_ROOT)/$(1)/eco.tcl $(FLOW_ROOT)/steps/finish.tcl $(FINISH_REPAIR_TCL) \
  $(FLOW_ROOT)/steps/parasitics.tcl $(FLOW_ROOT)/steps/trunk_jogs.tcl $(FLOW_ROOT)/rules/report.tcl
$(FLOW_BUILD)/$(1)/finish.odb: $(FLOW_BUILD)/$(1)/finish.inputs
	$$(call run_stage,$(1),eco,finish)

$(FLOW_BUILD)/$(1)/finish.gds.inputs: $(FLOW_BUILD)/$(1)/finish.odb $(FLOW_ROOT)/lib/stream.py $(3)
$(FLOW_BUILD)/$(1)/finish.gds: $(FLOW_BUILD)/$(1)/finish.gds.inputs
	STREAM_DEF=$(FLOW_BUILD)/$(1)/finish.def STREAM_GDS=$$@ STREAM_MACROS="$(MACROS_$(1))" \
	  STREAM_EXTRA_LEF="$(4)" STREAM_EXTRA_GDS="$(3)" \
	  $(KLAYOUT) -zz -r $(FLOW_ROOT)/lib/stream.py > $(FLOW_BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/stream.log; exit 1; }

$(FLOW_BUILD)/$(1)/place.png.inputs: $(FLOW_BUILD)/$(1)/place.odb $(FLOW_ROOT)/lib/picture.tcl
$(FLOW_BUILD)/$(1)/place.png: $(FLOW_BUILD)/$(1)/place.png.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(MACROS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/place.def \
	  PICTURE_PNG=$$@ PICTURE_EXTRA_LEF="$(4)" \
	  $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/lib/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1

$(FLOW_BUILD)/$(1)/finish.png.inputs: $(FLOW_BUILD)/$(1)/finish.odb $(FLOW_ROOT)/lib/picture.tcl
$(FLOW_BUILD)/$(1)/finish.png: $(FLOW_BUILD)/$(1)/finish.png.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(MACROS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/finish.def \
	  PICTURE_PNG=$$@ PICTURE_EXTRA_LEF="$(4)" \
	  $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/lib/picture.tcl > $(FLOW_BUILD)/$(1)/finish_picture.log 2>&1

.PHONY: flow-$(1)-picture
flow-$(1)-picture: $(FLOW_BUILD)/$(1)/finish.png

.PHONY: flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-route flow-$(1)-finish
flow-$(1)-floorplan: $(FLOW_BUILD)/$(1)/floorplan.odb
flow-$(1)-place: $(FLOW_BUILD)/$(1)/place.odb $(FLOW_BUILD)/$(1)/place.png
flow-$(1)-cts: $(FLOW_BUILD)/$(1)/cts.odb
flow-$(1)-route: $(FLOW_BUILD)/$(1)/route.odb
flow-$(1)-finish: $(FLOW_BUILD)/$(1)/finish.odb $(FLOW_BUILD)/$(1)/finish.gds
endef

# Arguments: block, extra inputs of the floorplan, GDS and LEF of its blocks.
$(eval $(call block_stages,txc_slice,,,))
$(eval $(call block_stages,txc_top,$(SLICE_ABSTRACT) $(FLOW_ROOT)/txc_top/west_pins.txt doc/pins/txc_top.pins,$(FLOW_BUILD)/txc_slice/finish.gds,$(SLICE_ABSTRACT_DIR)/txc_slice.lef))

# SLICE ABSTRACT
# The LEF leaves the reserved M6 tracks open for the top. Each timing view
# is written in a session with its corner alone, from a copy of the
# constraints without set_driving_cell.
SLICE_VIEW_DB := $(FLOW_BUILD)/txc_slice/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_SDC := $(SLICE_ABSTRACT_DIR)/txc_slice.views.sdc
SLICE_VIEW_MARK := $(SLICE_ABSTRACT_DIR)/view_stage

# The mark changes only with the stage, so views follow a change of stage.
.PHONY: flow-view-stage
$(SLICE_VIEW_MARK): flow-view-stage
	@mkdir -p $(@D)
	@echo $(SLICE_VIEW_STAGE) | cmp -s - $@ || echo $(SLICE_VIEW_STAGE) > $@

$(SLICE_ABSTRACT_DIR)/txc_slice.lef.inputs: $(SLICE_VIEW_DB) $(SLICE_VIEW_MARK) $(FLOW_ROOT)/lib/abstract.tcl $(FLOW_ROOT)/txc_slice/setup.tcl
$(SLICE_ABSTRACT_DIR)/txc_slice.lef: $(SLICE_ABSTRACT_DIR)/txc_slice.lef.inputs
	$(call run_stage,txc_slice,../lib/abstract,abstract,VIEW_STAGE=$(SLICE_VIEW_STAGE))

$(SLICE_VIEW_SDC).inputs: $(SDC_txc_slice)
$(SLICE_VIEW_SDC): $(SLICE_VIEW_SDC).inputs
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_txc_slice) > $@

# The finished layout's views time its extracted parasitics, so they follow
# the SPEF too.
$(SLICE_ABSTRACT_DIR)/txc_slice_%.lib.inputs: $(SLICE_VIEW_DB) $(SLICE_VIEW_MARK) $(SLICE_VIEW_SDC) $(FLOW_ROOT)/lib/timing_view.tcl $(FLOW_ROOT)/txc_slice/setup.tcl \
  $(VIEW_TIMER_TCL) $(if $(filter finish,$(SLICE_VIEW_STAGE)),$(FLOW_BUILD)/txc_slice/finish.spef) content-force
	$(content_sums)
# Made by a pattern, so kept by name beside its view.
.SECONDARY: $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT_DIR)/txc_slice_$(corner).lib.inputs)
$(SLICE_ABSTRACT_DIR)/txc_slice_%.lib: $(SLICE_ABSTRACT_DIR)/txc_slice_%.lib.inputs
	$(call run_stage,txc_slice,../lib/timing_view,view_$*,VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_CORNER=$* VIEW_SDC=$(SLICE_VIEW_SDC) VIEW_TIMER_TCL=$(VIEW_TIMER_TCL))

# The slice's mean insertion is written with each finished view, and the
# top's clock stage reads the slow corner's.
$(SLICE_ABSTRACT_DIR)/txc_slice_%.insertion: $(SLICE_ABSTRACT_DIR)/txc_slice_%.lib
	@test -s $@ || { echo "flow: $@ was not written with its view" >&2; exit 1; }

.PHONY: flow-txc_slice-abstract
flow-txc_slice-abstract: $(SLICE_ABSTRACT)

# RULE REPORT
# On the finished database of each block. Make skips pattern rules for
# phony targets, so each block gets its own rule.
define rules_report
.PHONY: flow-rules-report-$(1)
flow-rules-report-$(1): $(FLOW_BUILD)/$(1)/finish.odb $(RULES_FILE) $(wildcard $(FLOW_ROOT)/rules/*.tcl) $(FLOW_ROOT)/lib/clock_nets.tcl
	$$(need_pnr)
	RULES_MODE=report RULES_DB=$$< RULES_BLOCK=$(1) RULES_REPORT=$(FLOW_BUILD)/$(1)/rules.rpt \
	  $$(PNR) $(FLOW_ROOT)/rules/rules.tcl > $(FLOW_BUILD)/$(1)/rules.log 2>&1 \
	  || { grep '^RULES' $(FLOW_BUILD)/$(1)/rules.log | tail -20; exit 1; }
	@grep '^RULES' $(FLOW_BUILD)/$(1)/rules.log | tail -1
endef

$(foreach block,txc_slice txc_top,$(eval $(call rules_report,$(block))))

# PATH CLASSES
# The worst setup paths of each class at the slow corner and, after the
# tree, the clock arrivals at the port registers, from a stage's database.
# Make skips pattern rules for phony targets, so each stage is named.
CLASS_STAGES := place cts route finish

define path_classes
$(FLOW_BUILD)/$(1)/%.classes.rpt: $(FLOW_BUILD)/$(1)/%.odb $(SDC_$(1)) $(FLOW_REPORT_LIB) $(FLOW_ROOT)/$(1)/setup.tcl
	$$(call run_stage,$(1),../lib/path_classes,$$*.classes,CLASSES_BLOCK=$(1) CLASSES_STAGE=$$*)
	@grep -E '^(CLASS|PORTREG) ' $$@

.PHONY: $(foreach stage,$(CLASS_STAGES),flow-classes-$(1)-$(stage))
$(foreach stage,$(CLASS_STAGES),flow-classes-$(1)-$(stage)): flow-classes-$(1)-%: $(FLOW_BUILD)/$(1)/%.classes.rpt
endef

$(foreach block,txc_slice txc_top,$(eval $(call path_classes,$(block))))

# SPARE REPORT
# Each block's finished layout against the spare groups that its place
# stage fixed: every cell there and whole, inputs tied, outputs open, the
# reach from every register, and the slack around each group. The spares
# that a metal-only change used are held to its list instead.
define spare_report
.PHONY: flow-spares-$(1)
flow-spares-$(1): $(FLOW_BUILD)/$(1)/finish.odb $(FLOW_SPARE_REPORT) $(FLOW_ROOT)/lib/spares.tcl $(FLOW_ROOT)/$(1)/setup.tcl $(SPARES_USED_$(1))
	$$(call run_stage,$(1),../lib/spare_report,spares,SPARES_BLOCK=$(1) SPARES_USED=$(SPARES_USED_$(1)))
	@grep '^SPARES' $(FLOW_BUILD)/$(1)/spares.log | tail -2
endef

$(foreach block,txc_slice txc_top,$(eval $(call spare_report,$(block))))

# SLICE TRACKS IN THE TOP FRAME
$(FLOW_BUILD)/txc_top/slice_tracks.rpt: $(FLOW_BUILD)/txc_top/floorplan.odb $(RULES_FILE) $(FLOW_ROOT)/rules/rules.tcl
	$(need_pnr)
	RULES_MODE=frame RULES_DB=$< RULES_REPORT=$@ $(PNR) $(FLOW_ROOT)/rules/rules.tcl > $(FLOW_BUILD)/txc_top/frame.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/txc_top/frame.log; exit 1; }

# FLOORPLAN CHECK
# CI holds the slice's floorplan and placement and the top's floorplan to the
# plan. Arguments: block, stage.
define run_check
	$(need_pnr)
	CHECK_BLOCK=$(1) CHECK_STAGE=$(2) CHECK_DB=$(FLOW_BUILD)/$(1)/$(2).odb CHECK_REPORT=$(FLOW_BUILD)/$(1)/check_$(2).rpt \
	  FLOW_BUILD=$(FLOW_BUILD)/$(1) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  $(PNR) $(FLOW_ROOT)/check/check.tcl > $(FLOW_BUILD)/$(1)/check_$(2).log 2>&1 \
	  || { grep '^CHECK' $(FLOW_BUILD)/$(1)/check_$(2).log; tail -3 $(FLOW_BUILD)/$(1)/check_$(2).log; exit 1; }
	@grep '^CHECK' $(FLOW_BUILD)/$(1)/check_$(2).log
endef

.PHONY: flow-check flow-ci
flow-check: $(FLOW_BUILD)/txc_slice/place.odb $(FLOW_BUILD)/txc_top/floorplan.odb $(wildcard $(FLOW_ROOT)/check/*.tcl) $(FLOW_ROOT)/txc_top/west_pins.txt doc/pins/txc_top.pins \
  $(FLOW_ROOT)/power/bump_map.py signoff/txc_top.common.toml
	$(call run_check,txc_slice,floorplan)
	$(call run_check,txc_slice,place)
	$(call run_check,txc_top,floorplan)
	python3 $(FLOW_ROOT)/power/bump_map.py --check --def $(FLOW_BUILD)/txc_top/floorplan.def --toml signoff/txc_top.common.toml

flow-ci:
	$(MAKE) --no-print-directory SLICE_VIEW_STAGE=place flow-txc_slice-place flow-check $(FLOW_BUILD)/txc_top/slice_tracks.rpt

# POWER AND HAND-OFF VIEWS
-include $(wildcard $(FLOW_ROOT)/power/power.mk $(FLOW_ROOT)/views/views.mk)
