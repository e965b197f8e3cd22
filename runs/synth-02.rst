Repeatability of synthesis
==========================

Two syntheses of the same inputs gave different netlists (97,061 and 97,140 cells on the post-freeze RTL, and 97,132
and 97,402 in later runs). To find the step that diverges, a copy of ``flow/synth.tcl`` wrote the design as RTLIL and
its statistics after elaboration, after flattening, after generic synthesis, after flop mapping and after ABC, and ran
twice side by side on the same inputs.

.. list-table::
   :header-rows: 1

   * - Runs
     - Elaboration
     - After flatten
     - Generic synthesis
     - Netlist
   * - a, b (``read_slang --threads 8``)
     - same
     - different (wire order)
     - different (35,280 and 35,268 wires)
     - 97,140 and 97,151 cells, different
   * - c1, c2 (``read_slang --threads 1``)
     - same
     - same
     - same
     - 97,139 cells each, byte-identical ``1_synth.v``
   * - d1, d2 (8 threads, design written and read back after elaboration)
     - same
     - different
     - different
     - 97,083 and others, different

The elaborated design was the same in every run. The order of wires first differed after flattening, and the passes
after it follow that order, so ``opt_merge`` and ABC saw a different netlist from run to run. Writing the design out
and reading it back did not remove the order.

``flow/synth.tcl`` now elaborates with ``read_slang --threads 1``. Elaboration takes a few seconds more, and a whole
synthesis still takes about four minutes.

This did not remove the cause. Two later syntheses of the same inputs with one-thread elaboration, one in
``build/harq_rx`` and one in another folder at another time, gave 98,466 and 98,499 cells, again differing in the flat
module's ABC mapping. The runs c1 and c2 had build paths of equal length and ran side by side. The row
``synthesis_repeat`` stayed in ``signoff/pending`` until :doc:`synth-03` found the cause in ``splitnets``, which also
explains runs a and b. Elaborating on one thread is kept, since it costs only a few seconds.
Not checked: repeatability across machines or across Yosys versions.
