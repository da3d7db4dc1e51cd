# TIMER COMPARISON
# The finish stage's endpoint slacks against sign-off's on the same layout,
# setup at SS and hold at FF. It reads what both left and builds nothing.
TIMER_COMPARE_DIR := build/checks/timer_compare
TIMER_COMPARE_FLOW ?= build/flow
TIMER_COMPARE_SLICE_SIGNOFF ?= build/signoff/txc_slice
TIMER_COMPARE_TOP_SIGNOFF ?= build/signoff/txc_top
TIMER_COMPARE_TOLERANCE ?= 2
TIMER_COMPARE_PESSIMISTIC_TOLERANCE ?= 25
TIMER_COMPARE_COUNT ?= 100

.PHONY: check-timer-compare

check-timer-compare:
	mkdir -p $(TIMER_COMPARE_DIR)
	python3 checks/timer_compare.py --tolerance $(TIMER_COMPARE_TOLERANCE) \
	  --pessimistic-tolerance $(TIMER_COMPARE_PESSIMISTIC_TOLERANCE) --count $(TIMER_COMPARE_COUNT) \
	  --level txc_slice $(TIMER_COMPARE_FLOW)/txc_slice $(TIMER_COMPARE_FLOW)/txc_slice/finish.def $(TIMER_COMPARE_SLICE_SIGNOFF) \
	  --level txc_top $(TIMER_COMPARE_FLOW)/txc_top $(TIMER_COMPARE_FLOW)/txc_top/finish.def $(TIMER_COMPARE_TOP_SIGNOFF) \
	  --report $(TIMER_COMPARE_DIR)/timer_compare.txt
