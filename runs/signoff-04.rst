Sign-off of the third full pass (release run)
=============================================

The release run of :doc:`backend-04`: a clean clone of commit 026701f with an empty build folder, ``make signoff
THREADS=14 SIGNOFF_FLAGS=--record``, every stage from synthesis by make. It stopped twice in the ECO stage (memory,
then ORD-2018; :doc:`backend-04` gives both), and the same clone was checked out at commit 143e532, whose changes lie
in the ECO stage and the make file alone, so every stage up to the routed database was kept. The ECO's timing repair
was then left out to end within the time set for the run, and sign-off ran as

.. code-block:: text

   make signoff THREADS=14 ECO_TIMING=0 SIGNOFF_FLAGS=--record      (clone at 143e532)

every check in ``func`` and ``shift`` at SS, TT and FF, with the project's own checks beside it. The clone lies
outside the project's usual place, so ``lock`` printed N/A (there is no locked copy beside it); the limits file in
``signoff/`` is the one that ``signoff lock`` compared in the working tree.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL harq_rx (not signed off): 21 passed; failed: routing, lvs; open: drc, slack, clocks, electrical; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row harq_rx:routing: remove the row
   fail pending/*: nothing fails under the pending row harq_rx:lvs: remove the row
   figures: ... synth_cells=97764 die_area_um2=55237 cell_area_um2=16072 wire_length_um=1.3654e+06 power_mw=189.42
   setup_slack_ns=-0.18051 hold_slack_ns=-0.008373

``routing`` and ``lvs`` failed only because they now pass under rows that listed them as open; both rows are
removed, and with them the run reads as open on ``drc``, ``slack``, ``clocks`` and ``electrical``. ``runs/signoff.csv``
holds this run's figures (``--record``). Wall time of the sign-off: 3,816 s, led by ``routing``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-03 (second pass)
     - signoff-04 (third pass)
   * - routing
     - 7,429 violations
     - pass (6 of 7 items; the seventh is the pending row ``harq_rx:routing``, now stale)
   * - drc
     - 705 markers beyond the stock ones (M8.L.1 164, M8.S.1 126, M4.S.2 38, M8.S.4 35 and more)
     - 26 markers beyond the stock ones, all on M8 (M8.S.5 20, M8.S.4 6), in 116 of the die's 580 windows; 82,424
       markers lie in 17 rules that stock blocks break too
   * - lvs
     - 309 shorts
     - clean (7 of 8 items pass; the eighth is the pending row ``harq_rx:lvs``, now stale)
   * - slack
     - setup -29.28 ps SS (47 endpoints), hold -24.76 ps FF (159)
     - setup -180.51 ps SS (267 of 38,766 endpoints, 8.507 ns in all, worst ``u_decision.stage_9[79]`` to
       ``u_controller.refused_same[1][1]``), output setup -4.46 ps at ``ft_out[125]``, hold -8.37 ps FF in both modes
       (57 endpoints, worst into ``u_parity.u_col_bank[3]``'s SRAM address); hold passes at SS and TT
   * - clocks
     - clock pin slew 117.7 ps TT on 186 pins
     - clock pin slew 70.8 ps at TT on 53 of 18,652 pins, worst ``u_controller.u_learner.protect_start[4]``;
       20 of 22 items pass, port skew included
   * - electrical
     - 770 slew pins at SS (worst 478 ps); three ``scan_out`` ports without a buffer
     - 1,162 slew pins at SS, 460 at TT, 496 at FF (worst 675 ps at SS on the parity column banks' write-back SE
       pins); every port has its buffer
   * - ir (SS)
     - 10.84 mV (1.72%) VDD, 16.90 mV (2.68%) VSS
     - pass: 11.3 mV (1.79%) VDD, 16.7 mV (2.65%) VSS
   * - equiv, gatesim, rtl, bench, coverage, mutants
     - pass
     - pass

What the figures say
--------------------

Routing and LVS are closed by the detailed route that ran to its end (:doc:`backend-04`). The M8 markers that
remain are of two rules only, in three places of the sampled windows: the long 40 nm gaps between strip pieces over
the first parity bank (x 63.8 to 79.9 um) and at the core's west end (x 2.2 to 50.2 um), which the deck counts when a
strip next to the gap has a step of 60 to 120 nm. The floorplan's own measurement of the strips found no such step,
so the shape that the deck reads there is not yet traced.

Setup is the largest miss. The same endpoint classes as at global route read 40 to 100 ps worse with extracted
parasitics, and the ECO stage, which would have repaired hold and slew after routing, ran without timing repair.
Hold misses 8.37 ps at FF on 57 endpoints, led by a parity bank's SRAM address. The slew misses (worst 675 ps) lie on the
scan enable's loads in the parity column banks, which the clock stage buffered before routing.

The project's own checks
------------------------

From ``build/signoff/own-checks.log`` of the run: the reset simulations of the RTL and the routed netlist, the
feedthrough check (272 of 272 bits), the latency probe (5 cycles), the design figures (SLVT 18.77%, utilization
57.03% routed), the scan flush (16 chains of 1,154 to 1,245 flops, 1,373 shift cycles, 199 s, through the new port
buffers and the lockup latch) and the views' load (11 checks) passed. The clock report failed, on ``core_clk`` alone:

.. list-table:: Routed clock figures (ps), extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` skew
     - 101.1
     - 88.1
     - 83.8
     - 80
   * - ``core_clk`` insertion
     - 337.7
     - 278.4
     - 250.2
     - 350
   * - ``ctrl_clk`` to ``core_clk``
     - 0.2
     - 2.5
     -
     - 30
   * - ``rx_fclk`` capture insertion
     - 167.0
     - 126.9
     -
     - 200
   * - ``rx_fclk`` spread in a lane, across lanes
     - 18.9, 18.9
     - 14.7 (across)
     -
     - 25, 60

At TT 53 of 18,664 register clock pins have over 60 ps of slew (worst 70.8 ps; 193 in signoff-03). Against
signoff-03 the routed ``core_clk`` skew fell from 124.1 to 101.1 ps at SS.

``make rx-tables`` ran on this database after sign-off, in the same clone at commit 858eedb (whose only change for
it is the parser of ``scripts/rx_tables.py``, which had stopped on the clock report's capture-window line), and wrote
``doc/rx_fclk_arrival.rst``:

.. code-block:: text

   SS: lane spreads 17.4, 18.9, 18.7, 12.2 ps; insertion 148.1 to 167.0 ps; across lanes 18.9 ps
   FF: lane spreads 10.7, 12.0, 14.1, 7.7 ps; insertion 93.3 to 107.4 ps; across lanes 14.1 ps
   RX TABLES PASS
