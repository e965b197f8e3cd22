Sign-off of the ECO's database (eco-01)
=======================================

The database of :doc:`eco-01`: the release run's routed database after the rewritten ECO stage (repair session,
detailed route of the whole die, final stage), in the working build, with the stages before the ECO from the release
run of :doc:`backend-04`. Sign-off ran incrementally in that build at commit dce194b, whose flow files equal those
that made the database:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record

every check in ``func`` and ``shift`` at SS, TT and FF, with the project's own checks beside it, under signoff 1.6d.
This is not a clean-clone run: the views and sign-off were made from the build folder's final database.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN harq_rx (not signed off): 24 passed; open: drc, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=97764 die_area_um2=55237 cell_area_um2=16103 wire_length_um=1.3672e+06 power_mw=189.57
   setup_slack_ns=-0.040652 hold_slack_ns=-0.014126

Every failure lies under a row of ``signoff/pending``, so the run reads as open, not failed. ``runs/signoff.csv``
holds this run's figures (``--record``). Wall time of the sign-off: 3,961 s, led by ``routing``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-04 (release run, ECO without timing repair)
     - signoff-05 (eco-01's database)
   * - routing, lvs
     - pass
     - pass
   * - drc
     - 26 markers beyond the stock ones (M8.S.5 20, M8.S.4 6), in 116 of 580 windows
     - 26 markers of the same two rules (M8.S.5 20, M8.S.4 6), in 116 of 580 windows; the ECO routes on M2 to M7
       alone; the pending row is a ``tool:`` row (:doc:`drc-01`), and ``make m8-spacing`` finds 0 on the whole
       layout's merged M8
   * - slack
     - setup -180.51 ps SS (267 endpoints, 8.507 ns in all); output setup -4.46 ps at ``ft_out[125]``; hold -8.37 ps
       FF (57 endpoints)
     - setup -40.65 ps SS (54 of 38,766 endpoints, 0.743 ns in all, worst ``table_init_busy`` to
       ``u_controller.event_member_bit[2]``); output setup -9.49 ps at ``ft_out[125]``; hold -14.13 ps FF
       (28 endpoints), -9.15 ps TT (3), -0.51 ps SS (1), in both modes, worst ``u_parity.u_row_bank[0]``'s
       ``writeback_valid`` to ``writeback_data[105]``'s SI
   * - clocks
     - clock pin slew 70.8 ps TT on 53 of 18,652 pins
     - clock pin slew 105.26 ps TT on 9 of 18,652 pins, worst ``u_egress.g_recovered[1].entry[54]`` (the far half
       of the egress clock gate's split leaf)
   * - electrical
     - slew over 320 ps on 1,162 pins at SS, 460 at TT, 496 at FF (worst 675 ps)
     - 75 pins at SS, 59 at TT, 86 at FF (worst 520.9 ps at SS at ``wire2574/A``, then
       ``u_parity.u_col_bank[1]/_1408_/B`` 518.9 ps and the column banks' SE pins)
   * - ir (SS)
     - 11.3 mV (1.79%) VDD, 16.7 mV (2.65%) VSS
     - pass: 10.2 mV (1.61%) VDD, 16.7 mV (2.65%) VSS
   * - equiv, gatesim, rtl, bench, coverage, mutants, power, corners, sdc
     - pass
     - pass

What the figures say
--------------------

The ECO's repair session estimated setup -9.4 ps and hold 0.0 ps; sign-off reads -40.65 and -14.13 ps, as the final
stage did (-40.7 and -14.1 ps). The gap is the ECO's own route: its repair saw the old wires and no wire on its new
cells, the whole die was routed again, and the split leaves moved their registers' arrivals after hold was repaired.
The worst setup paths are now the controller's event-member update from ``table_init_busy`` (23 cells, several of
them wire buffers across the die). Slew misses fell from 1,162 to 75 pins at SS; what is left are wire buffers'
inputs on long nets and the scan enable's loads in the first parity column bank, whose routed wire the repair,
reading extracted parasitics, could not model. Clock pin slew fell from 53 to 9 pins: the egress clock gate's split
leaf, whose far half was 90 um wide (:doc:`eco-01`).

The project's own checks
------------------------

From ``build/signoff/own-checks.log``: the reset simulations of the RTL and the routed netlist, the feedthrough check
(272 of 272 bits), the latency probe, the design figures (SLVT 18.90%, utilization 57.09% routed), the scan flush
(16 chains of 1,154 to 1,245 flops, 1,373 shift cycles, 222 s), the views' load (11 checks) and ``make m8-spacing``
(0 markers on 2,602 merged M8 polygons) passed. The clock report failed on ``core_clk``:

.. list-table:: Routed clock figures (ps), extracted parasitics of the final database
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` skew
     - 102.6
     - 93.5
     - 92.1
     - 80
   * - ``core_clk`` insertion
     - 338.7
     - 283.3
     - 257.8
     - 350
   * - ``ctrl_clk`` to ``core_clk``
     - 0.7
     - 3.0
     - 6.5
     - 30
   * - ``rx_fclk`` capture insertion
     - 167.4
     - 127.3
     -
     - 200
   * - ``rx_fclk`` spread in a lane, across lanes
     - 17.4 to 19.0, 19.0
     - 9.2 to 14.8, 14.8
     -
     - 25, 60

At TT 9 of 18,664 register clock pins have over 60 ps of slew (worst 105.3 ps).
