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
GROUTED := $(BUILD)/grt/$(TOP).odb
ROUTED := $(BUILD)/route/$(TOP).odb
REPAIRED := $(BUILD)/eco/$(TOP).odb
GDS := $(BUILD)/final/$(TOP).gds

# The own checks and the hand-off views judge CHECKED, the repaired database, and CHECKED_GDS, and write into
# CHECKS_DIR.
CHECKED ?= $(REPAIRED)
CHECKED_GDS ?= $(GDS)
CHECKS_DIR ?= $(BUILD)

include views.mk

.PHONY: flow synth floorplan pdn scan place stitch cts grt route eco gds signoff own-checks feed-points check-feed check-feed-bad block-picture routed-picture early check-floorplan check-floorplan-bad check-chains FORCE
.PHONY: ci equiv equiv-bad vectors model-report test-model bench bench-depth12 output-stage-random picture
flow: place
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED)
stitch: $(STITCHED)
cts: $(CLOCKED)
grt: $(GROUTED)
route: $(ROUTED)
eco: $(REPAIRED)
gds: $(GDS)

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
	$(call stamp,$< flow/floorplan.tcl flow/checks.tcl tools/layout_hooks.tcl flow/pins.csv $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/pdn/inputs.sha256: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN:.odb=.def) flow/pdn.tcl $(SETTINGS),$(LAYOUT_VERSION))
$(BUILD)/scan/inputs.sha256: $(GRID) FORCE
	$(call stamp,$(GRID:.odb=.def) flow/scan_swap.tcl $(SETTINGS),$(LAYOUT_VERSION))
$(BUILD)/place/inputs.sha256: $(SCAN) FORCE
	$(call stamp,$(SCAN:.odb=.def) flow/place.tcl flow/checks.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/stitch/inputs.sha256: $(PLACED) FORCE
	$(call stamp,$(PLACED:.odb=.def) flow/scan_stitch.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/cts/inputs.sha256: $(STITCHED) FORCE
	$(call stamp,$(STITCHED:.odb=.def) flow/cts.tcl flow/checks.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))

$(BUILD)/grt/inputs.sha256: $(CLOCKED) FORCE
	$(call stamp,$(CLOCKED:.odb=.def) flow/grt.tcl flow/checks.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/route/inputs.sha256: $(GROUTED) FORCE
	$(call stamp,$(GROUTED:.odb=.def) flow/route.tcl flow/checks.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/eco/inputs.sha256: $(ROUTED) FORCE
	$(call stamp,$(ROUTED:.odb=.def) flow/eco.tcl flow/checks.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/final/inputs.sha256: $(REPAIRED) FORCE
	$(call stamp,$(REPAIRED:.odb=.def) scripts/def_to_gds.py $(SETTINGS),)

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

$(GROUTED): $(BUILD)/grt/inputs.sha256
	$(call layout,flow/grt.tcl) 2>&1 | tee $(@D)/grt.log

$(ROUTED): $(BUILD)/route/inputs.sha256
	$(call layout,flow/route.tcl) 2>&1 | tee $(@D)/route.log

# Timing is repaired on the extracted wires by a scripted ECO on the routed database.
$(REPAIRED): $(BUILD)/eco/inputs.sha256
	$(call layout,flow/eco.tcl) 2>&1 | tee $(@D)/eco.log

# The GDS is the routed DEF with the standard cells' layouts; the SRAM models have none and stay empty.
LAYOUT_FILES = $(shell printf 'source $(SETTINGS)\nputs "[list $$tech_lef] $$cell_lefs"\n' | tclsh)
CELL_GDS = $(shell printf 'source $(SETTINGS)\nforeach vt $$corner_vts { puts $$platform_dir/gds/asap7sc7p5t_28_$${vt}_220121a.gds }\n' | tclsh)
$(GDS): $(BUILD)/final/inputs.sha256
	$${PYTHON_EXE:-python3} scripts/def_to_gds.py --def $(REPAIRED:.odb=.def) \
	  --tech $$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_FILES)) \
	  $(addprefix --gds ,$(CELL_GDS)) --abstract '^fake(ram|regfile)' --out $@ 2>&1 | tee $(@D)/gds.log

# SIGN-OFF
# make signoff signs off the block built from the RTL, in both modes and at every corner, then every own
# check on its layout. The own checks run whatever the verdict, so one run shows every miss, and the target
# fails if either does. The layout report and the hand-off views then take sign-off's own parasitics, so that
# all read the same slack. The run writes its figures to runs/signoff.csv. It needs most of the machine's
# memory at this size, hence three jobs. Release 1.1 (functional ECO 1 on release 1.0's layout) is rebuilt
# and signed off from its own commit, as the README says.
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?= --record
OWN_CHECKS := check-routed check-routed-bad check-layout-report check-layout-report-bad scan-shift scan-shift-bad \
  reset-x reset-x-bad check-feed check-feed-bad check-floorplan check-floorplan-bad check-chains \
  views check-lef check-lef-bad check-liberty check-liberty-bad

.PHONY: signoff own-checks
signoff: $(GDS)
	@mkdir -p build/signoff; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/base | tee build/signoff/base.log \
	  || status=1; \
	parasitics=build/signoff/base/parasitics; spefs=; \
	if [ -s $$parasitics/SS.spef ]; then rm -f $(LAYOUT_REPORT); export LAYOUT_SPEF=$$parasitics/SS.spef; \
	  rm -f $(CHECKS_DIR)/views/$(TOP)_*.spef; spefs=SIGNOFF_SPEFS=$$parasitics; fi; \
	$(MAKE) --no-print-directory own-checks $$spefs || status=1; \
	tail -n 1 build/signoff/base.log; exit $$status

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS: $(OWN_CHECKS)"

# FEED POINTS
# The sign-off configurations' shared feed points are written by scripts/feed_points.py from the power-grid DEF.
# The check fails when a point has left its net's strap; the bad case moves one VDD point onto a VSS strap.
FEED_ARGS := --pad 16 --pitch 40 --origin 13.4 8.2
FEED_CONFIG := signoff/lawu_jdd.common.toml
feed-points: $(GRID)
	$(PYTHON) scripts/feed_points.py $(GRID:.odb=.def) $(FEED_ARGS)

check-feed: $(GRID)
	$(PYTHON) scripts/feed_points.py $(GRID:.odb=.def) --check $(FEED_CONFIG)

check-feed-bad: $(GRID)
	mkdir -p $(BUILD)/pdn/bad
	$(PYTHON) scripts/feed_points.py $(GRID:.odb=.def) --break-config $(FEED_CONFIG) $(BUILD)/pdn/bad/config.toml
	! cmp -s $(FEED_CONFIG) $(BUILD)/pdn/bad/config.toml
	! $(PYTHON) scripts/feed_points.py $(GRID:.odb=.def) --check $(BUILD)/pdn/bad/config.toml

# BLOCK PICTURE
# doc/images/block.png shows the routed block's macros, unit regions and pins, drawn from the repaired DEF.
block-picture: $(CHECKED)
	$${PYTHON_EXE:-python3} scripts/block_picture.py --settings $(SETTINGS) --def $(CHECKED:.odb=.def) \
	  --out doc/images/block.png

# ROUTED PICTURE
# doc/images/routed.png is drawn from the GDS by this target.
routed-picture: $(CHECKED_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/routed_picture.py -rd gds=$(CHECKED_GDS) \
	  -rd lyp=$$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp -rd out=doc/images/routed.png -rd width=700

# CHECKS
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED:.odb=.def) --out $(BUILD)/early

check-floorplan: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --pins flow/pins.csv \
	  --floorplan $(FLOORPLAN:.odb=.def) --placed $(PLACED:.odb=.def)

# The chains are traced in the judged layout, whose repairs and ECOs must keep them whole.
check-chains: $(PLACED) $(CHECKED)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --pins flow/pins.csv \
	  --floorplan $(FLOORPLAN:.odb=.def) --placed $(PLACED:.odb=.def) --stitched $(CHECKED:.odb=.def)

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

# ROUTED CHECKS
LAYOUT_REPORT := $(CHECKS_DIR)/report/clock_trees.txt

.PHONY: check-routed check-routed-bad check-layout-report check-layout-report-bad

check-routed: $(CHECKED)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOORPLAN:.odb=.def) \
	  --routed $(CHECKED:.odb=.def)

# A copy of the routed DEF gets a wire on M8, a long M1 wire, two west pins swapped, irq moved south, one
# macro mirrored, half the rows removed and every cell made SLVT. Each fault must be reported.
check-routed-bad: $(CHECKED)
	mkdir -p $(CHECKS_DIR)/broken
	$(PYTHON) scripts/check_floorplan.py --break-routed $(CHECKED:.odb=.def) $(CHECKS_DIR)/broken/routed.def
	! $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOORPLAN:.odb=.def) \
	  --routed $(CHECKS_DIR)/broken/routed.def > $(CHECKS_DIR)/broken/routed.txt
	for fault in 'utilization' 'SLVT is' 'wire above M7' 'M1 only for pin access' 'every pin keeps its side' \
	             'west pins keep' 'macros keep their floorplan'; do \
	  grep -q "^FAIL  .*$$fault" $(CHECKS_DIR)/broken/routed.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	rm $(CHECKS_DIR)/broken/routed.def

# Writes clock_trees.txt and app_rf.txt. Each corner is timed in a session of its own, as sign-off times
# it, with the parasitics of LAYOUT_SPEF (by default the ECO stage's SPEF); a last session gathers them.
$(LAYOUT_REPORT): $(CHECKED) flow/report_layout.tcl $(SETTINGS) $(SDC) $(RTL_FILES)
	mkdir -p $(@D)
	export LAYOUT_DB=$(CHECKED) LAYOUT_SPEF=$${LAYOUT_SPEF:-$(CHECKED:.odb=.spef)} LAYOUT_REPORTS=$(@D); \
	for corner in SS TT FF; do \
	  CORNER=$$corner $(call layout,flow/report_layout.tcl) > $(@D)/report_layout_$$corner.log 2>&1 || \
	    { tail -n 20 $(@D)/report_layout_$$corner.log; exit 1; }; \
	done; \
	$(call layout,flow/report_layout.tcl) 2>&1 | tee $(@D)/report_layout.log

check-layout-report: $(LAYOUT_REPORT)
	$(PYTHON) scripts/check_layout_report.py --settings $(SETTINGS) --reports $(CHECKS_DIR)/report --clocks $(CLOCKS)

# A copy of the reports gets an unreadable line in each, the register-file area and the design slack
# removed, no buffers on s_axi_aclk, 999 ps of skew on clk, the regions apart, one port without a row and
# another without a timed path, and negative setup and hold slack on two ports. Each fault must be reported.
check-layout-report-bad: $(LAYOUT_REPORT)
	$(PYTHON) scripts/check_layout_report.py --break-reports $(CHECKS_DIR)/report $(CHECKS_DIR)/report/broken
	! $(PYTHON) scripts/check_layout_report.py --settings $(SETTINGS) --reports $(CHECKS_DIR)/report/broken \
	  --clocks $(CLOCKS) > $(CHECKS_DIR)/report/broken.txt
	for fault in 'every line of clock_trees.txt' 'every line of app_rf.txt' 'section REGISTER FILE AREA' \
	             'section DESIGN SLACK' 's_axi_aclk has a tree' 'clk at SS' 'lanes abuts app_rf' \
	             'port R2 is reported' 'port R0 has timed paths' 'W0 setup slack at SS -5.0' \
	             'W1 hold slack at FF -13.2'; do \
	  grep -q "^FAIL  .*$$fault" $(CHECKS_DIR)/report/broken.txt || { echo "not caught: $$fault"; exit 1; }; \
	done

# MODEL AND BENCH
vectors:
	$(PYTHON) -m model.gen_vectors

model-report:
	$(PYTHON) -m model.rf_study

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONTINUOUS INTEGRATION
# Each step runs in its own make, in this order, and the first failure ends the run.
CI_STEPS := test-model bench bench-depth12 output-stage-random flow equiv early check-floorplan check-floorplan-bad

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
# kit's fakeram models OR a write into the old word, so run-time copies are corrected to replace it. The C++ is
# compiled without optimisation, because the bench's initial block becomes one very large function that takes
# the compiler about 20 minutes at the default level, against half a minute here and 9 s of simulation.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
DEPTH_BENCH := build/bench_depth12
bench-depth12:
	mkdir -p $(DEPTH_BENCH)/models
	for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(KIT_VERILOG)/$$macro.v > $(DEPTH_BENCH)/models/$$macro.v; \
	done
	! grep -q '| (mem' $(DEPTH_BENCH)/models/*.v
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module lawu_jdd_rf12_tb -Mdir $(DEPTH_BENCH)/obj -j 4 \
	  $(RTL_FILES) models/*.sv $(DEPTH_BENCH)/models/*.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/lawu_jdd_bench.sv tb/lawu_jdd_rf12_tb.sv > $(DEPTH_BENCH)/build.log 2>&1
	$(DEPTH_BENCH)/obj/Vlawu_jdd_rf12_tb +period_ns=1.0 | tee $(DEPTH_BENCH)/run.log | tail -n 3
	grep -qx 'BENCH PASS' $(DEPTH_BENCH)/run.log
	! grep -q 'BENCH FAIL' $(DEPTH_BENCH)/run.log

# OUTPUT STAGE ALONE
# The output stage under random sector lengths, flush slots and long stalls of both streams, for 30 seeds.
# Each seed sends 600 slots; together they drop some hundreds of sectors.
STAGE_BENCH := build/output_stage_tb
STAGE_SEEDS := $(shell seq 1 30)
output-stage-random:
	mkdir -p $(STAGE_BENCH)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module output_stage_tb -Mdir $(STAGE_BENCH)/obj -j 4 \
	  rtl/lawu_jdd_pkg.sv rtl/skid_buffer.sv rtl/clock_gate.sv rtl/output_stage.sv \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/output_stage_tb.sv > $(STAGE_BENCH)/build.log 2>&1
	for seed in $(STAGE_SEEDS); do \
	  $(STAGE_BENCH)/obj/Voutput_stage_tb +seed=$$seed > $(STAGE_BENCH)/seed_$$seed.log 2>&1 || true; \
	  grep -qx 'OUTPUT STAGE PASS' $(STAGE_BENCH)/seed_$$seed.log || { tail -n 3 $(STAGE_BENCH)/seed_$$seed.log; exit 1; }; \
	  grep '^seed' $(STAGE_BENCH)/seed_$$seed.log; \
	done

# PICTURE
# doc/images/placed.png is drawn from the placed DEF by this target.
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
picture: $(PLACED)
	$(PYTHON) scripts/layout_picture.py $(PLACED:.odb=.def) doc/images/placed.png --lef $(MACRO_LEFS) --pixels-per-um 2.5

# GATE-LEVEL SIMULATION
# Both checks run on a netlist from the layout flow with its scan chains stitched, named by GATE_NETLIST, and
# never build one. The kit's cell models are RVT only, so run-time copies are renamed for LVT and SLVT. The
# fakeram models get the same write correction as in the depth bench.
GATE_NETLIST ?= $(CHECKED:.odb=.v)
GATE_SIM ?= $(CHECKS_DIR)/gatesim
KIT_CELLS := $(addprefix asap7sc7p5t_,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020)
GATE_CELLS := $(KIT_CELLS:%=$(KIT_VERILOG)/stdcell/%.v) $(KIT_VERILOG)/stdcell/empty.v \
  $(foreach vt,L SL,$(KIT_CELLS:%=$(GATE_SIM)/cells/%_$(vt).v) $(GATE_SIM)/cells/empty_$(vt).v) \
  $(GATE_SIM)/cells/fakeram_256x64.v $(GATE_SIM)/cells/fakeram_256x128.v models/fakeram7_64x256.sv \
  models/fakeregfile_64x64.sv

# $(call scan_shift_run,NETLIST,DIR) traces the chains, then shifts a pattern through all of them.
scan_shift_run = mkdir -p $(2) && rm -f $(2)/chains.txt && { test -f $(1) || { echo "no netlist $(1)"; false; }; } && \
  $(PYTHON) scripts/scan_chains.py $(1) --table $(2)/chains.txt | tee $(2)/chains.log && \
  $(call gate_simulation,$(GATE_CELLS),$(1) tb/scan_shift_tb.sv,scan_shift_tb,+chains=$(2)/chains.txt) 2>&1 \
    | tee $(2)/scan_shift.log | tail -n 20 && \
  grep -q '^SCAN PASS' $(2)/scan_shift.log

# $(call reset_x_run,NETLIST,DIR) starts from X, applies both resets and checks the outputs while idle.
reset_x_run = mkdir -p $(2) && { test -f $(1) || { echo "no netlist $(1)"; false; }; } && \
  $(call gate_simulation,$(GATE_CELLS),$(1) tb/reset_x_tb.sv,reset_x_tb) 2>&1 | tee $(2)/reset_x.log | tail -n 21 && \
  grep -q '^RESET PASS' $(2)/reset_x.log

.PHONY: gate-cells scan-shift scan-shift-bad reset-x reset-x-bad
gate-cells:
	mkdir -p $(GATE_SIM)/cells
	for cells in $(KIT_CELLS) empty; do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $(KIT_VERILOG)/stdcell/$$cells.v > $(GATE_SIM)/cells/$${cells}_$$vt.v; \
	  done; \
	done
	for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(KIT_VERILOG)/$$macro.v > $(GATE_SIM)/cells/$$macro.v; \
	done
	! grep -q '| (mem' $(GATE_SIM)/cells/fakeram_*.v

scan-shift: gate-cells
	$(call scan_shift_run,$(GATE_NETLIST),$(GATE_SIM)/scan)

# The check must fail on broken chains. The middle flops of chains 0 and 1 swap their scan inputs in one copy,
# which the trace must reject. In the other, one flop has its scan enable tied low, which only the shift can
# find.
scan-shift-bad: gate-cells
	mkdir -p $(GATE_SIM)/bad
	$(PYTHON) scripts/scan_chains.py $(GATE_NETLIST) --break swap-si --copy $(GATE_SIM)/bad/swap_si.v
	! { $(call scan_shift_run,$(GATE_SIM)/bad/swap_si.v,$(GATE_SIM)/bad/swap_si); }
	grep -q 'is reached from scan_in' $(GATE_SIM)/bad/swap_si/chains.log
	$(PYTHON) scripts/scan_chains.py $(GATE_NETLIST) --break hold-se --copy $(GATE_SIM)/bad/hold_se.v
	! { $(call scan_shift_run,$(GATE_SIM)/bad/hold_se.v,$(GATE_SIM)/bad/hold_se); }
	grep -q '^SCAN TRACE PASS' $(GATE_SIM)/bad/hold_se/chains.log
	grep -q 'SCAN FAIL: 1 of' $(GATE_SIM)/bad/hold_se/scan_shift.log

reset-x: gate-cells
	$(call reset_x_run,$(GATE_NETLIST),$(GATE_SIM)/reset)

# The check must fail when a control output stays unknown. A copy of the netlist gets a second driver of X on
# hd_valid, and this target passes only if the check reports hd_valid.
reset-x-bad: gate-cells
	mkdir -p $(GATE_SIM)/bad
	sed "s/^endmodule/ assign hd_valid = 1'bx;\nendmodule/" $(GATE_NETLIST) > $(GATE_SIM)/bad/hd_valid_x.v
	test "$$(grep -c "assign hd_valid = 1'bx;" $(GATE_SIM)/bad/hd_valid_x.v)" -eq 1
	! { $(call reset_x_run,$(GATE_SIM)/bad/hd_valid_x.v,$(GATE_SIM)/bad/hd_valid_x); }
	grep -q 'hd_valid is x after reset' $(GATE_SIM)/bad/hd_valid_x/reset_x.log
