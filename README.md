# Adapazari-HARQ receiver (`harq_rx`)

`harq_rx` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway. It takes Ethernet frames from the MAC on a forwarded clock, finds one RTP media stream and its SMPTE
2022-1 row and column FEC streams, keeps the running XOR of every open FEC group in eight 256x128 SRAMs, recovers a
packet when its group has one hole, and otherwise asks the sender for it with a generic NACK. Every media packet leaves
once on 128-bit AXI4-Stream, as received (`tid` 0), as recovered or as a loss marker (`tid` 1). It is built flat in
ASAP7 at an 850 MHz core clock with 12 SRAM macros, three clocks and two modes (`func` and `shift`).

![harq_rx after the clock trees](runs/harq_rx_cts.png)

**Status: not signed off.** The RTL is frozen (`runs/freeze.rst`). It passes its twelve bench runs, coverage and both
mutant bars, and the flow runs through global placement in CI, where the early sign-off and the floorplan check pass.
Placed setup slack on `core_clk` is -52.3 ps, within the -59 ps bar for that stage. The first full pass of the back
end (`runs/backend-01.rst`) has built the clock trees and routed the design globally without overflow. Its detailed
route left 69,989 violations after two iterations (about 41 GB and 52 and 89 minutes), mostly shorts and end-of-line
rules on M2 to M4, and was stopped in its third, so there is no routed database, GDS or extracted timing yet. The
whole sign-off configuration has run once on the clock-tree database (`runs/signoff-00.rst`), where every check that
needs no wires reached its verdict and only the `rtl` check failed, by register names. Every open item is listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, MAC sending every `rx_fclk` cycle | at least 100 Gb/s | 100.000 Gb/s | bench `workload`, function-04 |
| Ingress latency, pins to first core register | at most 8 core cycles | 5 cycles (4.80 ns worst) | `make latency` at 8173f11 |
| Bench runs on RTL | all pass | 12 of 12 | function-04 |
| Line and branch coverage | at least 90% | pass | function-04 |
| Mutants caught, all modules and control | 85% and 70% | 90% and 70% (27 of 30, 14 of 20) | function-04 |
| Synthesized cells | at most 1.5 times the specification's 100,000 | 97,082 (89,634 logic cells, 20,256 registers) | signoff-00 `size` |
| Placed cells | plan: about 50,000 | 101,831 and 7,334 taps (119,145 after the clock trees and hold repair) | place-g, backend-01 |
| Starting utilization, 3:2 outline | 53% | 53.2% at the floorplan, 55.15% placed | place-g |
| Core outline at RTL freeze | 3:2 | 283.01 x 187.92 um, 53,184 um2 (die 287.33 x 192.24 um, 55,237 um2) | place-g |
| SLVT share | at most 28% | 17.31% placed, 16.61% after the clock trees | place-g, backend-01 |
| Setup slack at SS, placed, `core_clk` | at least -59 ps at this stage | -52.3 ps (-26.6 ps in the clean-clone CI run) | place-g, ci-1bd56eb |
| Setup slack at SS, placed, `ctrl_clk` and `rx_fclk` | at least -59 ps at this stage | +550.7 ps and +498.1 ps | place-g |
| Setup and hold after the clock trees, `core_clk` | 0 ps | -26.0 ps at SS, hold -48.1 ps at FF (open) | backend-01 |
| Routing, signals on M1 to M7 | no overflow, no violation | global route 0 overflow; detailed route 69,989 violations after two iterations, stopped (open) | backend-01 |
| Scan chains | 16, one clock domain each, within 10% | 16, 1,245 to 1,269 flops; `ctrl_clk` flops share chains with `core_clk` (open) | place-g |
| Scan flush | every chain | 16 of 16 chains of 1,245 to 1,269 flops (20,256 flops, 134 s), on the clock-tree database after the ECO stage removes the `scan_out` tie-offs | `make scan-flush`, signoff-00 probe |
| `core_clk` skew and insertion | 80 ps, 350 ps | 119.8 ps and 417.8 ps at SS (open) | backend-01 |
| `ctrl_clk` insertion against `core_clk` | within 30 ps | 2.7 ps at SS, 8.3 ps at FF | backend-01 |
| `rx_fclk` insertion, lane spread, cross-lane spread | 200, 25, 60 ps | 156.0, 24.7, 24.7 ps at SS | backend-01 |
| Static IR drop | at most 3% per rail | not measured (needs the routed database) | `signoff` ir |
| Feedthrough | exactly two `core_clk` stages | 272 of 272 bits, on the clock-tree database | `make feedthrough-check`, signoff-00 probe |
| Four-state reset simulation | no control output unknown | 48 of 48 control bits known in all 1,000 cycles, on the RTL and on the clock-tree netlist | `make xcheck`, signoff-00 probe |

The figures come from the runs named, recorded in `runs/runs.rst`. Clock figures after the tree use placement
parasitics. Figures that rest on the kit's typical-only SRAM views are estimates. The plan estimated about 50,000
cells. The first synthesis gave about twice that, so the planned size is corrected and `SLOTS` stays at 16 (see
`runs/synth-01.rst`).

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
| `make cts`, `make route`, `make final`, `make views` | Clock trees, global and detailed routing, ECO, final database and GDS, and the hand-off views |
| `make signoff` | Every stage to GDS and the views, then `signoff` and the project's own checks (`make own-checks`) |
| `make own-checks` | Scan flush, four-state reset simulation, clock report, design figures, feedthrough and latency |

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
| `scripts/` | The project's own checks: floorplan, four-state reset, scan flush, clock report, design figures, feedthrough; the supply feed points |
| `signoff/` | The specification's limits (locked), the sign-off configuration and the pending list |
| `doc/` | Specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
