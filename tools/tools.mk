# SYNTHESIS
GATESYN := gatesyn
SYNTH := $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR := laypnr
PNR := $(LAYPNR) -no_init -no_splash -exit

# SIMULATION
POPPY := poppy
SIMULATOR := $(POPPY)

# EQUIVALENCE
EQCHECK := eqcheck
EQUIVALENCE := EQCHECK_WALL_S=1800 bash tools/equivalence.sh

# ROUTER HOOKS
PRE_GLOBAL_ROUTE_TCL := tools/route_trunks.tcl
FINISH_REPAIR_TCL := tools/finish_repair.tcl
VIEW_TIMER_TCL := tools/view_timer.tcl

# EVERY TOOL THAT CI NEEDS ON THE PATH
DESIGN_TOOLS := $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)
