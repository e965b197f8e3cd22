core_clk's late tail
====================

After :doc:`cts-02`, ``core_clk`` still missed its skew and insertion at SS and the clock-pin slew at TT. The trials
below looked for where the late sinks sit in the tree and which wires make them late. Each quick trial ran only the
tree builder on a copy of the post-freeze ``3_place.odb`` and timed the result at SS with placement-estimated
parasitics and clock wires on M5, before legalization and repair. The full trials ran ``flow/harq_rx/clock.tcl``
directly at 4 threads and were measured with ``scripts/clock_report.tcl`` on their ``4_cts.odb``. Neither kind is
comparable one to one with the routed figures of sign-off.

The changes of trial f3 are not in ``flow/harq_rx/clock.tcl`` yet. The second full pass (:doc:`backend-03`) still builds
the tree of :doc:`cts-02`, because f3 was measured only at the clock stage and its last open point was untried.

Causes
------

You can read the cause from each sink's chain of tree buffers, with the wire length and arrival at every stage.
Four things made the tail:

1. The tree builder puts the 12 SRAM clock pins and the 60 clock gates on a tree of their own (its log:
   ``Clock net "core_clk" for macros has 72 sinks``). By default it clusters them four to a leaf within 168 um, so
   six SRAM clock pins hung on long leaf wires (98 to 118 ps of slew at SS in trial q0, 105.6 ps at TT on the
   old tree). The clock gates' arrivals were just as coarse, and the builder balanced them with chains of up to eight
   delay buffers. In the old tree 698 of the 754 sinks later than 390 ps were gated registers.
2. In the register tree, leaf clusters north of the parity row were hung on a lowest-level branch buffer at the
   row's south edge. In trial q8 one such buffer drove eight leaves 89 to 115 um away, and that one stage took 100 ps
   against the usual 30 to 35 ps:

   .. code-block:: text

      clkbuf_5_7_0_core_clk_regs BUFx24 @102,54 a262 -> leaves @105,140 (89 um, a356) ... @91,158 (115 um, a361)

   The tree builder assigns sinks to its H-tree's branches by k-means with distances raised to the fourth power
   (``-clustering_exponent 4``). Smaller clusters, ``-balance_levels``, ``-distance_between_buffers`` and turning off
   obstruction awareness left these branches in place.
3. The gated trees of the read-word and FIFO gates put their leaf buffers on the branch points of an H-tree over
   registers that spread along the whole parity row, so some leaves stood 45 to 90 um from the few registers they
   drive. In f1 they had 133 ps of slew at TT and were the latest sinks, at 376 to 398 ps at SS.
4. The clock stage moved tree buffers out of the parity row into the nearest channel only, so a branch buffer
   between two banks whose leaves lay south of the row was put 20 um west of them, and those leaves came at 375 ps
   instead of 353 ps.

Changes
-------

The clock stage now builds the tree with SRAM and gate leaves of at most two sinks within 30 um, leaf clusters of
40 registers within 60 um, and a clustering exponent of 1. After the tree is built, each ``core_clk`` leaf buffer
more than 40 um from the centre of its registers moves onto them and becomes a ``BUFx24`` (55 leaves). A tree cell
that stands in the parity row, outside its channels, goes to the nearest point of a channel or just below or above
the row, whichever leaves the shortest wires to its driver's pin and its load pins. The settings are in ``flow/harq_rx/setup.tcl``
(``clock_macro_cluster_size``, ``clock_macro_cluster_diameter``, ``clock_clustering_exponent``,
``clock_leaf_offset_max``).

Trials
------

.. list-table:: Quick trials, tree builder only, SS (ps)
   :header-rows: 1

   * - Trial
     - Settings
     - Skew
     - Insertion
   * - q0
     - as the flow was (50 within 80 um)
     - 98.3
     - 408.6
   * - q2
     - q0 with ``-distance_between_buffers 50``
     - 115.4
     - 387.5
   * - q3, q4
     - q0 with ``-balance_levels`` or ``-obstruction_aware``
     - 98.3
     - 408.6
   * - q7
     - q0 with ``-no_obstruction_aware``
     - 91.6
     - 403.2
   * - q5
     - q0 with SRAM and gate leaves of 2 within 30 um
     - 85.2
     - 382.3
   * - q8, q9, q10
     - q5 with clusters of 30 within 50, 20 within 40, 40 within 60 um
     - 80.7, 84.8, 78.0
     - 376.3, 383.1, 376.3
   * - q13, q14
     - q10 with ``-clustering_unbalance_ratio`` 0.9 or 0.3
     - 98.3, 120.2
     - 400.7, 435.5
   * - q12
     - q10 with a buffer ahead of each side of the parity row
     - 217.4
     - 523.6
   * - q15
     - q10 with ``-clustering_exponent 1``
     - 73.7
     - 374.9

In q5 the SRAM clock pins had 33 to 35 ps of slew at SS, against up to 118 ps in q0. q12 split the register
sinks into north, south, west and east groups behind their own buffers. The tree builder balanced those groups
poorly, and it skips a net whose driver is one of its own clock buffers (CTS-0105), so it had to be a ``BUFx10``.
Moving every tree buffer that stood far from its loads (q16) wrecked the upper levels (139.7 ps of skew), moving
only the lowest branch buffers changed nothing on q15, and a ``BUFx24`` root on q15 (q18) gave 67.1 ps of skew but
390.6 ps of insertion.

.. list-table:: Full clock stage, estimated parasitics (SS / TT / FF, ps)
   :header-rows: 1

   * - Figure
     - Old tree
     - f1 (q15 settings)
     - f3 (f1 with leaf and row moves, the flow now)
   * - core_clk skew
     - 114.6 / 93.5 / 84.6
     - 92.4 / 86.7 / 84.5
     - 75.3 / 62.8 / 57.9
   * - core_clk insertion
     - 424.1 / 338.2 / 296.2
     - 398.2 / 329.5 / 295.3
     - 366.9 / 296.4 / 260.2
   * - ctrl_clk to core_clk mean
     - 0.6 / 4.7 / 9.5
     - 6.2 / 10.0 / 14.5
     - 4.6 / 0.7 / 3.5
   * - rx_fclk capture window
     - 14.3 / 11.6 / 10.9
     - 12.0 / 9.6 / 9.0
     - 12.0 / 9.6 / 9.0
   * - Clock pins over 60 ps at TT
     - 83, worst 105.6
     - 106, worst 133.0
     - 5, worst 92.0
   * - Hold buffers
     - 4,986
     - 4,909
     - 4,271
   * - Setup WNS SS, hold WNS FF
     - -0.2, -0.2
     - -1.4, -6.3
     - -1.0, 0.0

The rx_fclk lanes are unchanged by these edits (capture insertion 190.3 ps at SS, spread across lanes 5.6 ps). An
intermediate run moved leaves from 20 um and placed tree cells from the SRAMs' origins instead of their clock pins.
Its SRAM leaves went below the row, hold at the SRAM inputs fell to -166 ps, repair inserted 12,794 hold buffers
and legalization then stopped (DPL-0016), so the row move now uses pins.

What is open
------------

At SS, ``core_clk`` insertion is still 16.9 ps over its limit (366.9 ps against 350), and five clock pins miss the
slew limit at TT (84 to 92 ps), all on one leaf of ``u_parity.g_read_word[6]``. The leaf had been placed in the
channel at x = 177 um among its five registers (x = 171 to 183 um), but the row move then sent it to the channel at
x = 216 um, where its driver stands, because the cost counts the driver's wire and the loads' wire alike. Its
registers came at 364 to 367 ps at SS. A cell that is already in a channel should stay where it is. That edit was
tried, but the run was spoiled by an edit to the script while it ran and could not be repeated in time, so it is not
in the flow. Without that leaf the latest sink is at 357.2 ps, still 7.2 ps over the limit, on plain leaves east of
the parity row that hang on branches in its east channel.

Routing, the ECO stage and sign-off were not run. The figures are from placement estimates. The old tree read
27.2 ps less insertion and 10.1 ps less skew once routed (396.9 and 104.5 ps). The picture of the f3 tree is
``build/harq_rx/harq_rx_clock_tree.png``.
