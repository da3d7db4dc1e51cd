ifeq ($(PNR),)
-include tools/tools.mk
endif

# FLAT TIMING
# A % in a SPEF path stands for the corner.
FLAT_DIR := build/checks/flat_timing
FLAT_TOP_OUT ?= build/signoff/$(call grade_config,txc_top,$(GRADE))
FLAT_SLICE_OUT ?= build/signoff/$(call grade_config,txc_slice,$(GRADE))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/%.spef
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_OUT)/parasitics/%.spef
FLAT_SDC_func ?= $(call grade_sdc,txc_top,func,$(GRADE))
FLAT_SDC_shift ?= $(call grade_sdc,txc_top,shift,$(GRADE))
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_MACROS := fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64
FLAT_PLATFORM_DIR ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
FLAT_THREADS := 4
FLAT_TIME_LIMIT := 1800
# Mean core_clk arrival in func, in ps. The balance point, from which the
# port budgets count, is the mean over the top's own registers and RAMs. The
# whole block's mean over every level is held to release 1.1's.
FLAT_BALANCE_POINT_SS := 355
FLAT_BALANCE_POINT_FF := 212
FLAT_BLOCK_INSERTION_SS := 349.3
FLAT_BLOCK_INSERTION_FF := 207.1
FLAT_MEAN_TOLERANCE := 10
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# One router session for each mode and corner, so that no two corners share
# a timer. A session that fails or stops leaves its exit status behind, and
# the verdict reads every status.
define flat_session
@rm -f $(FLAT_DIR)/$(1)_$(2).*
@PLATFORM_DIR=$(FLAT_PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst %,$(2),$(FLAT_SLICE_SPEF)) \
	  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_MACROS="$(FLAT_MACROS)" \
	  FLAT_BALANCE_POINT=$(FLAT_BALANCE_POINT_$(2)) FLAT_BLOCK_INSERTION=$(FLAT_BLOCK_INSERTION_$(2)) \
	  FLAT_MEAN_TOLERANCE=$(FLAT_MEAN_TOLERANCE) SPARES_USED=$(SPARES_USED_txc_top) \
	  timeout $(FLAT_TIME_LIMIT) $(PNR) -threads $(FLAT_THREADS) checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$(1)_$(2).status; \
	  grep '^FLAT ' $(FLAT_DIR)/$(1)_$(2).log || echo "FLAT $(1) $(2) error no result FAIL"

endef

.PHONY: check-flat-timing

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@test -n "$(PNR)" || { echo "FLAT FAIL (no router command)"; exit 1; }
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
	@verdict=PASS; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  grep -h '^FLAT ' $(FLAT_DIR)/$$session.log >> $(FLAT_DIR)/summary.txt 2>/dev/null; \
	  test "`cat $(FLAT_DIR)/$$session.status 2>/dev/null`" = 0 \
	    && grep -q "^FLAT $$mode $$corner verdict PASS$$" $(FLAT_DIR)/$$session.log || verdict=FAIL; \
	done; \
	echo "FLAT $$verdict" | tee -a $(FLAT_DIR)/summary.txt; \
	test $$verdict = PASS
