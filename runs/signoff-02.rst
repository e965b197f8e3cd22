Whole sign-off on the routed database of the post-freeze RTL
============================================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran the whole configuration in both modes at SS, TT and FF on
the post-freeze routed database (route-05 in :doc:`backend-02`, built in a separate checkout of 3cf6146, where
``lock`` finds no locked copy to compare and is not applicable). The open items of ``signoff/pending`` turn the
checks that they name from FAIL to OPEN. The verdict, with the change against :doc:`signoff-01`:

.. code-block:: text

   PASS   size, structure, bench, design, crossings, coverage, placement, mutants, grid, parasitics, corners,
          exceptions, constrained, sdc, macros, power
   FAIL   equiv        5 of 6 items: 2 of 20,259 registers differ from the synthesized netlist,
                       cfg[203]_reg and nack_data[59]_reg (passed on the frozen RTL)
   FAIL   gatesim      15 of 24 items: NACK SSRC bit 27 wrong in 9 tests (passed on the frozen RTL)
   OPEN   rtl          5 of 6 items (outputs and macros now pass): cfg[203], nack_data[59], m_axis_tuser[16]
   OPEN   lvs          1,222 shorts (1,508)
   OPEN   drc          21 of 24 rules fail; M4.S.2 572 (903), M4.S.1 128 (222), M4.AUX.3 123 (225)
   OPEN   slack        setup/func/SS -153.59 ps, 423 of 41,993 endpoints, 16.32 ns in all (-222.96 ps, 901)
                       hold/func/FF -54.58 ps, 378 endpoints (-38.48 ps, 182); hold/func/SS -32.33 ps, 14
                       endpoints; shift the same for hold
   OPEN   clocks       rx_fclk port skew 69.4 ps (at most 64), 17 of 147 port registers (65 of 146);
                       clock pin slew 176.2 ps at TT (at most 60), 463 of 20,259 pins (269)
   OPEN   electrical   slew over 320 ps on 2,046 pins at SS (2,948), worst 1,039 ps on parity write-back SE pins;
                       capacitance 24.2 fF against 23.04 fF on 2 pins
   OPEN   ir           38.37% on VDD, 31.21% on VSS, at the same sequence-table macros (run ir-01)
