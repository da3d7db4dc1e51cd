SHELL := /bin/bash
.DEFAULT_GOAL := help

# SOURCES
COMMON_RTL := rtl/common/txc_pkg.sv $(filter-out rtl/common/txc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

SYNTH_DIR := build/synth
CI_DIR := build/ci

# GRADES
# Release 2.0 is built at the 1.15 GHz grade. Sign-off also judges the same
# databases at the 1.06 GHz grade of release 1, under that grade's own
# constraints and configurations. A grade's period is read from here.
GRADE ?= 1150
GRADES := 1150 1060
GRADE_SUFFIX_1150 := _1150
GRADE_SUFFIX_1060 :=
PERIOD_NS_1150 := 0.869
PERIOD_NS_1060 := 0.943
# Arguments: level, mode, grade.
grade_sdc = constraints/$(1)$(GRADE_SUFFIX_$(3)).$(2).sdc
grade_config = $(1)$(GRADE_SUFFIX_$(2))
PERIOD_NS := $(PERIOD_NS_$(GRADE))

# CONTENT OF INPUTS
# A target that lists its inputs in NAME.inputs depends on that file alone.
# The file holds their checksums and is rewritten only when one changes, so
# a fresh checkout with new dates rebuilds nothing whose inputs are the same.
.PHONY: content-force
content-force:

define content_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

%.inputs: content-force
	$(content_sums)

# The flow reads the synthesized netlists and the functional constraints,
# and its stages time the shift constraints too.
NETLIST_txc_slice := $(SYNTH_DIR)/txc_slice/synth.v
NETLIST_txc_top := $(SYNTH_DIR)/txc_top/synth.v
SDC_txc_slice := $(call grade_sdc,txc_slice,func,$(GRADE))
SDC_txc_top := $(call grade_sdc,txc_top,func,$(GRADE))
SHIFT_SDC_txc_slice := $(call grade_sdc,txc_slice,shift,$(GRADE))
SHIFT_SDC_txc_top := $(call grade_sdc,txc_top,shift,$(GRADE))

# USED SPARES
# A metal-only change on a finished level lists the spare cells that it
# used, and the own scripts read that list from SPARES_USED. Only the top of
# release 2.2 has one. Without a list every spare must be on its tie net.
SPARES_USED_txc_slice ?=
SPARES_USED_txc_top ?=

include tools/tools.mk
include checks.mk
include flow/flow.mk
include eco/eco.mk

.PHONY: help synth-slice synth-top model test ci signoff

help:
	@echo "synth-slice synth-top   synthesis of each level into $(SYNTH_DIR)"
	@echo "test                    the checks that CI runs, into $(CI_DIR)"
	@echo "signoff                 every level from a clean build to sign-off"
	@echo "eco-flow eco-signoff    the counter freeze ECO on the finished top, and its sign-off"
	@echo "model                   the protocol models (outside CI)"

# SYNTHESIS
synth-slice: $(SYNTH_DIR)/txc_slice/synth.v
synth-top: $(SYNTH_DIR)/txc_top/synth.v

$(SYNTH_DIR)/txc_slice.inputs: $(SLICE_RTL) $(SDC_txc_slice) tools/synth.tcl
$(SYNTH_DIR)/txc_slice/synth.v: $(SYNTH_DIR)/txc_slice.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) txc_slice $(@D) $(SDC_txc_slice) $(SLICE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

$(SYNTH_DIR)/txc_top.inputs: $(TOP_RTL) $(SDC_txc_top) tools/synth.tcl
$(SYNTH_DIR)/txc_top/synth.v: $(SYNTH_DIR)/txc_top.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) txc_top $(@D) $(SDC_txc_top) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

# PROTOCOL MODELS
model:
	$(MAKE) -C model model

# CONTINUOUS INTEGRATION
# Each step leaves a mark when it passes. A step whose inputs failed is not run, and counts as failed.
CI_STEPS := tools design-slice design-top design-slice-1150 design-top-1150 design-eco design-eco-1150 place-slice equivalence-slice \
  early-slice early-top early-eco floorplan
CI_FLOW := $(CI_DIR)/flow
SLICE_PLACED_DEF := $(CI_FLOW)/txc_slice/place.def
SLICE_PLACED_NETLIST := $(CI_FLOW)/txc_slice/place.v

.PHONY: $(addprefix ci-,$(CI_STEPS))

test:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/steps
	-$(MAKE) --no-print-directory -k -j3 --output-sync=target $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [[ -f $(CI_DIR)/steps/$$step ]]; then echo "PASS $$step"; passed=$$((passed + 1)); \
	  else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[[ $$failed -eq 0 ]]

ci:
	bash .ci/run

# The design tools, sign-off and the open tools come with the machine and have no package.
ci-tools:
	for tool in $(DESIGN_TOOLS) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	touch $(CI_DIR)/steps/tools

# The bench, its mutants and coverage run at both grades' periods, since the
# bench takes its period from each configuration's design description. The
# ECO's bench runs on the patched copy of the sources.
define ci_design
ci-design-$(1)$(3): $(4)
	signoff run -j 4 signoff/$(2).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/design_$(2)
	touch $(CI_DIR)/steps/design-$(1)$(3)
endef

$(eval $(call ci_design,slice,txc_slice,))
$(eval $(call ci_design,top,txc_top,))
$(eval $(call ci_design,slice,txc_slice_1150,-1150))
$(eval $(call ci_design,top,txc_top_1150,-1150))
$(eval $(call ci_design,eco,$(call eco_config,1060),,eco-sources))
$(eval $(call ci_design,eco,$(call eco_config,1150),-1150,eco-sources))

ci-place-slice: synth-slice
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW) flow-txc_slice-place
	touch $(CI_DIR)/steps/place-slice

ci-equivalence-slice: ci-place-slice
	SPARES_USED=$(SPARES_USED_txc_slice) $(EQUIVALENCE) txc_slice $(SLICE_PLACED_NETLIST) $(SYNTH_DIR)/txc_slice/stages $(CI_DIR)/equivalence_slice $(SLICE_RTL)
	touch $(CI_DIR)/steps/equivalence-slice

# The layout is built at the grade's constraints, so the early checks run at that grade.
ci-early-slice: ci-place-slice
	signoff run -j 4 signoff/$(call grade_config,txc_slice,$(GRADE)).toml --early $(SLICE_PLACED_DEF) --out $(CI_DIR)/early_slice
	touch $(CI_DIR)/steps/early-slice

ci-early-top: synth-top
	signoff run -j 4 signoff/$(call grade_config,txc_top,$(GRADE)).toml --early $(SYNTH_DIR)/txc_top/synth.v --out $(CI_DIR)/early_top
	touch $(CI_DIR)/steps/early-top

ci-early-eco: eco-synth
	signoff run -j 4 signoff/$(call eco_config,$(GRADE)).toml --early $(ECO_SYNTH)/synth.v --out $(CI_DIR)/early_eco
	touch $(CI_DIR)/steps/early-eco

ci-floorplan: ci-place-slice synth-top
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW) flow-ci
	touch $(CI_DIR)/steps/floorplan

# SIGN-OFF
# Both levels of release 2.1 from their sources to GDS, the sign-off command
# on the slice at each grade and the project's own scripts on it, then the
# ECOs on the finished top, the last one's sign-off at each grade, and the
# own scripts and hand-off views of its top with the slice. A step that
# fails is listed, and the later steps still run where they can. The grade
# that the flow builds is judged with the release bars, and each top last,
# after the other grade's run on the same GDS, so that it shows that it takes
# its own grade's slice run. SIGNOFF_BASE_TOP=no leaves out the runs on the
# tops of earlier releases (2.1, and the ECO that the last one builds on),
# and the summary names them.
SIGNOFF_RELEASE ?= --release
SIGNOFF_BASE_TOP ?= yes
SIGNOFF_DIR := build/signoff
SIGNOFF_BASE_TOP_STEPS := signoff-top signoff-top-1150 base-eco-signoff base-eco-signoff-1150
SIGNOFF_STEPS := flow-slice signoff-slice-1150 signoff-slice flow-top $(if $(filter yes,$(SIGNOFF_BASE_TOP)),$(SIGNOFF_BASE_TOP_STEPS)) \
  rules-slice spares-slice scan-slice four-state-slice floorplan \
  eco-flow eco-net-timing eco-signoff eco-signoff-1150 eco-rules eco-spares eco-flat-timing eco-vt-mix eco-ir-sum eco-scan eco-four-state \
  eco-floorplan eco-views eco-model-compare
SIGNOFF_CHECKS := CHECK_SLICE_NETLIST=build/flow/txc_slice/finish.v

signoff: synth-slice synth-top
	@mkdir -p $(SIGNOFF_DIR)/steps && rm -f $(SIGNOFF_DIR)/steps/*
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory signoff-$$step; then touch $(SIGNOFF_DIR)/steps/$$step; fi; \
	done
	@failed=0; { for step in $(SIGNOFF_STEPS); do \
	  if [[ -f $(SIGNOFF_DIR)/steps/$$step ]]; then echo "PASS $$step"; else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	$(if $(filter yes,$(SIGNOFF_BASE_TOP)),,for step in $(SIGNOFF_BASE_TOP_STEPS); do \
	  echo "NOT RUN $$step (SIGNOFF_BASE_TOP=$(SIGNOFF_BASE_TOP)): an earlier release's top is not signed off in this run"; \
	done;) } | tee $(SIGNOFF_DIR)/summary.txt; \
	! grep -q '^FAIL' $(SIGNOFF_DIR)/summary.txt

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS) $(SIGNOFF_BASE_TOP_STEPS))
signoff-flow-slice:
	$(MAKE) --no-print-directory flow-txc_slice-finish flow-txc_slice-abstract
signoff-signoff-slice-1150:
	signoff run -j 8 signoff/txc_slice_1150.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/txc_slice_1150
signoff-signoff-slice:
	signoff run -j 8 signoff/txc_slice.toml --out $(SIGNOFF_DIR)/txc_slice
signoff-flow-top:
	$(MAKE) --no-print-directory flow-txc_top-finish
signoff-signoff-top-1150:
	signoff run -j 8 signoff/txc_top_1150.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/txc_top_1150
signoff-signoff-top:
	signoff run -j 8 signoff/txc_top.toml --out $(SIGNOFF_DIR)/txc_top
signoff-rules-slice:
	$(MAKE) --no-print-directory flow-rules-report-txc_slice
signoff-spares-slice:
	$(MAKE) --no-print-directory flow-spares-txc_slice
signoff-scan-slice:
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS) check-scan-slice
signoff-four-state-slice:
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS) check-four-state-slice
signoff-floorplan:
	$(MAKE) --no-print-directory flow-check

# The ECOs on the finished top of release 2.1, and the sign-off of the one
# that the last builds on.
$(addprefix signoff-,$(filter eco-%,$(SIGNOFF_STEPS))): signoff-eco-%:
	$(MAKE) --no-print-directory eco-$*
signoff-base-eco-signoff signoff-base-eco-signoff-1150: signoff-base-eco-%:
	$(MAKE) --no-print-directory eco-$* ECO=$(ECO_BASE)
