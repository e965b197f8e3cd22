Sign-off of the ECO's database (eco-03)
=======================================

The database of :doc:`eco-03`: the release run's routed database after the ECO stage with the skew balance, the
grouped leaf split and a route of the whole die in which every net was routed from the database's guides. The run
was incremental, in the working build at commit d6ca379. The ECO stage had run at ae8529d, and the flow files that
made the database differ from d6ca379 only in the route session that d6ca379 changed:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record

It covered every check in ``func`` and ``shift`` at SS, TT and FF, with the project's own checks beside it, under
signoff 1.6d. It is not a clean-clone run.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL harq_rx (not signed off): 21 passed; failed: routing, lvs, parasitics, clocks; open: drc, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote this run's figures into ``runs/signoff.csv``. They are not committed, because the database has
two open nets. The file keeps the figures of :doc:`signoff-05`. Wall time: about 40 minutes, led by ``routing``
(2,393 s).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-05 (eco-01's database)
     - signoff-06 (eco-03's database)
   * - routing, lvs, parasitics
     - pass
     - fail: 2 of 112,347 signal nets open, ``net10728`` and ``net10729``, the skew balance's delay buffers into
       ``clkbuf_leaf_28_core_clk`` and ``clkbuf_leaf_15_core_clk``. Their input pins on M1 are not reached, so both
       nets have no parasitics at any corner.
   * - clocks
     - clock pin slew 105.26 ps at TT on 9 of 18,652 pins
     - every clock item passes, worst clock pin slew 51.6 ps. The check fails only on the stale pending row
       ``harq_rx:clocks``, which is removed.
   * - slack
     - setup -40.65 ps SS (54 endpoints); output setup -9.49 ps; hold -14.13 ps FF (28)
     - setup -386.34 ps SS (308 of 38,766 endpoints, 24.87 ns in all), -42.33 ps TT (1). Worst path:
       ``packet_start_valid_reg`` to ``u_controller.head_entry[21]``. Output setup -124.15 ps at ``ft_out[105]``
       (5 of 558). Hold -31.29 ps FF (220 endpoints), -17.25 ps TT (68), -7.69 ps SS (7), in both modes.
   * - electrical
     - slew over 320 ps on 75 pins at SS (worst 520.9 ps)
     - 269 pins at SS, 134 at TT, 170 at FF (worst 1,126 ps at ``_116470_/C``, then 950.9 ps at ``_097273_/C``)
   * - drc
     - 26 markers (M8.S.5 20, M8.S.4 6), tool row
     - the same 26 markers, tool row; ``make m8-spacing`` finds 0 on the whole layout
   * - ir (SS)
     - 1.61% VDD, 2.65% VSS
     - pass: 10.3 mV (1.64%) VDD, 16.7 mV (2.65%) VSS
   * - equiv, gatesim, rtl, bench, coverage, mutants, power, corners, sdc, macros, grid, goals
     - pass
     - pass

What the figures say
--------------------

The timing and slew losses come from the route's guides (:doc:`eco-03`). The repair session's incremental global
route gave the nets that it changed guides far beyond their pins. The route session removed every wire, so the
detailed router followed those guides: the worst path's wire buffer drives 54 fF into a pin 81 um away, and
``_097273_``, second in the slew list, is driven through ``load_slew10921``, whose guides span 165 um in y. The two
skew-balance nets got no guide and stayed open. The stage's route session now runs a global route of the whole die
at the route stage's reserve before its detailed route (commit d6ca379). That fix has been judged at the global
route only.

The grouped leaf split did what it was for. No register clock pin is over 60 ps of slew at TT (9 in signoff-05), and
sign-off's clock items all pass.

The project's own checks
------------------------

From ``build/signoff/own-checks.log``, these passed: the reset simulations, the feedthrough check (272 of 272
bits), the latency probe, the design figures (SLVT 18.84%, utilization 57.13% routed), the scan flush (16 chains of
1,154 to 1,245 flops, 1,373 shift cycles, 106 s) and ``make m8-spacing`` (0 markers on 2,602 merged M8 polygons).
Two failed:

- The views' load failed on parasitics: the slow SPEF leaves ``clock_skew_delay10728/Y`` and
  ``clock_skew_delay10729/Y`` unannotated. These are the open nets above.
- The clock report failed on ``core_clk``:

.. list-table:: Routed clock figures (ps), extracted parasitics of the final database
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` sinks, earliest to latest
     - 268.7 to 363.7
     -
     - 182.6 to 279.3
     -
   * - ``core_clk`` skew
     - 95.0
     - 95.8
     - 96.7
     - 80
   * - ``core_clk`` insertion
     - 363.7
     - 307.2
     - 279.3
     - 350
   * - ``ctrl_clk`` to ``core_clk``
     - 7.6
     -
     -
     - 30
   * - ``rx_fclk`` capture insertion
     - 167.1
     - 126.9
     - 107.7
     - 200
   * - ``rx_fclk`` spread across lanes
     - 18.8
     - 14.6
     - 14.3
     - 60

At TT, 0 of 18,664 register clock pins are over 60 ps of slew. The earliest sink at SS came to 268.7 ps, near the
repair session's estimate of 268.2 ps. The latest sink moved from 337.7 to 363.7 ps. A timing session on the final
database with the slow SPEF (a script outside the flow) lists the latest clock pins: first
``u_egress.g_recovered[1].entry[54]`` at 363.7 ps, behind the egress clock gate's split leaf, then the top level's
``beat1`` registers at 356.9 to 359.3 ps. Why they came late, whether from the split, the rerouted clock nets or the
guides, was not read. The two delay buffers' nets are
open, so their leaves read no wire on those nets.
