Clock trees against sign-off's clock check
==========================================

The sign-off of the post-freeze layout (:doc:`signoff-02`) left the clock check open on two items, and the project's
clock report missed ``core_clk``'s skew and insertion. Each trial below ran ``flow/harq_rx/clock.tcl`` directly on a
copy of the post-freeze ``3_place.odb`` at 4 threads. Figures are from ``scripts/clock_report.tcl`` on the trial's
``4_cts.odb``, one session a corner, with placement-estimated parasitics and clock wires on M5, so they are not
comparable one to one with the routed figures of sign-off.

rx_fclk port skew
-----------------

Sign-off reported:

.. code-block:: text

   port_skew/func/SS/rx_fclk  0.069413 ns (at most 0.064), u_capture.capture_data[13]_reg/CLK at 0.1073,
                              mean 0.1767; 17 of 147 port registers over

The project's lane figure (26.3 ps) is the spread of the 36 capture flops of one lane, and it cannot see this. The
147 port registers are the 144 capture flops that ``rx_data`` and ``rx_side`` reach and the three registers at the
ends of the two ``rx_fclk`` scan chains. Sign-off's mean, however, is the one that ``at_mean_arrival`` gives the
constraints: the mean over all 2,490 ``rx_fclk`` registers, clock gates and macros aside, each taken midway between
early and late latency. 2,176 of those are FIFO entry flops behind 16 clock gates, which arrived at 181 to 190 ps,
while the capture flops arrived at 107 to 124 ps. The mean therefore sat at 176.7 ps, the capture flops 53 to 69 ps
ahead of it, and 17 of them outside the window of 64 ps (5% of 1,280 ps). The clock stage had removed the tree
builder's delay buffers on ``rx_fclk`` to keep the capture flops under 200 ps, which opened this gap.

``scripts/clock_report.tcl`` now measures the capture flops against that mean at SS, TT and FF, and the clock-pin
slew at TT against sign-off's 60 ps. On the old clock-tree database it fails as sign-off did:

.. code-block:: text

   clock report: slow/func: rx_fclk capture flops from -70.1 to -54.0 ps of the registers' mean 196.3 ps, 45 outside 64.0 ps
   clock report: slow/func: rx_fclk capture window 70.1 ps, limit 64.0: MISS
   clock report: typical/func: clock-pin slew at u_seq_table.g_bank[0].u_bank.u_ram/clk 105.6 ps, limit 60.0: MISS

The clock stage now moves the FIFO's gates as early in the tree as they can go and delays the capture flops and the
other plain ``rx_fclk`` leaves to 20 ps ahead of the FIFO entries, with chains of ``BUFx2`` in front of their leaf
buffers.

On the same placement (``build/harq_rx/4_cts.odb``, 109,179 cells, 5,043 hold buffers, slack -0.2 ps setup at SS
and -0.2 ps hold at FF, as before) the clock report gives:

.. list-table:: rx_fclk capture flops, estimated parasitics (ps)
   :header-rows: 1

   * - Corner
     - Window before
     - Window after
     - Worst lane spread after
     - Capture insertion after
   * - SS
     - 70.1 (45 flops outside 64)
     - 14.3
     - 7.8
     - 192.5
   * - TT
     - 54.4
     - 11.6
     - 6.7
     - 145.3
   * - FF
     - 46.7
     - 10.9
     - 6.8
     - 120.7

``ctrl_clk`` stays within 0.6 ps (SS) and 9.5 ps (FF) of ``core_clk``'s mean insertion. The capture insertion at SS
is 7.5 ps under its limit on estimated wires, so it needs watching on the routed layout.

core_clk trials
---------------

The tree builder times a clock gate's clock pin like a flop's. With its own insertion delay (the flow before these
trials) it pads the gates' inputs to the plain leaves, so the 60 gated branches of ``core_clk`` arrive late by the
gate and two or three levels below it. The worst clock path of the old database shows it:

.. code-block:: text

   delaybuf_42_core_clk ... clkbuf_leaf_16_core_clk    314.0   (eight delay buffers ahead of the gate)
   u_parity.u_row_bank[1]/u_buffer_gate.u_icg/GCLK       349.7
   u_parity.u_row_bank[1]/buffer_address[6]_reg/CLK      424.1

The trials turned the tree builder's insertion delay off, moved each gate (in groups, through a feed buffer) to a
tree net that reaches it in time, and delayed every leaf more than 10 ps ahead of the 95th percentile of the plain
leaves with ``BUFx2`` chains. A trunk ran from the north pin to the parity channel nearest the centre (x = 124.2 um,
y = 96.1 um). The gates converged, but the plain tree kept a late tail of a few hundred sinks, leaves far from their
parent on long lower-level wires, and that tail sets the skew:

.. list-table:: core_clk trials, estimated parasitics (skew and insertion in ps, SS / FF)
   :header-rows: 1

   * - Trial
     - Leaf clusters
     - Skew
     - Insertion
     - TT clock-pin slew
     - Hold buffers
     - Setup SS, hold FF
   * - old tree
     - 50 within 80 um, ``BUFx24``
     - 114.6 / 84.6
     - 424.1 / 296.2
     - 105.6 ps, 83 pins over 60
     - 4,986 (:doc:`backend-02`)
     - -0.2, -0.2 ps
   * - t3
     - 20 within 30 um, ``BUFx12f``
     - 105.4 / 114.0
     - 420.6 / 320.4
     - 209.2 ps, 81 pins
     - 6,579
     - +1.0, -15.1 ps
   * - t4
     - 30 within 45 um, ``BUFx16f``
     - 117.0 / 109.2
     - 402.6 / 306.4
     - 104.8 ps, 85 pins
     - 10,264
     - +0.8, -10.1 ps
   * - t5
     - 30 within 45 um, ``BUFx16f``
     - 156.2 / 142.9
     - 447.0 / 339.5
     - 104.8 ps, 85 pins
     - 6,346
     - -15.4, -9.1 ps

In t3 and t4 the trunk had only its branch buffer (t3) or its turn buffer (t4), and each leaf got one delay buffer a
pass, because ``insert_buffer`` with a single load pin renames the buffer and the chain lost its head. t5 had the
whole trunk and whole chains, and so balanced more leaves up to the target while the tail stayed, which widened the
skew. A further trial (t6) that also moved late plain leaf buffers like gates left ``core_clk`` at 291.7 to 511.4 ps
before legalization and was stopped.

None of the trials met 80 ps of skew or 350 ps of insertion at SS, and each needed more hold buffers than the old
tree, so the clock stage keeps the old ``core_clk`` tree (clusters of 50 within 80 um, the tree builder's insertion
delay on). The trial code is not in the flow. The TT slew misses lie at the SRAM clock pins of the sequence table
(105 to 209 ps, driven from upper tree levels over long wires) and at 60 to 93 ps on gated leaves of the parity read
words in the channels.

What was not checked
--------------------

Routing, the ECO stage and sign-off were not run on any trial. The shift mode was not measured. The hold repair of
each trial left some hold at FF (worst -9 to -15 ps) that the ECO stage would have to take.
