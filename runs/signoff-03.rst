Sign-off of the second full pass
================================

``make signoff THREADS=14 ECO_TIMING=0 SIGNOFF_FLAGS=--record`` ran on the routed database of :doc:`backend-03` at
commit 86e3913, every check in ``func`` and ``shift`` at SS, TT and FF, with the project's own checks beside it.
A first attempt at 642a13b stopped in ``equiv``: the lockup latch's output net had the latch's own name, which a
written netlist cannot hold (``Cannot add cell \scan_lockup_15 because a signal with the same name was already
created``). The ECO stage now renames such a net, and the stitch names it apart.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL harq_rx (not signed off): 20 passed; failed: rtl, ir; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/registers: nothing fails under the pending row harq_rx:rtl:registers: remove the row
   fail pending/*: nothing fails under the pending row harq_rx:ir: remove the row

``rtl`` and ``ir`` failed only because they now pass under rows that listed them as open; both rows are removed.
``runs/signoff.csv`` holds this run's figures (``--record``).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-02 (first pass, post-freeze)
     - signoff-03
   * - equiv, gatesim
     - fail (chain-order fault at two chain ends)
     - pass (6 of 6, 24 of 24)
   * - rtl
     - 3 of 20,575 registers unmatched
     - pass; the pending row is stale and is removed
   * - routing
     - 46,167 violations by rule
     - 7,429 violations (end-of-line keep-out on M2 2,358, M3 337, M4 286; cut spacing V3 100, V4 85)
   * - drc
     - 1,536 markers
     - 705 markers beyond the 79,635 that stock blocks also have: M8.L.1 164, M8.S.1 126, M4.S.2 38, M8.S.4 35,
       M4.AUX.3 10, M5.AUX.3 8 and more
   * - lvs
     - 1,222 shorts
     - 309 shorts
   * - slack
     - setup -153.59 ps SS, hold -54.58 ps FF
     - setup -29.28 ps SS (47 endpoints), hold -24.76 ps FF (159), -11.64 ps TT, -1.89 ps SS
   * - clocks
     - ``rx_fclk`` port skew 69.4 ps, clock pin slew 176.2 ps TT
     - port skew passes; clock pin slew 117.7 ps TT on 186 of 18,652 pins
   * - electrical
     - 2,046 slew pins
     - 770 slew pins at SS (worst 478 ps), and 3 ``scan_out`` ports with no buffer
   * - ir (at SS since the limits' change)
     - 38.37% VDD, 31.21% VSS (at TT)
     - pass: 10.84 mV (1.72%) VDD, 16.90 mV (2.68%) VSS; the pending row is stale and is removed

The static drop matches the floorplan estimate of :doc:`ir-02` (10.8 and 16.9 mV), but the drawn M8 strips add markers of
their own (M8.L.1, M8.S.1, M8.S.4, 325 in all). The grid was checked at the floorplan for drop and for spacing between
the two nets only; the next pass must check the strips against the M8 rules before routing. Hold misses are led by
``ft_in[101]`` into the feedthrough's first stage and sit in both modes, so the shift mode's timing does not yet pass.

The project's own checks
------------------------

The reset simulations, the feedthrough check (272 of 272 bits), the latency probe (5 cycles), the design figures
(SLVT 17.68%, utilization 56.68%) and the views' load (11 checks) passed. The clock report missed ``core_clk`` skew
(124.1 ps at SS, 109.1 ps at TT, 105.1 ps at FF) and the clock pin slew at TT (193 of 18,664 register pins), with
insertion 332.4 ps at SS within its limit, ``ctrl_clk`` 8.7 ps from ``core_clk``, and ``rx_fclk`` capture insertion
169.4 ps, lane spread at most 13.7 ps and capture window 19.2 ps. The scan flush failed on one line: it counted the
lockup latch as a flop outside the chains, although all 16 chains came back right. With the latch counted as part of
its chain (commit 894b635) the flush passed on the same database: 16 chains of 1,154 to 1,245 flops, 1,373 shift
cycles, 187 s.
