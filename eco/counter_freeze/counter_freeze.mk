# COUNTER FREEZE ECO
# Release 2.2 is the routed top of release 2.1 with the counter freeze made
# on it in the metal layers alone, from the spare cells of 2.1, and the slice
# of release 2.1. The release's sources, flow and databases stay as they are.
# The patches go onto a copy of the sources, and the ECO stage works on a
# copy of the finished top.
ECO_ROOT := eco/counter_freeze
ECO_BUILD := build/eco/counter_freeze
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(ECO_ROOT)/rtl.patch $(ECO_ROOT)/tb.patch $(ECO_ROOT)/model.patch)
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
# After the release's finish stage, on its database. The slice's folder and
# the rules of release 2.1 stand beside it, so that the hand-off views can
# be built from this folder as from the flow's, and the place stage's spare
# list goes with it for the spare report. A sub-make that takes this folder
# as its FLOW_BUILD gets the flow's rules for it instead.
ECO_SCRIPT := $(ECO_ROOT)/eco.tcl
ECO_START := $(FLOW_BUILD)/txc_top/finish.odb
ECO_START_DEF := $(FLOW_BUILD)/txc_top/finish.def
ECO_REPORT := $(ECO_TOP)/eco.rpt
ECO_SPARES_USED := $(ECO_TOP)/spares_used.tsv
ECO_OUTPUTS := finish.odb finish.def finish.v finish.spef eco.rpt spares_used.tsv
$(ECO_REPORT) $(ECO_SPARES_USED): $(ECO_TOP)/finish.odb ;

define eco_links
	@mkdir -p $(ECO_TOP)
	ln -sfn $(abspath $(FLOW_BUILD)/txc_slice) $(ECO_FLOW)/txc_slice
	ln -sfn $(abspath $(dir $(RULES_FILE))) $(ECO_FLOW)/rules
endef

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_TOP)/finish.inputs: $(ECO_START) $(ECO_SCRIPT) $(filter-out $(ECO_SCRIPT),$(wildcard $(ECO_ROOT)/*.tcl)) \
  $(SDC_txc_top) $(SHIFT_SDC_txc_top) $(FLOW_ROOT)/txc_top/setup.tcl $(FLOW_LIB) $(FLOW_ROOT)/scan/stitch.tcl \
  $(FLOW_ROOT)/steps/parasitics.tcl $(FLOW_ROOT)/steps/trunk_jogs.tcl $(FLOW_ROOT)/rules/report.tcl $(SLICE_ABSTRACT) \
  $(FLOW_BUILD)/txc_top/spares.place.tsv
$(ECO_TOP)/finish.odb: $(ECO_TOP)/finish.inputs
	$(need_pnr)
	$(eco_links)
	rm -f $(addprefix $(@D)/,$(ECO_OUTPUTS))
	cp $(FLOW_BUILD)/txc_top/spares.place.tsv $(@D)/spares.place.tsv
	FLOW_BUILD=$(@D) SDC=$(SDC_txc_top) SHIFT_SDC=$(SHIFT_SDC_txc_top) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) ECO_START=$(ECO_START) \
	  $(PNR) $(ECO_SCRIPT) > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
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

.PHONY: eco-flow eco-picture
eco-flow: $(ECO_TOP)/finish.odb $(ECO_TOP)/finish.gds
eco-picture: $(ECO_TOP)/finish.png

# FROZEN TABLE
# Both configurations name the added clock sinks and bound the rerouted
# nets from the stage's report.
eco_config = txc_top$(GRADE_SUFFIX_$(1))_freeze
ECO_CONFIGS := $(foreach grade,$(GRADES),signoff/$(call eco_config,$(grade)).toml)
ECO_FROZEN := python3 $(ECO_ROOT)/frozen.py --report $(ECO_REPORT) --start $(ECO_START_DEF) \
  $(addprefix --toml ,$(ECO_CONFIGS))

.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table: $(ECO_TOP)/finish.odb
	$(ECO_FROZEN)
eco-frozen-check: $(ECO_TOP)/finish.odb
	$(ECO_FROZEN) --check

