# Implementation flow of harq_rx

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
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
CTS_INPUTS := $(BLOCK_DIR)/clock.tcl
ROUTE_INPUTS := $(BLOCK_DIR)/route.tcl
FINAL_INPUTS := $(BLOCK_DIR)/final.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: synth floorplan place cts route final ci-place clean-flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(PLACED_ODB)
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.gds

# Keep each stage's input hash in a file that changes only when the content does
$(FLOW_BUILD)/1_synth.hash: FORCE
	@mkdir -p $(FLOW_BUILD)
	@python3 $(FLOW_DIR)/input_hash.py $@ $(SYNTH_INPUTS)

$(FLOW_BUILD)/2_floorplan.hash: $(FLOW_BUILD)/1_synth.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(FLOORPLAN_INPUTS)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/2_floorplan.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(PLACE_INPUTS)

$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_place.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(CTS_INPUTS)

$(FLOW_BUILD)/5_route.hash: $(FLOW_BUILD)/4_cts.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(ROUTE_INPUTS)

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_route.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(FINAL_INPUTS)

# Stages
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	@echo "flow: synthesis"
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	@grep "cells$$" $(FLOW_BUILD)/reports/synth_stat.txt | tail -1

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash | $(FLOW_BUILD)/1_synth.v
	@echo "flow: floorplan"
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error"; \
	  test $${PIPESTATUS[0]} -eq 0

$(PLACED_ODB): $(FLOW_BUILD)/3_place.hash | $(FLOW_BUILD)/2_floorplan.odb
	@echo "flow: placement"
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error\|GATE"; \
	  test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash | $(PLACED_ODB)
	@echo "flow: clock trees"
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/clock.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_cts.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error\|GATE"; \
	  test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.hash | $(FLOW_BUILD)/4_cts.odb
	@echo "flow: routing"
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_route.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error"; \
	  test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash | $(FLOW_BUILD)/5_route.odb
	@echo "flow: final database"
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log | grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error"; \
	  test $${PIPESTATUS[0]} -eq 0

# Stream the layout out with the kit's cells, through a run-time copy of the kit's KLayout technology
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEFS) \
	  --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	@echo "flow: GDS"
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=harq_rx -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1)

# Continuous integration runs the flow through global placement and its gates
ci-place: place
	@echo "flow: placed database $(PLACED_ODB)"

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:
