# Guastalla-EC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= guastalla_ec
BUILD := build/$(BLOCK)
VIEWS := $(BUILD)/views
# Builds that are compared must run at one thread count, and two fit side by side on fifteen cores
NUM_THREADS ?= 7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Top parameters, for example PARAMS="ECHO_LANES=5 ADJ_LANES=2"
PARAMS ?=
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc

export FLOW_DIR := $(CURDIR)/flow
export FLOW_BLOCK_DIR := $(CURDIR)/flow/$(BLOCK)
export FLOW_OUT := $(CURDIR)/$(BUILD)
export FLOW_RTL := $(RTL)
export FLOW_PARAMS := $(PARAMS)
export NUM_THREADS

SETUP := flow/$(BLOCK)/setup.tcl flow/lib/platform.tcl
LIBRARY := $(SETUP) flow/lib/flow.tcl

.PHONY: synth floorplan scan slice place repair picture slice-check clean vectors ci FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
slice: $(BUILD)/4_slice.odb
place: $(BUILD)/5_place.odb
repair: $(BUILD)/6_repair.odb
picture: $(BUILD)/layout.png

# Mirror the cells of a legalized database in a session of its own
define mirror
	FLOW_DESIGN=$(1) $(OPENROAD) -no_init -exit flow/stages/mirror.tcl 2>&1 | tee -a $(2)
endef

# Each stage reruns when the content of its inputs changes, not their dates. Its .md5
# file is rewritten only when the hashes of the inputs (and the settings) differ.
define stamp
	@mkdir -p $(BUILD)/logs
	@{ md5sum $(2); echo "settings: $(3)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.md5: FORCE
	$(call stamp,synth,$(RTL) flow/stages/synth.tcl flow/lib/clock_gate_map.v $(SETUP),$(PARAMS))

$(BUILD)/1_synth.v: $(BUILD)/synth.md5
	$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/stages/synth.tcl
	@cat $(BUILD)/synth_cells.rpt

$(BUILD)/floorplan.md5: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$< flow/stages/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(LIBRARY) $(SDC))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	$(OPENROAD) -no_init -exit flow/stages/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/scan.md5: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,scan,$< flow/stages/scan.tcl $(LIBRARY) $(SDC))

$(BUILD)/3_scan.odb: $(BUILD)/scan.md5
	$(OPENROAD) -no_init -exit flow/stages/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

$(BUILD)/slice.md5: $(BUILD)/3_scan.odb FORCE
	$(call stamp,slice,$< flow/stages/slice.tcl flow/lib/slice.tcl $(LIBRARY))

$(BUILD)/4_slice.odb: $(BUILD)/slice.md5
	$(OPENROAD) -no_init -exit flow/stages/slice.tcl 2>&1 | tee $(BUILD)/logs/4_slice.log

$(BUILD)/place.md5: $(BUILD)/4_slice.odb FORCE
	$(call stamp,place,$< flow/stages/place.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/5_place.odb: $(BUILD)/place.md5
	$(OPENROAD) -no_init -exit flow/stages/place.tcl 2>&1 | tee $(BUILD)/logs/5_place.log

$(BUILD)/repair.md5: $(BUILD)/5_place.odb FORCE
	$(call stamp,repair,$< flow/stages/repair.tcl flow/stages/mirror.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/6_repair.odb: $(BUILD)/repair.md5
	$(OPENROAD) -no_init -exit flow/stages/repair.tcl 2>&1 | tee $(BUILD)/logs/6_repair.log
	$(call mirror,$@,$(BUILD)/logs/6_repair.log)

# Picture of the latest placed database
PICTURE_STAGE ?= $(notdir $(basename $(lastword $(wildcard $(BUILD)/5_place.odb $(BUILD)/6_repair.odb))))
$(BUILD)/layout.png: FORCE
	@test -n "$(PICTURE_STAGE)" || { echo "no placed database in $(BUILD)"; exit 1; }
	FLOW_DESIGN=$(BUILD)/$(PICTURE_STAGE).odb $(OPENROAD) -no_init -exit flow/stages/picture.tcl
	$(KLAYOUT) -zz -r flow/stages/picture.py -rd boxes=$(FLOW_OUT)/picture.boxes -rd out=$@

# Slice columns of a database or DEF, for example DESIGN=build/guastalla_ec/6_repair.odb
DESIGN ?= $(BUILD)/6_repair.odb
slice-check:
	FLOW_DESIGN=$(DESIGN) $(OPENROAD) -no_init -exit flow/stages/slice_check.tcl

clean:
	rm -rf $(BUILD)

# Test vectors from the reference model
vectors:
	$(PYTHON) model/cases.py

# Later stages, each in a makefile of its own
-include $(sort $(wildcard flow/mk/*.mk))

# Continuous integration
ci:
	bash scripts/ci.sh

FORCE:
