# METAL-ONLY ECOS
# Release 2.2 is the routed top of release 2.1 with the counter freeze made
# on it in the metal layers alone, from the spare cells of 2.1, and release
# 2.3 is release 2.2's top with the invalidate done repair made the same way.
# The slice is release 2.1's. Main's sources, flow and databases stay those of
# release 2.1. Each ECO patches a copy of the sources after the ECOs that it
# builds on, and its stage works on the finished top of the one before, or of
# release 2.1. ECO names the ECO that the eco- targets build, the last one
# unless it is given.
ECO ?= invalidate_done
include eco/$(ECO)/settings.mk
ECO_ROOT := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(foreach name,$(ECO_CHAIN),$(wildcard eco/$(name)/rtl.patch eco/$(name)/tb.patch eco/$(name)/model.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv model/*.py model/*.m model/Makefile))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_TOP := $(ECO_FLOW)/txc_top

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
$(ECO_SRC).inputs: $(ECO_COPIED) $(ECO_PATCHES)
$(ECO_SRC)/applied: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@
$(ECO_TOP_RTL): $(ECO_SRC)/applied
eco-sources: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# This netlist is the ECO's synthesized design, against which its layout is
# proved. The layout is built at the grade of release 2.1.
$(ECO_SYNTH).inputs: $(ECO_TOP_RTL) $(SDC_txc_top) tools/synth.tcl
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH).inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) txc_top $(@D) $(SDC_txc_top) $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt
eco-synth: $(ECO_SYNTH)/synth.v

# ECO STAGE
# After the finish stage of release 2.1, or after the stage of the ECO that
# this one builds on, on that database. The slice's folder and the rules of
# release 2.1 stand beside it, so that the hand-off views can be built from
# this folder as from the flow's, and the place stage's spare list goes with
# it for the spare report. A sub-make that takes this folder as its
# FLOW_BUILD gets the flow's rules for it instead. The stage also reads the
# list of spares that the ECOs before it used.
ECO_SCRIPT := $(ECO_ROOT)/eco.tcl
ECO_STAGE_TCL := $(ECO_SCRIPT) eco/lib/edit.tcl
ifeq ($(ECO_BASE),)
ECO_START_TOP := $(FLOW_BUILD)/txc_top
ECO_SPARES_BEFORE :=
else
ECO_START_TOP := build/eco/$(ECO_BASE)/flow/txc_top
ECO_SPARES_BEFORE := $(ECO_START_TOP)/spares_used.tsv
endif
ECO_START := $(ECO_START_TOP)/finish.odb
ECO_START_DEF := $(ECO_START_TOP)/finish.def
ECO_REPORT := $(ECO_TOP)/eco.rpt
ECO_SPARES_USED := $(ECO_TOP)/spares_used.tsv
ECO_OUTPUTS := finish.odb finish.def finish.v finish.spef eco.rpt spares_used.tsv

define eco_links
	@mkdir -p $(ECO_TOP)
	ln -sfn $(abspath $(FLOW_BUILD)/txc_slice) $(ECO_FLOW)/txc_slice
	ln -sfn $(abspath $(dir $(RULES_FILE))) $(ECO_FLOW)/rules
endef

# The views are made by a make whose FLOW_BUILD is this folder, where the
# flow's own stage rules would build the 2.1 top again over the ECO's. That
# make gets no rule here, and the stage's files reach it by absolute path,
# which no rule names.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_REPORT) $(ECO_SPARES_USED): $(ECO_TOP)/finish.odb ;
$(ECO_TOP)/finish.inputs: $(ECO_START) $(ECO_SPARES_BEFORE) $(ECO_STAGE_TCL) \
  $(SDC_txc_top) $(SHIFT_SDC_txc_top) $(FLOW_ROOT)/txc_top/setup.tcl $(FLOW_LIB) $(FLOW_ROOT)/scan/stitch.tcl \
  $(FLOW_ROOT)/steps/parasitics.tcl $(FLOW_ROOT)/steps/trunk_jogs.tcl $(FLOW_ROOT)/rules/report.tcl $(SLICE_ABSTRACT) \
  $(FLOW_BUILD)/txc_top/spares.place.tsv
$(ECO_TOP)/finish.odb: $(ECO_TOP)/finish.inputs
	$(need_pnr)
	$(eco_links)
	rm -f $(addprefix $(@D)/,$(ECO_OUTPUTS))
	cp $(FLOW_BUILD)/txc_top/spares.place.tsv $(@D)/spares.place.tsv
	FLOW_BUILD=$(@D) SDC=$(SDC_txc_top) SHIFT_SDC=$(SHIFT_SDC_txc_top) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) ECO_START=$(ECO_START) \
	  ECO_SPARES_BEFORE=$(ECO_SPARES_BEFORE) $(PNR) $(ECO_SCRIPT) > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@for file in $(ECO_OUTPUTS); do test -s $(@D)/$$file || { echo "eco: the stage wrote no $(@D)/$$file" >&2; exit 1; }; done
	@grep '^STAGE' $(@D)/finish.log

# Every file of the stage is from this run, since the old ones were removed.
# They are dated after the database, as the views require of the flow's.
	touch $@ && touch $(addprefix $(@D)/,$(filter-out finish.odb,$(ECO_OUTPUTS)))

# GDS
$(ECO_TOP)/finish.gds.inputs: $(ECO_TOP)/finish.odb $(FLOW_ROOT)/lib/stream.py $(FLOW_BUILD)/txc_slice/finish.gds
$(ECO_TOP)/finish.gds: $(ECO_TOP)/finish.gds.inputs
	STREAM_DEF=$(ECO_TOP)/finish.def STREAM_GDS=$@ STREAM_MACROS="$(MACROS_txc_top)" \
	  STREAM_EXTRA_LEF="$(SLICE_ABSTRACT_DIR)/txc_slice.lef" STREAM_EXTRA_GDS="$(FLOW_BUILD)/txc_slice/finish.gds" \
	  $(KLAYOUT) -zz -r $(FLOW_ROOT)/lib/stream.py > $(ECO_TOP)/stream.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/stream.log; exit 1; }

# PICTURE
$(ECO_TOP)/finish.png.inputs: $(ECO_TOP)/finish.odb $(FLOW_ROOT)/lib/picture.tcl
$(ECO_TOP)/finish.png: $(ECO_TOP)/finish.png.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(MACROS_txc_top)" PICTURE_DEF=$(ECO_TOP)/finish.def \
	  PICTURE_PNG=$@ PICTURE_EXTRA_LEF="$(SLICE_ABSTRACT_DIR)/txc_slice.lef" \
	  $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/lib/picture.tcl > $(ECO_TOP)/finish_picture.log 2>&1
endif

# The ECO that this one builds on is made by a make of its own, which leaves
# its stage alone when the stage's inputs are unchanged.
ifneq ($(ECO_BASE),)
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory eco-flow ECO=$(ECO_BASE)
$(ECO_START) $(ECO_SPARES_BEFORE): eco-base ;
endif

.PHONY: eco-flow eco-picture
eco-flow: $(ECO_TOP)/finish.odb $(ECO_TOP)/finish.gds
eco-picture: $(ECO_TOP)/finish.png

# FROZEN TABLE
# Both configurations name the added clock sinks and bound the rerouted
# nets from the stage's report.
eco_config = txc_top$(GRADE_SUFFIX_$(1))_$(ECO_TAG)
ECO_CONFIGS := $(foreach grade,$(GRADES),signoff/$(call eco_config,$(grade)).toml)
ECO_FROZEN := python3 eco/lib/frozen.py --report $(ECO_REPORT) --start $(ECO_START_DEF) \
  --change "$(ECO_CHANGE)" $(addprefix --toml ,$(ECO_CONFIGS))

.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table: $(ECO_TOP)/finish.odb
	$(ECO_FROZEN)
eco-frozen-check: $(ECO_TOP)/finish.odb
	$(ECO_FROZEN) --check

# SIGN-OFF OF THE ECO
# Each grade's configuration, the built grade with the release bars.
eco_signoff_dir = build/signoff/$(call eco_config,$(1))
ECO_SIGNOFF := $(call eco_signoff_dir,$(GRADE))

.PHONY: eco-signoff eco-signoff-1150
eco-signoff: eco-frozen-check $(ECO_TOP)/finish.gds $(ECO_SYNTH)/synth.v
	signoff run -j 8 signoff/$(call eco_config,1060).toml $(if $(filter 1060,$(GRADE)),$(SIGNOFF_RELEASE)) --out $(call eco_signoff_dir,1060)
eco-signoff-1150: eco-frozen-check $(ECO_TOP)/finish.gds $(ECO_SYNTH)/synth.v
	signoff run -j 8 signoff/$(call eco_config,1150).toml $(if $(filter 1150,$(GRADE)),$(SIGNOFF_RELEASE)) --out $(call eco_signoff_dir,1150)

# OWN SCRIPTS ON THE ECO'D TOP
# At the built grade, with the slice of release 2.1 and its sign-off run.
# Every script gets the list of the spares that the stage and the ECOs
# before it wired. The list names cells of the top, so the slice's own runs
# never get it.
ECO_CHECKS := build/checks/$(ECO)
# The scripts read SPARES_USED, which the own-script targets set from
# SPARES_USED_txc_top.
ECO_USED := SPARES_USED=$(ECO_SPARES_USED)
ECO_USED_MAKE := SPARES_USED_txc_top=$(abspath $(ECO_SPARES_USED))
ECO_CHECK_VARIABLES := CHECKS_DIR=$(ECO_CHECKS) CHECK_SLICE_NETLIST=$(FLOW_BUILD)/txc_slice/finish.v \
  CHECK_TOP_NETLIST=$(ECO_TOP)/finish.v CHECK_TOP_RTL_LIST=$(ECO_BUILD)/txc_top_rtl.f $(ECO_USED_MAKE)

$(ECO_BUILD)/txc_top_rtl.f: tests/reset/txc_top_rtl.f $(ECO_SRC)/applied
	sed 's|^rtl/\(common\|slice\|top\)/|$(ECO_SRC)/rtl/\1/|' $< > $@

.PHONY: eco-rules eco-spares eco-flat-timing eco-vt-mix eco-ir-sum eco-scan eco-four-state eco-floorplan
eco-rules: $(ECO_TOP)/finish.odb $(RULES_FILE) $(wildcard $(FLOW_ROOT)/rules/*.tcl) $(FLOW_ROOT)/lib/clock_nets.tcl
	$(need_pnr)
	$(ECO_USED) RULES_MODE=report RULES_DB=$(ECO_TOP)/finish.odb RULES_BLOCK=txc_top RULES_REPORT=$(ECO_TOP)/rules.rpt \
	  $(PNR) $(FLOW_ROOT)/rules/rules.tcl > $(ECO_TOP)/rules.log 2>&1 \
	  || { grep '^RULES' $(ECO_TOP)/rules.log | tail -20; exit 1; }
	@grep '^RULES' $(ECO_TOP)/rules.log | tail -1

# The spares stand where the place stage of release 2.1 fixed them.
eco-spares: $(ECO_TOP)/finish.odb $(FLOW_SPARE_REPORT) $(FLOW_ROOT)/lib/spares.tcl $(FLOW_ROOT)/txc_top/setup.tcl
	$(need_pnr)
	FLOW_BUILD=$(ECO_TOP) SDC=$(SDC_txc_top) SHIFT_SDC=$(SHIFT_SDC_txc_top) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  SPARES_BLOCK=txc_top $(ECO_USED) $(PNR) $(FLOW_ROOT)/lib/spare_report.tcl > $(ECO_TOP)/spares.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/spares.log; exit 1; }
	@grep '^SPARES' $(ECO_TOP)/spares.log | tail -2

eco-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_OUT=$(ECO_SIGNOFF) FLAT_DIR=$(ECO_CHECKS)/flat_timing $(ECO_USED_MAKE)

eco-vt-mix:
	$(MAKE) --no-print-directory check-vt-mix SIGNOFF_TOP_OUT=$(ECO_SIGNOFF) VT_DIR=$(ECO_CHECKS)/vt_mix $(ECO_USED_MAKE)

eco-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum SIGNOFF_TOP_OUT=$(ECO_SIGNOFF) IR_DIR=$(ECO_CHECKS)/ir_sum $(ECO_USED_MAKE)

eco-scan: $(ECO_TOP)/finish.odb
	$(MAKE) --no-print-directory check-scan-top $(ECO_CHECK_VARIABLES)

eco-four-state: $(ECO_TOP)/finish.odb $(ECO_BUILD)/txc_top_rtl.f
	$(MAKE) --no-print-directory check-four-state-top $(ECO_CHECK_VARIABLES)

# The top's floorplan checks on the finished database, whose outline, slice
# places, pins, tracks and grid the ECO keeps, and the bump feeds on its M9.
eco-floorplan: $(ECO_TOP)/finish.odb $(wildcard $(FLOW_ROOT)/check/*.tcl) $(FLOW_ROOT)/txc_top/west_pins.txt doc/pins/txc_top.pins \
  $(FLOW_ROOT)/power/bump_map.py signoff/txc_top.common.toml
	$(need_pnr)
	$(ECO_USED) CHECK_BLOCK=txc_top CHECK_STAGE=floorplan CHECK_DB=$(ECO_TOP)/finish.odb CHECK_REPORT=$(ECO_TOP)/check_floorplan.rpt \
	  FLOW_BUILD=$(ECO_TOP) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  $(PNR) $(FLOW_ROOT)/check/check.tcl > $(ECO_TOP)/check_floorplan.log 2>&1 \
	  || { grep '^CHECK' $(ECO_TOP)/check_floorplan.log; tail -3 $(ECO_TOP)/check_floorplan.log; exit 1; }
	@grep '^CHECK' $(ECO_TOP)/check_floorplan.log
	python3 $(FLOW_ROOT)/power/bump_map.py --check --def $(ECO_TOP)/finish.def --toml signoff/txc_top.common.toml

# HAND-OFF VIEWS OF THE ECO'D TOP
# Built from the ECO's folder as from the flow's: the slice's are those of
# release 2.1, the top's come from the ECO with its spare lists, and the
# stage's list of used spares goes beside them.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_VARIABLES := FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco-views eco-model-compare
eco-views: $(ECO_TOP)/finish.odb $(ECO_TOP)/finish.gds $(RULES_FILE) $(ECO_VIEWS)/txc_top/txc_top.spares_used.tsv
	$(eco_links)
	$(MAKE) --no-print-directory views-txc_slice $(ECO_VIEW_VARIABLES)
	$(MAKE) --no-print-directory views-txc_top $(ECO_VIEW_VARIABLES) $(ECO_USED_MAKE)

$(ECO_VIEWS)/txc_top/txc_top.spares_used.tsv: $(ECO_SPARES_USED) $(ECO_TOP)/finish.odb
	$(call view_copy,$<,$(ECO_TOP)/finish.odb,$(ECO_TOP)/finish.inputs)

# make views builds the views of release 2.1 and of the last ECO's release.
ifeq ($(VIEWS_DIR),build/views)
views: eco-views
endif

eco-model-compare:
	$(MAKE) --no-print-directory check-model-compare MODEL_LEVELS=txc_slice MODEL_VIEWS_DIR=$(ECO_VIEWS) MODEL_FLOW_DIR=$(ECO_FLOW) \
	  MODEL_DIR=$(ECO_CHECKS)/model_compare_slice
	$(MAKE) --no-print-directory check-model-compare MODEL_LEVELS=txc_top MODEL_VIEWS_DIR=$(ECO_VIEWS) MODEL_FLOW_DIR=$(ECO_FLOW) \
	  MODEL_DIR=$(ECO_CHECKS)/model_compare_top $(ECO_USED_MAKE)

# NETS OF THE ECO AT BOTH GRADES
# Worst setup at SS and hold at FF through each net of the stage's report,
# for the record.
ECO_NET_TIMING := $(foreach grade,$(GRADES),$(ECO_TOP)/eco_nets_$(grade).tsv)
$(ECO_TOP)/eco_nets_%.tsv: $(ECO_TOP)/finish.odb eco/lib/net_timing.tcl
	$(need_pnr)
	FLOW_BUILD=$(ECO_TOP)/net_timing_$* SDC=$(call grade_sdc,txc_top,func,$*) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  ECO_BUILD_DIR=$(ECO_TOP) ECO_NET_TIMING=$@ $(PNR) eco/lib/net_timing.tcl > $(ECO_TOP)/eco_nets_$*.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/eco_nets_$*.log; exit 1; }
	@grep '^ECO NETS' $(ECO_TOP)/eco_nets_$*.log

.PHONY: eco-net-timing
eco-net-timing: $(ECO_NET_TIMING)

# PICTURE OF THE CHANGE
# The ring node's corner, in um (ECO_PICTURE_AREA of the ECO's settings),
# with the routed nets of the change.
$(ECO_TOP)/change.png: $(ECO_TOP)/finish.odb eco/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(MACROS_txc_top)" PICTURE_DEF=$(ECO_TOP)/finish.def \
	  PICTURE_EXTRA_LEF="$(SLICE_ABSTRACT_DIR)/txc_slice.lef" PICTURE_REPORT=$(ECO_REPORT) PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  PICTURE_PNG=$@ $(OPENROAD) -gui -no_splash eco/lib/picture.tcl > $(ECO_TOP)/change_picture.log 2>&1
	@test -s $@ || { echo "eco: no picture written, see $(ECO_TOP)/change_picture.log" >&2; exit 1; }

.PHONY: eco-change-picture
eco-change-picture: $(ECO_TOP)/change.png
