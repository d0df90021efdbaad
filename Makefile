# Brotula-VMA implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

TOP := brotula_vma
THREADS ?= 8
BUILD ?= build/flow
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := flow

# Synthesis
VT_LIST ?= LVT RVT SLVT
CLOCK_PERIOD_PS ?= 1176
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Checks that CI runs through the sign-off command
CI_CHECKS ?= lock,design,bench

# Macro groups, by instance name
WRITE_BUFFER_MACROS ?= *u_write_buffer.*
READ_BUFFER_MACROS ?= *u_read_buffer.*
TRACKER_MACROS ?= *u_tracker.*
TIMESTAMP_MACROS ?= *u_watchdog.*

# Scan
SCAN_CHAINS ?= 16
ASYNC_INPUTS ?= rst_clkdiv_n rst_core_n rst_div2_n rst_div4_n
SYNC_FIRST_PATTERN ?= *sync_first_stage*

export FLOW_HOME FLOW_DIR THREADS VT_LIST CLOCK_PERIOD_PS DONT_USE MACROS DESIGN_JSON
export FUNC_SDC SHIFT_SDC WRITE_BUFFER_MACROS READ_BUFFER_MACROS TRACKER_MACROS TIMESTAMP_MACROS
export SCAN_CHAINS ASYNC_INPUTS SYNC_FIRST_PATTERN

NETLIST := $(BUILD)/synth/$(TOP).v
STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail
settings_synth := $(VT_LIST) $(CLOCK_PERIOD_PS) $(DONT_USE) $(MACROS)
settings_layout := $(settings_synth) $(WRITE_BUFFER_MACROS) $(READ_BUFFER_MACROS) $(TRACKER_MACROS) \
  $(TIMESTAMP_MACROS) $(SCAN_CHAINS) $(ASYNC_INPUTS) $(SYNC_FIRST_PATTERN)

# Stage inputs
# A stage is redone when the hash of its inputs, scripts and settings changes.
inputs_synth := $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
inputs_floorplan := $(NETLIST) $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl macros.tcl pins.tcl)
inputs_pdn := $(BUILD)/floorplan/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/kept_tracks.tcl
inputs_scan_swap := $(BUILD)/pdn/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_swap.tcl
inputs_place_global := $(BUILD)/scan_swap/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/pins.tcl
inputs_scan_stitch := $(BUILD)/place_global/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_stitch.tcl
inputs_place_detail := $(BUILD)/scan_stitch/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place_detail.tcl

stage_input_floorplan := $(NETLIST)
stage_input_pdn := $(BUILD)/floorplan/$(TOP).odb
stage_input_scan_swap := $(BUILD)/pdn/$(TOP).odb
stage_input_place_global := $(BUILD)/scan_swap/$(TOP).odb
stage_input_scan_stitch := $(BUILD)/place_global/$(TOP).odb
stage_input_place_detail := $(BUILD)/scan_stitch/$(TOP).odb

.PHONY: all synth $(STAGES) check-floorplan clean FORCE
all: place_detail

synth: $(NETLIST)
$(STAGES): %: $(BUILD)/%/$(TOP).odb

$(foreach stage,synth $(STAGES),$(eval $(BUILD)/$(stage)/inputs.sha: $(inputs_$(stage))))

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*); echo '$(if $(filter synth,$*),$(settings_synth),$(settings_layout))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(BUILD)/synth/inputs.sha
	@echo "synth: $(BUILD)/synth/synth.log"
	@start=$$SECONDS; OUT_DIR=$(@D) yosys -q -c $(FLOW_DIR)/synth.tcl -l $(@D)/synth.log > /dev/null \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  echo "synth $$((SECONDS - start)) s" > $(@D)/runtime.txt

$(BUILD)/%/$(TOP).odb: $(BUILD)/%/inputs.sha
	@echo "$*: $(@D)/$*.log"
	@start=$$SECONDS; STAGE_INPUT=$(stage_input_$*) STAGE_OUTPUT=$@ REPORT_DIR=$(@D) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(@D)/$*.log $(FLOW_DIR)/$*.tcl > /dev/null \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }; \
	  echo "$* $$((SECONDS - start)) s" > $(@D)/runtime.txt

# Floorplan and scan targets on the placed design
CHECK_STAGE ?= place_detail
check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	CHECK_DB=$< CHECK_CHAINS=$(BUILD)/scan_stitch/scan_chains.rpt CHECK_SETTINGS=$(FLOW_DIR)/setup.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Constraints, macros and supplies on the placed design
# A warning from reading the SDC (a name that matches nothing) fails the gate too.
check-placed: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	@STAGE_INPUT=$< openroad -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(BUILD)/check_placed.log $(FLOW_DIR)/check_placed.tcl > /dev/null \
	  || { grep MISS $(BUILD)/check_placed.log | head -n 20; exit 1; }
	@if grep -E '^\[(WARNING|ERROR) (STA|ORD)-' $(BUILD)/check_placed.log | grep -vE 'STA-(1212|1140|1111)'; then \
	  echo "check-placed: warnings while reading the design or its constraints"; exit 1; fi
	@grep -E 'CHECK PASSED' $(BUILD)/check_placed.log

# Sign-off's early run: constraints and taps before routing
early: $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early -j $(THREADS)

# Protocol models (outside CI)
.PHONY: model model-check-broken test test-function test-reference test-flow check-placed early
model:
	$(MAKE) -C model
model-check-broken:
	$(MAKE) -C model check-broken

# Continuous integration: function, reference model, flow through placement
test: test-function test-reference test-flow

test-function:
	signoff lock
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out build/signoff/function -j $(THREADS)

test-reference:
	/usr/bin/python3 -m pytest -q tests

test-flow:
	$(MAKE) scan_stitch
	$(MAKE) check-placed CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan CHECK_STAGE=scan_stitch
	$(MAKE) early CHECK_STAGE=scan_stitch

clean:
	rm -rf $(BUILD)
