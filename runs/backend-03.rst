Second full pass: readout chain, end regions, reserve and the new grid
=====================================================================

This pass takes the RTL with the parity store's readout chain (:doc:`freeze`) through the whole flow at commit
2211373's flow, with the changes that the first full pass called for. Every stage ran in ``build/harq_rx`` by make,
floorplan and placement at four threads, the clock stage and global route at eight, and the detailed route at twelve.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Cause in the first pass
   * - RTL
     - Each parity channel selects its operand, registers its pair's read word and ORs it into a west-to-east readout
       chain; the banks' unused write-back buffer is gone; channels 15.12 um wide
     - Read words and operand selects of the flat store crossed the parity row's long edges (two violation bands)
   * - Floorplan
     - The parity store's word distribution and readout are fenced at the row's west and east ends
     - Same bands; the placer had put the store's shared logic above and below the row
   * - Floorplan
     - New power grid (:doc:`ir-02`)
     - 38% static drop (:doc:`ir-01`)
   * - Scan
     - ``ctrl_clk`` segment at the head of its chain with a lockup latch
     - Review finding R16
   * - Placement
     - Routability-driven at a density derived from the free area (0.50)
     - Fixed density of 0.62 with no drive, dense clumps beside empty areas
   * - Clock stage
     - ``rx_fclk`` balanced against the mean of all its registers (:doc:`cts-02`)
     - Port skew of 69.4 ps in sign-off
   * - Global route
     - 0.25 reserve on M2 to M7, repair of setup and hold at global route, no overflow allowed before or after
     - Reserve of 0.0 made a clean global route that predicted nothing

Placement and clock trees
-------------------------

Synthesis gave 98,466 cells (18,651 flops). The floorplan put 660.8 of 1,090.3 um2 into each channel fence (61%),
526 cells at the row's west end and 783 at its east end. Placement targeted 0.50, from 13,383 um2 of cells in
31,284 um2 of free area (42.8%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup at SS, ``core_clk``
     - Hold at FF
     - Time
   * - placement
     - 102,687
     - 55.19%
     - -14.6 ps
     - not judged
     - 6.5 min
   * - clock trees
     - 107,035
     - 56.59%
     - -2.2 ps
     - -2.5 ps (6 endpoints)
     - 8.3 min

Global route
------------

With 25% of every layer held back the router ended with no overflow, and again after the repair. The first route's
parasitics read -90.7 ps of setup at SS on 258 endpoints (the sequence table's forwarding of ``match_last`` into
``write_entry``) and -44.7 ps of hold at FF on 371. ``repair_timing`` under an incremental route, legalization and a
whole route again left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1035480        506544           48.92%             0 /  0 /  0
   M3             1361552        604255           44.38%             0 /  0 /  0
   M4             1100807        393583           35.75%             0 /  0 /  0
   M5             1168221        255129           21.84%             0 /  0 /  0
   M6             1012871        303438           29.96%             0 /  0 /  0
   M7              941424         54835            5.82%             0 /  0 /  0
   Total          6620355       2117784           31.99%             0 /  0 /  0
   global_route: slow  core_clk  setup      -44.1     -1166.0       63
   global_route: fast  core_clk  hold       -10.8      -622.2      196
   global_route: 19.4 minutes, 4.1 GB peak

The picture ``runs/harq_rx_global_route.png`` shows the estimated congestion (RUDY) of the global-routed placement.
The router's own map is not kept in the database.

Detailed route
--------------

A first detailed route with no iteration cap (twelve threads) ended iteration 0 at 46,546 violations after 41.6
minutes. It was stopped there, since its end could not be foreseen and the pass had to reach sign-off within the time
set for it. ``make build/harq_rx/5_route.odb THREADS=14 ROUTE_END_ITERATION=1`` then ran iterations 0 and 1 alone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46546.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 8641.       (iteration 1)
   [INFO DRT-0267] cpu time = 17:08:10, elapsed time = 01:20:19, memory = 3714.10 (MB), peak = 39985.52 (MB)
   route: 81.5 minutes, 39.0 GB peak

.. list-table::
   :header-rows: 1

   * - Pass
     - Iteration 0
     - Iteration 1
     - Wire length
   * - First pass, post-freeze RTL (route-05)
     - 111,879
     - 49,007
     - 1,322 mm
   * - This pass
     - 46,546
     - 8,641
     - 1,226 mm

By type: end-of-line keep-out 3,030, shorts 2,356, metal spacing 1,308, end-of-line spacing 729, cut spacing 206,
cut shorts 10, and 1,001 markers left for a recheck. By layer: M2 3,941, M3 3,597, M4 490, M1 219, M5 111. The two
bands along the parity row's edges are gone. Counted in 20 um squares, the most in one square is 259 (3,936 before),
and the violations now lie along the south band (y 0 to 40 um) and in the ingress strip, mostly on M2 and M3 beside
cell pins, which is where a router's later iterations usually clear them:

.. code-block:: text

   y \ x     0    20    40    60    80   100   120   140   160   180   200   220   240   260   280
    180      3    11     0     1    25    38    39    25    22     3     8     1     0     0     0
    160     20    51    19    15    44    99    49    93    46    38    18     0     0     2     0
    140     27    59    39   122    61    53   115   128    55   110    48    14    57    26     3
    120     24    68    10    67     1    14    34     0    36     0    22    30    61    71    11
    100     92    83    24    81     0    11    28     0    63     0    23    44    86    93     0
     80     33    45    34    54     5    21    24     2    82     1    15    50    85    83     6
     60     81    98    13    62     0     5    32     0    51     2    16    19   108   116    23
     40    108   147    50    66    55    86   170   179   155   105    49    79   120   150    19
     20    148   142    69    60   126   189   259   176   191   177   113    48   109   116     4
      0     39    53   109    67    51    99   109   110   190   166    98    63   100    92     0

Not done in this pass: the detailed route to its end with no violation, and timing repair after routing. The ECO
stage ran with ``ECO_TIMING=0`` (it removed the 32 ``scan_out`` tie-off cells), because an incremental route on a layout
with 8,641 violations would route most of them again. Pictures: ``runs/harq_rx_place_pass2.png`` (placement with its
estimated congestion), ``runs/harq_rx_global_route.png`` and ``runs/harq_rx_route_pass2.png``.
