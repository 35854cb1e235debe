# Tempest-RDO physical design

include tools/tools.mk

TOP := tempest_rdo
BUILD := build/flow
# Placement and routing repeat exactly only at a fixed thread count, and the committed views come from 8
THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR THREADS
export FLOW_BUILD := $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# One stage at a time, each on THREADS threads
.NOTPARALLEL:

# Sources: the design's file list, else the package and then every module
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := rtl/rdo_pkg.sv $(filter-out rtl/rdo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_GLOBAL_DB := $(BUILD)/place_global/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
CTS_REPORT := $(BUILD)/cts_trial/summary.txt
PICTURE := $(BUILD)/picture_place/$(TOP).png
FINAL_PICTURE := $(BUILD)/picture_final/$(TOP).png
EARLY_DEF := $(BUILD)/early/$(TOP).def

.PHONY: ci test-model bench all synth synth-count floorplan place_global place cts_trial picture picture_final \
	ci-flow equivalence early check-floorplan check-floorplan-test clean-flow FORCE

all: place cts_trial picture

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place_global: $(PLACE_GLOBAL_DB)
place: $(PLACE_DB)
cts_trial: $(CTS_REPORT)
picture: $(PICTURE)
picture_final: $(FINAL_PICTURE)

# A stage runs again only when the content of its inputs or the tools change
define hash_inputs
@mkdir -p $(@D)
@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage, keep its log and its time
define timed
@mkdir -p $(BUILD)/logs
@echo "== $(1)"
@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/times.txt
@echo "== $(1) done in $$(tail -n 1 $(BUILD)/logs/times.txt | cut -d' ' -f2) s"
endef

# Synthesis
$(BUILD)/synth/inputs.sha256: $(RTL) tools/synth.tcl flow/settings.tcl constraints/func.sdc FORCE
	$(hash_inputs)

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call timed,synth,$(SYNTH) flat $(BUILD)/synth $(TOP) constraints/func.sdc $(RTL) 2>&1 | tee $(BUILD)/logs/synth.log)

# Cell counts by module, from a synthesis that keeps the hierarchy
synth-count: $(RTL) tools/synth.tcl flow/settings.tcl constraints/func.sdc
	$(call timed,synth_count,$(SYNTH) hier $(BUILD)/synth_count $(TOP) constraints/func.sdc $(RTL) 2>&1 | tee $(BUILD)/logs/synth_count.log)

# Floorplan: outline, memories, pins, taps, power grid, scan flip-flops
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/power.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call timed,floorplan,$(ROUTER) $(BUILD)/logs/floorplan.log flow/floorplan.tcl)

# Global placement and scan stitching
$(BUILD)/place_global/inputs.sha256: $(FLOORPLAN_DB) flow/place_global.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(PLACE_GLOBAL_DB): $(BUILD)/place_global/inputs.sha256
	$(call timed,place_global,$(ROUTER) $(BUILD)/logs/place_global.log flow/place_global.tcl)

# Timing repair and detailed placement
$(BUILD)/place/inputs.sha256: $(PLACE_GLOBAL_DB) flow/place.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call timed,place,$(ROUTER) $(BUILD)/logs/place.log flow/place.tcl)

# Trial clock tree on the placement
$(BUILD)/cts_trial/inputs.sha256: $(PLACE_DB) flow/cts_trial.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(CTS_REPORT): $(BUILD)/cts_trial/inputs.sha256
	$(call timed,cts_trial,$(ROUTER) $(BUILD)/logs/cts_trial.log flow/cts_trial.tcl)

# Picture of the placement, drawn by OpenROAD
$(BUILD)/picture_place/inputs.sha256: $(PLACE_DB) flow/picture.tcl flow/common.tcl flow/settings.tcl FORCE
	$(hash_inputs)

$(PICTURE): $(BUILD)/picture_place/inputs.sha256
	$(call timed,picture,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log)
	test -s $@

# Clock tree, routing and the sign-off layout, each stage rerun only when the content of its inputs changes
CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_GLOBAL_DB := $(BUILD)/route_global/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
GDS := $(BUILD)/gds/$(TOP).gds
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts route_global route eco gds final

cts: $(CTS_DB)
route_global: $(ROUTE_GLOBAL_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
gds: $(GDS)
final: $(FINAL_DEF) $(FINAL_GDS)

# Clock spine and trees, then timing repair at both corners
$(BUILD)/cts/inputs.sha256: $(PLACE_DB) flow/cts.tcl flow/spine.tcl flow/stages.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call timed,cts,$(ROUTER) $(BUILD)/logs/cts.log flow/cts.tcl)

# Global routing; any overflow stops the stage
$(BUILD)/route_global/inputs.sha256: $(CTS_DB) flow/route_global.tcl flow/stages.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(ROUTE_GLOBAL_DB): $(BUILD)/route_global/inputs.sha256
	$(call timed,route_global,$(ROUTER) $(BUILD)/logs/route_global.log flow/route_global.tcl)

# Detailed routing and fill; any violation left stops the stage
$(BUILD)/route/inputs.sha256: $(ROUTE_GLOBAL_DB) flow/route.tcl flow/reroute.tcl flow/stages.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call timed,route,$(ROUTER) $(BUILD)/logs/route.log flow/route.tcl)

# Repair on the routed wires, with the touched nets routed again; any violation left stops the stage
$(BUILD)/eco/inputs.sha256: $(ROUTE_DB) flow/eco.tcl flow/reroute.tcl flow/stages.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(call timed,eco,$(ROUTER) $(BUILD)/logs/eco.log flow/eco.tcl)

# GDS of the repaired DEF with the kit's cell layouts; the kit has none for the memories, which stay empty cells
$(BUILD)/gds/inputs.sha256: $(ECO_DB) flow/gds.py FORCE
	$(hash_inputs)

$(GDS): $(BUILD)/gds/inputs.sha256
	$(call timed,gds,python3 flow/gds.py --def $(BUILD)/eco/$(TOP).def --top $(TOP) --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' \
	  2>&1 | tee $(BUILD)/logs/gds.log)
	test -s $@

# The sign-off files and the timing on extracted wires
$(BUILD)/final/inputs.sha256: $(ECO_DB) flow/final.tcl flow/stages.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FINAL_DEF): $(BUILD)/final/inputs.sha256
	$(call timed,final,$(ROUTER) $(BUILD)/logs/final.log flow/final.tcl)

$(FINAL_GDS): $(GDS) $(FINAL_DEF)
	cp $(GDS) $@

# The routed layout for the README, its cells coloured by top-level unit
UNIT_MAP := $(BUILD)/picture_final/units.txt

$(UNIT_MAP): $(FINAL_DEF) flow/unit_map.py
	@mkdir -p $(@D)
	python3 flow/unit_map.py --netlist $(BUILD)/final/$(TOP).v --out $@

$(BUILD)/picture_final/inputs.sha256: $(FINAL_DEF) $(UNIT_MAP) flow/picture.tcl flow/common.tcl flow/settings.tcl FORCE
	$(hash_inputs)

$(FINAL_PICTURE): $(BUILD)/picture_final/inputs.sha256
	$(call timed,picture_final,PICTURE_STAGE=final PICTURE_UNITS=$(UNIT_MAP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_final.log)

# Small copy of the picture for the README
runs/layout.png: $(FINAL_PICTURE)
	convert $(FINAL_PICTURE) -resize 600x -colors 64 PNG8:$@

# Checks for CI
ci-flow: $(PLACE_GLOBAL_DB)
	@echo "ci-flow: synthesis through global placement passed its checks"

equivalence: $(PLACE_GLOBAL_DB)
	$(call timed,equivalence,$(EQUIV) $(BUILD)/equivalence $(BUILD)/place_global/$(TOP).v $(BUILD)/synth/stages $(TOP) $(RTL))

$(EARLY_DEF): $(PLACE_DB) flow/export_def.tcl
	$(call timed,export_def,$(ROUTER) $(BUILD)/logs/export_def.log flow/export_def.tcl)

early: $(EARLY_DEF)
	$(call timed,early,signoff run signoff/$(TOP).toml --early $(EARLY_DEF))

FLOORPLAN_CHECK = python3 signoff/check_floorplan.py --settings flow/settings.tcl \
	--netlist $(SYNTH_NETLIST) --chains $(BUILD)/place_global/scan_chains.txt

check-floorplan: $(PLACE_DB)
	$(FLOORPLAN_CHECK) --def $(BUILD)/place/$(TOP).def

# The check must fail on a layout with one pin moved
check-floorplan-test: $(PLACE_DB)
	python3 signoff/test_check_floorplan.py $(BUILD)/place/$(TOP).def $(BUILD)/check_floorplan_test -- $(FLOORPLAN_CHECK)

clean-flow:
	rm -rf $(BUILD)

# Hand-off views of the final layout, into $(VIEWS). VIEWS_FROM names the flow folder whose ECO and final stages
# are handed off. The abstract, the three models and the pin table are also committed under views/, which
# make views renews; the sign-off's rebuilt check compares those with the ones just built.
VIEWS_FROM ?= $(BUILD)
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_DB = $(VIEWS_FROM)/eco/$(TOP).odb
VIEWS_DEF = $(VIEWS_FROM)/final/$(TOP).def
VIEWS_GDS = $(VIEWS_FROM)/final/$(TOP).gds
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS := 3
STACK_THREADS := 4
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_LAYOUT := $(VIEWS_WORK)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).spef
VIEW_FILES := $(VIEW_MODELS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pins.tsv $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEWS)/$(TOP).gds
VIEW_INPUTS = $(VIEWS_DB) $(VIEWS_DEF) flow/corners.tcl constraints/views.sdc $(FLOW_COMMON)
VIEW_MEMORY_LEFS := $(filter $(PLATFORM_DIR)/lef/fakeram%,$(GDS_LEFS))
COMMITTED_VIEWS := views
COMMITTED_VIEW_FILES := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(TOP)_pins.tsv

# The layout that the views come from, named by the start of its final DEF's hash
LAYOUT_ID = def-sha256:$$(sha256sum $(VIEWS_DEF) | cut -c1-16)

LIBERTY_CHECK = python3 signoff/check_liberty.py --views $(VIEWS) --router "$(ROUTER)" --threads $(VIEW_THREADS) \
	--work $(CHECKS)/liberty
STACK_CHECK = python3 signoff/check_stack.py --views $(VIEWS) --router "$(ROUTER)" --threads $(VIEW_THREADS) \
	--flat-threads $(STACK_THREADS) --work $(CHECKS)/stack

.PHONY: views view-files liberty liberty-test stack stack-test

# Build every view, then renew the committed ones that changed
views: $(VIEW_FILES)
	@mkdir -p $(COMMITTED_VIEWS)
	@for file in $(COMMITTED_VIEW_FILES); do \
	  if cmp -s $(VIEWS)/$$file $(COMMITTED_VIEWS)/$$file; then echo "views: $(COMMITTED_VIEWS)/$$file unchanged"; \
	  else cp $(VIEWS)/$$file $(COMMITTED_VIEWS)/$$file; echo "views: $(COMMITTED_VIEWS)/$$file renewed, commit it"; fi; \
	done
	@echo "views: $(words $(filter $(VIEWS)/%,$(VIEW_FILES))) files in $(VIEWS) from layout $(LAYOUT_ID)"

view-files: $(VIEW_FILES)

# One timing model a session, each from the view constraints
$(VIEWS)/$(TOP)_%.lib: $(VIEW_INPUTS) flow/views.tcl
	$(call timed,view_$*,VIEW_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) VIEWS_LAYOUT=$(LAYOUT_ID) \
	  THREADS=$(VIEW_THREADS) $(ROUTER) $(BUILD)/logs/view_$*.log flow/views.tcl)
	test -s $@

# Raw abstract, netlists with and without the physical cells, and the parasitics
$(VIEW_LAYOUT) &: $(VIEW_INPUTS) flow/abstract.tcl
	$(call timed,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) THREADS=$(VIEW_THREADS) \
	  $(ROUTER) $(BUILD)/logs/abstract.log flow/abstract.tcl)

# Abstract with the pins open, checked against the final GDS
$(VIEWS)/$(TOP).lef: $(VIEWS_WORK)/$(TOP).lef $(VIEWS_GDS) $(VIEWS_DEF) flow/abstract_lef.py
	$(call timed,abstract_lef,python3 flow/abstract_lef.py --lef $< --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --gds $(VIEWS_GDS) --top $(TOP) --layout $(LAYOUT_ID) --out $@ 2>&1 | tee $(BUILD)/logs/abstract_lef.log)
	test -s $@

$(VIEWS)/$(TOP)_pins.tsv: $(VIEWS_DEF) flow/pin_table.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py --def $(VIEWS_DEF) --top $(TOP) --layout $(LAYOUT_ID) --out $@

# Each mode's constraints as read at each corner, from the hand-off parasitics
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_INPUTS) $(VIEWS)/$(TOP).spef constraints/func.sdc constraints/shift.sdc flow/view_sdc.tcl
	$(call timed,sdc_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_DIR=$(VIEWS) THREADS=$(VIEW_THREADS) $(ROUTER) $(BUILD)/logs/sdc_$*.log flow/view_sdc.tcl)
	test -s $@

# The final GDS with the memories' outlines and pins from the kit's abstracts
$(VIEWS)/$(TOP).gds: $(VIEWS_GDS) flow/view_gds.py
	$(call timed,view_gds,python3 flow/view_gds.py --gds $(VIEWS_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --memory-lef $(VIEW_MEMORY_LEFS) --top $(TOP) --out $@ \
	  2>&1 | tee $(BUILD)/logs/view_gds.log)
	test -s $@

# Models against the extracted netlist at each corner, and the two-instance stack at SS and FF
liberty: $(VIEW_MODELS) $(VIEW_LAYOUT)
	$(call timed,check_liberty,$(LIBERTY_CHECK))

liberty-test: $(VIEW_MODELS) $(VIEW_LAYOUT)
	python3 tests/checks/test_liberty.py $(VIEWS) $(CHECKS)/liberty_test -- $(LIBERTY_CHECK)

stack: $(VIEW_MODELS) $(VIEWS)/$(TOP).lef $(VIEW_LAYOUT)
	$(call timed,check_stack,$(STACK_CHECK))

stack-test: $(VIEW_MODELS) $(VIEWS)/$(TOP).lef $(VIEW_LAYOUT)
	python3 tests/checks/test_stack.py $(VIEWS) $(CHECKS)/stack_test -- $(STACK_CHECK)

# Whole sign-off: the layout to GDS, the views, the sign-off command and every own check on the final layout
# Six at a time took 2 h 8 min with a peak of 33 GB on 15 cores and 47 GB (run W5); run it alone
SIGNOFF_JOBS ?= 6
# SIGNOFF_RECORD=--record renews runs/signoff.csv, the figures that later runs are held to
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff: $(FINAL_DEF) $(FINAL_GDS) $(VIEW_FILES)
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(TOP) || status=$$?; \
	$(MAKE) -k checks liberty stack SCAN_NETLIST=$(BUILD)/final/$(TOP).v CHECK_STAGE=eco || status=$$?; \
	echo "signoff: exit $$status"; \
	test $$status -eq 0

# Verification: model tests, the testbench with its mutants, and the flow's checks
SIGNOFF_FUNCTION := build/signoff/ci-function

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 4 --out build/signoff/bench

# The function checks run beside the flow, each on four cores
ci: test-model
	@mkdir -p build
	@echo "== function checks (lock, design, bench, mutants, coverage) started"
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_FUNCTION) \
	  > build/ci-function.log 2>&1 & function=$$!; \
	flow=0; $(MAKE) ci-flow equivalence check-floorplan check-floorplan-test early || flow=$$?; \
	status=0; wait $$function || status=$$?; \
	tail -n 40 build/ci-function.log; \
	echo "ci: function checks exit $$status, flow checks exit $$flow"; \
	test $$status -eq 0 && test $$flow -eq 0

FORCE:

# Own checks of what the sign-off does not measure; each ends with a CHECK PASS or CHECK FAIL line
# Each -test target gives its check a damaged input, on which the check must fail.
CHECKS := build/checks
CHECK_STAGE ?= place
CLOCK_STAGE ?= final
CHECK_DEF = $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CLOCK_DEF = $(BUILD)/$(CLOCK_STAGE)/$(TOP).def
SCAN_NETLIST := $(BUILD)/place/$(TOP).v
SCAN_CHAINS := $(BUILD)/place_global/scan_chains.txt
SIM_MODELS := $(sort $(wildcard sim/ICG*_ASAP7_75t_*.v)) sim/fakeram_256x128.v sim/fakeram7_128x64.v
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

SCAN_SHIFT = python3 signoff/check_scan_shift.py --sim "$(SIM)" --models $(SIM_MODELS) --work $(CHECKS)/scan_shift
XCHECK = python3 signoff/check_xcheck.py --sim "$(SIM)" --models $(SIM_MODELS) --work $(CHECKS)/xcheck
CELLS = python3 signoff/check_cells.py --lef $(SLVT_LEF)
CLOCK_SKEW = python3 signoff/check_clock_skew.py --work $(CHECKS)/clock_skew
TURNAROUND = python3 signoff/check_turnaround.py --sim "$(SIM)" --models $(SIM_MODELS) --work $(CHECKS)/turnaround

.PHONY: bench-sim bench-trace checks checks-test scan-shift scan-shift-test xcheck xcheck-test utilization utilization-test \
	vt-share vt-share-test clock-skew clock-skew-test turnaround turnaround-test

checks: xcheck turnaround scan-shift utilization vt-share clock-skew

checks-test: xcheck-test turnaround-test scan-shift-test utilization-test vt-share-test clock-skew-test

# Scan shift through all chains of the placed netlist
scan-shift: $(PLACE_DB)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

scan-shift-test: $(PLACE_DB)
	python3 tests/checks/test_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_shift_test -- $(SCAN_SHIFT)

# Control outputs after reset, from unknown inputs
xcheck:
	$(XCHECK) --sources $(RTL)

xcheck-test:
	python3 tests/checks/test_xcheck.py $(CHECKS)/xcheck_test -- $(XCHECK)

# Utilization and SLVT share; CHECK_STAGE=route reads the routed layout
utilization: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	$(CELLS) utilization --def $(CHECK_DEF)

utilization-test: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	python3 tests/checks/test_cells.py utilization $(CHECK_DEF) $(CHECKS)/cells_test -- $(CELLS) utilization

vt-share: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	$(CELLS) vt-share --def $(CHECK_DEF)

vt-share-test: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	python3 tests/checks/test_cells.py vt-share $(CHECK_DEF) $(CHECKS)/cells_test -- $(CELLS) vt-share

# Clock insertion and skew at the slow corner, on the layout of CLOCK_STAGE: the final layout with its extracted
# parasitics, or an earlier stage with estimated wires (CLOCK_STAGE=cts)
CLOCK_WIRES = $(if $(filter final,$(CLOCK_STAGE)),--spef $(BUILD)/final/$(TOP).spef)
clock-skew: $(if $(filter final,$(CLOCK_STAGE)),$(FINAL_DEF),$(BUILD)/$(CLOCK_STAGE)/$(TOP).odb)
	$(CLOCK_SKEW) --def $(CLOCK_DEF) $(CLOCK_WIRES)

clock-skew-test: $(PLACE_DB) $(FINAL_DEF)
	python3 tests/checks/test_clock_skew.py $(BUILD)/place/$(TOP).def $(FINAL_DEF) $(BUILD)/final/$(TOP).spef \
	  $(CHECKS)/clock_skew_test -- $(CLOCK_SKEW)

# Turnaround of every PB of the workload case
turnaround:
	$(TURNAROUND) --sources $(RTL)

turnaround-test:
	python3 tests/checks/test_turnaround.py $(CHECKS)/turnaround_test -- $(TURNAROUND)

# One run of the testbench in the four-state simulator, which CI leaves to Verilator
BENCH_RUN ?= +test=workload +case=workload
bench-sim:
	$(SIM) rtl build/bench_sim/run.log tempest_rdo_tb $(RTL) $(SIM_MODELS) tb/tempest_rdo_tb.sv $(BENCH_RUN) +period_ns=0.94117
	tail -n 3 build/bench_sim/run.log
	grep -q "^BENCH PASS" build/bench_sim/run.log

# The workload run of one case with the sequencer traced, split into the cycle tables of the schedule model
TRACE_CASE ?= workload
bench-trace:
	$(SIM) rtl build/bench_trace/$(TRACE_CASE).log tempest_rdo_tb $(RTL) $(SIM_MODELS) tb/tempest_rdo_tb.sv \
	  sim/sequencer_trace.sv +test=workload +case=$(TRACE_CASE) +trace=build/bench_trace/$(TRACE_CASE).txt \
	  +period_ns=0.94117
	grep "^FIGURE" build/bench_trace/$(TRACE_CASE).log
	python3 model/bench_trace.py build/bench_trace/$(TRACE_CASE).txt
