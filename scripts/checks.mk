# Project checks beside sign-off

CHECK_THREADS := 2
CHECK_BUILD := $(BUILD)/checks
CHECK_OPENROAD := openroad -exit -no_splash -threads $(CHECK_THREADS)

# Routed database under judgement, and the stages and views that the final stage leaves beside it
FINAL_ODB ?= $(FLOW_BUILD)/6_final.odb
FINAL_DIR = $(patsubst %/,%,$(dir $(FINAL_ODB)))
CTS_ODB ?= $(FINAL_DIR)/4_cts.odb
CHECK_PLACED_ODB ?= $(FINAL_DIR)/3_place.odb
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
CHECK_SPEF_SLOW ?= $(FINAL_DIR)/views/harq_rx_slow.spef
CHECK_SPEF_FAST ?= $(FINAL_DIR)/views/harq_rx_fast.spef

# Scan flush on the final database once it exists or when sign-off builds it, else on the placed one
SCAN_ODB ?= $(if $(wildcard $(FINAL_ODB))$(filter signoff own-checks,$(MAKECMDGOALS)),$(FINAL_ODB),$(CHECK_PLACED_ODB))

.PHONY: own-checks xcheck xcheck-rtl xcheck-gates clock-report rx-tables design-figures feedthrough-check scan-flush \
  pictures m8-spacing

own-checks: xcheck clock-report design-figures feedthrough-check scan-flush latency views m8-spacing

# Four-state reset simulation of the RTL and of the final netlist
xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	python3 scripts/reset_xcheck.py --design $(DESIGN_JSON) --build $(CHECK_BUILD)/xcheck

xcheck-gates: $(FINAL_NETLIST)
	python3 scripts/reset_xcheck.py --netlist $(FINAL_NETLIST) --build $(CHECK_BUILD)/xcheck

# Clock trees after clock tree synthesis and after routing, at every corner
# The limits hold for the routed block with extracted parasitics, which is judged. The clock stage's tree comes
# before the ECO's skew balance and has parasitics estimated from placement, so it is reported as an estimate: its
# figures and misses are written, and only a report that could not be measured fails the target.
clock-report: $(CTS_ODB) $(FINAL_ODB) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST)
	@status=0; \
	CLOCK_DB=$(CTS_ODB) CLOCK_OUT=$(CHECK_BUILD)/clock/4_cts CLOCK_THREADS=$(CHECK_THREADS) CLOCK_ESTIMATE=1 \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	CLOCK_DB=$(FINAL_ODB) CLOCK_OUT=$(CHECK_BUILD)/clock/6_final CLOCK_THREADS=$(CHECK_THREADS) \
	  CLOCK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CLOCK_SPEF_TYPICAL=$(CHECK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	exit $$status

# rx_fclk arrival at every capture flop of the final design, lane by lane, at both corners
# The tables are written, and doc/rx_fclk_arrival.rst refreshed, even when a lane misses its limit.
RX_TABLES_DIR := $(CHECK_BUILD)/rx_fclk
rx-tables: $(FINAL_ODB) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST) scripts/clock_report.tcl scripts/rx_tables.py
	@mkdir -p $(RX_TABLES_DIR)
	@status=0; \
	CLOCK_DB=$(FINAL_ODB) CLOCK_OUT=$(RX_TABLES_DIR) CLOCK_THREADS=$(CHECK_THREADS) CLOCK_SECTIONS=lanes CLOCK_CORNERS="slow fast" \
	  CLOCK_MODES="func constraints/func.sdc" CLOCK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(RX_TABLES_DIR)/clock_report.log 2>&1 || status=1; \
	grep "^CLOCK REPORT\|capture insertion\|lane [0-9] spread\|across lanes" $(RX_TABLES_DIR)/clock_report.log; \
	python3 scripts/rx_tables.py --log $(RX_TABLES_DIR)/clock_report.log --database $(FINAL_ODB) \
	  --out $(RX_TABLES_DIR)/rx_fclk_arrival.rst --doc doc/rx_fclk_arrival.rst \
	  --excerpt $(RX_TABLES_DIR)/rx_fclk_excerpt.txt || status=1; \
	exit $$status

# Utilization and SLVT share of the placed and the final design
design-figures: $(CHECK_PLACED_ODB) $(FINAL_ODB)
	FIGURES_DB=$(CHECK_PLACED_ODB) $(CHECK_OPENROAD) scripts/design_figures.tcl
	FIGURES_DB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/design_figures.tcl

# Two core_clk register stages on every feedthrough bit of the final design
feedthrough-check: $(FINAL_ODB)
	FEED_DB=$(FINAL_ODB) FEED_BUILD=$(CHECK_BUILD)/feedthrough $(CHECK_OPENROAD) scripts/feedthrough_check.tcl

# M8 spacing by edge length on the whole final layout, in place of sign-off's windowed drc for the two rules that
# its windows misjudge on the power strips (scripts/m8_spacing.py); the self-test runs first
m8-spacing: $(FINAL_DIR)/6_final.gds
	python3 scripts/m8_spacing.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --self-test --gds $<

# Shift through every scan chain of the database's netlist
scan-flush: $(SCAN_ODB)
	python3 scripts/scan_flush.py --odb $(SCAN_ODB) --build $(CHECK_BUILD)/scan --threads $(CHECK_THREADS)

# Pictures of the routed clock trees and of the global route's congestion, for the run records
pictures: $(FINAL_ODB)
	PICTURE_BUILD=$(FINAL_DIR) PICTURE_OUT=$(CHECK_BUILD)/pictures $(CHECK_OPENROAD) scripts/layout_pictures.tcl
	PICTURE_BUILD=$(FINAL_DIR) PICTURE_OUT=$(CHECK_BUILD)/pictures $(CHECK_OPENROAD) scripts/route_picture.tcl
