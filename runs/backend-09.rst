Detailed route of the third round's RTL, stopped after its first iteration
=========================================================================

The global route of :doc:`backend-08` (commit a8ab2b6, clean clone, overflow 0) went on to the detailed route with
``make route THREADS=14``, alone on the machine, from 20:50. It was stopped after 123 minutes, 23 minutes into the
second iteration, because at this pace the route cannot end with time left for the ECO, the final stage and sign-off
before the record.

.. code-block:: text

   pin access, data preparation              1.2 min
   iteration 0: 59,512 violations            88.5 min, 41.0 GB peak
   iteration 1: 20% of its workers           23.3 min (36.4 GB)

Iteration 0 took about as long at fourteen threads as at twelve in :doc:`backend-07` (92.4 min, 57,216 violations),
whose route then needed 114.6, 97.7 and 63.9 minutes for its next three iterations and 437.3 minutes in all. The same
course here would end about seven hours after the start. The first round's RTL had routed in 180.3 minutes at
fourteen threads with 52,100 violations after its first iteration (:doc:`backend-06`), so the machine now routes the
same work in a little over twice the time.

Where the violations are
------------------------

From the router's table after iteration 0, by layer:

.. code-block:: text

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL              0   2975      0    807      0    440      0    110      0     19      0      9
   Metal Spacing  379   1335      0   2860      0    894      0    613      0   1640      0     57
   Recheck         40   6585      0   4371      0   1385      0    449      0    116      0      5
   Short            0   5438    235   4954     32    852    123    486     40    361     10     61
   eolKeepOut       0  14754      0   2505      0   2005      0    644      0    329      0     47
   CutSpcTbl        0      0      0      0      0      0    691      0    673      0     84      0

Half of them (31,087) are on M2 and a quarter (15,497) on M3, where the global route had used 52.4% and 48.8% of
the tracks that it may use, against 26.6% on M5 and 12.1% on M7:

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2      1030908    540312   52.41%
   M3      1361552    664005   48.77%
   M4      1100807    450791   40.95%
   M5      1168221    310854   26.61%
   M6      1012871    360860   35.63%
   M7       941424    114303   12.14%

Every layer holds back the platform's 25% of its tracks at the global route (``route_adjustments`` in
``flow/harq_rx/setup.tcl``), so the global router fills the pin layers as far as the upper ones, and the detailed
router then meets the pin access, the short local nets and the long horizontal wires together on M2.

Larger reserves on the pin layers
---------------------------------

A global route of the same clock stage's database (``4_cts.odb``, copied into a scratch clone of a8ab2b6) held back
50% of M2, 45% of M3 and 30% of M4, with 25% on the layers above. It ended with overflow 0, and the long wires moved
up as intended, but at a cost in wire and vias that the timing before repair shows:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - 25% on every layer (backend-08)
     - 50/45/30% on M2/M3/M4
   * - M2 demand (usage of its reserve)
     - 537,163 (52.1%)
     - 406,833 (59.5%)
   * - M3 demand
     - 660,988 (48.6%)
     - 548,302 (59.2%)
   * - M5 and M7 demand
     - 322,630 and 111,670
     - 519,084 and 201,610
   * - Wire length
     - 1,635,056 um
     - 1,789,893 um (+9.5%)
   * - Vias
     - 1,115,824
     - 1,258,197 (+12.8%)
   * - Router time
     - 10.6 min
     - 32.2 min
   * - Setup at SS
     - -279.6 ps (610 endpoints)
     - -503.1 ps (1,530)
   * - Hold at FF
     - -20.6 ps (253)
     - -30.8 ps (285)

The run stopped in its repair (below), so its repaired timing and its detailed route were not measured. A second run
with 60%, 55% and 40% on M2 to M4 was stopped in its global route's overflow iterations. The flow keeps the
platform's 25% on every layer; the reserve of the global route now stands in ``flow/harq_rx/route_layers.tcl``, which
the route and ECO stages read, apart from the placement's own estimate.

Skew balance before the global route
------------------------------------

The ECO stage's balance of ``core_clk`` (``flow/harq_rx/eco_skew.tcl``) delays early branches on the routed layout,
which the ECO then routes again as a whole die. The same balance now runs in the global route's session, before the
global route, on the placement's wire estimate, and ``repair_design`` after the global route runs with the scan
enable's case analysis lifted, as in the clock stage and the ECO. Placed inside the repair's incremental global route,
the first version of the balance stopped the session with a floating-point exception (signal 8) in
``insert_buffer``, in the run with the larger reserves above; the balance therefore comes first.

The stage ran on the same clock stage's database, in a scratch clone of a8ab2b6 with the flow files of this commit,
at twelve threads (00:10 to 00:57, 47.1 min, 4.5 GB peak):

.. code-block:: text

   route: core_clk sinks 231.9 362.7 ps before the balance, 300.3 366.7 ps after, 18 delay buffers
   route: global route overflow 0
   global_route_unrepaired: slow  core_clk  setup     -139.4    -24403.4      642
   global_route_unrepaired: fast  core_clk  hold       -39.5     -3269.2      403
   route: global route overflow 0 after the repair
   global_route: slow  core_clk  setup      -65.3     -1070.3       50
   global_route: slow  core_clk  hold       -23.6      -649.4       83
   global_route: fast  core_clk  hold       -39.5     -3687.6      241
   global_route: fast  rx_fclk   hold        -2.4        -5.8        4

.. list-table::
   :header-rows: 1

   * - Global route, core_clk
     - backend-08
     - balance first
   * - Sink spread at SS (placement estimate)
     - 130.8 ps (231.9 to 362.7)
     - 66.4 ps (300.3 to 366.7)
   * - Setup at SS before repair
     - -279.6 ps (610)
     - -139.4 ps (642)
   * - Setup at SS after repair
     - -110.9 ps (164, TNS -4,812 ps)
     - -65.3 ps (50, TNS -1,070 ps)
   * - Hold at FF after repair
     - -6.3 ps (31)
     - -39.5 ps (241, TNS -3,688 ps)

Setup gains 45.6 ps, and hold at FF loses 33 ps. The repair's own hold pass ended at +0.012 ps after 607 hold
buffers, so the misses come from the whole die's global route that follows the repair. The worst of them,
``u_parity.incoming_word[2]`` to ``u_parity.operand[2]``, launches at 201.0 ps and captures at 281.9 ps at FF on that
route's estimate, where the placement estimate of the same database gives 189.3 and 227.2 ps and a met hold: the
operand bank's gated branch, whose delay stages the clock stage set, reads 45 ps later on the final global route's
clock wires. Whether the routed layout keeps that was not measured, since no detailed route of either database
has run.

What is not done
----------------

No detailed route of the third round's RTL has finished, so no routed timing, DRC, LVS or sign-off verdict of it
exists. On this machine one detailed route of this RTL takes about seven hours, and the default flow routes the whole
die twice (the route stage and the ECO's route after its repair), so ``make signoff`` from the global route needs
about sixteen hours; with ``ECO_TIMING=0`` it routes once. The balanced global route above was made from this
commit's stage inputs, so a build folder that holds it starts ``make signoff`` at the detailed route.
