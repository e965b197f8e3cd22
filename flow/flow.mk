# Implementation flow of harq_rx

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
# Floorplan and placement run at a fixed thread count, since their results repeat exactly only at one count
PLACE_THREADS := 4
DESIGN_JSON ?= design.json
FLOW_BUILD ?= $(BUILD)/harq_rx
FLOW_DIR := flow
BLOCK_DIR := $(FLOW_DIR)/harq_rx
OPENROAD ?= openroad
YOSYS ?= yosys
PLACED_ODB := $(FLOW_BUILD)/3_place.odb

export BUILD_DIR := $(abspath $(FLOW_BUILD))
export DESIGN_JSON
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# RTL named by the design description
RTL_FILES := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files']))")

# Inputs of each stage, by content
SETUP_INPUTS := $(FLOW_DIR)/common.tcl $(BLOCK_DIR)/setup.tcl
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(SETUP_INPUTS)
FLOORPLAN_INPUTS := $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/scan.tcl
PLACE_INPUTS := $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/report.tcl constraints/func.sdc constraints/scan_ports.tcl

# Kit views for the later stages and the stream-out
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: synth floorplan place ci-place clean-flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(PLACED_ODB)

# Keep each stage's input hash in a file that changes only when the content does
$(FLOW_BUILD)/1_synth.hash: FORCE
	@mkdir -p $(FLOW_BUILD)
	@python3 $(FLOW_DIR)/input_hash.py $@ $(SYNTH_INPUTS)

$(FLOW_BUILD)/2_floorplan.hash: $(FLOW_BUILD)/1_synth.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(FLOORPLAN_INPUTS)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/2_floorplan.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(PLACE_INPUTS)

# Stages
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	@echo "flow: synthesis"
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	@grep "cells$$" $(FLOW_BUILD)/reports/synth_stat.txt | tail -1

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash | $(FLOW_BUILD)/1_synth.v
	@echo "flow: floorplan"
	$(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit $(BLOCK_DIR)/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error"; \
	  test $${PIPESTATUS[0]} -eq 0

$(PLACED_ODB): $(FLOW_BUILD)/3_place.hash | $(FLOW_BUILD)/2_floorplan.odb
	@echo "flow: placement"
	$(OPENROAD) -no_init -threads $(PLACE_THREADS) -exit $(BLOCK_DIR)/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error\|GATE"; \
	  test $${PIPESTATUS[0]} -eq 0

# Continuous integration runs the flow through global placement and its gates
ci-place: place
	@echo "flow: placed database $(PLACED_ODB)"

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:
