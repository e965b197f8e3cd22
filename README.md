# Adapazari-HARQ receiver (`harq_rx`)

`harq_rx` is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production IP
video gateway. It takes Ethernet frames from the MAC on a forwarded clock, finds one RTP media stream and its SMPTE
2022-1 row and column FEC streams, keeps the running XOR of every open FEC group in eight 256x128 SRAMs, recovers a
packet when its group has one hole, and otherwise asks the sender for it with a generic NACK. Every media packet leaves
once on 128-bit AXI4-Stream, as received (`tid` 0), as recovered or as a loss marker (`tid` 1). It is built flat in
ASAP7 at an 850 MHz core clock with 12 SRAM macros, three clocks and two modes (`func` and `shift`).

![harq_rx's final routed database after the ECO stage, supply layers hidden (runs/eco-04.rst)](runs/harq_rx_route_eco04.png)

**Status: not signed off.** The best routed database is the one that the ECO stage made from the release run's routed
database in the project's build folder (`runs/eco-04.rst`, flow at commit 14e7e28). `signoff` judged it there
(`runs/signoff-07.rst`, an incremental run, not a clean clone): **SIGNOFF OPEN**, 25 checks passed, and every
failure is under a pending row. `routing`, `lvs`, `parasitics`, `clocks`, static IR drop, `equiv`, `gatesim`, `rtl`
and the function checks pass. Of the project's own checks, all passed except the clock report on the clock stage's
database; on eco-04's routed layout every clock limit is met. From commit 2aa7b9b on, the clock stage's tree is
reported as an estimate that is not judged (`scripts/checks.mk`), which no sign-off run has used yet. A second ECO round (`ECO_ROUNDS=2`, `runs/eco-05.rst`, judged in
`runs/signoff-08.rst`) was better on some figures and worse on others, so the default stays one round; the ECO's
repair now works to margins of 30 ps for setup and 8 ps for hold and splits wide scan-enable leaves, and that stage
has not yet been routed. Release 1.0 is the earlier third full pass (see
[Release 1.0](#release-10)). What stays open, each with its figure and cause in `signoff/pending`:

| Item | Figure (signoff-07) | Cause |
|---|---|---|
| DRC | 21 markers beyond the stock ones, all on the grid's M8 strips (M8.S.5 16, M8.S.4 5; 26 in signoff-04 to signoff-06) | tool: sign-off's window GDS cuts a strip's thin piece from the piece that abuts it; the whole layout has none (`make m8-spacing`, `runs/drc-01.rst`) |
| Setup and hold | setup -53.37 ps at SS on 51 endpoints, output setup -2.9 ps at `ft_out[125]`; hold -15.09 ps at FF on 78, -11.03 ps at TT, -3.57 ps at SS | the ECO's repair reads its own new nets as wires of no length (its estimate: -9.4 and +3.0 ps), and its route of the whole die moves every path (1% quantile -26.8 ps for setup between two rounds); a second round read -57.83 ps on 7 endpoints and hold -11.57 ps at FF on 35 (signoff-08); the repair's new margins (30 and 8 ps) have not been routed; the output miss comes from the feedthrough's second stage, which the placement put in the south band (median y 31.6 um, eco-05) where the plan puts it beside `ft_out` |
| Slew | 475 pins over 320 ps at SS, 231 at TT, 240 at FF (worst 796.3 ps at the first parity row bank's SE pins) | three of the repair's wire buffers each drive 39 to 42 scan-enable pins, `wire10849` through 29.9 fF of routed wire (signoff-07); a second round read 319 pins (worst 616.4 ps) on leaves of the same shape (signoff-08); the stage now cuts scan-enable leaves wider than 20 um, not yet routed |
| Clock tree before the ECO | `core_clk` skew 114.0 ps and insertion 359.5 ps at SS on the clock stage's database, now reported as an estimate; eco-04's routed and balanced tree reads 74.5 and 345.1 ps, within 80 and 350 (signoff-07), and the second round's route 70.8 and 352.2 ps, over the insertion limit (signoff-08) | the tree's east half branches inside a parity channel; only the ECO's skew balance brings it within its limits |
| Function | `refused_reopen` fails in `make bench`: reopened groups recover packets that the specification leaves to requests | the refused-base list holds four groups a set |
| Scan domains | shift-mode hold -15.09 ps at FF on 78 endpoints (none through the `ctrl_clk` segment's scan path) | kept until the shift mode's timing passes |
| Function, listed with passing runs | `window_release_reopen`, `jump_refusal_late` | a reopened group recovers nothing, and a jump's refusal rests on latency; their runs pass, and the rows say what the runs do not cover |

### After release 1.0

The ECO stage was rewritten to repair the routed layout (`runs/eco-01.rst`), and `signoff` judged its database in
the working build (`runs/signoff-05.rst`): **SIGNOFF OPEN**, 24 checks passed, every failure under a pending row.
Against the release run, setup went from -180.51 to -40.65 ps at SS (54 endpoints), slew misses from 1,162 to 75
pins at SS, and clock-pin slew misses from 53 to 9 pins; hold went from -8.37 to -14.13 ps at FF (28 endpoints):
the repair read the old wires and no wire on its new cells, and the whole die was routed again after it
(`runs/eco-01.rst`).

The stage then gained a balance of `core_clk`'s skew by delay stages ahead of early branches, a split of slow clock
leaves into groups by nearest centre, and a held route (`runs/eco-02.rst`). On the release database the repair
session's estimate took `core_clk`'s sinks from 236.6-337.7 ps to 268.2-337.7 ps at SS (101.1 to 69.5 ps of spread)
with four buffers, and hold from -19.2 to +3.0 ps. The held route (`ECO_ROUTE=held`) reads the repaired placement as
DEF, holds every other net's wire as special wiring, routes the changed nets and the nets whose wires cross a changed
cell, and splices their wiring back; on that database it routed 8,002 nets from 22,110 violations down to 17 after
thirty iterations, which it did not clear, so the stage's default stays the route of the whole die.
`ECO_ROUNDS=2` repairs a round's routed database once more (`runs/eco-05.rst`, below).

The stage's route of the whole die then ran to its end on that repair (`runs/eco-03.rst`). With the unchanged
nets' wires kept, it stopped on `DRT-1231` at the pin where eco-01's first route had stopped. With every wire removed
it routed to 0 violations in 133.7 minutes, but it followed the repair session's incremental guides. Those guides
send 275 changed nets far beyond their pins and give the skew balance's two delay nets none. `signoff` judged that
database in the working build (`runs/signoff-06.rst`): **SIGNOFF FAIL**, 21 checks passed. `routing`, `lvs` and
`parasitics` failed on the two open delay nets, and `clocks` failed only on its stale pending row, since every clock
item passed (worst clock pin slew 51.6 ps; 0 of 18,664 register clock pins over 60 ps at TT). Setup fell to
-386.34 ps at SS and hold to -31.29 ps at FF, and `core_clk` read sinks 268.7 to 363.7 ps at SS (skew 95.0 ps,
insertion over 350). The route session now runs a global route of the whole die at the route stage's 0.25 reserve
before its detailed route (0 overflow on that placement, with guides within the changed nets' pins).
signoff-06's figures were not recorded in `runs/signoff.csv`, since its database had open nets.

The corrected route then ran to its end (`runs/eco-04.rst`, `make eco THREADS=14` at commit 14e7e28): the same
repair, 0 overflow at the 0.25 reserve, and a detailed route from 51,863 violations to 0 in twelve iterations (154.7
minutes for the route session, 42.0 GB peak). `signoff` judged that database in the working build
(`runs/signoff-07.rst`): **SIGNOFF OPEN**, 25 checks passed, with `routing`, `lvs`, `parasitics` and `clocks`
passing. Setup came back to -53.37 ps at SS (eco-01: -40.65 ps) and hold to -15.09 ps at FF (eco-01: -14.13 ps), and
output setup to -2.9 ps. On the routed layout `core_clk` now meets its limits at every corner: skew 74.5, 65.8 and
66.5 ps at SS, TT and FF, and insertion 345.1 ps at SS. Slew misses rose to 475 pins at SS: the repair's wire buffers
on the parity banks' scan-enable nets drive up to 42 pins each, one of them through 29.9 fF of routed wire. This database is
now the best, and `runs/signoff.csv` holds its figures.

A second round of the ECO then ran on that database (`runs/eco-05.rst`, `make eco ECO_ROUNDS=2 THREADS=14` at
commit c84cafc): a repair on its own extraction and a route of the whole die, 0 violations after seventeen
iterations (183.4 minutes). `signoff` judged it in the working build (`runs/signoff-08.rst`): **SIGNOFF OPEN**, 25
checks passed. Setup misses fell from 51 endpoints to 7 (1.259 to 0.118 ns in all), but the worst grew to -57.83 ps
on a path that the repair did not touch and that read +25.2 ps before it; hold rose to -11.57 ps at FF and passes at
TT and SS; slew misses fell to 319 pins at SS; `core_clk`'s insertion grew to 352.2 ps at SS, over its limit. Between
the two rounds' routed databases, the setup slack of the 914 endpoints within 120 ps moved by -26.8 ps at the 1%
quantile and by -83.0 ps at worst, and the worst path kept the same cells at the same places: the route of the whole
die moves every path, while the repair works to 0 ps with its own new nets read as wires of no length. The stage's repair therefore
now repairs setup toward a margin of 30 ps and hold to a margin of 8 ps, and cuts each scan-enable leaf wider than 20 um into groups
(a trial of its repair session on the release database: setup +12.5 ps, hold +8.0 ps, 1,185 cells added, 55 leaves
cut). Its route has not run. The default stays one round, and `runs/signoff.csv` keeps signoff-07's figures.

`signoff`'s `drc` check is listed as a tool item: its 26 M8 markers come from the way it cuts the die into windows,
and the same two rules of the flow's deck find none on the whole final layout (`runs/drc-01.rst`; the same 26 in
signoff-05 and signoff-06, and 21 of them in signoff-07's sample, under signoff 1.6d). signoff-08's sample of the
second round's layout holds 26 at x 71.87 um, which `make m8-spacing` does not find on that layout either; their
windows were not read. `make m8-spacing`, part of the project's own checks, stands in for those two rules;
the other rules stay with `signoff`.

## Targets

The figures come from signoff-07 (`runs/signoff-07.rst`), which judged eco-04's database in the project's build
folder with the flow at commit 14e7e28, unless the row names another run. The release run's figures are in
[Release 1.0](#release-10), and earlier runs in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress rate, MAC sending every `rx_fclk` cycle | at least 100 Gb/s | 100.000 Gb/s | bench `workload`, signoff-07 |
| Ingress latency, pins to first core register | at most 8 core cycles | 5 cycles (`FIGURE ingress_latency_cycles 5`; 4.80 ns worst over 9,150 words in function-01) | `make latency` in signoff-07's and signoff-08's own checks, function-01 |
| Bench runs on RTL | all pass | 17 of 17 items in sign-off; `make bench` 16 of 17 (`refused_reopen` fails, listed) | signoff-07, function-06 |
| Line and branch coverage | at least 90% | 97.97% lines, 96.63% branches | signoff-08 `coverage` (signoff-07: pass) |
| Mutants caught, all modules and control | 85% and 70% | 100% and 85% | signoff-08 `mutants` (signoff-07: pass) |
| Synthesized cells | at most 1.5 times the specification's 100,000 | 97,776 by the flow's synthesis, the same in every run; 97,764 by sign-off's count | synth-03, signoff-07 `size` |
| Placed cells | about 100,000 (corrected plan) | 102,245 placed, 109,489 after the clock stage, 109,989 routed (backend-04); 110,897 after the second ECO round | backend-04, signoff-08 |
| Starting utilization, 3:2 outline | 53% | 55.03% placed, 57.13% after the ECO | backend-04, signoff-07 own checks |
| Core outline at RTL freeze | 3:2, die 55,150 to 55,330 um2 | 283.01 x 187.92 um (die 287.33 x 192.24 um, 55,237 um2) | signoff-07 `goals` |
| SLVT share | at most 28% | 18.84% after the ECO | signoff-07 own checks |
| Global route | no overflow at a reserve of at least 0.25 | 0 overflow at 0.25 on M2 to M7, in the route stage and in the ECO's route of the whole die | backend-04, eco-04 |
| Routing, signals on M1 to M7 | no violation | 0: the ECO's detailed route ended at 0 after twelve iterations, and sign-off's check passes | eco-04, signoff-07 |
| DRC and LVS | clean | LVS clean; 21 DRC markers beyond the stock ones, all on the grid's M8 and made by sign-off's windows (tool row); M8.S.4 and M8.S.5 find none on the whole layout | signoff-07, drc-01 |
| Setup and hold, routed and extracted, both modes | 0 ps | setup -53.37 ps SS on 51 endpoints, output setup -2.9 ps; hold -15.09 ps FF on 78 (open) | signoff-07 |
| Slew | 320 ps | 475 pins over at SS, worst 796.3 ps (open) | signoff-07 `electrical` |
| Scan chains | 16 within 10%, `ctrl_clk` as one segment with a lockup latch | 16 chains of 1,154 to 1,245 flops; chain 15 holds 326 `ctrl_clk` flops, the latch, then 829 `core_clk` flops | signoff-07 scan flush; `scripts/check_floorplan.py` on backend-04's placement (`floorplan_scan_segments`, 60 of 60 checks pass) |
| Scan flush | every chain | 16 of 16 chains (18,651 flops, 1,373 shift cycles, 152 s) | signoff-07 own checks |
| `core_clk` skew and insertion | 80 ps, 350 ps | 74.5 ps and 345.1 ps at SS, 65.8 and 278.9 ps at TT, 66.5 and 250.6 ps at FF, routed; the clock stage's tree before the ECO's balance reads 114.0 and 359.5 ps at SS, reported as an estimate | signoff-07 own checks |
| `ctrl_clk` insertion against `core_clk` | within 30 ps | 4.1 ps at SS, 6.2 ps at TT, 9.5 ps at FF | signoff-07 own checks |
| `rx_fclk` insertion, lane spread, cross-lane spread | 200, 25, 60 ps | 167.6, 17.6 (lane 2), 17.6 ps at SS, routed (`doc/rx_fclk_arrival.rst`) | signoff-07 own checks, `make rx-tables` |
| Clock pin slew | 60 ps at TT | 51.3 ps worst; 0 of 18,664 register clock pins over 60 ps | signoff-07 `clocks` and own checks |
| Static IR drop at SS | at most 3% of 0.63 V per rail | 10.2 mV (1.63%) on VDD, 16.7 mV (2.65%) on VSS | signoff-07 `ir` |
| Feedthrough | exactly two `core_clk` stages | 272 of 272 bits | signoff-07 own checks |
| Four-state reset simulation | no control output unknown | pass on the RTL and the routed netlist | signoff-07 own checks |

Clock figures of the routed layout use its extracted parasitics. Figures that rest on the kit's typical-only SRAM views
are estimates. The plan estimated about 50,000 cells; the first synthesis gave about twice that, so the planned size
is corrected and `SLOTS` stays at 16 (`runs/synth-01.rst`).

## Release 1.0

Release 1.0 is marked by the annotated tag `v1.0` on commit 998dca6, the last of the commits that record its
sign-off. That commit's flow, RTL and constraints are those of commit 143e532, at which the release run's ECO stage,
final stage and sign-off ran. After it only records, documents, `signoff/pending` and the parser of
`scripts/rx_tables.py` (commit 858eedb, used by `make rx-tables` on the release database) changed.

- The release run was `make signoff THREADS=14 SIGNOFF_FLAGS=--record` in a clean clone of commit 026701f with an empty
  build folder. Its ECO stage ran out of memory, then stopped under a changed allocator; the clone was checked out
  at 143e532 each time and make continued, keeping every stage up to the routed database, whose inputs had not
  changed. The ECO's timing repair was left out (`make signoff THREADS=14 ECO_TIMING=0 SIGNOFF_FLAGS=--record`) so
  that the run could end in the time set for it. `runs/backend-04.rst` and `runs/signoff-04.rst` record it.
- The release run's figures: setup -180.51 ps at SS on 267 endpoints and hold -8.37 ps at FF on 57 (no timing repair
  after routing); 1,162 pins over the slew limit at SS; `core_clk` skew 101.1 ps at SS and 83.8 ps at FF, insertion
  337.7 ps; clock pin slew 70.8 ps at TT on 53 pins; static IR drop 1.79% on VDD and 2.65% on VSS; LVS clean, and the
  detailed route ended at 0 violations after eight iterations.
- Its verdict was SIGNOFF FAIL, with 21 checks passed; `routing` and `lvs` failed only on stale pending rows, which
  are removed, and `drc`, `slack`, `clocks` and `electrical` stay open. `signoff run --release` cannot pass while
  those items stay listed, so release 1.0 is not signed off.
- Figures of later runs are marked with their run.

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
| `make cts`, `make route`, `make eco`, `make final` | Clock trees, global and detailed routing, ECO, final database and GDS; the ECO routes the whole die again, a global route at the route stage's reserve and a detailed route from it (its route session took 154.7 minutes at 14 threads in `runs/eco-04.rst`, 42.0 GB peak), `ECO_ROUTE=held` tries the changed nets alone first (`runs/eco-02.rst`), `ECO_ROUNDS=2` repairs and routes once more, starting from the first round's database where that round's inputs are unchanged, and `ECO_TIMING=0` leaves its repair out |
| `make views` | The hand-off views from the final database, each in an OpenROAD session of its own, then a load of each as the chip's flow would read it (`scripts/check_views.py`); fails when a view does not load |
| `make rx-tables` | `rx_fclk` arrival at every capture flop, lane by lane at SS and FF from the final database and its SPEF views, into `build/checks/rx_fclk/` and `doc/rx_fclk_arrival.rst`; fails on a missed limit or a report line it cannot read |
| `make pictures` | Pictures of the final routed layout, of its clock trees and of the global-routed placement's congestion, into `build/checks/pictures/` |
| `make signoff` | Every stage to GDS and the views, then `signoff` and the project's own checks (`make own-checks`) |
| `make own-checks` | Scan flush, four-state reset simulation, clock report, design figures, feedthrough, latency, the views' load, and the M8 spacing rules on the whole final GDS (`make m8-spacing`), which stand in for `signoff`'s windowed `drc` on those two rules |

`build/` holds every generated file and is never committed. Each flow stage is redone when the content of its inputs
changes, or when a setting on make's command line that shapes its database (`ROUTE_END_ITERATION`, `ECO_TIMING`,
`ECO_ROUNDS`, `ECO_ROUTE`) differs from what built it; the thread count is not counted, and runs repeat exactly only
at the same count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `harq_rx.sv` is the top |
| `tests/` | Top-level bench, reference model, generated cases, latency probe, four-state reset bench |
| `model/` | Murphi models of the protocol and the decision pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis script and the Tcl flow library, with the block's setup, floorplan, pins, power grid, scan, placement, clock, route and ECO files |
| `scripts/` | The project's own checks: floorplan, four-state reset, scan flush, clock report and `rx_fclk` tables, design figures, feedthrough, views' load, M8 spacing on the whole layout; the supply feed points |
| `signoff/` | The specification's limits (locked), the sign-off configuration and the pending list |
| `doc/` | Specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
