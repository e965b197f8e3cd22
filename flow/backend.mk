# Back end of harq_rx: clock trees, routing, ECO, final database and views

VIEW_DIR := $(FLOW_BUILD)/views
BACKEND_STAGE = $(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log | \
  grep --line-buffered "^\[[0-9:]*\]\|ERROR\|Error\|GATE"; test $${PIPESTATUS[0]} -eq 0

# Inputs of each stage, by content
CTS_INPUTS := $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/scan_reorder.tcl $(BLOCK_DIR)/report.tcl
ROUTE_INPUTS := $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/route_layers.tcl $(BLOCK_DIR)/eco_skew.tcl $(BLOCK_DIR)/report.tcl
ECO_INPUTS := $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/eco_skew.tcl $(BLOCK_DIR)/eco_route.tcl $(BLOCK_DIR)/eco_splice.tcl \
  $(BLOCK_DIR)/eco_route_all.tcl $(BLOCK_DIR)/eco_repeat.tcl $(BLOCK_DIR)/def_wires.tcl $(BLOCK_DIR)/route_layers.tcl
SWAP_INPUTS := $(BLOCK_DIR)/swap.tcl
FINAL_INPUTS := $(BLOCK_DIR)/final.tcl constraints/shift.sdc

.PHONY: cts route eco swap final views

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
swap: $(FLOW_BUILD)/5_swap.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
views: $(VIEW_DIR)/views.done

$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_place.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(CTS_INPUTS)

# Settings on make's command line that change a stage's database count as its inputs where they differ from their
# defaults (below), so that a stage built with other settings is built again at the defaults
ROUTE_SETTINGS = $(if $(filter-out 64,$(ROUTE_END_ITERATION)),ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
ECO_SETTINGS = $(if $(filter-out 1,$(ECO_TIMING)),ECO_TIMING=$(ECO_TIMING)) \
  $(if $(filter-out 1,$(ECO_ROUNDS)),ECO_ROUNDS=$(ECO_ROUNDS)) $(if $(filter-out whole,$(ECO_ROUTE)),ECO_ROUTE=$(ECO_ROUTE))

$(FLOW_BUILD)/5_route.hash: $(FLOW_BUILD)/4_cts.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(ROUTE_INPUTS) $(ROUTE_SETTINGS)

$(FLOW_BUILD)/5_eco.hash: $(FLOW_BUILD)/5_route.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(ECO_INPUTS) $(ECO_SETTINGS)

$(FLOW_BUILD)/5_swap.hash: $(FLOW_BUILD)/5_eco.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(SWAP_INPUTS)

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_swap.hash FORCE
	@python3 $(FLOW_DIR)/input_hash.py $@ $< $(FINAL_INPUTS)

# Stages
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash | $(PLACED_ODB)
	@echo "flow: clock trees"
	@mkdir -p $(FLOW_BUILD)/logs
	$(call BACKEND_STAGE,clock,4_cts)

# Route in two sessions, each restarting from the database of the last
# The detailed router runs with jemalloc where the machine has it, as in the runs whose memory was measured (41 GB
# peak on the frozen RTL); with the C library's allocator its pin access took 6 minutes instead of 4.
ROUTE_MALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

# Last detailed route iteration, counted from 0; a first pass gives a smaller one on make's command line
ROUTE_END_ITERATION ?= 64

# Timing repair in the ECO stage; a first pass may leave it out with ECO_TIMING=0
ECO_TIMING ?= 1

$(FLOW_BUILD)/5_global.odb: $(FLOW_BUILD)/5_route.hash | $(FLOW_BUILD)/4_cts.odb
	@echo "flow: global route"
	ROUTE_STEP=global $(call BACKEND_STAGE,route,5_global)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_global.odb
	@echo "flow: detailed route"
	ROUTE_STEP=detailed ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) LD_PRELOAD=$(ROUTE_MALLOC) $(call BACKEND_STAGE,route,5_route)

# Rounds of the ECO; each round after the first repairs the last one's routed database with its extraction. A second
# round on eco-04's database ran once (run eco-05) and was better on some figures and worse on others, so the default
# stays one round.
ECO_ROUNDS ?= 1

# How a round routes its repair: 'whole' routes the whole die again from the repaired database (run eco-01, 142.5
# minutes at fourteen threads); 'held' routes the changed nets from a DEF with every other wire held and splices
# their wiring into the repaired database, and routes the whole die where that ends with violations (run eco-02,
# whose held route ended with 17 on the release database)
ECO_ROUTE ?= whole

# Each round repairs in one session and routes in the next; a round with nothing to route writes its database from
# the repair session.
# A round's database is kept as 5_eco_N.odb with a key of the stage's inputs other than the round count. The rounds
# whose key matches are not run again, so that a second round starts from the first round's database, and a stage
# asked for fewer rounds takes its last one as it stands (a round of the whole die's route takes about 2.5 hours at
# fourteen threads: run eco-04).
ECO_KEY = grep -v '^setting ECO_ROUNDS=' $(FLOW_BUILD)/5_eco.hash | sha256sum | cut -c1-64

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.hash | $(FLOW_BUILD)/5_route.odb
	@echo "flow: ECO"
	@input=$(FLOW_BUILD)/5_route.odb; first=1; key=$$($(ECO_KEY)); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ -f $(FLOW_BUILD)/5_eco_$$round.odb ] && \
	    [ "$$(cat $(FLOW_BUILD)/5_eco_$$round.key 2>/dev/null)" = "$$key round $$round" ]; then \
	    input=$(FLOW_BUILD)/5_eco_$$round.odb; first=$$((round + 1)); \
	  fi; \
	done; \
	if [ $$first -gt 1 ]; then echo "flow: ECO rounds 1 to $$((first - 1)) kept, their inputs unchanged"; fi; \
	if [ $$first -gt $(ECO_ROUNDS) ]; then cp $$input $(FLOW_BUILD)/5_eco.odb; fi; \
	for round in $$(seq $$first $(ECO_ROUNDS)); do \
	  echo "flow: ECO round $$round from $$input"; \
	  rm -f $(FLOW_BUILD)/5_eco.odb; \
	  export ECO_ROUND=$$round ECO_INPUT=$$input ECO_TIMING=$(ECO_TIMING) ECO_ROUTE=$(ECO_ROUTE); \
	  ECO_STEP=repair $(call BACKEND_STAGE,eco,5_eco_repair_$$round) || exit 1; \
	  if [ -f $(FLOW_BUILD)/5_eco_placed.odb ]; then \
	    if [ "$(ECO_ROUTE)" = held ] && \
	      ECO_STEP=route LD_PRELOAD=$(ROUTE_MALLOC) $(call BACKEND_STAGE,eco,5_eco_route_$$round); then \
	      ECO_STEP=splice $(call BACKEND_STAGE,eco,5_eco_splice_$$round) || exit 1; \
	    else \
	      echo "flow: ECO round $$round: route of the whole die"; \
	      ECO_STEP=route_all LD_PRELOAD=$(ROUTE_MALLOC) $(call BACKEND_STAGE,eco,5_eco_route_all_$$round) || exit 1; \
	    fi; \
	  fi; \
	  test -f $(FLOW_BUILD)/5_eco.odb || { echo "flow: ECO round $$round wrote no database"; exit 1; }; \
	  cp $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_$$round.odb; \
	  echo "$$key round $$round" > $(FLOW_BUILD)/5_eco_$$round.key; \
	  input=$(FLOW_BUILD)/5_eco_$$round.odb; \
	done

# Threshold-voltage swaps on the routed database: every cell keeps its outline, pins and wires, so no route follows
$(FLOW_BUILD)/5_swap.odb: $(FLOW_BUILD)/5_swap.hash | $(FLOW_BUILD)/5_eco.odb
	@echo "flow: threshold-voltage ECO"
	$(call BACKEND_STAGE,swap,5_swap)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash | $(FLOW_BUILD)/5_swap.odb
	@echo "flow: final database"
	$(call BACKEND_STAGE,final,6_final)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

# Stream the layout with the kit's cells and the platform's layer map, through a run-time copy of the kit's
# KLayout technology whose LEF paths count from the DEF's folder
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEFS) \
	  --reference-dir $(FLOW_BUILD)

# The kit's cell layouts have four times the DEF's resolution, and the SRAMs have no layout, so those warnings are
# expected; any other stops the stream-out
GDS_EXPECTED_WARNINGS := DEF UNITS does not match reader DBU\|Matches GDS_ALLOW_EMPTY

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	@echo "flow: GDS"
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=harq_rx -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || \
	  (tail -20 $(FLOW_BUILD)/logs/6_gds.log; rm -f $@; exit 1)
	@! grep -i "warn\|error" $(FLOW_BUILD)/logs/6_gds.log | grep -v "$(GDS_EXPECTED_WARNINGS)" || \
	  (echo "flow: the stream-out warned, see logs/6_gds.log"; rm -f $@; exit 1)

# Hand-off views, each written from the final database in a session of its own
VIEW_SESSION = VIEW="$(1)" $(OPENROAD) -no_init -threads $(THREADS) -exit $(BLOCK_DIR)/final.tcl \
  > $(FLOW_BUILD)/logs/views_$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_$(2).log; exit 1; }; \
  grep "^\[[0-9:]*\]" $(FLOW_BUILD)/logs/views_$(2).log

VIEW_FILES := $(addprefix $(VIEW_DIR)/harq_rx,.gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc \
  _shift.sdc)

$(VIEW_DIR)/harq_rx.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/harq_rx.lef: $(FLOW_BUILD)/6_final.odb $(BLOCK_DIR)/final.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(call VIEW_SESSION,abstract,abstract)

$(VIEW_DIR)/harq_rx.v: $(FLOW_BUILD)/6_final.odb $(BLOCK_DIR)/final.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(call VIEW_SESSION,netlist,netlist)

$(VIEW_DIR)/harq_rx_slow.spef $(VIEW_DIR)/harq_rx_fast.spef &: $(FLOW_BUILD)/6_final.odb $(BLOCK_DIR)/final.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(call VIEW_SESSION,parasitics,parasitics)

$(VIEW_DIR)/harq_rx_%.lib: $(VIEW_DIR)/harq_rx_%.spef constraints/func.sdc constraints/scan_ports.tcl
	$(call VIEW_SESSION,liberty $*,liberty_$*)

$(VIEW_DIR)/harq_rx_%.sdc: $(VIEW_DIR)/harq_rx_slow.spef constraints/%.sdc constraints/scan_ports.tcl
	$(call VIEW_SESSION,constraints $*,constraints_$*)

# Load every view once as the chip's flow would; any view that does not load fails the target
$(VIEW_DIR)/views.done: $(VIEW_FILES) $(FLOW_BUILD)/6_final.def scripts/check_views.py scripts/check_views.tcl
	@echo "flow: loading the views"
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_BUILD)/6_final.def --build $(FLOW_BUILD)/views_check \
	  --threads $(THREADS)
	touch $@

# SPEF of the final layout for the project's clock report
FINAL_SPEF_SLOW = $(VIEW_DIR)/harq_rx_slow.spef
FINAL_SPEF_FAST = $(VIEW_DIR)/harq_rx_fast.spef
