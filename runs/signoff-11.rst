Sign-off of the second round's layout with the ECO's repair left out
=====================================================================

The detailed route of the RTL of the second round of repairs (:doc:`backend-07`, 0 violations, 115,763 cells) was
finished and judged in its clean clone with an empty ``HOME`` and without ``CI`` in the environment, under signoff
1.6d, by ``make signoff THREADS=10 ECO_TIMING=0 SIGNOFF_FLAGS=--record`` at commit 2686db4. ``ECO_TIMING=0`` leaves the
ECO stage's timing work out: the stage removed 32 scan-out tie-offs and wrote its database without a route, so the
layout has no skew balance, no repeaters and no hold buffers after the route. The threshold-voltage stage, the final
stage, the views and sign-off then ran. The RTL has since been repaired a third time (:doc:`function-13`), so this
layout is not the block's current one.

Stages after the route
----------------------

.. code-block:: text

   eco: removed 32 cells of the scan_out tie-offs; timing repair left out of this pass (ECO_TIMING=0)   1.5 min
   swap: before     setup_ps -126.35 setup_failing 239 hold_ps -9.97 hold_failing 31 slew_pins 1141
   swap: slew       setup_ps -126.35 setup_failing 217 hold_ps -9.97 hold_failing 31 slew_pins 421
   swap: setup_pass_1 setup_ps -13.09 setup_failing 1 hold_ps -9.97 hold_failing 31 slew_pins 421
   swap: hold_leaves  setup_ps -13.09 setup_failing 1 hold_ps -8.05 hold_failing 3 slew_pins 419
   swap: 338 cells changed flavor; SLVT 19.15% of cells (limit 28%)                                   31.1 min
   final: slow core_clk setup -13.1 ps (1 endpoint); fast core_clk hold -5.9 ps (1 endpoint)           5.8 min

Verdict
-------

**SIGNOFF FAIL**, 23 checks passed; ``slack`` and ``clocks`` failed, ``drc`` and ``electrical`` open under their
pending rows. ``bench``, ``coverage``, ``mutants``, ``equiv``, ``gatesim``, ``lvs``, ``routing``, ``ir``, ``power``
(190.56 mW), ``parasitics``, ``sdc``, ``constrained`` and ``exceptions`` passed.

.. code-block:: text

   fail setup/func/SS: -0.013092 ns, u_decision.stage_2[79]_reg/QN to u_controller.event_member_bit[29]_reg/D; 1 of 40279 endpoints
   fail hold/func/FF: -0.008345 ns, ft_in[227] to u_feedthrough.ft_stage1[227]_reg/D; 5 of 40263 endpoints, 0.01038 ns in all
   fail slew/func/TT (clocks): 64.729 ps (at most 60), expiry[1]_reg/CLK; 27 of 19409 pins over
   fail slew/func/SS: 357 pins over; worst _113328_/A1 0.4853 ns (265 at TT, 289 at FF)
   fail capacitance/func/SS: 1 pin over; _102609_/Y 24.88 fF (at most 23.04)
   fail rule/M8.S.4: 6, rule/M8.S.5: 20, all at x 71.87 um (tool row; make m8-spacing finds 0 on the whole layout)

The project's own checks passed apart from the clock report. ``core_clk`` skew on the routed layout is 132.0 ps at SS,
103.2 ps at TT and 89.9 ps at FF against 80 ps, with insertion 344.2 ps at SS, and one register clock pin has 67.6 ps
of slew at TT. The scan flush passed on 16 chains of 1,208 to 1,245 flops (19,408 flops, 175 s), the feedthrough on
272 of 272 bits, SLVT 19.15% at 58.53% utilization, the views, the four-state reset simulation and M8 spacing (0
markers). The ``drc`` row's tool fault was tried again under signoff 1.6d and shows the same markers at the same
place as in :doc:`signoff-10`.

Cause and what follows
----------------------

The clock tree's skew and the clock-pin slew are what the ECO stage's balance and leaf split repair on a routed
layout (:doc:`eco-02`), and the slew misses are what its design-rule repair and repeaters address (:doc:`eco-07`).
With them left out, the swap stage alone brought setup from -126.35 to -13.09 ps but could not reach the clock
figures. The flow's default stays ``ECO_TIMING=1``, which needs a route of the whole die after the ECO; that pass has
not been run on any repaired RTL. The layout picture of this route is ``runs/harq_rx_route_round2.png``.
