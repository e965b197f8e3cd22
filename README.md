# Adapazari-HARQ receiver (`harq_rx`)

`harq_rx` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway. It takes Ethernet frames from the MAC on a forwarded clock, finds one RTP media stream and its SMPTE
2022-1 row and column FEC streams, keeps the running XOR of every open FEC group in eight 256x128 SRAMs, recovers a
packet when its group has one hole, and otherwise asks the sender for it with a generic NACK. Every media packet leaves
once on 128-bit AXI4-Stream, as received (`tid` 0), as recovered or as a loss marker (`tid` 1). It is built flat in
ASAP7 at an 850 MHz core clock with 12 SRAM macros, three clocks and two modes (`func` and `shift`).

![harq_rx after detailed routing](runs/harq_rx_route.png)

**Status: not signed off.** The RTL is frozen (`runs/freeze.rst`), with two changes since, each with its reason: the
fix of the failing bench test `feed_no_slot` and the flop naming step of synthesis that the `rtl` check asked for. The
first full pass has taken the frozen RTL to a routed database, GDS and views (`runs/backend-02.rst`), and `make
signoff` has run to its verdict on it in both modes (`runs/signoff-01.rst`): SIGNOFF FAIL, with 20 checks passed,
`rtl` open, and `routing`, `drc`, `lvs`, `slack`, `clocks`, `electrical` and `ir` failed. The detailed route stopped
after two iterations with 69,989 violations in two bands along the parity row's edges, and most of the other misses
follow from them. Static IR drop (38% at the sequence table's SRAMs) is a miss of its own. The post-freeze RTL, with
the scan chains ordered by clock arrival after the trees and hold repaired without a margin of its own, has 109,157
cells after the clock stage (119,145 on the frozen RTL) and meets setup there. Its detailed route left 49,007
violations after the same two iterations, in the same two bands, with setup at -153.6 ps (route-05), and its
sign-off (`runs/signoff-02.rst`) found a netlist fault of the chain order at two chain ends (`equiv` and `gatesim`
failed), which `flow/harq_rx/scan_reorder.tcl` now avoids; the fixed flow passes `equiv` at the clock stage but has
not been routed yet. Every open item is listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, MAC sending every `rx_fclk` cycle | at least 100 Gb/s | 100.000 Gb/s | bench `workload`, signoff-01 |
| Ingress latency, pins to first core register | at most 8 core cycles | 5 cycles (4.80 ns worst over 9,150 words, `FIGURE ingress_latency_cycles 5`) | `make latency` at b02ad67 (views-01); first measured in function-01 |
| Bench runs on RTL | all pass | 12 of 12 | signoff-01, function-05 |
| Line and branch coverage | at least 90% | 97.5% lines, 96.0% branches | function-05 |
| Mutants caught, all modules and control | 85% and 70% | 90% and 70% (27 of 30, 14 of 20) | function-05 |
| Synthesized cells | at most 1.5 times the specification's 100,000 | 97,082 frozen, 97,360 post-freeze | signoff-01 and signoff-02 `size` |
| Placed cells | plan: about 50,000 | 101,831 and 7,334 taps frozen (119,113 routed); 102,192 post-freeze (109,157 after the clock stage) | place-g, route-03, place-h, cts-05 |
| Starting utilization, 3:2 outline | 53% | 53.2% at the floorplan, 55.15% placed, 58.50% routed | place-g, signoff-01 |
| Core outline at RTL freeze | 3:2 | 283.01 x 187.92 um, 53,184 um2 (die 287.33 x 192.24 um, 55,237 um2) | place-g, signoff-01 `goals` |
| SLVT share | at most 28% | 16.62% routed | signoff-01 |
| Setup slack at SS, `core_clk`, placed | at least -59 ps at this stage | -52.3 ps frozen; post-freeze -107.4 ps (-122.3 ps in the clean-clone CI run) | place-g, place-h, function-05 |
| Setup and hold after the clock stage, `core_clk` | 0 ps | frozen -26.0 ps SS, hold -48.1 ps FF; post-freeze 0.0 ps SS, hold -0.2 ps FF | backend-01, cts-05 |
| Setup and hold, routed and extracted, both modes | 0 ps | frozen: setup -222.96 ps SS, hold -38.48 ps FF; post-freeze: setup -153.59 ps SS, hold -54.58 ps FF (open) | signoff-01, signoff-02 |
| Routing, signals on M1 to M7 | no overflow, no violation | global route 0 overflow; detailed route after two iterations 69,989 violations frozen, 49,007 post-freeze (open) | route-03, route-04, route-05 |
| DRC and LVS | clean | frozen: 2,486 DRC markers, 1,508 LVS shorts; post-freeze: 1,536 and 1,222 (open) | signoff-01, signoff-02 |
| Scan chains | 16, one clock domain each, within 10% | 16, 1,245 to 1,269 flops; `ctrl_clk` flops share chains with `core_clk` (open) | place-g |
| Scan flush | every chain | 16 of 16 chains (20,256 flops, 1,397 shift cycles, 126 s) on the routed database | signoff-01 |
| `core_clk` skew and insertion | 80 ps, 350 ps | 109.1 ps and 384.9 ps at SS, 87.5 ps and 282.1 ps at FF, routed (open) | signoff-01 |
| `ctrl_clk` insertion against `core_clk` | within 30 ps | 1.4 ps at SS, 11.6 ps at FF, routed | signoff-01 |
| `rx_fclk` insertion, lane spread, cross-lane spread | 200, 25, 60 ps | frozen: 140.0, 26.3 (lane 2), 26.3 ps at SS; 96.3, 23.9, 23.9 ps at FF; post-freeze: 134.4, 18.3 (lane 0), 18.9 ps at SS; 91.6, 17.3, 18.0 ps at FF, routed (`doc/rx_fclk_arrival.rst`) | signoff-01, views-01 |
| Static IR drop | at most 3% per rail | 38.19% VDD, 31.28% VSS frozen; 38.37% and 31.21% post-freeze (open, cause in `runs/ir-01.rst`) | signoff-01, signoff-02 `ir` |
| Feedthrough | exactly two `core_clk` stages | 272 of 272 bits, routed | signoff-01 |
| Four-state reset simulation | no control output unknown | pass on the RTL and the routed netlist, 1,000 cycles | signoff-01 |

The figures come from the runs named, recorded in `runs/runs.rst`. Clock figures of the clock stage use placement
parasitics, and routed ones use the extracted layout. Figures that rest on the kit's typical-only SRAM views are estimates. The plan estimated about 50,000
cells. The first synthesis gave about twice that, so the planned size is corrected and `SLOTS` stays at 16 (see
`runs/synth-01.rst`).

## Hand-off views

`make views` writes these files into `build/harq_rx/views/` from the final database `build/harq_rx/6_final.odb`, each
in an OpenROAD session of its own, and then loads every one of them (`scripts/check_views.py`). The chip team's notes
are in `doc/integration.rst`.

| View | File | Corner | Rests on the SRAMs' typical-only models |
|---|---|---|---|
| Layout | `harq_rx.gds` | none | no, but the SRAMs have no layout in the kit and are empty cells |
| Abstract | `harq_rx.lef` | none | no |
| Timing model | `harq_rx_slow.lib` | SS (0.63 V, 100 C) | yes, an estimate: SRAM arcs are typical timing with 10% derate |
| Timing model | `harq_rx_fast.lib` | FF | yes, an estimate, as at SS |
| Netlist | `harq_rx.v` | none | no |
| Parasitics | `harq_rx_slow.spef` | SS | no |
| Parasitics | `harq_rx_fast.spef` | FF | no (the kit has one set of extraction rules, so both files hold the same extraction) |
| Constraints, functional | `harq_rx_func.sdc` | written with SS | no |
| Constraints, scan shift | `harq_rx_shift.sdc` | written with SS | no |

Each timing model is written alone in its session, from the functional constraints without `set_driving_cell`. The
load check reads the LEF and each Liberty file in its own OpenROAD session and links a top with one instance of
`harq_rx` against them, reads both SPEF files on the netlist, reads each mode's SDC on the netlist and compares
`check_setup` with that of the source constraints, and reads the GDS in KLayout against the DEF's cells.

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
| `make cts`, `make route`, `make final` | Clock trees, global and detailed routing, ECO, final database and GDS |
| `make views` | The hand-off views from the final database, each in an OpenROAD session of its own, then a load of each as the chip's flow would read it (`scripts/check_views.py`); fails when a view does not load |
| `make rx-tables` | `rx_fclk` arrival at every capture flop, lane by lane at SS and FF from the final database and its SPEF views, into `build/checks/rx_fclk/` and `doc/rx_fclk_arrival.rst`; fails on a missed limit or a report line it cannot read |
| `make signoff` | Every stage to GDS and the views, then `signoff` and the project's own checks (`make own-checks`) |
| `make own-checks` | Scan flush, four-state reset simulation, clock report, design figures, feedthrough, latency and the views' load |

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
| `scripts/` | The project's own checks: floorplan, four-state reset, scan flush, clock report and `rx_fclk` tables, design figures, feedthrough, views' load; the supply feed points |
| `signoff/` | The specification's limits (locked), the sign-off configuration and the pending list |
| `doc/` | Specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
