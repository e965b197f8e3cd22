Integration
===========

``harq_rx`` is one hardened block of the gateway, placed four times, once beside each 100 GbE MAC. Each copy takes its
MAC's frames on the west edge, sends packets and NACKs to the video pipeline and the transmit engine on the east edge,
and is programmed from the register bus on the north edge. The packetizer's 272-bit egress stream crosses each copy from
south to north on its way to the transmit MAC. This page lists what the chip needs to place, clock, reset, power and
time the block. The ports and registers are specified in :doc:`interface`, and the floorplan and budgets are derived in
:doc:`plan`.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``rx_fclk``, ``rx_rst_n``, ``rx_data[127:0]``, ``rx_side[15:0]``, in lane order, with ``rx_fclk`` between lanes 1
       and 2
     - the MAC, which abuts this edge
   * - East
     - ``m_axis_*`` and ``nack_*``
     - the video pipeline and the transmit engine
   * - North
     - ``s_axil_*``, ``ft_out[271:0]``, ``core_clk``, ``ctrl_clk``, ``core_rst_n``, ``ctrl_rst_n``
     - the register bus, the transmit MAC, the clock and reset distribution
   * - South
     - ``ft_in[271:0]``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - the packetizer and the scan controller

``ft_in`` and ``ft_out`` pins stand at the same x, so a copy of the block passes the packetizer's stream straight
through. The LEF gives every pin's layer and place. Pins on the north and south edges are on M5 and M7, and pins on the
east and west edges on M4 and M6.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 850 MHz
     - chip PLL
   * - ``ctrl_clk``
     - 425 MHz
     - chip clock generator, synchronous to ``core_clk``, rising on every second ``core_clk`` rising edge
   * - ``rx_fclk``
     - 781.25 MHz
     - forwarded by the MAC with its data, asynchronous to both other clocks

The block times ``core_clk`` and ``ctrl_clk`` as one synchronous system and balances its ``ctrl_clk`` tree to within 30
ps of the ``core_clk`` tree's insertion. The chip must therefore deliver the two clocks to the block's pins with their
rising edges aligned, and count the skew between the two pins in its own budget. Every path from ``rx_fclk`` to
``core_clk`` goes through the ingress FIFO's synchronizers, so ``rx_fclk`` needs no relation to the chip's clocks.

The MAC's data must change between 80 and 240 ps after ``rx_fclk`` rises, measured at the block's pins. Because the MAC
abuts the west edge, the wires between the two must keep the clock and the 144 data bits within that window.

In scan shift every clock pin runs at 100 MHz.

Resets
------

Each clock domain has its own active-low reset pin. The pins may fall and rise at any time, because each is synchronized
inside, but each must stay low for at least 16 ``ctrl_clk`` cycles (37.65 ns) while all three clocks run. Reset is
synchronous inside the block, so a reset applied without its clock has no effect.

At power-up, start all three clocks, hold the three pins low for at least that time, and release them in any order. The
block is ready when ``STATUS.initializing`` reads 0, within 320 ``core_clk`` cycles after ``core_rst_n`` rises. The
register slave accepts transfers once both ``ctrl_rst_n`` and ``core_rst_n`` are high, and it holds its ready signals
low until then, so software can start as soon as the resets are released.

In operation each pin may be used alone. An ``rx_rst_n`` pulse restarts the ingress after a MAC fault and keeps the
window and the registers. A ``ctrl_rst_n`` pulse restores the registers to their reset values. A ``core_rst_n`` pulse
restarts the receiver, and the first two beats on ``m_axis_`` after it close any packet that it cut. The feedthrough is
never reset.

Hand-off views
--------------

The Makefile builds the hand-off views from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout, with the ASAP7 SRAM views merged
   * - LEF
     - the abstract, with pins, obstructions on M1 to M7, and the M8 and M9 supply pins
   * - Liberty
     - one timing view for each corner and mode, each written by a separate tool run, from an SDC without driving
       cells so that no port's arc carries the driver's delay
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``

The Liberty views carry the SRAMs' typical-only timing with its 10% derate, so their figures are estimates in the same
sense as the block's own.

Power
-----

The block has one supply, VDD (0.7 V nominal, 0.63 V at SS), and its ground VSS, both on the M9 straps of its mesh.
Signals use M1 to M7 and the mesh uses M8 and M9, so the chip's grid joins the block on its M9 straps. No routing layer
is left free above the block, so chip signals cannot cross it, and the packetizer's stream crosses through the
feedthrough instead. The SRAMs draw 124 mW (12 mW for each of the eight 256x128 macros and 7 mW for each of the four
256x64 macros), 96 mW of it over the parity row in the middle of the block, so the chip's grid should feed the block's
straps along that row. The cells' power follows the workload run's activity and is recorded in ``runs/``.

The block's drop is judged with the chip's bumps placed over it on a 50 um pitch for each rail, VDD at x and y of 25,
75, 125 and so on, and VSS at 50, 100, 150 and so on, in um from the die's lower left corner. Each bump's pad is 16 um
wide and feeds every M9 strap of its net that lies under it, at the bump's height. ``scripts/power_sources.tcl`` writes
these feed points from the floorplan into ``signoff/harq_rx.toml``. A chip with a coarser bump pitch or fewer bumps over
the block must check the block's drop again with its own feed points.

The block keeps its own static IR drop within 3% of 0.63 V, 18.9 mV per rail. The drop in the chip's grid up to the
block's supply pins adds to that figure, so the chip must share its limit between its own grid and the block's.

Feedthrough
-----------

``ft_out`` equals ``ft_in`` delayed by exactly two ``core_clk`` cycles. The two register stages have no reset and no
other logic, and they run during every reset of the block as long as ``core_clk`` runs. The packetizer's pipeline must
count these two stages. Each side is budgeted with 640 ps of external delay, because the source and the destination
flops sit a block away, so the chip's path into ``ft_in`` may take up to 640 ps after the clock edge, and its path from
``ft_out`` must fit in 640 ps before the next edge, both counted from the mean clock arrival at the block's port
registers.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Port delays
   * - ``func``
     - ``core_clk`` 1176.47 ps, ``rx_fclk`` 1280 ps, ``ctrl_clk`` 2352.94 ps, with setup uncertainties of 35, 40 and 60
       ps and 8 ps for hold
     - ``rx_data`` and ``rx_side`` 80 to 240 ps after ``rx_fclk`` at the pin, ``m_axis_`` 530 ps, ``nack_`` 470 ps,
       ``s_axil_`` 940 ps, ``ft_`` 640 ps, ``scan_`` 30% of the period
   * - ``shift``
     - every clock at 10 ns, ``scan_en`` at 1 by case analysis
     - every port at 30% of the period

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in both modes. The only exceptions are the
crossing from ``rx_fclk`` into ``core_clk`` and the three reset inputs, each bounded by a maximum delay of one
``core_clk`` period that ignores clock latency, with its hold check removed. Each exception in the SDC has its reason
written above it. When you time the block at the chip level, apply the same external delays at its pins.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain, so the chip's scan
controller must shift all three clock pins at 100 MHz together. ``scan_en`` selects shift for every chain. The stitched
netlist gives each chain's length and its inversions. ``scan_out`` is low until the chains are stitched.
