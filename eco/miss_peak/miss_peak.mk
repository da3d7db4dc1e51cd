# MISS PEAK ECO
# Release 1.1 is the routed top of release 1.0 with the MISS_PEAK change
# made on it, and the slice of release 1.0. The release's sources, flow and
# databases stay as they are. The patches go onto a copy of the sources, and
# the ECO stage works on a copy of the finished top.
ECO_ROOT := eco/miss_peak
ECO_BUILD := build/eco/miss_peak
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_ROOT)/rtl.patch $(ECO_ROOT)/tb.patch $(ECO_ROOT)/model.patch
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v tb/*.sv model/*.py model/*.m model/Makefile))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_TOP := $(ECO_FLOW)/txc_top
ECO_START := build/flow/txc_top/finish.odb
ECO_START_NETLIST := build/flow/txc_top/finish.v
ECO_NEW_REGISTERS := 21
ECO_SIGNOFF := build/signoff/txc_top_miss_peak
ECO_CHECKS := build/checks/miss_peak

.PHONY: eco-sources eco-synth eco-flow eco-signoff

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
# This netlist is the ECO's synthesized design, from which its cones are
# taken and against which its layout is proved.
$(ECO_SYNTH).inputs: $(ECO_TOP_RTL) constraints/txc_top.func.sdc tools/synth.tcl
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH).inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) txc_top $(@D) constraints/txc_top.func.sdc $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt
eco-synth: $(ECO_SYNTH)/synth.v

# CONES
ECO_KIT_LEF := $(PLATFORM_DIR)/lef
ECO_LEFS := $(addprefix $(ECO_KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  $(addsuffix .lef,$(MACROS_txc_top))) $(SLICE_ABSTRACT_DIR)/txc_slice.lef
$(ECO_TOP)/cones.inputs: $(ECO_SYNTH)/synth.v $(ECO_START_NETLIST) $(ECO_ROOT)/cones.py $(SLICE_ABSTRACT_DIR)/txc_slice.lef
$(ECO_TOP)/cones.tcl: $(ECO_TOP)/cones.inputs
	@mkdir -p $(@D)
	python3 $(ECO_ROOT)/cones.py --netlist $(ECO_SYNTH)/synth.v --start $(ECO_START_NETLIST) --lef $(ECO_LEFS) \
	  --prefix miss_peak_eco --expect-new $(ECO_NEW_REGISTERS) --out $@.tmp > $(@D)/cones.log 2>&1 \
	  || { cat $(@D)/cones.log; exit 1; }
	mv $@.tmp $@
	@grep '^CONES [0-9]' $(@D)/cones.log

# ECO STAGE
# After the release's finish stage, on its database. The slice's folder of
# release 1.0 stands beside it, so that the hand-off views can be built
# from this folder as from the flow's.
$(ECO_TOP)/finish.inputs: $(ECO_START) $(ECO_TOP)/cones.tcl $(ECO_ROOT)/eco.tcl $(ECO_ROOT)/edit.tcl $(SDC_txc_top) \
  $(FLOW_ROOT)/txc_top/setup.tcl $(FLOW_LIB) $(FLOW_ROOT)/scan/stitch.tcl $(FLOW_ROOT)/steps/parasitics.tcl \
  $(FLOW_ROOT)/steps/trunk_jogs.tcl $(FLOW_ROOT)/rules/report.tcl $(SLICE_ABSTRACT)
$(ECO_TOP)/finish.odb: $(ECO_TOP)/finish.inputs
	$(need_pnr)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(FLOW_BUILD)/txc_slice) $(ECO_FLOW)/txc_slice
	FLOW_BUILD=$(@D) SDC=$(SDC_txc_top) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) ECO_START=$(ECO_START) ECO_CONES=$(ECO_TOP)/cones.tcl \
	  $(PNR) $(ECO_ROOT)/eco.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^STAGE' $(@D)/finish.log

$(ECO_TOP)/finish.gds.inputs: $(ECO_TOP)/finish.odb $(FLOW_ROOT)/lib/stream.py $(FLOW_BUILD)/txc_slice/finish.gds
$(ECO_TOP)/finish.gds: $(ECO_TOP)/finish.gds.inputs
	STREAM_DEF=$(ECO_TOP)/finish.def STREAM_GDS=$@ STREAM_MACROS="$(MACROS_txc_top)" \
	  STREAM_EXTRA_LEF="$(SLICE_ABSTRACT_DIR)/txc_slice.lef" STREAM_EXTRA_GDS="$(FLOW_BUILD)/txc_slice/finish.gds" \
	  $(KLAYOUT) -zz -r $(FLOW_ROOT)/lib/stream.py > $(ECO_TOP)/stream.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/stream.log; exit 1; }

eco-flow: $(ECO_TOP)/finish.odb $(ECO_TOP)/finish.gds

# FROZEN TABLE
# The sign-off configuration names every cell that the ECO removed and
# every register that it added to a clock tree, from the stage's report.
.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table: $(ECO_TOP)/finish.odb
	python3 $(ECO_ROOT)/frozen.py --report $(ECO_TOP)/eco.rpt --start build/flow/txc_top/finish.def --toml signoff/txc_top_miss_peak.toml
eco-frozen-check: $(ECO_TOP)/finish.odb
	python3 $(ECO_ROOT)/frozen.py --check --report $(ECO_TOP)/eco.rpt --start build/flow/txc_top/finish.def --toml signoff/txc_top_miss_peak.toml

# SIGN-OFF OF THE ECO
# The command on the ECO's configuration, then the project's own scripts on
# the ECO'd top with the slice of release 1.0.
ECO_CHECK_VARIABLES := CHECKS_DIR=$(ECO_CHECKS) CHECK_SLICE_NETLIST=build/flow/txc_slice/finish.v \
  CHECK_TOP_NETLIST=$(ECO_TOP)/finish.v CHECK_TOP_RTL_LIST=$(ECO_BUILD)/txc_top_rtl.f

$(ECO_BUILD)/txc_top_rtl.f: tests/reset/txc_top_rtl.f $(ECO_SRC)/applied
	sed 's|^rtl/\(common\|slice\|top\)/|$(ECO_SRC)/rtl/\1/|' $< > $@

.PHONY: eco-signoff eco-rules eco-flat-timing eco-vt-mix eco-ir-sum eco-scan eco-four-state eco-views eco-model-compare
eco-signoff: eco-frozen-check
	signoff run -j 4 signoff/txc_top_miss_peak.toml --out $(ECO_SIGNOFF)

eco-rules: $(ECO_TOP)/finish.odb $(RULES_FILE)
	$(need_pnr)
	RULES_MODE=report RULES_DB=$(ECO_TOP)/finish.odb RULES_BLOCK=txc_top RULES_REPORT=$(ECO_TOP)/rules.rpt \
	  $(PNR) $(FLOW_ROOT)/rules/rules.tcl > $(ECO_TOP)/rules.log 2>&1 \
	  || { grep '^RULES' $(ECO_TOP)/rules.log | tail -20; exit 1; }
	@grep '^RULES' $(ECO_TOP)/rules.log | tail -1

eco-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_OUT=$(ECO_SIGNOFF) FLAT_DIR=$(ECO_CHECKS)/flat_timing

eco-vt-mix:
	$(MAKE) --no-print-directory check-vt-mix SIGNOFF_TOP_OUT=$(ECO_SIGNOFF) VT_DIR=$(ECO_CHECKS)/vt_mix

eco-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum SIGNOFF_TOP_OUT=$(ECO_SIGNOFF) IR_DIR=$(ECO_CHECKS)/ir_sum

eco-scan: $(ECO_TOP)/finish.odb
	$(MAKE) --no-print-directory check-scan-top $(ECO_CHECK_VARIABLES)

eco-four-state: $(ECO_TOP)/finish.odb $(ECO_BUILD)/txc_top_rtl.f
	$(MAKE) --no-print-directory check-four-state-top $(ECO_CHECK_VARIABLES)

# HAND-OFF VIEWS OF RELEASE 1.1
# Built from the ECO's folder as from the flow's, with the slice of
# release 1.0 beside the top.
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_TOP)/finish.odb $(ECO_TOP)/finish.gds $(RULES_FILE)
	ln -sfn $(abspath $(dir $(RULES_FILE))) $(ECO_FLOW)/rules
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)

# make views builds the views of both releases.
ifeq ($(VIEWS_DIR),build/views)
views: eco-views
endif

eco-model-compare:
	$(MAKE) --no-print-directory check-model-compare MODEL_VIEWS_DIR=$(ECO_VIEWS) MODEL_FLOW_DIR=$(ECO_FLOW) MODEL_DIR=$(ECO_CHECKS)/model_compare

# PICTURE
$(ECO_TOP)/finish.png.inputs: $(ECO_TOP)/finish.odb $(FLOW_ROOT)/lib/picture.tcl
$(ECO_TOP)/finish.png: $(ECO_TOP)/finish.png.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(MACROS_txc_top)" PICTURE_DEF=$(ECO_TOP)/finish.def \
	  PICTURE_PNG=$@ PICTURE_EXTRA_LEF="$(SLICE_ABSTRACT_DIR)/txc_slice.lef" \
	  $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/lib/picture.tcl > $(ECO_TOP)/finish_picture.log 2>&1

.PHONY: eco-picture
eco-picture: $(ECO_TOP)/finish.png
