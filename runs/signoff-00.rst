Whole sign-off on the clock-tree database
=========================================

Before the routed database existed, the whole configuration ran once (``signoff run signoff/harq_rx.toml -D
flow_build=build/probe/harq_rx -j 8``, 28 minutes) on a probe build: the frozen RTL's synthesized netlist and its
clock-tree database (``build/backend/s3``) with the ECO stage's removal of the ``scan_out`` tie-offs. It has no
wires and no GDS, so the layout and timing checks could not run, but every other check reached its verdict.

.. code-block:: text

   PASS   lock, design, bench, coverage (lines 97.7%, branches 96.4%), mutants (90%, 70%)
   PASS   gatesim      24 of 24 items, 1093 s
   PASS   size         2 of 2 items (97,082 cells, 89,634 logic cells, 20,256 registers)
   PASS   equiv        6 of 6 items, 170 s
   FAIL   rtl          3 of 6 items, 1632 s
   PASS   structure    7 of 7 items
   PASS   crossings    6 of 6 items (2,224 crossings)
   PASS   placement, macros, grid
   FAIL   routing      the layout holds no routed net
   ERROR  power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
          (no routed net, no GDS)
   ERROR  record       runs/signoff.csv has no row for harq_rx
   PASS   goals        bench_ingress_gbps 100.0

Two earlier partial runs of structure and crossings on the same probe had found the register bus's constant low
response bit and unread low address bits, the FIFO pointers' top bit that synthesis keeps under its binary name, and
a reset crossing entry for the shift mode that matched nothing (sign-off does not search the shift mode). The
configuration lists the first three with their reasons and no longer has the fourth.

The ``rtl`` check compares the final netlist with the RTL with ``scan_en`` held at 0 and fails three of its items:

.. code-block:: text

   outputs: 1 of 544 outputs differ from the RTL: s_axil_wready
   registers: 1808 of 19321 registers' next states differ from the RTL: expiry[17], expiry[18], ...
   macros: 36 of 1412 macro inputs differ from the RTL: u_seq_table.g_bank[3].u_bank.u_ram/addr_in[0], ...
   note: 1537 registers of the RTL have no partner: u_seq_table.lane_fifo[3][10], ...
   note: 1120 registers of the final netlist have no partner: _135968_, s_axil_bresp[1], ...

``equiv`` proves the final netlist equal to the synthesized one, and ``gatesim`` passes the bench on both netlists.
The cause is in the names, not the logic. The flop naming step of ``flow/synth.tcl`` runs ``memory -nomap``, whose
``memory_share`` merges the words of small arrays into one wide word (the synthesis log shows ``slot_longest: created
1 $dff of width 128``), so ``u_controller.slot_present[0][0..319]`` stands for the RTL's ``slot_present[0..15][0..19]``
and only word 0 pairs by name. It also moves a few address flops of the register decode and the controller's queues
into ROM read ports, where no RTL register matches them. ``s_axil_wready``, which synthesis merges with
``s_axil_awready``, and ``expiry[17]`` differ only through such unpaired registers. Running that step with ``memory
-nomap -nowiden -nordff`` keeps every array word under its RTL name (21,030 named flop bits, none without a name, in a
run of the synthesis up to that step). The change needs a new synthesis and a new back end, so the three items stay
in ``signoff/pending``.

The project's own checks ran on the same probe: ``make scan-flush`` flushed all 16 chains (1,245 to 1,269 flops,
20,256 flops, 1,397 shift cycles in 134 s, each chain's pattern back inverted), ``make feedthrough-check`` traced
272 of 272 bits through exactly two ``core_clk`` stages, and ``make xcheck-gates`` found all 48 control output bits
known in all 1,000 cycles after reset on the netlist. Before the ECO stage removed the 16 tie cells and 16 buffers
that the stitch had left on nets named after the ``scan_out`` ports, the written netlist drove each ``scan_out`` twice,
and the flush saw every chain unknown whenever it carried a 1.
