# POWER AND STATIC IR DROP

POWER_BUILD ?= build/power
VERILATOR ?= verilator
POWER_LIBERTY := $(PLATFORM_DIR)/lib/NLDM

# The window opens after a quarter of the workload's 16384 quads, well past
# the first fills, and holds eight periods of its four-row miss pattern.
POWER_VCD_START_QUAD ?= 4096
POWER_VCD_CYCLES ?= 2048
POWER_MIN_ANNOTATED_PCT ?= 95

# Each level's VCD comes from its own finished netlist: the slice's in its
# four places under the RTL top, and the top's with the slice's.
POWER_NETLISTS_txc_slice := $(FLOW_BUILD)/txc_slice/finish.v
POWER_NETLISTS_txc_top := $(FLOW_BUILD)/txc_top/finish.v $(FLOW_BUILD)/txc_slice/finish.v
POWER_SCOPES_txc_slice := txc_tb/dut/u_slice0 txc_tb/dut/u_slice1 txc_tb/dut/u_slice2 txc_tb/dut/u_slice3
POWER_SCOPES_txc_top := txc_tb/dut

POWER_BENCH := $(wildcard tb/*.sv) $(wildcard rtl/*/*.sv) $(wildcard rtl/models/*.v) \
  tests/power/txc_vcd_dump.sv tests/power/liberty_cells.py tests/power/vcd_window.awk

# Verilator leaves out signals whose names begin with an underscore, which
# are most of a netlist's nets, unless told to trace them.
POWER_VERILATOR_OPTIONS := --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 4 --prefix Vbench -o bench

# INPUT MARKS
# The flow's files are no prerequisites here, or make would run flow stages
# into the flow's own folders. A mark lists their sizes and times instead,
# and changes only when they do. A missing file fails the mark.
.PHONY: power-inputs
define power_mark
$(POWER_BUILD)/$(1)/$(2).mark: power-inputs
	@mkdir -p $$(@D)
	@stat -c '%n %s %Y' $(3) > $$@.new || { rm -f $$@.new; echo "POWER FAIL $(1): missing input of $(2)" >&2; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

POWER_IR_FILES_txc_slice := $(FLOW_BUILD)/txc_slice/finish.odb $(FLOW_BUILD)/txc_slice/finish.spef \
  $(FLOW_BUILD)/txc_slice/finish.def
POWER_IR_FILES_txc_top := $(FLOW_BUILD)/txc_top/finish.odb $(FLOW_BUILD)/txc_top/finish.spef \
  $(FLOW_BUILD)/txc_top/finish.def $(SLICE_ABSTRACT_DIR)/txc_slice_typical.lib $(SLICE_ABSTRACT_DIR)/txc_slice.lef

$(foreach level,txc_slice txc_top,$(eval $(call power_mark,$(level),netlists,$(POWER_NETLISTS_$(level)))))
$(foreach level,txc_slice txc_top,$(eval $(call power_mark,$(level),layout,$(POWER_IR_FILES_$(level)))))

# VCD
# The flow may rewrite a netlist during a run, so the run reads copies.
# Arguments: level.
define power_vcd
$(POWER_BUILD)/$(1)/workload.vcd: $(POWER_BUILD)/$(1)/netlists.mark $(POWER_BENCH) tests/power/$(1)_vcd.f tests/power/$(1)_trace.vlt
	rm -rf $(POWER_BUILD)/$(1)/vcd $$@
	mkdir -p $(POWER_BUILD)/$(1)/vcd/netlists
	for netlist in $(POWER_NETLISTS_$(1)); do \
	  test -s $$$$netlist || { echo "POWER FAIL $(1): missing netlist $$$$netlist" >&2; exit 1; }; \
	  cp $$$$netlist $(POWER_BUILD)/$(1)/vcd/netlists/$$$$(basename $$$$(dirname $$$$netlist)).v; \
	done
	python3 tests/power/liberty_cells.py --liberty $(POWER_LIBERTY) --out $(POWER_BUILD)/$(1)/vcd/cells.v \
	  $(POWER_BUILD)/$(1)/vcd/netlists/*.v rtl/common/txc_clock_gate.sv
	$(VERILATOR) $(POWER_VERILATOR_OPTIONS) --Mdir $(POWER_BUILD)/$(1)/vcd/obj \
	  -v $(POWER_BUILD)/$(1)/vcd/cells.v -f tests/power/$(1)_vcd.f $(POWER_BUILD)/$(1)/vcd/netlists/*.v \
	  > $(POWER_BUILD)/$(1)/vcd/build.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)/vcd/build.log; exit 1; }
	$(POWER_BUILD)/$(1)/vcd/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +test=workload \
	  +period_ns=$(PERIOD_NS) +vcd_file=$(POWER_BUILD)/$(1)/vcd/workload.vcd \
	  +vcd_start_quad=$(POWER_VCD_START_QUAD) +vcd_cycles=$(POWER_VCD_CYCLES) \
	  > $(POWER_BUILD)/$(1)/vcd/run.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)/vcd/run.log; exit 1; }
	awk -v cycles=$(POWER_VCD_CYCLES) -v level=$(1) -f tests/power/vcd_window.awk \
	  $(POWER_BUILD)/$(1)/vcd/run.log > $(POWER_BUILD)/$(1)/vcd/window.txt \
	  || { cat $(POWER_BUILD)/$(1)/vcd/window.txt; exit 1; }
	@cat $(POWER_BUILD)/$(1)/vcd/window.txt
	test -s $(POWER_BUILD)/$(1)/vcd/workload.vcd
	mv $(POWER_BUILD)/$(1)/vcd/workload.vcd $$@

.PHONY: power-vcd-$(1)
power-vcd-$(1): $(POWER_BUILD)/$(1)/workload.vcd
endef

$(foreach level,txc_slice txc_top,$(eval $(call power_vcd,$(level))))

# IR ANALYSIS
# The top takes each slice's power from the slice's own analysis.
POWER_SLICE_TABLE := $(POWER_BUILD)/txc_slice/power.tsv
POWER_IR_INPUTS_txc_slice :=
POWER_IR_INPUTS_txc_top := $(POWER_SLICE_TABLE) signoff/txc_top.common.toml

# Arguments: level.
define power_ir
$(POWER_BUILD)/$(1)/ir.rpt: $(POWER_BUILD)/$(1)/layout.mark $(POWER_BUILD)/$(1)/workload.vcd \
  $(SDC_$(1)) flow/power/ir.tcl flow/power/ir_grid.tcl $(FLOW_ROOT)/lib/kit.tcl $(POWER_IR_INPUTS_$(1))
	$$(need_pnr)
	rm -f $$@
	IR_BLOCK=$(1) IR_DB=$(FLOW_BUILD)/$(1)/finish.odb IR_SPEF=$(FLOW_BUILD)/$(1)/finish.spef \
	  IR_SDC=$(SDC_$(1)) IR_VCD=$(POWER_BUILD)/$(1)/workload.vcd IR_SCOPES="$(POWER_SCOPES_$(1))" \
	  IR_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) IR_DIR=$(POWER_BUILD)/$(1) \
	  IR_SLICE_TABLE=$(POWER_SLICE_TABLE) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  $$(PNR) flow/power/ir.tcl > $(POWER_BUILD)/$(1)/ir.log 2>&1 \
	  || { grep -E '^(IR|POWER)|Error' $(POWER_BUILD)/$(1)/ir.log | tail -20; exit 1; }
	IR_BLOCK=$(1) IR_DEF=$(FLOW_BUILD)/$(1)/finish.def IR_DIR=$(POWER_BUILD)/$(1) \
	  IR_POWER=$(POWER_BUILD)/$(1)/instances.tsv SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  IR_SOURCES=signoff/txc_top.common.toml IR_SHORT_LAYERS="$(IR_SHORT_LAYERS)" \
	  openroad -no_init -no_splash -exit flow/power/ir_grid.tcl > $(POWER_BUILD)/$(1)/ir_grid.log 2>&1 \
	  || { grep -E '^(IR|POWER)|Error' $(POWER_BUILD)/$(1)/ir_grid.log | tail -20; exit 1; }
	grep -h -E '^(IR|POWER) ' $(POWER_BUILD)/$(1)/ir.log $(POWER_BUILD)/$(1)/ir_grid.log > $$@.part
	mv $$@.part $$@
	@cat $$@

.PHONY: flow-ir-$(1)
flow-ir-$(1): $(POWER_BUILD)/$(1)/ir.rpt
endef

$(foreach level,txc_slice txc_top,$(eval $(call power_ir,$(level))))

$(POWER_SLICE_TABLE): $(POWER_BUILD)/txc_slice/ir.rpt
	test -s $@
