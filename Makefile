# Tempest-RDO physical design

include tools/tools.mk

TOP := tempest_rdo
BUILD := build/flow
THREADS ?= 4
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
PICTURE := $(BUILD)/picture/$(TOP).png
EARLY_DEF := $(BUILD)/early/$(TOP).def

.PHONY: ci test-model bench all synth synth-count floorplan place_global place cts_trial picture \
	ci-flow equivalence early check-floorplan check-floorplan-test clean-flow FORCE

all: place cts_trial picture

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place_global: $(PLACE_GLOBAL_DB)
place: $(PLACE_DB)
cts_trial: $(CTS_REPORT)
picture: $(PICTURE)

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
$(BUILD)/picture/inputs.sha256: $(PLACE_DB) flow/picture.tcl flow/settings.tcl FORCE
	$(hash_inputs)

$(PICTURE): $(BUILD)/picture/inputs.sha256
	$(call timed,picture,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log)
	test -s $@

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

# Verification: model tests, the testbench with its mutants, and the flow's checks
SIGNOFF_FUNCTION := build/signoff/ci-function

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 4 --out build/signoff/bench

# The function checks run beside the flow, each on four cores
ci: test-model
	@mkdir -p build
	@echo "== function checks (lock, design, bench, mutants) started"
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_FUNCTION) \
	  > build/ci-function.log 2>&1 & function=$$!; \
	flow=0; $(MAKE) ci-flow equivalence check-floorplan check-floorplan-test early || flow=$$?; \
	status=0; wait $$function || status=$$?; \
	tail -n 40 build/ci-function.log; \
	echo "ci: function checks exit $$status, flow checks exit $$flow"; \
	test $$status -eq 0 && test $$flow -eq 0

FORCE:
