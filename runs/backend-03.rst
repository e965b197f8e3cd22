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
