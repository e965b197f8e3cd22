# Adapazari-HARQ receiver (`harq_rx`)

`harq_rx` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway. It takes Ethernet frames from the MAC on a forwarded clock, finds one RTP media stream and its SMPTE
2022-1 row and column FEC streams, keeps the running XOR of every open FEC group in eight 256x128 SRAMs, recovers a
packet when its group has one hole, and otherwise asks the sender for it with a generic NACK. Every media packet leaves
once on 128-bit AXI4-Stream, as received (`tid` 0), as recovered or as a loss marker (`tid` 1). It is built flat in
ASAP7 at an 850 MHz core clock with 12 SRAM macros, three clocks and two modes (`func` and `shift`).

![Placed harq_rx](runs/harq_rx_place.png)

**Status: not signed off.** The RTL passes its twelve bench runs, coverage and the mutant bars, and the flow runs
through global placement in CI, where the early sign-off and the floorplan check pass. Placed setup slack on
`core_clk` is -218.1 ps at the committed state, short of the -59 ps bar for this stage. The clock trees, routing, GDS and the whole sign-off
run have not yet run to a verdict, so the clock, IR-drop, DRC and LVS targets are not measured. Every open item is
listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, MAC sending every `rx_fclk` cycle | at least 100 Gb/s | 100.000 Gb/s | bench `workload`, function-02 |
| Ingress latency, pins to first core register | at most 8 core cycles | 5 cycles (4.80 ns worst) | `make latency` at 8173f11 |
| Bench runs on RTL | all pass | 12 of 12 | function-02 |
| Line and branch coverage | at least 90% | pass | function-02 |
| Mutants caught, all modules and control | 85% and 70% | pass (26 of 30, 14 of 20 in the last measured draw) | function-02 |
| Placed cells | 100,000 ceiling (plan: about 50,000) | 98,881 and 7,274 taps | place-e |
| Starting utilization, 3:2 outline | 53% | 53.3% at the floorplan, 55.06% placed | place-e |
| Core outline | 3:2 | 280.21 x 185.76 um (die 284.53 x 190.08 um) | place-e |
| SLVT share | at most 28% | 18.92% | place-e |
| Setup slack at SS, placed, `core_clk` | at least -59 ps at this stage | -218.1 ps (open) | place-e |
| Setup slack at SS, placed, `ctrl_clk` and `rx_fclk` | at least -59 ps at this stage | +546.1 ps and +503.1 ps | place-e |
| Scan chains | 16, one clock domain each, within 10% | 16, 6.14% apart; `ctrl_clk` shares chain 0 with `core_clk` (open) | place-e |
| `core_clk` skew and insertion | 80 ps, 350 ps | not measured | `make clock-report` |
| `ctrl_clk` insertion against `core_clk` | within 30 ps | not measured | `make clock-report` |
| `rx_fclk` insertion, lane spread, cross-lane spread | 200, 25, 60 ps | not measured | `make clock-report` |
| Static IR drop | at most 3% per rail | not measured | `signoff` ir |
| Feedthrough | exactly two `core_clk` stages | two stages on a synthesized netlist | `make feedthrough-check` |

The figures come from the runs named, recorded in `runs/runs.rst`. Figures that rest on the kit's typical-only SRAM
views are estimates. The plan estimated about 50,000 cells. The first synthesis gave about twice that, so the planned
size is corrected and `SLOTS` stays at 16 (see `runs/synth-01.rst`).

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/harq_rx.toml` is sign-off. `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | All bench runs under Verilator, without signoff |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and global placement into `build/harq_rx/` |
| `make signoff` | Every stage to GDS, then `signoff` and the project's own checks (the stages after placement are not yet in the Makefile) |

`build/` holds every generated file and is never committed. Each flow stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `harq_rx.sv` is the top |
| `tests/` | Top-level bench, reference model, generated cases, latency probe, four-state reset bench |
| `model/` | Murphi models of the protocol and the decision pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis script and the Tcl flow library, with the block's setup, floorplan, pins, power grid, scan, placement, clock, route and ECO files |
| `scripts/` | The project's own checks: floorplan, four-state reset, clock report, design figures, feedthrough |
| `signoff/` | The specification's limits (locked), the sign-off configuration and the pending list |
| `doc/` | Specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
