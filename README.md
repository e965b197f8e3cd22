# Adapazari-HARQ receiver (`harq_rx`)

`harq_rx` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway. It takes Ethernet frames from the MAC on a forwarded clock, finds one RTP media stream and its SMPTE
2022-1 row and column FEC streams, keeps the running XOR of every open FEC group in eight 256x128 SRAMs, recovers a
packet when its group has one hole, and otherwise asks the sender for it with a generic NACK. Every media packet leaves
once on 128-bit AXI4-Stream, as received (`tid` 0), as recovered or as a loss marker (`tid` 1). It is built flat in
ASAP7 at an 850 MHz core clock with 12 SRAM macros, three clocks and two modes (`func` and `shift`).

![Placed harq_rx](runs/harq_rx_place.png)

**Status: not signed off.** The RTL passes its bench, coverage and the placement flow in CI. Placed timing on
`core_clk` is not yet within 5% of the period, and the clock trees, routing, GDS and the full sign-off run have not
produced a verdict yet. Open items are listed in `signoff/pending` and in the table below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress rate (bench `workload`) | at least 100 Gb/s | 100.000 Gb/s | `signoff --only bench`, runs/function-01.rst |
| Ingress latency, pins to first core register | at most 8 core cycles | 5 core cycles (4.80 ns) | `make latency` |
| Bench runs on RTL | 12 of 12 pass | 12 of 12 | `signoff --only bench` |
| Line and branch coverage | at least 90% | pass | `signoff --only coverage` |
| Cells (planned size) | 100,000 ceiling | see runs/ | `make place` |
| Utilization at placement | 53% start | see runs/ | `make place` |
| SLVT share | at most 28% | see runs/ | `make place` |
| Setup slack at SS, placed, `core_clk` | at least -59 ps at this stage | see runs/ | `make place` |
| `core_clk` skew and insertion | 80 ps, 350 ps | not measured yet | `make clock-report` |
| `ctrl_clk` insertion against `core_clk` | within 30 ps | not measured yet | `make clock-report` |
| `rx_fclk` insertion, lane spread, cross-lane spread | 200, 25, 60 ps | not measured yet | `make clock-report` |
| Static IR drop | at most 3% per rail | not measured yet | `signoff` ir |
| Feedthrough | exactly two `core_clk` stages | two stages on the synthesized netlist | `make feedthrough-check` |

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/harq_rx.toml` is sign-off. `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | All bench runs under Verilator, without signoff |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and global placement into `build/harq_rx/` |
| `make signoff` | Every stage to GDS, then `signoff` and the project's own checks |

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
