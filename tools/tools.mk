# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)
# $(call synthesize,RTL_LIST,SDC,OUT_DIR)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3)

# PLACE AND ROUTE
LAYPNR ?= laypnr
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
# $(call layout,SCRIPT)
layout = $(LAYPNR) -exit $(1)
