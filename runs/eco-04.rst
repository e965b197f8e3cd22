ECO of the release database, routed from a global route of its own
===================================================================

The ECO stage of :doc:`eco-03` with the route session of commit d6ca379, on the release run's routed database
(``5_route.odb`` of :doc:`backend-04`), in the project's build folder by ``make eco THREADS=14`` at commit 14e7e28;
every input up to the routed database was unchanged by its hash. The route session removes every signal wire, runs
pin access and a global route of the whole die at the route stage's reserve of 0.25, stops on any overflow, and then
runs the detailed route from those guides.

Repair session
--------------

The repair session wrote the same figures as eco-02's and eco-03's (``build/harq_rx/reports/eco_figures.txt``):

.. code-block:: text

   before setup_ps -180.5 setup_failing 267 hold_ps -8.4 hold_failing 52 slew_pins 1238 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 236.6 337.7 sinks_after_ps 268.2 337.7 delay_buffers 4
   design_rules setup_ps -122.3 setup_failing 213 hold_ps -19.2 hold_failing 168 slew_pins 225 capacitance_pins 0
   threshold setup_ps -27.3 setup_failing 10 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   setup setup_ps -9.4 setup_failing 1 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   hold setup_ps -9.4 setup_failing 1 hold_ps 3.0 hold_failing 0 slew_pins 223 capacitance_pins 0
   flavor_only_cells 124
   added_cells 604
   nets_rerouted 1271
   slvt_share 0.1884

It took 7.2 minutes at 4.8 GB, and split seven clock leaves into groups as in eco-03.

Route session
-------------

From the output of ``make eco`` and ``build/harq_rx/logs/5_eco_route_all_1.log``:

.. code-block:: text

   [20:43:46] eco: removed the wires of 110692 signal nets
   [20:43:46] eco: pin access and global route of the whole die
   [20:47:13] eco: global route overflow 0
   [20:47:13] eco: detailed route of the whole die at 14 threads
   51863 12295 10846 717 177 86 26 26 1 1 1 0
   [23:18:12] eco: 0 routing violations
   [23:18:25] eco: route_all 154.7 minutes, 42.0 GB peak

Pin access and the global route took 3.5 minutes with 0 overflow. The detailed route took 150.4 minutes over twelve
iterations: 29.0, 42.0, 34.8 and 23.9 minutes for the first four, 6.3 for the fifth, under 6 each after. It
started from 51,863 violations, against 51,531 in eco-03 and 51,846 in the route stage of :doc:`backend-04`. The
second and third iterations took 13 and 6 minutes longer than eco-03's at the same thread count.

Final stage
-----------

``make final`` (inside ``make signoff THREADS=10``) read, from its one extraction
(``build/harq_rx/reports/final_slack.txt``):

.. code-block:: text

   corner clock     check     wns_ps      tns_ps  failing
   slow  core_clk  setup      -53.4     -1258.9       51
   slow  core_clk  hold        -3.6        -3.6        1
   fast  core_clk  hold       -15.1      -190.5       69
   fast  rx_fclk   hold        -4.6        -5.9        3

against -386.3 ps of setup at SS in eco-03 and -40.7 ps in :doc:`eco-01`. Every other clock and check meets. The
route of the whole die from its own global route gave back what eco-03 lost through the repair session's guides.
It still lies 44 ps short of the repair session's estimate of -9.4 ps.

The worst setup path (``build/harq_rx/reports/final_setup.txt``) runs from
``u_controller.refused_valid[1][3]_reg`` to ``u_controller.refused_base[1][23]_reg``. It loses its time on two
loads. The flop's QN drives 21.3 fF at 278 ps of slew (164.9 ps), and the last gate, an ``AO21x1``, drives 17.3 fF
into the D pin at 270 ps of slew (133.7 ps). These are routed wires that the repair session saw only as estimates.
The worst hold paths lie where eco-01's lay: ``u_parity.u_row_bank[0]`` from ``writeback_valid`` into
``writeback_data[105]``'s SI (-15.1 ps), its ``access_read`` into the bank's SRAM (-14.4 ps), the sequence table's
``write_entry[5]`` into its first bank's SRAM (-10.8 ps), and the ``rx_fclk`` FIFO's capture (-4.6 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-01
     - eco-03
     - eco-04
   * - Route
     - changed nets from the repair's guides, other wires kept, 142.5 min
     - every net from the repair's incremental guides, 133.7 min
     - every net from a global route of its own at 0.25, 154.7 min (0 overflow)
   * - Setup at SS (final stage)
     - -40.7 ps (55 endpoints)
     - -386.3 ps
     - -53.4 ps (51 endpoints)
   * - Hold at FF (final stage)
     - -14.1 ps (99)
     - -31.3 ps (217)
     - -15.1 ps (69)
   * - Open nets
     - 0
     - 2
     - 0

:doc:`signoff-07` judged this database.

A second round's repair, by estimate
------------------------------------

To judge whether a second round is worth its route, the stage's repair session ran once more on this database, as
``ECO_ROUND=2`` would run it, outside make and in a scratch build folder (``flow/harq_rx/eco.tcl`` with
``ECO_STEP=repair``, ``ECO_INPUT`` this round's ``5_eco.odb``, four threads). It extracts the routed wires first, so
its starting figures are the routed database's own, and they match the final stage and sign-off:

.. code-block:: text

   round 2
   before setup_ps -53.4 setup_failing 51 hold_ps -15.1 hold_failing 72 slew_pins 501 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 270.6 345.1 sinks_after_ps 278.8 345.8 delay_buffers 2
   design_rules setup_ps -54.9 setup_failing 43 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   threshold setup_ps -3.0 setup_failing 1 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   setup setup_ps 0.1 setup_failing 0 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   hold setup_ps 0.1 setup_failing 0 hold_ps 3.0 hold_failing 0 slew_pins 96 capacitance_pins 0
   flavor_only_cells 16
   added_cells 336
   nets_rerouted 675

It took 6.4 minutes at 4.8 GB. The slew pins fall from 501 (all three corners) to 96 by its estimate, with the
routed wires of the first round's buffers seen. The session's estimates again rest on estimated wires for its own
new cells, and round one's estimates (-9.4 and +3.0 ps) ended at -53.4 and -15.1 ps once routed. Its route was not
run here. ``make eco ECO_ROUNDS=2`` now keeps a round whose inputs are unchanged (``flow/backend.mk``), so a
second round starts from this database rather than from the route stage's.
