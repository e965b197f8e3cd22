First synthesis and the slot count
==================================

The first synthesis of the full RTL (``flow/synth.tcl`` at SS with LVT, RVT and SLVT cells, ``SLOTS`` = 16) gave far
more cells than the plan's estimate.

.. code-block:: text

      75688 9.98E+03 cells                                   (flat part)
       2058  242.174 cells                                   (each of the eight parity_bank instances)
      92152 1.19E+04 cells
      18204 5.31E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for top module '\harq_rx': 11919.937320

The flops are spread over the units (decision 2,997, controller 2,860, ingress FIFO 2,379, parity banks 2,352,
egress 1,848, sequence table 1,474, parity store 1,297, parser 794, feedthrough 544). Every ASAP7 scan flop has only
an inverted output, so about 11,600 of the cells are the inverters behind the flops.

A slot costs about 180 flops and 400 cells in the group table, so ``SLOTS`` moves the count by about 0.5% per slot,
and the lowest allowed value of 10 would remove about 2,500 cells. That cannot bring 92,000 cells near 50,000, so the
plan's rule applies: the planned size is corrected to about 95,000 placed cells instead, which stays under the
specification's ceiling of 100,000, and ``SLOTS`` stays at 16, which keeps the largest fully protected matrix at
L = 4 (see the interface specification, "Largest FEC matrix").

The clean-clone CI run at commit 23b3c28 synthesized 98,384 cells (12,596 um2, 18,570 flops, 68 clock gates) after the
retimed control units had grown. Both figures are from ``build/harq_rx/reports/synth_stat.txt``.
