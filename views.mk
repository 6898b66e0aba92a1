# HAND-OFF VIEWS
# Everything that the integrator takes from the routed and repaired block, written into $(CHECKS_DIR)/views.
VIEWS := $(CHECKS_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
export VIEW_THREADS := 3
export VIEWS_DIR = $(VIEWS)
export VIEW_DB = $(CHECKED)
LIBERTY_CHECK_CORNERS ?= ss ff

VIEW_GDS := $(VIEWS)/$(TOP).gds
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_NETLISTS := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_fill.v
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
MODEL_SDC := $(VIEWS)/model_func.sdc
VIEW_SCRIPTS := flow/views.tcl flow/views_corners.tcl $(SETTINGS)

.PHONY: views check-lef check-lef-bad check-liberty check-liberty-bad
views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

# A link, so that sign-off reads exactly the merged GDS.
$(VIEW_GDS): $(CHECKED_GDS)
	mkdir -p $(@D)
	ln -sfn ../final/$(notdir $(CHECKED_GDS)) $@
	test -s $@

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(CHECKED) $(VIEW_SCRIPTS)
	mkdir -p $(@D)
	VIEW=abstract $(call layout,flow/views.tcl) 2>&1 | tee $(VIEWS)/abstract.log

# make signoff hands off sign-off's own extraction, one SPEF a corner, from SIGNOFF_SPEFS. Without it the
# layout tool extracts with sign-off's rules and cut resistances, which gives one SPEF for every corner and
# about 9% more capacitance (run r10). spef_source.txt says which was taken.
SIGNOFF_SPEFS ?=
$(VIEW_SPEFS) &: $(CHECKED) $(VIEW_SCRIPTS)
	mkdir -p $(@D)
	if [ -n "$(SIGNOFF_SPEFS)" ]; then \
	  for corner in $(VIEW_CORNERS); do \
	    source=$(SIGNOFF_SPEFS)/$$(echo $$corner | tr a-z A-Z).spef; \
	    test -s $$source || { echo "no sign-off SPEF $$source"; exit 1; }; \
	    cp $$source $(VIEWS)/$(TOP)_$$corner.spef; \
	  done; \
	  echo "sign-off extraction, $(SIGNOFF_SPEFS)" > $(VIEWS)/spef_source.txt; \
	else \
	  VIEW=parasitics VIEW_CORNERS="$(VIEW_CORNERS)" $(call layout,flow/views.tcl) 2>&1 | tee $(VIEWS)/parasitics.log; \
	  echo "layout tool's extraction with sign-off's rules" > $(VIEWS)/spef_source.txt; \
	fi

$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(VIEW_SPEFS) $(CHECKED) $(VIEW_SCRIPTS)
	VIEW=constraints VIEW_MODE=$* VIEW_SDC=$< VIEW_CORNERS="$(VIEW_CORNERS)" $(call layout,flow/views.tcl) 2>&1 \
	  | tee $(VIEWS)/constraints_$*.log

# The timing models are written from the functional SDC without its driving cells.
$(MODEL_SDC): constraints/func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) $(CHECKED) $(VIEW_SCRIPTS)
	VIEW=model VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) $(call layout,flow/views.tcl) 2>&1 | tee $(VIEWS)/model_$*.log

# LEF CHECK
LEF_CHECK := $(PYTHON) scripts/check_lef.py --settings $(SETTINGS) --pins flow/pins.csv

check-lef: $(VIEW_LEF) $(CHECKED)
	$(LEF_CHECK) --lef $(VIEW_LEF) --def $(CHECKED:.odb=.def)

# A copy of the LEF loses a pin, moves one off its edge, puts one on the wrong layer, loses VSS's top
# straps, gains a blockage on M8 and loses those on M3, and grows by 1 um. Each fault must be reported.
check-lef-bad: $(VIEW_LEF) $(CHECKED)
	mkdir -p $(VIEWS)/bad
	$(LEF_CHECK) --lef $(VIEW_LEF) --break-copy $(VIEWS)/bad/$(TOP).lef
	! $(LEF_CHECK) --lef $(VIEWS)/bad/$(TOP).lef --def $(CHECKED:.odb=.def) > $(VIEWS)/bad/check_lef.txt
	for fault in 'size' 'every planned pin' 'keeps its edge' "on its edge's layer" 'VSS is one' \
	             'no blockage above' 'blockages on every routing layer'; do \
	  grep -q "^FAIL  .*$$fault" $(VIEWS)/bad/check_lef.txt || { echo "not caught: $$fault"; exit 1; }; \
	done

# LIBERTY CHECK
# Each model is timed in a top of its own against flat timing of the netlist and SPEF at its corner.
RESETS = $(shell printf 'source $(SETTINGS)\nputs $$async_resets\n' | tclsh 2>/dev/null)
LIBERTY_CHECK := $(VIEWS)/check_liberty
MODEL_TOP := $(LIBERTY_CHECK)/model_top.v
# $(call liberty_side,SIDE,CORNER,MODEL,OUT)
liberty_side = CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(3) CHECK_WRAPPER=$(MODEL_TOP) CHECK_OUT=$(4) \
  VIEW_SDC=$(MODEL_SDC) $(call layout,flow/check_liberty.tcl) > $(4:.txt=.log) 2>&1 || { tail -n 20 $(4:.txt=.log); false; }
liberty_compare = $(PYTHON) scripts/check_liberty.py compare --clocks $(CLOCKS) --resets $(RESETS)

$(MODEL_TOP): $(VIEWS)/$(TOP).v
	mkdir -p $(@D)
	$(PYTHON) scripts/check_liberty.py wrapper --top $(TOP) $< $@

$(LIBERTY_CHECK)/flat_%.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) flow/check_liberty.tcl $(VIEW_SCRIPTS)
	mkdir -p $(@D)
	$(call liberty_side,flat,$*,,$@)

$(LIBERTY_CHECK)/model_%.txt: $(VIEWS)/$(TOP)_%.lib $(VIEW_LEF) $(MODEL_TOP) $(MODEL_SDC) flow/check_liberty.tcl $(VIEW_SCRIPTS)
	$(call liberty_side,model,$*,$<,$@)

check-liberty: $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(LIBERTY_CHECK)/flat_$(corner).txt $(LIBERTY_CHECK)/model_$(corner).txt)
	$(liberty_compare) $(foreach corner,$(LIBERTY_CHECK_CORNERS),\
	  --corner $(corner) $(LIBERTY_CHECK)/flat_$(corner).txt $(LIBERTY_CHECK)/model_$(corner).txt) \
	  | tee $(LIBERTY_CHECK)/report.txt

# The slow model stands in for the fast one, as when the views share a session, and a copy of the fast
# model has so_valid's clock-to-output 10 ps late. Each must fail its corner's comparison.
check-liberty-bad: $(LIBERTY_CHECK)/flat_ff.txt $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEW_LEF) $(MODEL_TOP) $(MODEL_SDC)
	mkdir -p $(LIBERTY_CHECK)/bad
	$(call liberty_side,model,ff,$(VIEWS)/$(TOP)_ss.lib,$(LIBERTY_CHECK)/bad/slow_as_fast.txt)
	! $(liberty_compare) --corner ff $(LIBERTY_CHECK)/flat_ff.txt $(LIBERTY_CHECK)/bad/slow_as_fast.txt \
	  > $(LIBERTY_CHECK)/bad/slow_as_fast_report.txt
	grep -q '^FAIL  ff stream outputs: .* differs by' $(LIBERTY_CHECK)/bad/slow_as_fast_report.txt
	$(PYTHON) scripts/check_liberty.py break --pin so_valid --add 10 $(VIEWS)/$(TOP)_ff.lib $(LIBERTY_CHECK)/bad/late_so_valid.lib
	$(call liberty_side,model,ff,$(LIBERTY_CHECK)/bad/late_so_valid.lib,$(LIBERTY_CHECK)/bad/late_so_valid.txt)
	! $(liberty_compare) --corner ff $(LIBERTY_CHECK)/flat_ff.txt $(LIBERTY_CHECK)/bad/late_so_valid.txt \
	  > $(LIBERTY_CHECK)/bad/late_so_valid_report.txt
	grep -q '^FAIL  ff stream outputs: so_valid setup differs by' $(LIBERTY_CHECK)/bad/late_so_valid_report.txt
	grep -q '^FAIL  ff stream outputs: so_valid hold differs by' $(LIBERTY_CHECK)/bad/late_so_valid_report.txt
	! grep -q '^FAIL  ff \(stream inputs\|AXI\|scan\)' $(LIBERTY_CHECK)/bad/late_so_valid_report.txt
