# SCAN AND RESET CHECKS
# These read the netlists that the flow left and do not build them. The top's
# chains and resets run with the slice's finished netlist in each of its four
# places, so the top's scan check also sees the slices' 32 chains through the
# top's pins.
CHECKS_DIR := build/checks
CHECK_SLICE_NETLIST ?= build/flow/txc_slice/finish.v
CHECK_TOP_NETLIST ?= build/flow/txc_top/place.v
# The RTL run reads the file list of the release's sources unless given another.
CHECK_TOP_RTL_LIST ?=
CHECK_ENV := $(if $(SIMULATOR),SIMULATOR=$(SIMULATOR)) CHECK_THREADS=4
# The reset benches run at the grade's core period.
RESET_PLUSARGS := +period_ns=$(PERIOD_NS)

.PHONY: check-scan-slice check-scan-top check-four-state-slice check-four-state-top

check-scan-slice:
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED_txc_slice) bash tools/scan_shift.sh txc_slice $(CHECKS_DIR)/scan_slice $(CHECK_SLICE_NETLIST)

check-scan-top:
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED_txc_top) bash tools/scan_shift.sh txc_top $(CHECKS_DIR)/scan_top $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

check-four-state-slice:
	$(CHECK_ENV) bash tools/four_state.sh txc_slice $(CHECKS_DIR)/four_state_slice_rtl rtl $(RESET_PLUSARGS)
	$(CHECK_ENV) bash tools/four_state.sh txc_slice $(CHECKS_DIR)/four_state_slice_netlist netlist $(CHECK_SLICE_NETLIST) $(RESET_PLUSARGS)

check-four-state-top:
	$(CHECK_ENV) bash tools/four_state.sh txc_top $(CHECKS_DIR)/four_state_top_rtl rtl $(CHECK_TOP_RTL_LIST) $(RESET_PLUSARGS)
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED_txc_top) bash tools/four_state.sh txc_top $(CHECKS_DIR)/four_state_top_netlist netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(RESET_PLUSARGS)

# OWN SIGN-OFF SCRIPTS
-include $(sort $(wildcard checks/*.mk))
