# VT MIX AND IR SUM
# Both read what sign-off left at each level and build nothing.
SIGNOFF_SLICE_OUT ?= build/signoff/$(call grade_config,txc_slice,$(GRADE))
SIGNOFF_TOP_OUT ?= build/signoff/$(call grade_config,txc_top,$(GRADE))
VT_SLICE_NETLIST ?= $(SIGNOFF_SLICE_OUT)/layout/final.v
VT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
IR_SLICE_REPORT ?= $(SIGNOFF_SLICE_OUT)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_TOP_OUT)/report.json
# The levels' shares of the drop are their locked limits.
IR_SLICE_LIMITS := signoff/$(call grade_config,txc_slice,$(GRADE)).limits.toml
IR_TOP_LIMITS := signoff/$(call grade_config,txc_top,$(GRADE)).limits.toml
VT_DIR ?= build/checks/vt_mix
IR_DIR ?= build/checks/ir_sum

.PHONY: check-vt-mix check-ir-sum

check-vt-mix:
	mkdir -p $(VT_DIR)
	SPARES_USED=$(SPARES_USED_txc_top) python3 checks/vt_mix.py --slice $(VT_SLICE_NETLIST) --top $(VT_TOP_NETLIST) --report $(VT_DIR)/vt_mix.txt

check-ir-sum:
	mkdir -p $(IR_DIR)
	python3 checks/ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) \
	  --slice-limits $(IR_SLICE_LIMITS) --top-limits $(IR_TOP_LIMITS) --report $(IR_DIR)/ir_sum.txt
