Sign-off of the fourth full pass: the release run of release 1.1
================================================================

The sign-off of :doc:`backend-05`: a clean clone of commit 9531bb7 (place and route at c84cafc, whose flow is the
same up to the routed database), an empty build folder and an empty ``HOME``:

.. code-block:: text

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

It ran every check in ``func`` and ``shift`` at SS, TT and FF, and the project's own checks beside it, under
signoff 1.6d, from 14:16 to 14:57 (``routing`` took 2,485 s). The clone has no shared lock folder beside it, so
``lock`` reads not applicable; the lock's files are the ones in ``signoff/``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN harq_rx (not signed off): 24 passed; open: drc, slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

``--record`` wrote 15 figures into ``runs/signoff.csv``, which is committed with this record: they are the figures of
the flow's default stages, which now include the ECO's margins.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-07 (eco-04's database, working build)
     - signoff-09 (release run, clean clone)
   * - routing, lvs, parasitics
     - pass (1,369,225 um of wire, 1,483,818 vias)
     - pass (1,372,336 um of wire, 1,483,732 vias)
   * - clocks
     - pass
     - pass
   * - slack
     - setup -53.37 ps SS (51 of 38,766 endpoints, 1.259 ns in all); output setup -2.9 ps; hold -15.09 ps FF (78),
       -11.03 ps TT, -3.57 ps SS
     - setup -69.28 ps SS (22 of 38,766 endpoints, 0.608 ns in all), worst ``u_parity.read_index[2]_reg`` to
       ``u_parity.clear_remaining[7]_reg``; output setup -20.06 ps at ``ft_out[131]`` (1 of 558); hold -17.81 ps FF
       (28 of 38,750, 0.109 ns in all), worst ``u_parity.u_row_bank[0]/access_read_reg`` to its SRAM's ``ce_in``,
       -5.13 ps TT (2, ``writeback_valid`` to ``writeback_data[105]`` SI), SS met; the same in both modes
   * - electrical
     - slew over 320 ps on 475 pins at SS, 231 at TT, 240 at FF (worst 796.3 ps)
     - slew over 320 ps on 396 pins at SS, 135 at TT, 150 at FF in both modes (worst 530.0 ps at ``wire2664/A``,
       then ``u_parity.u_col_bank[1]/_1645_/B`` 520.8 ps); capacitance 23.16 fF at FF and 23.05 fF at TT on one
       pin, ``_109276_/Y`` (limit 23.04 fF)
   * - drc
     - 21 markers (M8.S.5 16, M8.S.4 5), tool row
     - 21 markers (M8.S.5 16, M8.S.4 5) at x 71.87 um, y 87.6 to 129.5 um, on 116 of 580 windows; tool row.
       ``make m8-spacing`` finds 0 on the whole layout
   * - ir (SS)
     - pass: 1.63% VDD, 2.65% VSS
     - pass: 2.65% (16.7 mV) worst rail
   * - power
     - 189.56 mW
     - 189.62 mW
   * - size, structure, bench, design, placement, crossings, coverage, equiv, grid, rtl, gatesim, mutants, corners,
       macros, exceptions, constrained, sdc, goals
     - pass
     - pass (bench 17 of 17 items; coverage 97.97% lines, 96.63% branches; mutants 100% and 85%)

The project's own checks
------------------------

Every one passed, from ``build/signoff/own-checks.log``: the reset simulations of the RTL and the routed netlist
(``XCHECK PASS`` twice), the design figures (SLVT 18.05% placed and 18.87% final, utilization 55.03% and 57.25%),
the feedthrough check (272 of 272 bits, 544 registers), the scan flush (16 chains of 1,154 to 1,245 flops, 18,651
flops, 1,373 shift cycles, 135 s), the latency probe (``FIGURE ingress_latency_cycles 5``), the views' load and
``make m8-spacing`` (0 markers of M8.S.4 and M8.S.5 on 2,602 merged M8 polygons; its self-test passed).

The clock report passed on the final database, with the extracted parasitics of the views:

.. code-block:: text

   slow/func: core_clk skew 78.4 ps, limit 80.0: pass
   slow/func: core_clk insertion 340.6 ps, limit 350.0: pass
   slow/func: ctrl_clk to core_clk mean insertion difference 2.9 ps, limit 30.0: pass
   slow/func: rx_fclk lane spreads 15.4, 16.1, 17.3, 11.3 ps; capture insertion 167.3 ps; across lanes 17.3 ps
   typical/func: core_clk skew 69.3 ps, insertion 278.1 ps; 0 of 18664 register clock pins over 60.0 ps of slew
   fast/func: core_clk skew 67.8 ps, insertion 249.8 ps; rx_fclk across lanes 14.4 ps

The clock stage's tree was reported as an estimate and not judged, as ``scripts/checks.mk`` sets it
(``CLOCK REPORT ESTIMATE: 4_cts, not judged, beyond its limits in slow/func, typical/func, fast/func``: skew 114.0,
100.2 and 94.6 ps, insertion 359.5 ps at SS, the figures of signoff-07).

Per-lane rx_fclk tables
-----------------------

``make rx-tables THREADS=4`` ran on this database after sign-off, in the clone's build folder, and rewrote
``doc/rx_fclk_arrival.rst`` from it (committed with this record):

.. code-block:: text

   SS: lane spreads 15.4, 16.1, 17.3, 11.3 ps; insertion 149.9 to 167.3 ps; across lanes 17.3 ps
   FF: lane spreads 8.7, 9.1, 14.4, 7.1 ps; insertion 94.8 to 109.1 ps; across lanes 14.4 ps
   RX TABLES PASS

``make pictures THREADS=4`` drew the final database there: ``runs/harq_rx_route_rel11.png`` is a copy of
``build/checks/pictures/harq_rx_final.png`` (the routed layout without the supply layers).

What the figures say
--------------------

Against eco-04's database (:doc:`signoff-07`), the repair toward margins gave fewer misses and a worse worst path:
setup misses fell from 51 endpoints to 22 and from 1.259 to 0.608 ns in all, while the worst grew by 15.9 ps; hold
misses at FF fell from 78 to 28 and the worst grew by 2.7 ps, TT went from -11.03 to -5.13 ps and SS now meets. With the
scan-enable leaves cut into groups, the worst slew went from 796.3 to 530.0 ps and the misses at SS from 475 to 396;
no scan-enable pin is now among the two worst, which are a wire buffer's input (``wire2664/A``) and a gate of the
second column bank. ``core_clk`` meets its limits with 9.4 ps of
insertion to spare. The output miss grew from -2.9 to -20.06 ps, at ``ft_out[131]``: the feedthrough's second stage
stands in the south band, where this placement put it (:doc:`eco-05`). The margins were lost on the route of the
whole die (:doc:`backend-05`). A comparison against the README's figures of signoff-07 is in the README's release
note; the README now quotes this run.
