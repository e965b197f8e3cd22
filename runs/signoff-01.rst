Whole sign-off on the routed database of the frozen RTL
=======================================================

``make signoff BUILD=build/backend/s3 THREADS=12 SIGNOFF_FLAGS=--record`` ran the whole configuration in both modes
(``func`` and ``shift``) at SS, TT and FF on the frozen RTL's routed database (:doc:`backend-02`), with the project's
own checks beside it. The sign-off took 52 minutes, most of it in the routing check (3,107 s). Its verdict:

.. code-block:: text

   PASS   lock, size, structure, bench, design, coverage, equiv, crossings, placement, grid, gatesim, mutants,
          parasitics, corners, power (191.1 mW on test=workload at TT), exceptions, constrained, sdc, macros, goals
   OPEN   rtl          3 of 6 items (outputs, registers, macros: the register names of the flop naming step)
   FAIL   lvs          6 of 7 items: 1508 shorts (VDD to VSS and signal to signal)
   FAIL   drc          3 of 27 items: 2,486 markers in 24 rules, M4.S.2 903, M4.AUX.3 225, M4.S.1 222, V4.S.1-2-3 219,
                       M5.S.2 198, M6.S.1 196 and 18 more
   FAIL   routing      4 of 40 items: 64,898 violations by rule (shorts 23,888, end-of-line keep-out 23,894, metal
                       spacing 7,545, end-of-line spacing 6,076, cut spacing 2,856, cut shorts 637) and 19,149
                       shorted net pairs; Short M2 7,873, M3 11,494, M4 3,306
   FAIL   slack        29 of 36 items
          setup/func/SS  -222.96 ps  slot_state[0][1] to slot_state[9][1], 901 of 41,988 endpoints, 56.11 ns in all
          hold/func/FF   -38.48 ps   g_read_word[0].word[72] to g_read_word[4].word[83]/SI, 182 endpoints
          hold/func/TT   -25.43 ps   20 endpoints
          hold/func/SS   -16.44 ps   scan_in[2] to u_feedthrough.ft_stage1[0]_reg/SI, 1 endpoint
          (shift the same as func for hold)
   FAIL   clocks       19 of 22 items
          port_skew/func/SS/rx_fclk  69.6 ps (at most 64), 65 of 146 port registers over
          slew/func/TT and slew/shift/TT  175.4 ps (at most 60), 269 of 20,256 clock pins over
   FAIL   electrical   1 of 13 items: slew 2,948 pins over at SS (worst 625 ps, limit 320), 471 at TT, 402 at FF;
                       capacitance 1 pin (u_parity.feedback_operand[124]_reg/QN 46.6 fF, limit 46.08)
   FAIL   ir           drop/VDD 38.19% (267 mV at u_seq_table.g_bank[0].u_bank.u_ram), drop/VSS 31.28%
                       (219 mV at u_seq_table.g_bank[3].u_bank.u_ram), limit 3%
   N/A    frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
   N/A    record       15 figures written to runs/signoff.csv
   SIGNOFF FAIL harq_rx (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; open: rtl

The project's own checks on the same database:

.. code-block:: text

   XCHECK PASS                 RTL and final netlist, 1,000 cycles, no control output unknown after reset
   DESIGN FIGURES PASS         SLVT 16.62% of cells (limit 28%), utilization 58.50%
   FEEDTHROUGH PASS            272 bits, exactly 2 core_clk register stages each
   SCAN FLUSH PASS             16 chains of 1,245 to 1,269 flops, 20,256 flops, 1,397 shift cycles, 126 s
   LATENCY PASS
   clock report (6_final, extracted parasitics, run by hand after the make target stopped on the clock-tree
   database's misses):
     slow: core_clk skew 109.1 ps (limit 80) MISS, insertion 384.9 ps (limit 350) MISS,
           ctrl_clk to core_clk 1.4 ps, rx_fclk capture insertion 140.0 ps,
           rx_fclk lane 2 spread 26.3 ps (limit 25) MISS, across lanes 26.3 ps
     fast: core_clk skew 87.5 ps MISS, insertion 282.1 ps, ctrl_clk to core_clk 11.6 ps,
           rx_fclk lane 2 spread 23.9 ps, across lanes 23.9 ps

What the misses say
-------------------

Routing, LVS and DRC all come from the detailed route's 69,989 violations after two iterations, and setup, the
electrical slews and the clock slews come mostly from wires that detour round them, since no timing repair ran after
routing. These need a layout that routes clean, which is the next pass's work (:doc:`backend-02`).

Static IR drop is a miss of its own. The worst drop sits on the sequence table's four ``fakeram_256x64`` macros in the
north-east corner, not on the parity row whose mesh the plan made denser, so the feed of that corner's macro rails
is the first thing to look at. The parity banks' own drop was not read from this run.

The worst hold misses at FF are on SI pins between parity read words. The chain order by clock arrival after the
clock trees (:doc:`backend-02`) is meant for such links, but its effect after routing has not been measured. The ``rtl`` items are the register names of the flop
naming step, which the post-freeze synthesis fixes.

The clock-tree targets are missed the same way as after the clock trees: ``core_clk`` skew 109.1 ps and insertion
384.9 ps at SS, and the ``rx_fclk`` lane 2 spread is now 26.3 ps against 25 ps.
