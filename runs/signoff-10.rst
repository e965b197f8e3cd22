Sign-off with the threshold-voltage stage on release 1.1's layout
=================================================================

Two runs of ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in the clean clone of the release run
(:doc:`backend-05`), with an empty ``HOME`` and without ``CI`` in the environment, under signoff 1.6d. The placement
script is release 1.1's again (:doc:`place-02`), so every stage input up to the ECO's database kept its hash and
only the new stage (``make swap``, :doc:`swap-01`), the final stage, the views and sign-off ran. No stage before
the swap was built again, so both runs judge release 1.1's placement, clock trees, route and ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Swap stage
     - Verdict
   * - signoff-10a
     - 5c69655
     - 142 swaps, 13.6 min; constraints read before the extraction
     - SIGNOFF OPEN, 24 passed; open ``drc`` (tool row), ``slack`` (hold at FF only), ``electrical``
   * - signoff-10b
     - 5b4e426, with the pending list of 03094a9
     - 168 swaps, 12.1 min; extraction read before the constraints
     - SIGNOFF OPEN, 25 passed; open ``drc`` (tool row), ``electrical``

signoff-10a
-----------

Setup passed at every corner in both modes, the output ports too (``ft_out[131]`` was -20.06 ps in
:doc:`signoff-09`): worst setup +9.72 ps at SS. Hold at SS and TT passed; at FF ten endpoints missed, all from input
ports (worst -1.63 ps, ``s_axil_awaddr[2]`` into ``u_axil.write_address[0]_reg``; also ``ft_in[80]`` and
``ft_in[86]`` into the feedthrough's first stage and two ``scan_in`` ports), 8.8 ps in all:

.. code-block:: text

   fail hold/func/FF: -0.001632 ns (at least 0), s_axil_awaddr[2] to u_axil.write_address[0]_reg/D; 10 of 38750
   endpoints miss, by 0.008817 ns in all

The stage had not seen them. The functional constraints set each port's budget from the clock arrivals at the port
registers when they are read (``at_mean_arrival``); the stage read them before the extraction, so its budgets
counted clock wires of no length, and its input paths had more hold slack than sign-off's, where the input is
launched at the extracted arrival (0.1812 ns at FF for ``ctrl_clk``'s register ``u_axil.settings[81]``). None of
the ten paths' cells had been swapped, so these misses stood in signoff-09 as well, among its 28. The same cause
explains the output figure that differed between the stage and sign-off (-8.68 against -20.06 ps, :doc:`swap-01`).
Commit 5b4e426 reads the extraction first; the stage then counted 29 hold endpoints under its margin where it had
counted 18.

The slew misses fell from 396 to 222 pins at SS, 135 to 127 at TT and 150 to 142 at FF; the worst stays at
``wire2664/A`` (519.3 ps at SS, 530.0 before). The one pin over its capacitance limit (``_109276_/Y``, 23.16 fF at
FF, limit 23.04) is unchanged. The other figures are those of signoff-09 within rounding: ``drc`` 21 markers (tool
row), IR drop 2.65% (16.70 mV), power 189.62 mW, LVS and routing clean.

The project's own checks all passed (``build/signoff/own-checks.log``): clock report on the routed layout
``core_clk`` skew 78.4, 69.3 and 67.8 ps at SS, TT and FF and insertion 340.6 ps at SS, as in signoff-09, so the
three slower leaf buffers changed neither the earliest nor the latest sink; ``ctrl_clk`` against ``core_clk``
2.9 ps; ``rx_fclk`` insertion 167.3 ps and spread across lanes 17.3 ps at SS; scan flush 16 chains in 136 s; SLVT
18.96%; feedthrough 272 of 272; latency; views; M8 spacing 0 markers.

signoff-10b
-----------

The stage now counted 29 hold endpoints under its 2 ps margin before its swaps (18 in signoff-10a's run) and left
none; it made 168 swaps (92 for slew, 15 for setup, 55 for hold, 6 on three clock leaves, the same three leaves
as in trial e of :doc:`swap-01`). The pending list had lost its ``slack`` row
(commit 03094a9) before sign-off started, since a row of a check that passes is a failure of its own.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1133 s
   OPEN  electrical   3 of 13 items passed, 1122 s
   OPEN  drc          3 of 5 items passed, 1158 s
   SIGNOFF OPEN harq_rx (not signed off): 25 passed; open: drc, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

``slack`` passes in both modes at every corner: setup +9.72 ps at SS (signoff-09: -69.28 ps on 22 endpoints, and
-20.06 ps at ``ft_out[131]``), hold +4.05 ps at SS, +8.82 ps at TT and +0.09 ps at FF (signoff-09: -17.81 ps at FF
on 28, -5.13 ps at TT on 2). The shift mode's setup is +640.3 ps at SS and its hold +0.09 ps at FF.

``electrical`` and ``drc`` read as in signoff-10a: 222 slew pins at SS, 127 at TT and 142 at FF (worst 519.3 ps at
``wire2664/A``), ``_109276_/Y`` 23.16 fF at FF, 21 M8 markers at x 71.87 um. Static IR drop 2.65% (16.70 mV), power
189.62 mW, wire 1,372,336 um, 111,142 cells, utilization 57.25%, clock pin slew 53.4 ps at TT, LVS and routing clean.

Every one of the project's own checks passed: the clock report on the routed layout, ``core_clk`` skew 78.4, 69.3
and 67.8 ps at SS, TT and FF and insertion 340.6 ps at SS, ``ctrl_clk`` against ``core_clk`` 2.9 ps at SS, 0 of
18,664 register clock pins over 60 ps at TT; ``rx_fclk`` lane spreads 14.7, 8.9, 17.3 and 11.3 ps at SS (signoff-09:
15.4, 16.1, 17.3, 11.3), insertion 149.9 to 167.3 ps, 17.3 ps across lanes, which ``make rx-tables`` then wrote into
``doc/rx_fclk_arrival.rst`` from this run's database; scan flush 16 chains (1,154 to 1,245 flops, 1,373 shift
cycles, 135 s); SLVT 18.96%; feedthrough 272 of 272; latency; four-state reset on the RTL and the routed netlist; the
views' load (11 checks); M8 spacing 0 markers. The clock stage's tree is reported as an estimate (114.0 ps skew at
SS), as before.

The figures of this run are in ``runs/signoff.csv``.

Slew
----

The swaps took 171 pins at SS off the slew list; what stays needs buffers or larger cells. A development probe (not
kept in the project) read the 254 pins that trial e of :doc:`swap-01` leaves over the limit at any corner, on 53
nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Pins over
     - Kind
     - Cause and the fix it asks for
   * - 20
     - 97
     - ``BUFx2`` driving 10 loads spread over 102 to 167 um
     - a fanout group whose driver is far too weak for its span; upsizing or a split of the group
   * - 4
     - 85
     - scan-enable nets of 41 to 56 loads (``BUFx16f``, ``BUFx24``) over 43 to 80 um
     - the ECO cuts a scan-enable leaf only where every load is an SE pin, and each of these holds one to three other
       loads; the cut should take a net whose loads are nearly all SE pins
   * - 9
     - 18
     - repeaters (``BUFx12f``) driving two loads over 118 to 134 um
     - the repair's repeaters stand about 130 um apart on wires that the route then lays on the thin layers
   * - 20
     - 54
     - flops and gates driving long wires
     - upsizing or a buffer

CI
--

A run of ``.ci/run`` on a clean clone of commit 87a09b1, with an empty ``HOME`` and ``CI=true``, passed in 15.4 min.
Its placement (``build/harq_rx/3_place.odb``) is byte-identical to the release run's, so the placement script of
release 1.1 is back in full.
