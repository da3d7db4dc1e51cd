# TIMING VIEWS AGAINST FLAT TIMING
# Each level's slow and fast view against the timing of the netlist and
# SPEF that it was written from, in the sign-off timer, port by port.
MODEL_DIR := build/checks/model_compare
MODEL_VIEWS_DIR ?= build/views
MODEL_FLOW_DIR ?= build/flow
MODEL_LEVELS := txc_slice txc_top
MODEL_CORNERS := slow fast
MODEL_TIMER ?= sta
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 1800
MODEL_PLATFORM_DIR ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
MODEL_MACROS_txc_slice := fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64
MODEL_MACROS_txc_top := fakeregfile_64x64 fakeregfile_128x64
MODEL_BLOCKS_txc_top := txc_slice
# The slice's views are written with scan_en free, since the top's flow
# times the scan_en tree into the slices with them. The top's views hold it
# at 0, as functional mode does.
MODEL_FREE_PORTS_txc_slice := scan_en
MODEL_FREE_PORTS_txc_top :=
MODEL_SESSIONS := $(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(level):$(corner)))

# The views are written from the functional constraints without
# set_driving_cell, and so are they timed here.
define model_constraints
grep -v '^[[:space:]]*set_driving_cell' $(call grade_sdc,$(1),func,$(GRADE)) > $(MODEL_DIR)/$(1).views.sdc

endef

# One timer session for the flat netlist, then one for the view, which
# judges. Arguments: level, corner, role.
define model_session
@PLATFORM_DIR=$(MODEL_PLATFORM_DIR) MODEL_LEVEL=$(1) MODEL_CORNER=$(2) MODEL_ROLE=$(3) MODEL_OUT=$(MODEL_DIR) \
	  MODEL_SDC=$(MODEL_DIR)/$(1).views.sdc MODEL_MACROS="$(MODEL_MACROS_$(1))" MODEL_FREE_PORTS="$(MODEL_FREE_PORTS_$(1))" \
	  MODEL_LIBS="$(foreach block,$(MODEL_BLOCKS_$(1)),$(MODEL_VIEWS_DIR)/$(block)/$(block)_$(2).lib)" \
	  MODEL_NETLIST=$(MODEL_FLOW_DIR)/$(1)/finish.v MODEL_SPEF=$(MODEL_FLOW_DIR)/$(1)/finish.spef \
	  MODEL_VIEW=$(MODEL_VIEWS_DIR)/$(1)/$(1)_$(2).lib \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_TIMER) -no_init -no_splash -threads $(MODEL_THREADS) -exit checks/model_compare.tcl \
	  > $(MODEL_DIR)/$(1)_$(2).$(3).log 2>&1; \
	  echo $$? > $(MODEL_DIR)/$(1)_$(2).$(3).status; \
	  grep '^MODEL ' $(MODEL_DIR)/$(1)_$(2).$(3).log || echo "MODEL $(1) $(2) $(3) error no result FAIL"

endef

.PHONY: check-model-compare

check-model-compare:
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt $(MODEL_DIR)/*.status $(MODEL_DIR)/*.figures $(MODEL_DIR)/*.rpt
	@command -v $(MODEL_TIMER) > /dev/null || { echo "MODEL FAIL (no $(MODEL_TIMER) command)"; exit 1; }
	$(foreach level,$(MODEL_LEVELS),$(call model_constraints,$(level)))
	$(foreach session,$(MODEL_SESSIONS),$(foreach role,flat model,$(call model_session,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(role))))
	@verdict=PASS; \
	for session in $(MODEL_SESSIONS); do \
	  level=$${session%:*}; corner=$${session#*:}; \
	  grep -h '^MODEL ' $(MODEL_DIR)/$${level}_$$corner.model.log >> $(MODEL_DIR)/summary.txt 2>/dev/null; \
	  for role in flat model; do \
	    test "`cat $(MODEL_DIR)/$${level}_$$corner.$$role.status 2>/dev/null`" = 0 || verdict=FAIL; \
	  done; \
	  grep -q "^MODEL $$level $$corner verdict PASS$$" $(MODEL_DIR)/$${level}_$$corner.model.log || verdict=FAIL; \
	done; \
	echo "MODEL $$verdict" | tee -a $(MODEL_DIR)/summary.txt; \
	test $$verdict = PASS
