# Project checks beside sign-off

CHECK_THREADS := 2
CHECK_BUILD := $(BUILD)/checks
CTS_ODB ?= $(FLOW_BUILD)/4_cts.odb
FINAL_ODB ?= $(FLOW_BUILD)/6_final.odb
FINAL_NETLIST ?= $(FLOW_BUILD)/6_final.v
FINAL_SPEF_SLOW ?=
FINAL_SPEF_FAST ?=
CHECK_OPENROAD := openroad -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: own-checks xcheck xcheck-rtl xcheck-gates clock-report design-figures feedthrough-check

own-checks: xcheck clock-report design-figures feedthrough-check scan-flush latency

# Four-state reset simulation of the RTL and of the final netlist
xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	python3 scripts/reset_xcheck.py --design $(DESIGN_JSON) --build $(CHECK_BUILD)/xcheck

xcheck-gates: $(FINAL_NETLIST)
	python3 scripts/reset_xcheck.py --netlist $(FINAL_NETLIST) --build $(CHECK_BUILD)/xcheck

# Clock trees after clock tree synthesis and after routing, at both corners
clock-report: $(CTS_ODB) $(FINAL_ODB)
	CLOCK_DB=$(CTS_ODB) CLOCK_OUT=$(CHECK_BUILD)/clock/4_cts CLOCK_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl
	CLOCK_DB=$(FINAL_ODB) CLOCK_OUT=$(CHECK_BUILD)/clock/6_final CLOCK_THREADS=$(CHECK_THREADS) \
	  CLOCK_SPEF_SLOW=$(FINAL_SPEF_SLOW) CLOCK_SPEF_FAST=$(FINAL_SPEF_FAST) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl

# Utilization and SLVT share of the placed and the final design
design-figures: $(PLACED_ODB) $(FINAL_ODB)
	FIGURES_DB=$(PLACED_ODB) $(CHECK_OPENROAD) scripts/design_figures.tcl
	FIGURES_DB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/design_figures.tcl

# Two core_clk register stages on every feedthrough bit of the final design
feedthrough-check: $(FINAL_ODB)
	FEED_DB=$(FINAL_ODB) FEED_BUILD=$(CHECK_BUILD)/feedthrough $(CHECK_OPENROAD) scripts/feedthrough_check.tcl
