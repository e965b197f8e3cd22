ECO on the third pass's routed database
=======================================

The third pass (:doc:`backend-04`) left its ECO stage without timing repair, and sign-off (:doc:`signoff-04`) found
setup -180.51 ps at SS, hold -8.37 ps at FF, 1,162 pins over the slew limit at SS and 53 register clock pins over
60 ps of slew at TT. This run is the rewritten ECO stage (``flow/harq_rx/eco.tcl``) on that pass's routed database,
``5_route.odb`` of the release run, in the project's build folder: the stage hashes showed every input up to the
routed database unchanged, so ``make eco THREADS=14`` ran the ECO alone. No sign-off of the result has run yet.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Cause
   * - two sessions
     - a repair session with both corners' timing writes the repaired placement; a route session with no timing
       views routes it, with the route stage's allocator, at the stage's thread count
     - one session at fourteen threads passed the machine's memory (49 GB, :doc:`backend-04`); at eight threads its
       route would have taken about 85 minutes an iteration
   * - tie-off removal first
     - the ``scan_out`` tie-off cells are removed before the routed parasitics are read; the extraction is made from
       the edited database
     - ORD-2018 under jemalloc, when the removal followed the read (:doc:`backend-04`)
   * - design rules
     - ``repair_design`` with ``scan_en``'s case analysis lifted
     - the scan enable's routed loads in the parity banks (675 ps of slew at SS); slow slews on the slowest paths
   * - setup by threshold voltage
     - ``repair_timing -setup -sequence vt_swap -skip_pin_swap``: a faster flavor of a cell has the same outline and
       pins, so it keeps its place and nets
     - setup -180.5 ps at SS
   * - setup by sizing and buffering
     - full ``repair_timing -setup -skip_pin_swap`` only while the miss is above -60 ps
     - each changed cell reroutes its nets
   * - hold
     - ``repair_timing -hold`` with the flow's hold margin (0)
     - hold -8.4 ps at FF
   * - clock leaves
     - a leaf whose register clock pins read over 57 ps of slew at SS gets a second buffer of its master on the same
       input net; each buffer takes the half of the pins on its side of the leaf's longer axis and stands at the pin
       nearest that half's centre
     - 53 clock pins over 60 ps at TT on leaves already driven by ``BUFx24``; their slew comes from the wire (at
       each such pin SS and TT read within 4 ps of each other on the release database)
   * - wires
     - cells that changed flavor alone keep their place; new, resized and moved cells are legalized with every other
       cell held, and only their nets lose their wires before the incremental global route
     -

The order was found on the way, each time by the stage's own stop:

- The first attempt set the split buffers' places while the clock stage's ``FIRM`` status held them
  (``ODB-0359``). The buffers are now placed, legalized and held again.
- Placement estimates read before the extraction stopped ``repair_design`` with ``EST-0104`` (inconsistent
  parasitics state). Without them, nets that the session changes have no wire: split leaves then read about 20 ps
  early, and hold -28.7 ps on 79 endpoints before any repair. The split now comes after the timing repair, so the
  repair sees the routed trees, and sign-off judges the split.
- The legalizer check found six split buffers off the site grid (``DPL-0033``): moved cells were held with the
  unchanged ones. Only cells at their old place are held now.
- A leaf's half centre inside an SRAM's halo sent its buffer 20 um away; the buffer now starts at the pin nearest
  that centre.

A development script with the same steps, not kept in the project, first showed the gain at four threads on the
release run's extraction: ``repair_design`` alone took the worst setup from -180.5 to -122.3 ps, and the swaps then
to -26.0 ps.

Repair session
--------------

From ``build/harq_rx/reports/eco_figures.txt`` and the stage's log, with both corners and the extraction of the
edited routed database for every net that the session did not change:

.. code-block:: text

   before setup_ps -180.5 setup_failing 267 hold_ps -8.4 hold_failing 52 slew_pins 1238 capacitance_pins 0
   design_rules setup_ps -122.3 setup_failing 219 hold_ps -8.4 hold_failing 52 slew_pins 225 capacitance_pins 0
   threshold setup_ps -27.3 setup_failing 10 hold_ps -8.4 hold_failing 52 slew_pins 223 capacitance_pins 0
   setup setup_ps -9.4 setup_failing 1 hold_ps -8.4 hold_failing 52 slew_pins 223 capacitance_pins 0
   hold setup_ps -9.4 setup_failing 1 hold_ps 0.0 hold_failing 0 slew_pins 223 capacitance_pins 0
   clock_leaf_split clknet_leaf_9_core_clk_regs 40 59.8
   clock_leaf_split clknet_leaf_24_core_clk_regs 40 70.7
   clock_leaf_split clknet_leaf_41_core_clk_regs 40 69.0
   clock_leaf_split clknet_leaf_54_core_clk_regs 40 72.7
   clock_leaf_split clknet_leaf_109_core_clk_regs 40 61.9
   clock_leaf_split clknet_leaf_111_core_clk_regs 40 68.9
   clock_leaf_split clknet_4_3__leaf_u_egress.g_recovered\[1\].u_entry_gate.gated_clk 7 70.3
   [05:13:52] eco: SLVT 18.90% of cells (limit 28%)
   [05:14:20] eco: 134 cells changed flavor alone, 325 cells added; 714 nets to route again
   [05:16:10] eco: repair 9.3 minutes, 4.7 GB peak

.. list-table:: Release database against the repair session's estimate
   :header-rows: 1

   * - Figure
     - Sign-off, signoff-04
     - Stage, extraction before repair
     - Stage, after repair (estimate)
   * - setup at SS, ``func``
     - -180.51 ps, 267 endpoints
     - -180.5 ps, 267
     - -9.4 ps, 1
   * - hold at FF
     - -8.37 ps, 57 endpoints
     - -8.4 ps, 52
     - 0.0 ps, 0
   * - pins over the slew limit
     - 1,162 at SS
     - 1,238 over both corners
     - 223
   * - SLVT share
     - 18.77%
     -
     - 18.90%

The stage counts failing endpoints over both corners in ``func`` alone, and slew pins over both corners with
``scan_en`` held at 0, so its counts differ a little from sign-off's, which judges each mode and corner in a
session of its own.

These figures are estimates: nets that the session changed keep no wire of their own (the buffers' new nets) or the
extraction of the net before it changed.

Route session
-------------

The route session reads the repaired placement in a new OpenROAD session, and the detailed router then routes the
whole die again from the global route's guides: its track assignment took as many wires as the route stage's
(519,625 vertical and 388,353 horizontal, against 518,094 and 387,118), and its first iteration ran as long as the
route stage's. Routing only the 714 changed nets needs the router to keep the other wires, which a new session of
this router does not do.

The first route session (``build/harq_rx/logs/5_eco_route.log``, fourteen threads) ran two iterations and part of
a third, then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12676.     (iteration 0, 42.8 min, 41.1 GB peak)
   [INFO DRT-0199]   Number of violations = 2577.      (iteration 1, 44.1 min)
   [ERROR DRT-1231] Pin u_egress.g_skid\[5\].entry\[38\]_reg/D does not have access point
   [06:58:47] eco: the detailed route stopped (DRT-1231); 0 nets named there to route again

The stage is meant to route again with the named pin's net unrouted. The router's Tcl error holds only
``DRT-1231``, and the stage read the net from it, so it found none and stopped after 102 minutes. The stage now
captures the router's messages and reads the pins from them (commit 0a741f5). That parser was tried on the line above
and on the database's escaped instance names, but the retry itself has not yet run in the stage. The route session
was then started again on the same repaired placement, with the wire of the named pin's net
(``u_egress.push_entry[38]``) removed first.

The second route session (``build/harq_rx/logs/5_eco_route2.log``, the same fourteen threads) passed that point and
ended with no violation after nine iterations, in 142.5 minutes at 40.3 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12678.     (iteration 0, 44.0 min)
   [INFO DRT-0199]   Number of violations = 2573.      (iteration 1, 36.1 min)
   [INFO DRT-0199]   Number of violations = 2200.      (iteration 2, 20.1 min)
   [INFO DRT-0199]   Number of violations = 89.        (iteration 3, 18.7 min)
   [INFO DRT-0199]   Number of violations = 24.        (iteration 4, guides tiles, 5.3 min)
   [INFO DRT-0199]   Number of violations = 19.        (iteration 5, guides tiles, 4.4 min)
   [INFO DRT-0199]   Number of violations = 18.        (iteration 6, guides tiles, 1.0 min)
   [INFO DRT-0199]   Number of violations = 18.        (iteration 7, guides tiles, 0.9 min)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 8, stubborn tiles, 7.1 min)
   [09:28:12] eco: 0 routing violations
   [09:28:32] eco: route 142.5 minutes, 40.3 GB peak

The repaired ECO database then went through the final stage by make (``make final THREADS=14``, 4.9 minutes), after
the ECO's input hash was brought to commit 0a741f5's stage script, whose change lies in the route session's retry
alone. Its one extraction serves both corners in one session:

.. code-block:: text

   corner clock     check     wns_ps      tns_ps  failing
   slow  core_clk  setup      -40.7      -760.2       55
   slow  core_clk  hold        -0.5        -0.5        1
   fast  core_clk  hold       -14.1      -256.6       99
   fast  rx_fclk   hold        -8.9       -20.4        3

Every other clock, check and corner of that table passes. The final database holds 110,282 cells at 56.69%
utilization and 16,103 um2 of cells.

.. list-table:: Final stage of the release run (backend-04) and of the ECO
   :header-rows: 1

   * - Figure
     - Release run
     - ECO
   * - setup at SS, ``core_clk``
     - -180.5 ps, 267 endpoints
     - -40.7 ps, 55 endpoints
   * - hold at SS, ``core_clk``
     - 8.9 ps
     - -0.5 ps, 1 endpoint
   * - hold at FF, ``core_clk``
     - -8.4 ps, 48 endpoints
     - -14.1 ps, 99 endpoints
   * - hold at FF, ``rx_fclk``
     - -2.1 ps, 4 endpoints
     - -8.9 ps, 3 endpoints
   * - routing violations
     - 0
     - 0

Setup improved by 140 ps, but 31 ps less than the repair session had estimated. Hold got worse: the hold repair saw
the old routing and no wire on its own buffers, the whole die was routed again, and the split clock leaves changed
their pins' arrivals after the repair. The worst hold paths run inside a parity row bank's write-back
(``u_parity.u_row_bank[0]/writeback_valid`` to ``writeback_data[105]``) and in the sequence table's lane
classification. Sign-off has not judged this database; its ``slack``, ``clocks``, ``electrical`` and ``drc`` figures
stay those of :doc:`signoff-04` until it does.

Clock leaves
------------

A development script, not kept in the project, read the worst register clock pin slew of each split leaf at TT on
the ECO's final database with the final stage's extraction, beside the same reading on the release database:

.. list-table:: Worst clock pin slew at TT (ps)
   :header-rows: 1

   * - Leaf
     - Release database, 1 buffer
     - ECO, first buffer
     - ECO, second buffer
   * - ``clknet_leaf_54_core_clk_regs``
     - 70.8 (40 pins)
     - 20.9 (20)
     - 19.3 (20)
   * - ``clknet_leaf_41_core_clk_regs``
     - 67.0
     - 35.9
     - 32.0
   * - ``clknet_leaf_111_core_clk_regs``
     - 67.1
     - 45.5
     - 18.9
   * - ``clknet_leaf_109_core_clk_regs``
     - 59.2
     - 42.7
     - 20.5
   * - ``clknet_leaf_9_core_clk_regs``
     - 56.4
     - 33.1
     - 16.1
   * - ``clknet_leaf_24_core_clk_regs``
     - 66.9
     - 25.7
     - 81.3
   * - leaf of ``u_egress.g_recovered[1]``'s clock gate
     - 67.8 (7 pins)
     - 10.5 (3)
     - 105.3 (4)

Five leaves now pass with room. The two whose far half is wide got worse on that half: the split by the longer axis
put a 61 um half on leaf 24 and a pin 90 um away on the clock gate's leaf. Sign-off's ``clocks`` check would still
fail on those pins. Halves chosen to keep each buffer's farthest pin short, not by the median of one axis, are the
next change.

Seen and left open
------------------

- The 223 pins over the slew limit after ``repair_design`` lie on 62 nets. 54 of them were changed by the repair,
  and the session reads them with no wire or with the extraction of the net before the change, so their figure
  says little. Eight are the scan enable's ``load_slew`` buffers of the clock stage, each driving two loads 119 to
  131 um away on a routed net that the repair left alone: ``repair_design`` judges a net by its own wire model, and
  with the extraction read the session has none, so it does not see wire that the routed net has.
- Two split leaves have wide halves: leaf 24's far half spans 61 um from its buffer, and the clock gate's leaf puts
  one pin 90 um from its second buffer (81.3 and 105.3 ps at TT, above).
- The route session routes the whole die again, about as long as the route stage's detailed route. Routing the
  changed nets alone needs the other wires held, for example as special wires in a scratch session from the DEF
  with the changed nets' wiring spliced back.
- ``ECO_TIMING`` is not an input of the stage's hash, so switching it does not rebuild the ECO's database.
- Changed nets are found by their pin count and their cells' places and masters. A buffer removal that merges two
  nets could leave the surviving net a wire to the removed pin; this run removed no buffer.
- The legalizer moved one cell by 65.6 um (its summary's largest displacement); the cell was not identified.
- The route session neither counts antennas nor fails on routing violations that it leaves; sign-off's ``routing``
  and ``antenna`` checks judge them.
