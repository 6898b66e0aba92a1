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

# EQUIVALENCE
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 6
EQUIV_BUDGET ?= 300
# $(call equivalence,RUN_DIR,JOB,NETLIST,CLOCKS,HELD_INPUTS)
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# run folder and reads the reference and stages from synth/ below it. JOB and NETLIST are relative to it.
# HELD_INPUTS lists input ports held at 0 (scan_en, once the layout has swapped in scan flops).
equiv_job = tclsh tools/equiv.tcl $(1) $(2) synth/reference.v $(3) synth/stages "$(4)" $(EQUIV_THREADS) $(EQUIV_BUDGET) "$(5)"
equivalence = $(call equiv_job,$(1),$(2),$(3),$(4),$(5)) && cd "$$(realpath $(1))" && $(EQCHECK) --config $(2)
# Passes only on a difference (exit 1): no answer (2) or a refused input (3 to 5) is a failure too.
equivalence_differs = $(call equiv_job,$(1),$(2),$(3),$(4)) && cd "$$(realpath $(1))" && \
  { $(EQCHECK) --config $(2) && status=0 || status=$$?; echo "exit $$status"; test $$status -eq 1; }

# SIMULATION
POPPY ?= poppy
SIM_THREADS ?= 2
# $(call gate_simulation,LIBRARY_FILES,SOURCES,TOP,PLUSARGS)
# Runs in four states with every register starting at X and the cells' specify blocks left out. Library files
# only supply the modules that the sources instantiate. The netlist has no timescale of its own.
gate_simulation = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(addprefix -v ,$(1)) $(2) --top $(3) $(4)
