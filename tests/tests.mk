# Testbench, cases and latency probe

BENCH_BUILD := $(BUILD)/bench
# The twelve runs of the sign-off, then the runs that sign-off's limit of twelve leaves out: feed_no_slot (recovery_2d
# holds the same case in its feedback_without_slot phase), jump refusals, the recovered packet rate and groups whose
# slots are gone
BENCH_RUNS := workload min_frames recovery_2d nack_race errors stall losses outage rtt_step resets reset_lengths \
	registers feed_no_slot jump_refusal readout_rate window_reopen refused_reopen \
	window_full_rate copy_after_error copy_behind_head copy_against_recovery first_truncated zero_interval late_copies restart_full_rate
# loss markers of a long run, a read among writes, responses held through a core reset and frames cut at their start
BENCH_RUNS += marker_delay read_after_write response_hold cut_frame_start
# frames cut by a FIFO overflow at their start
BENCH_RUNS += overflow_cut
# late answers and late copies far behind the head
BENCH_RUNS += late_answers half_space_copies distant_copies
# loss markers held by long egress stalls while holes and a jump's skipped numbers are declared lost
BENCH_RUNS += marker_queue_stall
# far packets after a jump committed inside a long egress stall, until the window moves on
BENCH_RUNS += jump_in_stall
# holes of a jump's window and of the stream after it requested while the stream goes on at full rate
BENCH_RUNS += jump_sweep_requests
# no packet refused and every hole requested in time while 60-byte frames with a hole at every second number run at
# full rate
BENCH_RUNS += sweep_full_rate
# a stream, a jump of a run of 18 and full-rate streams across the sequence number wrap, until the head moves again
BENCH_RUNS += wrap_stream
# full-rate frames up to 64 numbers apart, and packets right behind a jump, judged against the head they follow
BENCH_RUNS += far_full_rate
# numbers expiring together, each named by one loss marker and counted in lost, with the markers' delays measured
BENCH_RUNS += mass_expiry
# forward jumps confirmed while the entries that a head advance passed are still being written
BENCH_RUNS += jump_after_advance
# holes after a second jump confirmed while the first one's entries are written, each requested at its deadline
BENCH_RUNS += second_jump_deadlines
# the head after each short packet whose last word reaches the decision before the table's answer
BENCH_RUNS += short_ends
# column groups that take members as their first member leaves the window, released without a recovery
BENCH_RUNS += stale_column
# many numbers due together after a jump, between spread frames and among dense holes, each requested in time and
# before it leaves the window, the holes at two rx_fclk phases
BENCH_RUNS += request_burst_jump request_burst_spread request_burst_holes request_burst_holes_phase
# a jump's window due together while 60-byte frames with a hole at every second number move the head about one
# number every 2.2 cycles, each due number named before it leaves the window, at four rx_fclk phases
BENCH_RUNS += request_burst_dense request_burst_dense_phase2 request_burst_dense_phase3 request_burst_dense_phase4
# backward runs of 18 that end while a forward jump's entries are written, and after
BENCH_RUNS += jump_refusal_backward
BENCH_PERIOD_NS := 1.17647
BENCH_JOBS := 2
BENCH_RTL := rtl/harq_pkg.sv $(filter-out rtl/harq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(BENCH_BUILD)/models/fakeram_256x128.v $(BENCH_BUILD)/models/fakeram_256x64.v \
	$(BENCH_BUILD)/models/ICGx1_ASAP7_75t_R.v
VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-Wno-INITIALDLY -Wno-ZERODLY

.PHONY: cases bench latency

# regenerate the case files from the reference model
cases:
	python3 tests/model/make_cases.py

# run-time copies of the kit's SRAM models, with writes that replace the word instead of ORing into it
$(BENCH_BUILD)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(dir $@)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# behaviour of the kit's clock gate: a latch open while the clock is low
$(BENCH_BUILD)/models/ICGx1_ASAP7_75t_R.v:
	mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
		'  reg enable_latch;' \
		'  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $@

$(BENCH_BUILD)/obj/Vharq_rx_tb: tests/harq_rx_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	verilator $(VERILATOR_BENCH_FLAGS) --top-module harq_rx_tb -Mdir $(BENCH_BUILD)/obj \
		$(BENCH_MODELS) $(BENCH_RTL) tests/harq_rx_tb.sv > $(BENCH_BUILD)/build.log 2>&1 || \
		(tail -30 $(BENCH_BUILD)/build.log; exit 1)

# run each named case with its own log and a summary, failing when any run fails
define bench_runs
	@failed=0; \
	for run in $(1); do \
		start=$$(date +%s.%N); \
		timeout 120 $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
			printf 'bench: %-14s PASS  %6.2f s\n' $$run $$seconds; \
		else \
			printf 'bench: %-14s FAIL  %6.2f s  (%s)\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_BUILD)/$$run.log)"; \
			failed=1; \
		fi; \
		grep '^FIGURE' $(BENCH_BUILD)/$$run.log || true; \
	done; \
	exit $$failed
endef

# build once, then every run of the sign-off
bench: $(BENCH_BUILD)/obj/Vharq_rx_tb
	$(call bench_runs,$(BENCH_RUNS))

# ingress latency from the pins to the first core-domain register
latency: $(BENCH_MODELS)
	mkdir -p $(BENCH_BUILD)/latency
	verilator $(VERILATOR_BENCH_FLAGS) --top-module ingress_latency_tb -Mdir $(BENCH_BUILD)/latency/obj \
		$(BENCH_MODELS) $(BENCH_RTL) tests/latency/ingress_latency_tb.sv > $(BENCH_BUILD)/latency/build.log 2>&1 || \
		(tail -30 $(BENCH_BUILD)/latency/build.log; exit 1)
	timeout 60 $(BENCH_BUILD)/latency/obj/Vingress_latency_tb | tee $(BENCH_BUILD)/latency/run.log
	grep -q '^LATENCY PASS' $(BENCH_BUILD)/latency/run.log
