Sign-off of the ECO's database (eco-04)
=======================================

The database of :doc:`eco-04`: the release run's routed database after the ECO stage with the skew balance, the
grouped leaf split, and a route of the whole die from a global route of its own. The run was incremental, in the
working build at commit 14e7e28, where the ECO stage had run:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record

It ran the final stage, the views, every check in ``func`` and ``shift`` at SS, TT and FF, and the project's own
checks, under signoff 1.6d. It is not a clean-clone run. Wall time: about 61 minutes from the final stage to the
end of the own checks, led by ``routing`` (2,945 s).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN harq_rx (not signed off): 25 passed; open: drc, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

This is the first run in which ``routing``, ``lvs``, ``parasitics`` and ``clocks`` all pass on a database that the
ECO stage repaired. ``--record`` wrote this run's figures into ``runs/signoff.csv``, and they are committed, since
the database has no open net and no routing violation.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-05 (eco-01's database)
     - signoff-07 (eco-04's database)
   * - routing, lvs, parasitics
     - pass
     - pass (1,369,225 um of wire, 1,483,818 vias)
   * - clocks
     - open (listed): clock pin slew 105.26 ps at TT on 9 of 18,652 pins
     - pass, 22 of 22 items: worst clock pin slew 51.3 ps at TT, sign-off's clock skew 61.4 ps, port skew 32.5 ps
   * - slack
     - setup -40.65 ps SS (54 endpoints); output setup -9.49 ps; hold -14.13 ps FF (28)
     - setup -53.37 ps SS (51 of 38,766 endpoints, 1.259 ns in all), worst
       ``u_controller.refused_valid[1][3]_reg`` to ``u_controller.refused_base[1][23]_reg``; +145.0 ps at TT.
       Output setup -2.9 ps at ``ft_out[125]`` (1 of 558). Hold -15.09 ps FF (78 of 38,750 endpoints, 0.206 ns in
       all), -11.03 ps TT (2), -3.57 ps SS (1), in both modes, worst ``u_parity.u_row_bank[0]``'s
       ``writeback_valid`` to ``writeback_data[105]``'s SI
   * - electrical
     - slew over 320 ps on 75 pins at SS (worst 520.9 ps)
     - slew over 320 ps on 475 pins at SS, 231 at TT, 240 at FF, in both modes (worst 796.3 ps at
       ``u_parity.u_row_bank[0]/writeback_data[72]_reg/SE``)
   * - drc
     - 26 markers (M8.S.5 20, M8.S.4 6), tool row
     - 21 markers (M8.S.5 16, M8.S.4 5) on the same M8 strips (x 63.844 to 79.892 and 2.16 to 50.195 um), on the
       116 of 580 windows that the check sampled; tool row. ``make m8-spacing`` finds 0 on the whole layout
   * - ir (SS)
     - 1.61% VDD, 2.65% VSS
     - pass: 10.2 mV (1.63%) VDD, 16.7 mV (2.65%) VSS
   * - power
     - 189.57 mW
     - 189.56 mW
   * - equiv, gatesim, rtl, bench, coverage, mutants, corners, sdc, macros, grid, goals, exceptions, constrained
     - pass
     - pass

What the figures say
--------------------

Setup and hold came back to eco-01's level. The route of the whole die now follows a global route of its own, and
none of eco-03's detours remain. The worst setup path loses its time on two routed loads that the repair session
saw only as estimates (:doc:`eco-04`).

Slew is six times eco-01's count. A timing session on the final database with the slow SPEF (a script outside
the flow) traced the worst pins to three of the repair's wire buffers on the scan-enable nets of the first parity
row and column banks. ``wire10849`` (``BUFx16f``) drives 39 SE pins over a box of 38 x 24 um. Its output slew is
17.3 ps, but its net carries 29.9 fF of routed wire, and its far pins see 796 ps. ``net10888`` and ``net10923``
drive 40 and 42 such pins in the same area. Next come nets with 32, 17 and 11 pins over the limit. The repair
session counted 223 slew pins over the limit on its estimated wires. No repair reads the routed wires before
sign-off: ``ECO_ROUNDS=2`` would, and it has not run. Why eco-01's route of these same nets gave fewer misses was not
read.

The project's own checks
------------------------

From ``build/signoff/own-checks.log``, these passed: the reset simulations of the RTL and the routed netlist, the
design figures (SLVT 18.84%, utilization 57.13% routed), the feedthrough check (272 of 272 bits), the scan flush
(16 chains of 1,154 to 1,245 flops, 18,651 flops, 1,373 shift cycles, 152 s), the latency probe, the views' load
(11 checks), and ``make m8-spacing`` (0 markers on 2,602 merged M8 polygons).

The clock report passed on the final database and failed on the clock stage's database, so ``make signoff`` ended
with an error:

.. list-table:: Clock figures (ps). Final database: extracted parasitics (the typical corner reads the slow SPEF).
   Clock stage: parasitics estimated from placement.
   :header-rows: 1

   * - Figure
     - Final, SS
     - Final, TT
     - Final, FF
     - Clock stage, SS
     - Limit
   * - ``core_clk`` sinks, earliest to latest
     - 270.6 to 345.1
     - 213.2 to 278.9
     - 184.1 to 250.6
     - 245.5 to 359.5
     -
   * - ``core_clk`` skew
     - 74.5
     - 65.8
     - 66.5
     - 114.0 (TT 100.2, FF 94.6)
     - 80
   * - ``core_clk`` insertion
     - 345.1
     - 278.9
     - 250.6
     - 359.5
     - 350
   * - ``ctrl_clk`` to ``core_clk``, mean insertion
     - 4.1
     - 6.2
     - 9.5
     - 14.2
     - 30
   * - ``rx_fclk`` capture insertion
     - 167.6
     - 128.5
     - 109.5
     - 180.1
     - 200
   * - ``rx_fclk`` widest lane spread
     - 17.6 (lane 2)
     - 14.7
     - 14.7
     -
     - 25
   * - ``rx_fclk`` spread across lanes
     - 17.6
     - 14.7
     - 14.7
     -
     - 60

On the routed layout, ``core_clk`` meets its skew and insertion limits at every corner for the first time. That
comes from the ECO's skew balance (four delay buffers, sinks 268.2 to 337.7 ps by the repair session's estimate)
and from clock nets routed from a global route of their own: in signoff-06 the same balance read 268.7 to 363.7 ps,
with the clock nets routed from the repair session's guides. The clock stage's own tree still misses. Its figures are
the tree before the ECO's balance, so the clock report's target fails until the clock stage balances the tree
itself. At TT, 0 of 18,664 register clock pins are over 60 ps of slew (worst 51.3 ps at
``u_controller.slot_arriving[6][1]_reg/CLK``).

rx_fclk tables
--------------

``make rx-tables THREADS=4`` ran on this database after sign-off, in the same build folder, and rewrote
``doc/rx_fclk_arrival.rst`` from it (``build/checks/rx_fclk/rx_fclk_excerpt.txt``):

.. code-block:: text

   SS: lane spreads 15.2, 16.2, 17.6, 10.2 ps; insertion 150.0 to 167.6 ps; across lanes 17.6 ps
   FF: lane spreads 8.7, 9.2, 14.7, 6.1 ps; insertion 94.8 to 109.5 ps; across lanes 14.7 ps
   RX TABLES PASS

Pictures
--------

``make pictures THREADS=4`` drew the final database: ``runs/harq_rx_route_eco04.png`` (the routed layout without
the supply layers, a copy of ``build/checks/pictures/harq_rx_final.png``) and ``runs/harq_rx_clock_tree_eco04.png``
(the clock nets' wires, scaled to 1,200 pixels and 64 colours from ``build/checks/pictures/harq_rx_clock_tree.png``).
