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
CI_CHECKS ?= lock,design,bench,coverage,mutants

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
STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route_detail eco eco_slew fill final
settings_synth := $(VT_LIST) $(CLOCK_PERIOD_PS) $(DONT_USE) $(MACROS)
settings_layout := $(settings_synth) $(WRITE_BUFFER_MACROS) $(READ_BUFFER_MACROS) $(TRACKER_MACROS) \
  $(TIMESTAMP_MACROS) $(SCAN_CHAINS) $(ASYNC_INPUTS) $(SYNC_FIRST_PATTERN)

# Clock tree sink clusters: sinks per leaf buffer and diameter in um
# Only the clock tree stage hashes them, so a change reruns it and the stages after.
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 60
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
settings_cts := $(settings_layout) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER)

# Stage inputs
# A stage is redone when the hash of its inputs, scripts and settings changes.
inputs_synth := $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script
inputs_floorplan := $(NETLIST) $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl macros.tcl pins.tcl)
inputs_pdn := $(BUILD)/floorplan/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/kept_tracks.tcl
inputs_scan_swap := $(BUILD)/pdn/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_swap.tcl
inputs_place_global := $(BUILD)/scan_swap/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/pins.tcl
inputs_scan_stitch := $(BUILD)/place_global/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_stitch.tcl
inputs_place_detail := $(BUILD)/scan_stitch/$(TOP).odb $(FUNC_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place_detail.tcl
inputs_cts := $(BUILD)/place_detail/$(TOP).odb $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl reports.tcl cts.tcl hold_repair.tcl corner.tcl)
inputs_route_global := $(BUILD)/cts/$(TOP).odb $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl reports.tcl route_global.tcl)
inputs_route_detail := $(BUILD)/route_global/$(TOP).odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route_detail.tcl
inputs_eco := $(BUILD)/route_detail/$(TOP).odb $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl corner.tcl clock_latency.tcl eco.tcl eco_round.tcl eco_access.tcl eco_extract.tcl)
inputs_eco_slew := $(BUILD)/eco/$(TOP).odb $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,corner.tcl eco_slew.tcl eco_access.tcl eco_extract.tcl)
inputs_fill := $(BUILD)/eco_slew/$(TOP).odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/fill.tcl
inputs_final := $(BUILD)/fill/$(TOP).odb $(FUNC_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl reports.tcl final.tcl)

stage_input_floorplan := $(NETLIST)
stage_input_pdn := $(BUILD)/floorplan/$(TOP).odb
stage_input_scan_swap := $(BUILD)/pdn/$(TOP).odb
stage_input_place_global := $(BUILD)/scan_swap/$(TOP).odb
stage_input_scan_stitch := $(BUILD)/place_global/$(TOP).odb
stage_input_place_detail := $(BUILD)/scan_stitch/$(TOP).odb
stage_input_cts := $(BUILD)/place_detail/$(TOP).odb
stage_input_route_global := $(BUILD)/cts/$(TOP).odb
stage_input_route_detail := $(BUILD)/route_global/$(TOP).odb
stage_input_eco := $(BUILD)/route_detail/$(TOP).odb
stage_input_eco_slew := $(BUILD)/eco/$(TOP).odb
stage_input_fill := $(BUILD)/eco_slew/$(TOP).odb
stage_input_final := $(BUILD)/fill/$(TOP).odb

.PHONY: all synth $(STAGES) check-floorplan clean FORCE
all: place_detail

synth: $(NETLIST)
$(STAGES): %: $(BUILD)/%/$(TOP).odb

$(foreach stage,synth $(STAGES),$(eval $(BUILD)/$(stage)/inputs.sha: $(inputs_$(stage))))

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*); echo '$(or $(settings_$*),$(settings_layout))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(BUILD)/synth/inputs.sha
	@echo "synth: $(BUILD)/synth/synth.log"
	@start=$$SECONDS; OUT_DIR=$(@D) yosys -q -c $(FLOW_DIR)/synth.tcl -l $(@D)/synth.log > /dev/null \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }; \
	  echo "synth $$((SECONDS - start)) s" > $(@D)/runtime.txt

$(BUILD)/%/$(TOP).odb: $(BUILD)/%/inputs.sha
	@echo "$*: $(@D)/$*.log"
	@start=$$SECONDS; STAGE_INPUT=$(stage_input_$*) STAGE_OUTPUT=$@ REPORT_DIR=$(@D) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(@D)/$*.log $(FLOW_DIR)/$*.tcl > $(@D)/$*.console 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; tail -n 5 $(@D)/$*.console; exit 1; }; \
	  echo "$* $$((SECONDS - start)) s" > $(@D)/runtime.txt

# GDS by KLayout from the final DEF and the kit's cell layouts
KIT := $(FLOW_HOME)/platforms/asap7
VT_TAGS := $(patsubst %VT,%,$(VT_LIST))
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FINAL := $(BUILD)/final/$(TOP)

final: $(FINAL).gds
$(FINAL).def $(FINAL).v $(FINAL).spef: $(FINAL).odb ;

$(FINAL).gds: $(FINAL).odb $(FLOW_DIR)/stream_gds.py
	@echo "gds: $(@D)/gds.log"
	@klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd def_path=$(FINAL).def -rd out=$@ -rd top=$(TOP) \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd platform=$(KIT) > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }

# Hand-off views
# They are made from the final stage's files alone, so a folder that holds only
# final/ can build them. The stamp fails on a missing file instead of letting
# make rebuild the stages. Each Liberty view comes from a session with one
# corner loaded, and two such sessions fit in memory at once (make -j2).
VIEW_DIR ?= $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_INPUTS := $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL).gds
VIEW_STAMP := $(VIEW_DIR)/inputs.stamp
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_lvs.v $(VIEW_LIBS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_SESSION = openroad -no_init -no_splash -threads 4 -exit

.PHONY: views check-views
views: $(VIEW_FILES)

$(VIEW_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_INPUTS); do [ -s $$file ] || { echo "views: missing $$file"; exit 1; }; done
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each view that a script of its own makes is redone when the content of the
# final database or of its scripts changes, not their dates, as the stages are.
VIEW_SHA := $(VIEW_DIR)/sha
view_inputs_lef := $(FLOW_DIR)/views_lef.tcl
view_inputs_lvs := $(FLOW_DIR)/views_netlist.tcl
view_inputs_func := $(FUNC_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/corner.tcl
view_inputs_shift := $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/corner.tcl
view_inputs_sdc := $(FLOW_DIR)/views_sdc.tcl
$(VIEW_SHA)/%.sha: $(VIEW_STAMP) FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEW_STAMP) $(view_inputs_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS with the fill stage's filler cells. The kit has no metal fill rules.
$(VIEW_DIR)/$(TOP).gds: $(VIEW_STAMP)
	@grep -q -m 1 FILLER_ASAP7 $(FINAL).def || { echo "views: no filler cells in $(FINAL).def"; exit 1; }
	cp $(FINAL).gds $@

$(VIEW_DIR)/$(TOP).lef: $(VIEW_SHA)/lef.sha
	@echo "view abstract: $(@D)/lef.log"
	@VIEW_DB=$(FINAL).odb VIEW_LEF=$@ $(VIEW_SESSION) -log $(@D)/lef.log $(FLOW_DIR)/views_lef.tcl > $(@D)/lef.out \
	  || { tail -n 20 $(@D)/lef.out; exit 1; }

# Timing netlist without the physical-only cells, from the final stage
$(VIEW_DIR)/$(TOP).v: $(VIEW_STAMP)
	@grep -q -m 1 -E 'FILLER|TAPCELL' $(FINAL).v && { echo "views: physical-only cells in $(FINAL).v"; exit 1; } || true
	cp $(FINAL).v $@

$(VIEW_DIR)/$(TOP)_lvs.v: $(VIEW_SHA)/lvs.sha
	@echo "view netlist for LVS: $(@D)/netlist.log"
	@VIEW_DB=$(FINAL).odb VIEW_NETLIST=$@ $(VIEW_SESSION) -log $(@D)/netlist.log $(FLOW_DIR)/views_netlist.tcl > $(@D)/netlist.out \
	  || { tail -n 20 $(@D)/netlist.out; exit 1; }

# The kit's extraction rules hold one model, so both corners get the same
# extraction. A second model in the rules stops the build here.
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_STAMP)
	@models=$$(grep -c '^DensityModel' $(KIT)/rcx_patterns.rules); [ "$$models" -eq 1 ] \
	  || { echo "views: $$models extraction models in the kit's rules, extract each corner"; exit 1; }
	cp $(FINAL).spef $@

define view_lib
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_SHA)/$(1).sha
	@echo "view $(1) $(2): $$(@D)/$(1)_$(2).log"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$$(@D) VIEW_DB=$(FINAL).odb VIEW_SPEF=$(FINAL).spef \
	  $(VIEW_SESSION) -log $$(@D)/$(1)_$(2).log $(FLOW_DIR)/views.tcl > $$(@D)/$(1)_$(2).out \
	  || { tail -n 20 $$(@D)/$(1)_$(2).out; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(mode),$(corner)))))

# The constraints take the insertion delay that the mode's Liberty sessions
# measure at the reference registers, so model and constraints agree.
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/$(TOP)_%_ss.lib $(VIEW_DIR)/$(TOP)_%_ff.lib $(VIEW_SHA)/sdc.sha
	@echo "view $* constraints: $(@D)/$*_sdc.log"
	@VIEW_MODE=$* VIEW_SDC=$@ $(VIEW_SESSION) -log $(@D)/$*_sdc.log $(FLOW_DIR)/views_sdc.tcl > $(@D)/$*_sdc.out \
	  || { tail -n 20 $(@D)/$*_sdc.out; exit 1; }

# QA of the views in a small top with the block as a macro: pins and kept
# tracks against the DEF, feed nets routed over the block, and each Liberty
# model with its SDC against the flat block's port slacks. It reads the views
# in VIEW_DIR as they are and builds none of them.
VIEW_TOLERANCE ?= 10
CHECK_VIEWS_DIR ?= $(BUILD)/check_views
check-views: $(VIEW_STAMP)
	@mkdir -p $(CHECK_VIEWS_DIR)
	@for file in $(VIEW_FILES); do [ -s $$file ] || { echo "check-views: missing $$file"; exit 1; }; done
	@status=0; \
	CHECK_PART=layout VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_DEF=$(FINAL).def \
	  $(VIEW_SESSION) -log $(CHECK_VIEWS_DIR)/layout.log tests/views/check_views.tcl > $(CHECK_VIEWS_DIR)/layout.out || status=1; \
	grep -m 40 '^MISS' $(CHECK_VIEWS_DIR)/layout.out || true; grep -E '^(check_views|Error)' $(CHECK_VIEWS_DIR)/layout.out || true; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  ports=$(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.ports; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(FINAL).odb CHECK_SPEF=$(FINAL).spef CHECK_PORTS=$$ports \
	    $(VIEW_SESSION) -log $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.log tests/views/flat_ports.tcl > $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.out \
	    || { tail -n 5 $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.out; echo "check-views: flat timing $$mode $$corner failed"; status=1; continue; }; \
	  CHECK_PART=timing CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PORTS=$$ports CHECK_TOLERANCE=$(VIEW_TOLERANCE) \
	    VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) \
	    $(VIEW_SESSION) -log $(CHECK_VIEWS_DIR)/timing_$${mode}_$$corner.log tests/views/check_views.tcl > $(CHECK_VIEWS_DIR)/timing_$${mode}_$$corner.out || status=1; \
	  grep -m 20 '^MISS' $(CHECK_VIEWS_DIR)/timing_$${mode}_$$corner.out || true; \
	  grep -E '^(check_views|Error)' $(CHECK_VIEWS_DIR)/timing_$${mode}_$$corner.out || true; \
	done; done; exit $$status

# Targets that the sign-off command does not measure, on the routed design
REPORT_DIR := $(BUILD)/reports
.PHONY: clock-report crossing-report cell-mix check-routed reports
reports: clock-report crossing-report cell-mix check-routed

# The database and SPEF are named, not made, so that a report never starts a rebuild and
# a missing input fails the script.
clock-report:
	@mkdir -p $(REPORT_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  CLOCK_DB=$(FINAL).odb CLOCK_SPEF=$(FINAL).spef CLOCK_CORNER=$$corner CLOCK_SPEC=doc/specification.rst \
	    CLOCK_REPORT=$(REPORT_DIR)/clock_$$corner.rpt \
	    openroad -no_init -no_splash -threads 4 -exit -log $(REPORT_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	    && rc=0 || rc=$$?; grep -E '^(MISS|clock_report)' $(REPORT_DIR)/clock_$$corner.log || true; \
	  [ $$rc -eq 0 ] || status=1; done; exit $$status

crossing-report:
	@mkdir -p $(REPORT_DIR)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	  CROSS_DB=$(FINAL).odb CROSS_SPEF=$(FINAL).spef CROSS_MODE=$$mode CROSS_CORNER=$$corner CROSS_SDC=$$sdc \
	    CROSS_REPORT=$(REPORT_DIR)/crossing_$${mode}_$$corner.rpt \
	    openroad -no_init -no_splash -threads 4 -exit -log $(REPORT_DIR)/crossing_$${mode}_$$corner.log scripts/crossing_report.tcl > /dev/null \
	    && rc=0 || rc=$$?; grep -E '^(MISS|crossing_report)' $(REPORT_DIR)/crossing_$${mode}_$$corner.log || true; \
	  [ $$rc -eq 0 ] || status=1; done; done; exit $$status

cell-mix: $(FINAL).odb
	@mkdir -p $(REPORT_DIR)
	CELL_DB=$< CELL_REPORT=$(REPORT_DIR)/cell_mix.rpt openroad -no_init -no_splash -exit scripts/cell_mix.tcl

check-routed: $(FINAL).odb
	CHECK_DB=$< CHECK_ROUTED=1 CHECK_CHAINS=$(BUILD)/scan_stitch/scan_chains.rpt CHECK_SETTINGS=$(FLOW_DIR)/setup.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Layout pictures
# The kept M7 tracks are 0.192 um apart, too close to draw over the whole
# block, so the layout picture adds a magnified inset of M7 in one window
# (x0 y0 x1 y1 in um), on busy M7 just above the read buffer macros.
PICTURE_DIR := $(BUILD)/pictures
PICTURE_WINDOW ?= 80.8 49.6 82.72 52.16
PICTURE_SESSION = openroad -no_init -no_splash -threads 1 -exit
.PHONY: pictures
pictures: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/layout.png

$(PICTURE_DIR)/placed.png: $(BUILD)/place_detail/$(TOP).odb $(FLOW_DIR)/picture_boxes.tcl $(FLOW_DIR)/picture.py
	@mkdir -p $(@D)
	STAGE_INPUT=$< PICTURE_BOXES=$(@D)/placed.boxes $(PICTURE_SESSION) $(FLOW_DIR)/picture_boxes.tcl
	klayout -zz -r $(FLOW_DIR)/picture.py -rd boxes=$(@D)/placed.boxes -rd out=$@

$(PICTURE_DIR)/layout.png: $(FINAL).odb $(FLOW_DIR)/picture_boxes.tcl $(FLOW_DIR)/picture.py
	@mkdir -p $(@D)
	STAGE_INPUT=$< PICTURE_BOXES=$(@D)/layout.boxes PICTURE_WINDOW="$(PICTURE_WINDOW)" \
	  $(PICTURE_SESSION) $(FLOW_DIR)/picture_boxes.tcl
	klayout -zz -r $(FLOW_DIR)/picture.py -rd boxes=$(@D)/layout.boxes -rd out=$@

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
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $< --out build/signoff/early -j $(THREADS)

# Four-state reset simulation of the RTL, and scan shift simulation of a stage's netlist
.PHONY: fourstate scan-sim line-rate
SCAN_THREADS ?= 4

fourstate:
	tests/fourstate/run.sh

# Host line rate with DRS checked, which the sign-off bench only reports (README, open items)
line-rate:
	tests/line_rate/run.sh

# Proof that mutation survivor 29 is an equivalent mutant
.PHONY: formal
formal:
	tests/formal/run.sh

# The database is named, not made: a missing one fails the script.
scan-sim:
	SCAN_DB=$(BUILD)/$(CHECK_STAGE)/$(TOP).odb SCAN_CHAINS_RPT=$(BUILD)/scan_stitch/scan_chains.rpt \
	  SCAN_THREADS=$(SCAN_THREADS) tests/scan/run.sh

# Whole sign-off: the routed design, its views, the project's own scripts and
# the sign-off command. Every part runs even when an earlier one misses.
.PHONY: signoff
# The sign-off command runs last and alone. Its rtl check reached 24.3 GB on
# its own (run s8, --only rtl), in the command's own process, and at -j 3 it met
# two 13 GB proof sessions of the mutants check and was killed at a 46.4 GB
# peak on this 47 GB machine (run s8, whole). At -j 2 at most one other program
# runs beside it (at most 13.4 GB in s8), which leaves it the rest of the
# memory; README gives the swap file that stands guard on a 48 GB machine.
# SIGNOFF_THREADS bounds how many checks run side by side, and the peak memory
# of each program that the command starts goes to memory_peak.txt.
SIGNOFF_THREADS ?= 2
SIGNOFF_FLAGS ?=
signoff: final views
	@status=0; \
	for target in reports fourstate scan-sim line-rate; do $(MAKE) $$target CHECK_STAGE=final || status=1; done; \
	mkdir -p build/signoff; \
	scripts/mem_peak.sh build/signoff/memory_peak.txt \
	  signoff run signoff/$(TOP).toml -D build=$(BUILD) --out build/signoff/$(TOP) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  || status=1; \
	exit $$status

# Bench at TRACKER_DEPTH 384
# The sign-off bench sets no parameters, so this target makes a copy of it under
# build/ whose dut has TRACKER_DEPTH 384 and whose entry count follows, builds it
# and runs it. DEPTH384_RTL names the tree whose rtl/ is simulated. The kit's SRAM
# models OR each write into the stored word, so their copies store it as written.
DEPTH384_DIR ?= build/depth384
DEPTH384_RTL ?= .
# Every run but the workload's, whose 850-cycle media latency is beyond depth 384's line rate
DEPTH384_RUNS ?= test=latency test=reset_clkdiv test=reset_core test=reset_div2 test=reset_div4 test=watchdog,drs=report \
  test=ordering test=registers test=media_load test=random,seed=1 test=random,seed=2
DEPTH384_PERIOD_NS ?= 1.176
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: test-depth384
test-depth384:
	@rm -rf $(DEPTH384_DIR)/tb $(DEPTH384_DIR)/models $(DEPTH384_DIR)/logs
	@mkdir -p $(DEPTH384_DIR)/tb $(DEPTH384_DIR)/models $(DEPTH384_DIR)/logs
	@cp $(BENCH_FILES) $(DEPTH384_DIR)/tb/
	@sed -i -E 's/^( *)brotula_vma dut \(/\1brotula_vma #(.TRACKER_DEPTH(384)) dut (/' $(DEPTH384_DIR)/tb/brotula_vma_tb.sv
	@sed -i -E 's/^( *localparam int +ENTRIES += )512;/\1384;/' $(DEPTH384_DIR)/tb/vma_tb_pkg.sv
	@grep -q 'brotula_vma #(.TRACKER_DEPTH(384)) dut (' $(DEPTH384_DIR)/tb/brotula_vma_tb.sv \
	  || { echo "test-depth384: no dut instance to set"; exit 1; }
	@grep -qE 'localparam int +ENTRIES += 384;' $(DEPTH384_DIR)/tb/vma_tb_pkg.sv \
	  || { echo "test-depth384: no entry count to set"; exit 1; }
	@for model in fakeram_256x128 fakeram7_256x32; do \
	  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(KIT_VERILOG)/$$model.v > $(DEPTH384_DIR)/models/$$model.v; \
	  grep -q '<= (wd_in);' $(DEPTH384_DIR)/models/$$model.v || { echo "test-depth384: $$model write not found"; exit 1; }; \
	done
	@echo "test-depth384: build $(DEPTH384_DIR)/build.log"
	@TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs 4 \
	  --top-module brotula_vma_tb -o bench -Mdir $(DEPTH384_DIR)/obj \
	  $(DEPTH384_DIR)/models/fakeram_256x128.v $(DEPTH384_DIR)/models/fakeram7_256x32.v tb/models/fakeram7_64x256.sv \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(addprefix $(DEPTH384_RTL)/,$(RTL_FILES)) $(addprefix $(DEPTH384_DIR)/tb/,$(notdir $(BENCH_FILES))) \
	  > $(DEPTH384_DIR)/build.log 2>&1 || { grep -A 3 '%Error' $(DEPTH384_DIR)/build.log | head -n 20; exit 1; }
	@status=0; for run in $(DEPTH384_RUNS); do \
	  log=$(DEPTH384_DIR)/logs/$$run.log; \
	  $(DEPTH384_DIR)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(DEPTH384_PERIOD_NS) > $$log 2>&1 \
	    && rc=0 || rc=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    echo "test-depth384: $$run PASS"; \
	  else \
	    echo "test-depth384: $$run FAIL ($$log)"; grep -m 5 -E '^ERROR|BENCH FAIL|%Error' $$log || true; status=1; \
	  fi; \
	done; exit $$status

# Protocol models (outside CI)
.PHONY: model model-check-broken test test-function test-reference test-flow check-placed early
model:
	$(MAKE) -C model
model-check-broken:
	$(MAKE) -C model check-broken

# Continuous integration: function, reference model, flow through global placement
# The three parts run side by side, and THREADS is shared out between the
# sign-off command's jobs and the flow's threads. The gates read the database
# of scan_stitch, which only stitches the chains on the global placement.
CI_FUNCTION_JOBS ?= $(shell echo $$(( $(THREADS) / 2 )))
CI_FLOW_THREADS ?= $(shell echo $$(( $(THREADS) - $(THREADS) / 2 )))
CI_STAGE := scan_stitch

test:
	$(MAKE) -k -j 5 test-function test-reference test-flow formal test-depth384

test-function:
	signoff lock
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only $(CI_CHECKS) --out build/signoff/function -j $(CI_FUNCTION_JOBS)

test-reference:
	/usr/bin/python3 -m pytest -q tests

test-flow:
	$(MAKE) $(CI_STAGE) THREADS=$(CI_FLOW_THREADS)
	$(MAKE) -k check-placed check-floorplan early CHECK_STAGE=$(CI_STAGE) THREADS=$(CI_FLOW_THREADS)

clean:
	rm -rf $(BUILD)
