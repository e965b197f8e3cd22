Sign-off of the second ECO round's database (eco-05)
====================================================

The database of :doc:`eco-05`: eco-04's database after a second repair on its own extraction and a second route of
the whole die. The run was incremental, in the working build at commit c84cafc, where the ECO stage had run:

.. code-block:: text

   make signoff ECO_ROUNDS=2 THREADS=10 SIGNOFF_FLAGS=--record

The final stage and the views were already built from this database, so the run went straight to the checks. It ran
every check in ``func`` and ``shift`` at SS, TT and FF, and the project's own checks, under signoff 1.6d, from 04:48
to 05:45 (``routing`` took 3,352 s). It is not a clean-clone run.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN harq_rx (not signed off): 25 passed; open: drc, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

``--record`` wrote this run's figures into ``runs/signoff.csv``. They are not committed: the stage's default stays
one round (:doc:`eco-05`), so the file keeps :doc:`signoff-07`'s figures of eco-04's database.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-07 (eco-04's database)
     - signoff-08 (eco-05's database)
   * - routing, lvs, parasitics
     - pass (1,369,225 um of wire, 1,483,818 vias)
     - pass (1,370,633 um of wire, 1,485,147 vias)
   * - clocks
     - pass: worst clock pin slew 51.3 ps at TT, clock skew 61.4 ps, port skew 32.5 ps
     - pass: worst clock pin slew 48.9 ps at TT, clock skew 59.3 ps, port skew 30.1 ps
   * - slack
     - setup -53.37 ps SS (51 of 38,766 endpoints, 1.259 ns in all); hold -15.09 ps FF (78), -11.03 ps TT,
       -3.57 ps SS
     - setup -57.83 ps SS (7 of 38,766 endpoints, 0.118 ns in all), worst ``u_seq_table.write_entry[47]_reg`` to
       ``write_entry[43]_reg``; +172.9 ps at TT. Hold -11.57 ps FF (35 of 38,750 endpoints, 0.090 ns in all) in
       both modes, worst ``u_decision.stage_1[67]_reg`` to ``stage_2[67]_reg``; +4.6 ps at TT and +8.0 ps at SS
   * - electrical
     - slew over 320 ps on 475 pins at SS, 231 at TT, 240 at FF (worst 796.3 ps)
     - slew over 320 ps on 319 pins at SS, 159 at TT, 211 at FF, in both modes (worst 616.4 ps at
       ``u_parity.u_row_bank[0]/writeback_data[72]_reg/SE``); capacitance 23.39 fF at SS on one pin,
       ``_109276_/Y`` (limit 23.04 fF)
   * - drc
     - 21 markers (M8.S.5 16, M8.S.4 5), tool row
     - 26 markers (M8.S.5 20, M8.S.4 6) at x 71.87 um, y 87.6 to 129.5 um, on the 116 of 580 windows that the
       check sampled; tool row. ``make m8-spacing`` finds 0 on the whole layout
   * - ir (SS)
     - pass: 1.63% VDD, 2.65% VSS
     - pass: 10.3 mV (1.63%) VDD, 16.7 mV (2.65%) VSS
   * - power
     - 189.56 mW
     - 189.59 mW
   * - equiv, gatesim, rtl, bench, coverage, mutants, corners, sdc, macros, grid, goals, exceptions, constrained
     - pass
     - pass

The project's own checks
------------------------

From ``build/signoff/own-checks.log``, these passed: the reset simulations of the RTL and the routed netlist, the
design figures (SLVT 18.82%, utilization 57.18% routed), the feedthrough check (272 of 272 bits), the scan flush
(16 chains, 18,651 flops, 1,373 shift cycles, 130 s), the latency probe (5 cycles), the views' load (11 checks), and
``make m8-spacing`` (0 markers on 2,602 merged M8 polygons).

The clock report failed on both databases:

- On the final database, ``core_clk``'s insertion is 352.2 ps at SS, over its 350 ps limit (eco-04: 345.1 ps);
  skew is 70.8, 57.6 and 57.7 ps at SS, TT and FF (limit 80), the ``ctrl_clk`` difference 5.8 ps at SS, the
  ``rx_fclk`` capture insertion 166.5 ps, the widest lane spread 16.9 ps (lane 2) and the spread across lanes
  16.9 ps at SS. At TT, 0 of 18,664 register clock pins are over 60 ps of slew.
- On the clock stage's database the figures are those of signoff-07 (skew 114.0 ps and insertion 359.5 ps at SS).
  Its slow-corner shift-mode session stopped on a Tcl error ("ambiguous command name"), because
  ``scripts/clock_report.tcl`` changed on disk while the report ran; the report counted that session as not
  measured, as it should. The next commit reports the clock stage's tree as an estimate, not judged.

What the figures say
--------------------

The second round took the setup misses from 51 endpoints to 7 and their sum from 1.259 to 0.118 ns, but its worst
path is 4.5 ps worse, on a path that the repair did not touch and that read +25.2 ps in round 1. Hold improved at
every corner and now misses only at FF. The slew misses fell by a third, and the worst remain on the first parity
banks' scan-enable leaves, which the repair buffered again into nets of the same shape. ``core_clk``'s insertion
grew by 7.1 ps with the new route and misses by 2.2 ps. :doc:`eco-05` reads the causes: the route of the whole die
moves every path's slack (1% quantile -26.8 ps for setup), while the repair works to 0 ps against wires of no length
on its own nets.
