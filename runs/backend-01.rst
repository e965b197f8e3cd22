First full pass of the back end
===============================

The first full pass takes the frozen RTL's placement (place-g, built again as ``build/backend/s3`` with the same
figures, -52.3 ps) through the clock trees, global and detailed routing, the ECO stage, the final database and the
GDS, and then runs the whole sign-off. An earlier attempt on place-f (``build/backend/s2``) served to find the
routing problems below and stopped in detailed routing.

Clock trees
-----------

``make cts`` (13.6 minutes, 3.2 GB peak) built the trees, read the constraints again with the port budgets at the
mean clock arrival, and repaired setup and hold at SS and FF. Its report (placement parasitics):

.. code-block:: text

   cts: slow  core_clk  setup      -26.0      -148.3       17
   cts: slow  core_clk  hold        -8.0       -11.7        2
   cts: slow  ctrl_clk  setup      504.2         0.0        0
   cts: slow  rx_fclk   setup      402.1         0.0        0
   cts: fast  core_clk  hold       -48.1      -936.4       65
   cts: fast  rx_fclk   hold        -2.5        -2.5        1
   cts: cells 119145  utilization_pct 58.51  slvt_share_pct 16.61

Hold repair inserted 15,302 buffers (9,277 endpoints failed hold before it), most of them on the scan inputs, whose
paths from a chain's previous flop are short and see the tree's skew. ``make clock-report`` on this database
(``scripts/clock_report.tcl``, placement parasitics) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` arrival min, mean, max (17,451 sinks with the 12 SRAM clock pins)
     - 298.0, 350.0, 417.8 ps
     - 211.3, 244.5, 308.0 ps
     -
   * - ``core_clk`` skew
     - 119.8 ps (miss)
     - 96.7 ps (miss)
     - 80 ps
   * - ``core_clk`` insertion
     - 417.8 ps (miss)
     - 308.0 ps
     - 350 ps
   * - ``ctrl_clk`` mean insertion against ``core_clk``
     - 2.7 ps
     - 8.3 ps
     - 30 ps
   * - ``rx_fclk`` capture insertion
     - 156.0 ps
     - 102.8 ps
     - 200 ps
   * - ``rx_fclk`` spread within a lane, worst lane
     - 24.7 ps (lane 2)
     - 21.1 ps (lane 2)
     - 25 ps
   * - ``rx_fclk`` spread across lanes
     - 24.7 ps
     - 21.1 ps
     - 60 ps

The late sinks hang on about ten leaf buffers in the north-east of the core (x 165 to 190 um, y 156 to 186 um), where
the tree's arrivals reach 365 to 418 ps against 290 to 330 ps for the bulk. Tighter or automatic sink clustering and
level balancing left the tree builder's spread at 90 to 100 ps, so the fix needs a planned trunk or balanced leaves
there.

Global route
------------

With a tenth of each layer kept in reserve, global routing of the earlier attempt began with 45,573 overflow, almost
all vertical on M3 in the ingress strip and the east band, and needed 42 rip-up rounds (45 minutes). The global router
already counts the grid's via stacks as blockages, so the reserve is now zero, and the same database routed without
overflow in under 2 minutes. On the frozen RTL, ``5_global.odb`` (13.5 minutes, 3.6 GB, most of it pin access):

.. code-block:: text

   route: global route overflow 0
   global_route: slow  core_clk  setup      -81.7     -4192.7      168
   global_route: fast  core_clk  hold       -52.0     -1011.7      164
   global_route: slow  ctrl_clk  setup      511.9         0.0        0
   global_route: slow  rx_fclk   setup      369.5         0.0        0

Detailed route
--------------

The detailed router keeps every worker of a batch, a quarter of the die, until the batch ends. On the earlier
attempt its memory reached 26.2 GB at the end of the first batch, 29.3 GB at the second and over 34.5 GB at the
third, falling to about 4 GB between batches, whatever the thread count, the allocator, the timing views, the fill or
the clock wire rule. That run was stopped at 70% of its first iteration with 57,339 violations. Detailed routing now
runs in a session of its own, without timing views, and alone on the machine.

On the frozen RTL the detailed route of ``5_global.odb`` ran alone with 12 threads and a cap of two iterations
(``ROUTE_END_ITERATION=2``). The router's log:

.. code-block:: text

   iteration 0:  Number of violations = 135999   52 min   peak = 40317 MB
   iteration 1:  Number of violations = 69989    89 min   peak = 41015 MB
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   7855    424  11823    126   3375     64    512     16    658      7     58
   eolKeepOut           0  10602      0   5153      0   7597      0   1448      0    597      0     61
   Metal Spacing       95   1681      0   4552      0   1272      0    662      0    857      0     86
   EOL                  0   2694      0   1711      0   1305      0    256      0    102      0     18
   CutSpcTbl            0      0      0      0   1479      0   1120      0    188      0     69      0
   Total wire length = 1415859 um, vias = 1608550

The router's ``-droute_end_iter 2`` ran a third iteration (it counts from 0 to the limit), which could not end
within the time left for this pass, so the run was stopped after iteration 1 and wrote no database. There is
therefore no routed database, GDS, extracted timing or whole sign-off run on a routed layout yet.

Most violations are shorts and end-of-line keep-outs on M2 to M4. Global routing with no layer reserve packs the
guides as full as their capacity, so the detailed router starts from congested tracks, and a reserve of a tenth
overflowed in the ingress strip and the east band. The next pass needs lower cell density in those two areas (or a
wider core there), a global-route reserve on M2 and M3, and the cap given as the number of iterations wanted minus
one. It needs about 41 GB, so it runs alone on the machine.
