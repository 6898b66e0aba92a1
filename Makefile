include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SDC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/lawu_jdd.toml
TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files'] + [i + '/*' for i in d.get('inc') or []]))" 2>/dev/null)
CLOCKS := $(shell $(PYTHON) -c "import json; print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))" 2>/dev/null)
SETTINGS := flow/settings.tcl

export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC)

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
GRID := $(BUILD)/pdn/$(TOP).odb
SCAN := $(BUILD)/scan/$(TOP).odb
PLACED := $(BUILD)/place/$(TOP).odb
STITCHED := $(BUILD)/stitch/$(TOP).odb
CLOCKED := $(BUILD)/cts/$(TOP).odb

.PHONY: flow synth floorplan pdn scan place stitch cts early check-floorplan check-floorplan-bad check-chains FORCE
.PHONY: ci equiv equiv-bad vectors model-report test-model bench bench-depth12 picture
flow: place
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED)
stitch: $(STITCHED)
cts: $(CLOCKED)

# STAMPS
# A stage reruns only when the content of its inputs changes. Its stamp holds a hash of them and is
# rewritten only when that hash changes, so a new date alone never starts a run.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(wildcard $(1))); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha256: $(DESIGN_JSON) FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(SETTINGS) $(SDC),$(SYNTH_VERSION))
$(BUILD)/floorplan/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$< flow/floorplan.tcl flow/checks.tcl flow/pins.csv $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/pdn/inputs.sha256: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN:.odb=.def) flow/pdn.tcl $(SETTINGS),$(LAYOUT_VERSION))
$(BUILD)/scan/inputs.sha256: $(GRID) FORCE
	$(call stamp,$(GRID:.odb=.def) flow/scan_swap.tcl $(SETTINGS),$(LAYOUT_VERSION))
$(BUILD)/place/inputs.sha256: $(SCAN) FORCE
	$(call stamp,$(SCAN:.odb=.def) flow/place.tcl flow/checks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/stitch/inputs.sha256: $(PLACED) FORCE
	$(call stamp,$(PLACED:.odb=.def) flow/scan_stitch.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/cts/inputs.sha256: $(STITCHED) FORCE
	$(call stamp,$(STITCHED:.odb=.def) flow/cts.tcl flow/checks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))

# STAGES
$(BUILD)/synth/rtl.f: $(BUILD)/synth/inputs.sha256
	$(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(['+incdir+' + i for i in d.get('inc') or []] + d['files']))" > $@

$(NETLIST): $(BUILD)/synth/inputs.sha256 $(BUILD)/synth/rtl.f
	$(call synthesize,$(BUILD)/synth/rtl.f,$(SDC),$(@D)) 2>&1 | tee $(@D)/synth.log

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha256
	$(call layout,flow/floorplan.tcl) 2>&1 | tee $(@D)/floorplan.log

$(GRID): $(BUILD)/pdn/inputs.sha256
	$(call layout,flow/pdn.tcl) 2>&1 | tee $(@D)/pdn.log

$(SCAN): $(BUILD)/scan/inputs.sha256
	$(call layout,flow/scan_swap.tcl) 2>&1 | tee $(@D)/scan.log

$(PLACED): $(BUILD)/place/inputs.sha256
	$(call layout,flow/place.tcl) 2>&1 | tee $(@D)/place.log

# Chains are stitched by location once the cells are placed.
$(STITCHED): $(BUILD)/stitch/inputs.sha256
	$(call layout,flow/scan_stitch.tcl) 2>&1 | tee $(@D)/stitch.log

$(CLOCKED): $(BUILD)/cts/inputs.sha256
	$(call layout,flow/cts.tcl) 2>&1 | tee $(@D)/cts.log

# CHECKS
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED:.odb=.def) --out $(BUILD)/early

check-floorplan: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --pins flow/pins.csv \
	  --floorplan $(FLOORPLAN:.odb=.def) --placed $(PLACED:.odb=.def)

check-chains: $(STITCHED)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --pins flow/pins.csv \
	  --floorplan $(FLOORPLAN:.odb=.def) --placed $(PLACED:.odb=.def) --stitched $(STITCHED:.odb=.def)

# The check must reject a layout that breaks the plan. A copy of the placed DEF gets smp_valid moved from
# the west edge to the north edge, and this target passes only if the check fails on that copy.
check-floorplan-bad: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --move-pin smp_valid north $(PLACED:.odb=.def) $(BUILD)/place/moved_pin.def
	! $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --pins flow/pins.csv \
	  --floorplan $(FLOORPLAN:.odb=.def) --placed $(BUILD)/place/moved_pin.def

# Proves the last netlist of the flow, the placed one with its scan flops and repair buffers, equal to the
# RTL, with scan_en held at 0. Only a proof passes.
equiv: $(PLACED)
	$(call equivalence,$(BUILD),equiv/job.yaml,place/$(TOP).v,$(CLOCKS),scan_en)

# The proof must fail on a netlist that differs from the RTL. A copy of the netlist gets its first AND2
# turned into an OR2, and this target passes only if the check finds the difference.
equiv-bad: $(NETLIST)
	mkdir -p $(BUILD)/equiv/bad
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(NETLIST) > $(BUILD)/equiv/bad/$(TOP).v
	! cmp -s $(NETLIST) $(BUILD)/equiv/bad/$(TOP).v
	$(call equivalence_differs,$(BUILD),equiv/bad/job.yaml,equiv/bad/$(TOP).v,$(CLOCKS))

# MODEL AND BENCH
vectors:
	$(PYTHON) -m model.gen_vectors

model-report:
	$(PYTHON) -m model.rf_study

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants --out build/signoff/bench

# CONTINUOUS INTEGRATION
# Each step runs in its own make, in this order, and the first failure ends the run.
CI_STEPS := test-model bench bench-depth12 flow equiv early check-floorplan check-floorplan-bad

ci:
	@start=$$SECONDS; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "CI FAIL at $$step after $$((SECONDS - start)) s"; \
	    exit 1; \
	  fi; \
	done; \
	echo "CI PASS: $(CI_STEPS) in $$((SECONDS - start)) s"

FORCE:

# REGISTER-FILE DEPTH
# The signed-off bench runs the design at its default depth. This bench runs the deepest register file that
# the specification allows, which sign-off cannot do because its benches may not override parameters. The
# kit's fakeram models OR a write into the old word, so run-time copies are corrected to replace it.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
DEPTH_BENCH := build/bench_depth12
bench-depth12:
	mkdir -p $(DEPTH_BENCH)/models
	for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(KIT_VERILOG)/$$macro.v > $(DEPTH_BENCH)/models/$$macro.v; \
	  ! grep -q '| (mem' $(DEPTH_BENCH)/models/$$macro.v; \
	done
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lawu_jdd_rf12_tb -Mdir $(DEPTH_BENCH)/obj -j 4 \
	  $(RTL_FILES) models/*.sv $(DEPTH_BENCH)/models/*.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/lawu_jdd_bench.sv tb/lawu_jdd_rf12_tb.sv > $(DEPTH_BENCH)/build.log 2>&1
	$(DEPTH_BENCH)/obj/Vlawu_jdd_rf12_tb +period_ns=1.0 | tee $(DEPTH_BENCH)/run.log | tail -n 3
	grep -qx 'BENCH PASS' $(DEPTH_BENCH)/run.log
	! grep -q 'BENCH FAIL' $(DEPTH_BENCH)/run.log

# PICTURE
# doc/images/placed.png is drawn from the placed DEF by this target.
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
picture: $(PLACED)
	$(PYTHON) scripts/layout_picture.py $(PLACED:.odb=.def) doc/images/placed.png --lef $(MACRO_LEFS) --pixels-per-um 2.5
