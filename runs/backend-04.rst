Third full pass: the release run
================================

This pass is the release run of :doc:`signoff-04`: ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in a clean clone
of commit 026701f with an empty build folder, every stage from synthesis to GDS by make. Synthesis is now repeatable
(:doc:`synth-03`), so the pass starts from the 97,776-cell netlist. Floorplan and placement ran at four threads (fixed
in ``flow/flow.mk``), every later stage at fourteen.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Cause
   * - Synthesis
     - a sort after every ``splitnets`` (97,776 cells, byte-identical from run to run)
     - two syntheses of the same inputs differed (:doc:`synth-03`)
   * - Floorplan
     - the M8 strips' landings and steps are drawn to the deck's M8 rules (``doc/plan.rst``, power grid)
     - signoff-03's ``drc``: M8.L.1 164, M8.S.1 126, M8.S.4 35 and V8.S.1-2 markers on the strips
   * - Clock stage
     - ``core_clk`` tree of trial f3 (:doc:`cts-03`), with a tree cell already in a channel left there
     - skew 124.1 ps and clock-pin slew 117.7 ps at TT in signoff-03
   * - Clock stage
     - a buffer of its own on every ``scan_out`` port after the chain reorder
     - three ``scan_out`` ports without a buffer in signoff-03

The grid's M8 and V8 shapes were measured at the floorplan before the pass by a development script (KLayout region
operations on the drawn shapes, not kept in the project): on the second pass's floorplan it found 3,296 edges under
0.04 um, 928 pairs of long edges under 0.04 um apart, 30 and 1,482 places where a short step stood closer than 0.06
or 0.08 um to a neighbour, and 2,227 V8 pairs under 0.057 um; on the new drawing, none of each. Sign-off's ``drc`` of
this pass judges the result. OpenROAD's grid analysis with the macros alone (14.4 and 9.4 mW, sign-off's feed points)
gave the same worst drop before and after: 10.1 and 10.0 mV on VDD, 15.3 mV on VSS. The strip code now reports::

   pdn: 697 M8 strips, 3504 landings joined and 3810 apart, 3657 obstacles passed, 0 of them by a cut, 4470 V8 arrays

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup at SS, ``core_clk``
     - Hold at FF
     - Time
   * - placement
     - 102,245
     - 55.03%
     - -77.8 ps
     - not judged
     - 6.5 min
   * - clock trees
     - 109,489
     - 56.89%
     - -5.4 ps
     - 0.0 ps
     - 15.5 min

Placement's worst path runs from ``u_controller.lost_valid_reg`` to ``u_decision.stage_1[62]`` through two chains of
five and four wire buffers: the placer is not timing-driven, and the two ends lie far apart. The clock stage's repair
closed it.

The f3 tree did not carry over to this netlist. The same clock stage, run at eight threads on a copy of this
placement, gave the same trees and slacks as the release run; with placement-estimated parasitics the project's clock
report read ``core_clk`` skew 114.0 ps at SS (f3 on the older netlist: 75.3), insertion 359.5 ps, and 0 register clock
pins over 60 ps of slew at TT (worst 57.7 ps; 186 pins over on the routed second pass). The late sinks lie in the
north-east corner (x 250 to 284 um, y 126 to 190 um, 340 to 360 ps), the early ones in the north-west (280 to 290 ps).
The tree's east half branches at ``clkbuf_1_1_0`` inside a parity channel (178, 93 um); its branch ``clkbuf_2_3_0`` was
moved out of the row to its south edge (178, 62 um) and then feeds ``clkbuf_2_3_1`` back in the channel (178, 88 um),
so the north-east leaves reach their branch at ``clkbuf_5_31_0`` (232, 140 um) after a detour of about 50 um and
30 ps. Putting the top branches of each half above or below the row, not in its channels, is the next change to try.

Global route
------------

With 25% of every layer held back the router ended with no overflow, and again after the repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1035542        528289           51.02%             0 /  0 /  0
   M3             1361552        648152           47.60%             0 /  0 /  0
   M4             1100807        428347           38.91%             0 /  0 /  0
   M5             1168221        311227           26.64%             0 /  0 /  0
   M6             1012871        331043           32.68%             0 /  0 /  0
   M7              941424        111309           11.82%             0 /  0 /  0
   global_route_unrepaired: slow  core_clk  setup     -142.7     -9217.8      280
   global_route: slow  core_clk  setup      -80.8     -1333.8       62
   global_route: fast  core_clk  hold        -8.4       -76.1       32
   global_route: 23.9 minutes, 4.1 GB peak

After the repair the worst setup endpoints at SS are the controller's refused-base compare
(``u_controller.refused_same[1][1]``, -80.8 ps), the parity store's clearing sweep (``sweep_last``, ``sweep_next``,
``clear_remaining``, -68 to -10 ps), the decision stage, and the sequence table's SRAM addresses (-25 ps).

Detailed route
--------------

The router ran with no iteration cap (64, the router's own) at fourteen threads, alone on the machine, and ended
with no violation after its eighth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51846.     (iteration 0, 33.0 min)
   [INFO DRT-0199]   Number of violations = 11620.     (iteration 1, 47.4 min)
   [INFO DRT-0199]   Number of violations = 9470.      (iteration 2, 43.7 min)
   [INFO DRT-0199]   Number of violations = 587.       (iteration 3, 29.8 min)
   [INFO DRT-0199]   Number of violations = 56.        (iteration 4, 7.8 min)
   [INFO DRT-0199]   Number of violations = 25.        (iteration 5, guides tiles, 2.6 min)
   [INFO DRT-0199]   Number of violations = 25.        (iteration 6, guides tiles, 0.8 min)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 7, stubborn tiles, 13.3 min)
   [INFO DRT-0267] cpu time = 38:12:16, elapsed time = 02:58:30, memory = 6021.98 (MB), peak = 40923.08 (MB)
   route: 0 routing violations
   route: 179.8 minutes, 40.0 GB peak

Wire length 1,365 mm (M2 268, M3 390, M4 281, M5 174, M6 186, M7 66 mm); 109,989 cells, 57.03% utilization,
18.76% SLVT, no antenna violation by the technology's rules. The second pass had stopped after iteration 1 at 8,641
violations; its iterations 0 and 1 are the same kind of run as the first two here.

ECO
---

The ECO stage read the routed database with its extraction at both corners:

.. code-block:: text

   eco: removed 32 cells of the scan_out tie-offs
   eco: worst setup -180.5 ps, worst hold -8.4 ps before
   eco: repairing
   eco: 617 nets to route again

The routed setup at SS, -180.5 ps, is 100 ps worse than the global route's estimate after repair (-80.8 ps). The
worst endpoints are the same classes as at global route, each longer by 40 to 100 ps: ``u_controller.refused_same``
(-180.5 ps), ``u_decision.stage_1`` (-122.3 ps), ``u_parity.sweep_last`` and ``sweep_next`` (-115.5 ps) and the
controller's ``tag_match`` and ``refused_base`` (-86 to -55 ps). Setup lies beyond the stage's floor of -60 ps, so the
stage repaired hold and design rules only, as written.

Its detailed route ran at fourteen threads in the same session as both corners' timing and was stopped by the
kernel at 49 GB (``Out of memory: Killed process ... openroad.bin ... anon-rss:48963228kB``), and make stopped. The
ECO now routes at eight threads at most (commit ffa7e43). That commit also ran the stage under jemalloc, as the route
stage runs, and the stage then stopped at its first timing query after the tie-off removal::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   10# sta::dbNetwork::id(sta::Pin const*) const
   12# sta::Search::seedInputArrival(sta::Pin const*, sta::Vertex*, sta::Mode const*, sta::TagGroupBldr*)

The removal deletes nets whose parasitics the session has already read, and with the C library's allocator the
first run had passed the same point by chance. Commit 143e532 runs the stage with the C library's allocator again.
Moving the removal ahead of reading the parasitics is the fix at the cause, left for the next change of the stage.
Each time the same clone was checked out at the new commit and ``make signoff`` run again: only the ECO's and the
final stage's input hashes changed, so every stage up to the routed database was kept as built.

At eight threads the ECO's detailed route (617 nets) reached 10% of its first iteration in 8.5 minutes, about 85
minutes for the iteration, with 0 violations so far. It was stopped there, since with the final stage and sign-off
after it the run could not end within the time set for it. The sign-off of this pass (:doc:`signoff-04`) therefore
ran with ``ECO_TIMING=0``, as signoff-03 did: the ECO stage removed the 32 ``scan_out`` tie-off cells, filled the
rows and wrote the routed layout unchanged, and the hold and design-rule repair after routing is not in it. An ECO
route of the whole die costs about as much as an iteration of the full route here; repairing at the clock stage and
the global route with more margin, so that the ECO has less to do, or routing only the touched region, is the next
change to weigh.

Pictures
--------

``runs/harq_rx_route_pass3.png`` (routed layout without the supply layers, written by the route stage),
``runs/harq_rx_clock_tree_pass3.png`` (the routed clock trees) and ``runs/harq_rx_global_route_pass3.png`` (estimated
congestion of the global-routed placement), the last two from ``make pictures`` on the release database, scaled to
900 pixels wide.
