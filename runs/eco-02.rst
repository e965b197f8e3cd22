ECO with a route of the changed nets alone
==========================================

The ECO stage of :doc:`eco-01` routed the whole die again after its repair (142.5 minutes and 40.3 GB at fourteen
threads), because a new session of the detailed router routes every net that has guides. This run changes the
stage so that the router keeps every wire that the repair left alone, adds a balance of ``core_clk``'s skew, and
splits clock leaves into groups by nearest centre. It ran on the release run's routed database (``5_route.odb`` of
:doc:`backend-04`) in the project's build folder, by ``make eco THREADS=14``; every input up to the routed database
was unchanged by its hash.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Session
     - What it does
   * - repair
     - as in :doc:`eco-01`, with a skew balance first (below) and a hold margin of 3 ps; writes the repaired
       placement as a database and as DEF, every net's guides, the nets to route and the cells that it added, moved
       or resized
   * - route
     - reads the DEF alone ('signoff help closing', section ECOs, reports that the router crashes on nets made
       special in a database read from the ``.odb``). Each
       net that keeps its wire becomes a special net whose shapes are the wire's shapes, so the router keeps it as it
       stands; a kept net whose shapes on M1 to M3 cross a changed cell (with 0.2 um of clearance) is routed with
       the changed nets instead. One detailed route of those nets, with their guides; a net whose pins share one
       gcell, for which the incremental global route writes no guide, gets its pins' gcells on M1 to M3. Any
       violation left stops the stage. The routed nets' wiring is written as DEF text, one net a line.
   * - splice
     - reads the repaired database and gives each routed net its wiring from that text
       (``flow/harq_rx/def_wires.tcl``), then fill, and writes ``5_eco.odb``

The DEF reader of the splice session was tried outside the flow on eco-01's final database: the wires of 1,729 nets
(every hundredth net and all 617 nets with the clock trunk's non-default rule) were removed and written again from
that database's DEF. The database then wrote the same NETS section, byte for byte, and its extraction wrote the same
SPEF apart from the date line.

Skew balance
------------

``flow/harq_rx/eco_skew.tcl``: ``core_clk``'s sinks (register and SRAM clock pins, without clock gates, as the
clock report counts them) are read at the slow corner. From the tree's root down, the highest cell whose whole
branch is early and can take a delay stage without passing the latest sink gets a ``BUFx2`` ahead of its clock input;
the walk is repeated up to six times, toward a window of 64 ps below the latest sink. On eco-01's final database
(a trial outside the flow, with its extraction) it took four buffers and moved the sinks from 236.1 to 338.7 ps to
268.8 to 338.7 ps, with the worst setup and hold unchanged (-40.65 and -14.13 ps, the figures of :doc:`signoff-05`).

Clock leaf split
----------------

A leaf whose register pins read over 57 ps of slew at SS is cut into groups of at most 40 um along the longer axis of
its pins' box, then refined by eight rounds of assignment to the nearest group centre. On the release database the
seven leaves of :doc:`eco-01` split again into two groups each, now 4 to 23 um wide, where the median halves of
eco-01 left the egress clock gate's far half 90 um wide (105.3 ps of slew at TT in :doc:`signoff-05`).

Runs on the way
---------------

Each of these stopped before the stage's end; the figures are from their logs.

- The first route session (892 nets, twelve threads) was stopped by the kernel at 32 GB in its first iteration,
  beside the sign-off run of :doc:`signoff-05`. The router's first iteration held 34.6 GB at its peak for 892 nets at
  fourteen threads, and 35.5 GB for 1,271 nets, against 41.1 GB for the whole die in eco-01: its memory follows the
  die more than the nets.
- The second (fourteen threads, alone) routed 892 nets: 3,575 violations after iteration 0 (8.5 minutes, against
  12,678 and 44 minutes for the whole die in eco-01), then 803, 720, 318, 206 and down by about 3 an iteration to
  103 after eighteen iterations, where it was stopped; its violation report was not written.
- The third added the skew balance. Its repair session read the skew balance's four buffers and then hold -19.2 ps
  on 168 endpoints, which the hold repair took to +3.0 ps. The route session found two nets without guides (the
  skew balance's chained buffers) and now writes guides for such nets. Its first detailed route ran twenty-one
  iterations, 3,793 down to 177 violations in 37 minutes; a second detailed route in the same session, with the 111
  held nets named in the report freed, stopped with ``DRT-0218`` (guide not connected to the design) on those nets.
  The stage now frees the held nets that cross changed cells before its one route.

The held route on the release database
--------------------------------------

The fourth run freed, before its one detailed route, every held net whose wires on M1 to M3 cross one of the 661
cells that the repair added, moved or resized (0.2 um of clearance):

.. code-block:: text

   [12:57:53] eco: held 103961 nets as 2194307 special shapes; 8002 nets to route, 6731 of them for their wires over 661 changed cells
   [12:57:55] eco: guides of the pins' gcells on M1 to M3 for 2 nets that the global route left without: net10729, net10728
   [12:57:57] eco: detailed route of 8002 nets

Violations by iteration, from ``build/harq_rx/logs/5_eco_route_1.log``:

.. code-block:: text

   22110 5416 4255 959 460 307 182 130 124 105 70 68 68 37 37 37 29 29 29 23 23 21 21 21 21 21 21 17 17 17 17
   Error: eco.tcl, 127 eco: the detailed route ended with 17 violations (build/harq_rx/reports/eco_drc.rpt)

The first iteration took about 16 minutes at 38.8 GB peak and left more violations than the whole die's first
iteration in :doc:`eco-01` (12,678); from the fourth on, each took one to two minutes (two to three while a CI dry
run shared the machine), and the tenth took 7 minutes. The route stopped at its thirtieth iteration, 111 minutes after it began, with 17 violations:
8 shorts, 6 end-of-line keep-outs, 2 end-of-line spacings and 1 metal spacing, 10 on M2, 6 on M3 and 1 on M7. The
nets that the report names most are ``net10882`` and ``_046828_`` (5 each), ``_034103_``, ``_034105_`` and ``VSS``
(4 each); the supply nets are named five times, and their rails cannot give way. Which of the other named nets
were held was not read.

So the held route does not yet replace the route of the whole die, which stays the stage's default
(``ECO_ROUTE=whole``); ``ECO_ROUTE=held`` runs the held route and falls back to the whole die where it ends with
violations. No database of this stage has yet been through the final stage or ``signoff``.

Repair session
--------------

From ``build/harq_rx/reports/eco_figures.txt``:

.. code-block:: text

   before setup_ps -180.5 setup_failing 267 hold_ps -8.4 hold_failing 52 slew_pins 1238 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 236.6 337.7 sinks_after_ps 268.2 337.7 delay_buffers 4
   design_rules setup_ps -122.3 setup_failing 213 hold_ps -19.2 hold_failing 168 slew_pins 225 capacitance_pins 0
   threshold setup_ps -27.3 setup_failing 10 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   setup setup_ps -9.4 setup_failing 1 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   hold setup_ps -9.4 setup_failing 1 hold_ps 3.0 hold_failing 0 slew_pins 223 capacitance_pins 0
   clock_leaf_split clknet_leaf_9_core_clk_regs 40 59.8 2 21,18
   clock_leaf_split clknet_leaf_24_core_clk_regs 40 70.7 2 19,6
   clock_leaf_split clknet_leaf_41_core_clk_regs 40 69.0 2 21,23
   clock_leaf_split clknet_leaf_54_core_clk_regs 40 72.7 2 18,12
   clock_leaf_split clknet_leaf_109_core_clk_regs 40 61.9 2 20,23
   clock_leaf_split clknet_leaf_111_core_clk_regs 40 68.9 2 4,21
   clock_leaf_split clknet_4_3__leaf_u_egress.g_recovered\[1\].u_entry_gate.gated_clk 7 70.3 2 7,0
   slvt_share 0.1884    flavor_only_cells 124    added_cells 604    nets_rerouted 1271

A split line gives the leaf, its pins, the worst pin slew at SS before the split, the groups and each group's width
in um. The repair session took 8.4 minutes at 4.7 GB.
