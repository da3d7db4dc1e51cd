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
