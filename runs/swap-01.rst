Threshold-voltage ECO on the routed database
============================================

Trials of the stage ``flow/harq_rx/swap.tcl`` (``make swap``) outside the flow, on release 1.1's final database
(``6_final.odb`` of :doc:`backend-05`, whose cells and wires are those of its ``5_eco.odb``) with the final stage's
extraction of it (``6_final.spef``, given by ``SWAP_SPEF``), at eight threads. The stage in the flow extracts its input
in a session of its own; :doc:`signoff-10` records its two runs there. These trials read the constraints before the
extraction, so their port budgets counted clock wires of no length (:doc:`signoff-10`); the stage now reads the
extraction first.

Cause
-----

The ECO's margins (30 ps setup, 8 ps hold) were lost on its route of the whole die: the release database missed
setup by 69.28 ps at SS on 22 endpoints and hold by 17.81 ps at FF on 28, and 396 pins at SS were over the slew
limit of 320 ps (:doc:`signoff-09`). No repair read the routed wires. The kit's L, R and SL flavors of a cell have one
outline and one set of pins, so a swap between them keeps every place and every wire: the extraction stays exact and
nothing is routed again. This session's timing of the release database gave sign-off's worst setup at SS
(-69.28 ps), hold at TT (-5.13 ps) and hold at FF (-17.81 ps) to the hundredth, so the stage's margins are small:
3 ps of setup, 2 ps of hold, and 15 ps at output ports, where sign-off read -20.06 ps at ``ft_out[131]`` and this
session -8.68 ps.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - slew
     - the driver of each pin over its slew limit goes to SL, unless a pin of the driver falls under the hold margin
       or the count of pins over the limit grows
   * - setup
     - for each endpoint under the setup margin, the cells of its worst path, the launching register first and then
       by stage delay, go to SL until the endpoint meets its margin; a swap that does not raise the endpoint's slack
       or takes the cell's hold under the margin is taken back
   * - hold
     - for each endpoint under the hold margin, the cells of its worst path go one flavor slower (SL, L, R) while
       the hold slack through the cell rises, the endpoint's does not fall, the cell's setup keeps its margin and no
       pin goes over its slew limit
   * - leaves
     - where the path's cells are R already, the launching register's clock leaf buffer goes one flavor slower; the
       swap stands only if the endpoint gains, the design's worst setup keeps its margin, no hold endpoint is added,
       the worst hold does not fall, no pin goes over its slew limit, no sink of the leaf becomes later than the
       latest register clock pin of its clock was, and the leaf's clock pins stay within 57 ps of slew

Trials
------

From each trial's ``reports/swap_figures.txt`` (ps; slew pins counted over the three corners):

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Setup
     - Hold
     - Slew pins
     - Swaps
     - What it showed
   * - a
     - release database
     - -69.28 to +3.00
     - not reached
     - not reached
     - not counted
     - setup is met by swaps alone within a minute; the run stopped in the hold step on a missing entry of the
       flavor table (R has no slower flavor)
   * - b
     - release database
     - -69.28 to +3.00
     - -17.81 (unchanged)
     - 426 to 298
     - 99
     - the hold step swapped nothing on paths whose instance names hold brackets (the database keeps the netlist's
       escapes, so its own lookup missed them): names now go through timing's objects
   * - c
     - release database
     - -69.28 to +3.61
     - -17.81 to -13.82, 15 failing
     - 426 to 255
     - 134
     - slew step moved first; a path's points begin at the launching register's output, so the register was never
       a candidate. A run with the hold step's test on the slack through the cell gave the same figures
   * - d
     - release database
     - -69.28 to +7.50
     - -17.81 to -4.55, 5 failing
     - 426 to 255
     - 136
     - the launching registers come first: 21 of the 29 hold swaps took a register from L to R; the five endpoints
       left have only R cells on their worst paths
   * - e
     - d's output
     - +7.50 to +9.72
     - -4.55 to +0.09, none failing
     - 255 to 254
     - 7
     - the leaf step: three clock leaves went from SL to R (``clkbuf_leaf_24_core_clk_regs_split1_1``,
       ``clkbuf_leaf_109_core_clk_regs_split1_1``, ``clkbuf_leaf_8_rx_fclk_regs``); a run with the leaf's clock-pin
       slew test and each clock's own latest sink gave the same swaps

Each trial took 7 to 14 minutes at 5.1 GB, of which reading the database and three extractions took about four.
The SLVT share went from 18.87% to 18.96% (limit 28%).

Not done by the stage
---------------------

About 250 pins stay over the slew limit: their nets are long or heavily loaded, and a flavor does not change a
wire's delay. Those need buffers or larger drivers, which change outlines and wires and so need a route; they are
left to the ECO stage of the next full pass.
