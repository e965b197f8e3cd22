Integration
===========

``harq_rx`` is one hardened block of the gateway, placed four times, once beside each 100 GbE MAC. Each copy takes its
MAC's frames on the west edge, sends packets and NACKs to the video pipeline and the transmit engine on the east edge,
and is programmed from the register bus on the north edge. The packetizer's 272-bit egress stream crosses each copy from
south to north through a feedthrough. This page gives what you need to place, clock, reset, power, test and time the
block at the chip level. The ports and registers are specified in :doc:`interface`, and the floorplan and budgets are
derived in :doc:`plan`.

The die is 287.334 x 192.240 um. The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, so the chip
must not route any signal over it, on any layer, and its own power grid joins the block only at the block's M9 supply
pins. The packetizer's stream therefore crosses the block through the feedthrough.

Pins and sides
--------------

Every signal pin stands on the die edge. Pins on the east and west edges alternate between M4 and M6, and pins on the
north and south edges between M5 and M7. The LEF abstract gives each pin's place.

.. list-table::
   :header-rows: 1
   :widths: 10 40 18 32

   * - Edge
     - Ports
     - Layers
     - Neighbour
   * - West
     - ``rx_data[127:0]`` and ``rx_side[15:0]`` in lane order from the south, lane 0 first, with ``rx_rst_n`` and
       ``rx_fclk`` between lanes 1 and 2, on a 0.864 um pitch
     - M4 and M6 (``rx_fclk`` on M6, ``rx_rst_n`` on M4)
     - the MAC, which abuts this edge
   * - East
     - ``m_axis_*``, then ``nack_*``, on a 0.576 um pitch
     - M4 and M6
     - the video pipeline and the transmit engine
   * - North
     - ``s_axil_*`` over the west part; ``core_rst_n``, ``core_clk``, ``ctrl_clk`` and ``ctrl_rst_n`` in the middle;
       ``ft_out[271:0]`` over the two middle parity banks
     - M5 and M7 (clocks and core resets on M5)
     - the register bus, the transmit MAC, the clock and reset distribution
   * - South
     - ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` over the west part; ``ft_in[271:0]`` over the two middle
       parity banks
     - M5 and M7 (``scan_en`` and ``scan_out`` on M5, ``scan_in`` on M7)
     - the scan controller and the packetizer
   * - M9
     - ``VDD`` and ``VSS``, 82 strap shapes each
     - M9
     - the chip's power grid

Each ``ft_in[i]`` pin stands at the same x as ``ft_out[i]``, so the four copies of the block can be stacked with the
stream passing straight through.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 850 MHz
     - chip PLL
   * - ``ctrl_clk``
     - 425 MHz
     - chip clock generator, synchronous to ``core_clk`` and rising on every second ``core_clk`` rising edge
   * - ``rx_fclk``
     - 781.25 MHz
     - forwarded by the MAC with its data, asynchronous to both other clocks

The block times ``core_clk`` and ``ctrl_clk`` as one synchronous system, and its ``ctrl_clk`` tree is balanced to
within 30 ps of the mean ``core_clk`` insertion. You must deliver the two clocks to the block's pins with their rising
edges aligned, and count the skew between the two pins in the chip's own budget. Every path between ``rx_fclk`` and
``core_clk`` goes through the ingress FIFO's synchronizers, so ``rx_fclk`` needs no relation to the chip's clocks.

The Liberty views carry each clock's insertion inside the block as its minimum and maximum clock tree path. Time the
block with propagated clocks, so that the chip's tree is balanced against that insertion, and load one corner of the
block's Liberty in each STA session. With both corners loaded in one session, OpenSTA took the block's insertion from
the SS view at FF as well, and the FF clock-to-output came out about 100 ps short, which shows hold misses at the chip
that are not there.

.. list-table:: Clock insertion in the timing views of the post-freeze routed layout, rising edge (run views-01)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``core_clk``
     - 253.9 ps
     - 362.7 ps
     - 179.1 ps
     - 273.9 ps
   * - ``ctrl_clk``
     - 305.8 ps
     - 326.6 ps
     - 208.6 ps
     - 225.0 ps
   * - ``rx_fclk``
     - 79.9 ps
     - 168.3 ps
     - 57.1 ps
     - 116.8 ps

In scan shift every clock pin runs at 100 MHz.

Port budgets
------------

Each budget is the external delay that the block's constraints give the chip. An input budget is the time that the
chip's path may take from its clock edge to the block's pin, and an output budget is the time that the chip's path
needs from the block's pin to its capturing edge. The budgets count from the mean arrival of the port's clock at the
block's own registers, not from the clock pin, so a chip-level clock tree that delivers the pin's edge early or late
moves the budget with it. The MAC lanes are the exception, since they are source-synchronous and count from ``rx_fclk``
at its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 40

   * - Ports
     - Clock
     - External delay, ``func``
     - Counted from
   * - ``rx_data``, ``rx_side``
     - ``rx_fclk``
     - 80 ps (min) to 240 ps (max)
     - the ``rx_fclk`` edge at the block's pin
   * - ``m_axis_*`` in and out
     - ``core_clk``
     - 530 ps
     - the mean ``core_clk`` arrival
   * - ``nack_*`` in and out
     - ``core_clk``
     - 470 ps
     - the mean ``core_clk`` arrival
   * - ``s_axil_*`` in and out
     - ``ctrl_clk``
     - 940 ps
     - the mean ``ctrl_clk`` arrival
   * - ``ft_in``, ``ft_out``
     - ``core_clk``
     - 640 ps
     - the mean ``core_clk`` arrival
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of the period (352.94 ps on ``core_clk``)
     - the mean arrival of that clock
   * - ``core_rst_n``, ``ctrl_rst_n``, ``rx_rst_n``
     - none
     - asynchronous, within 1176.47 ps of the pin to the synchronizer, no hold check
     - the pin
   * - every port in ``shift``
     - each clock at 10 ns
     - 3,000 ps
     - the mean arrival of the port's clock

The minimum external delay is 0 ps on every clocked port but the MAC lanes, so the chip must meet hold at the block's
pins on its own side. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output in
both modes. The Liberty views count no driver at any pin, so the chip's own drivers are added when you time the top.

The MAC's data must change between 80 and 240 ps after ``rx_fclk`` rises at the block's pins. Because the MAC abuts the
west edge, the wires between the two must keep the clock and the 144 data bits within that window. The arrival of
``rx_fclk`` at each lane's capture flops is tabulated in :doc:`rx_fclk_arrival`.

Feedthrough
-----------

``ft_out[i]`` equals ``ft_in[i]`` delayed by exactly two ``core_clk`` cycles. The two register stages have no reset and
no other logic, and they keep running during every reset of the block as long as ``core_clk`` runs. After power-up
``ft_out`` is unknown for the first two cycles. The packetizer's pipeline must count the two stages.

The first stage sits beside ``ft_in`` and the second beside ``ft_out``, and each side is budgeted with 640 ps of
external delay, counted from the mean ``core_clk`` arrival at the block's registers. The chip's path into ``ft_in`` may
therefore take up to 640 ps after that edge, and its path from ``ft_out`` must fit in 640 ps before the next edge. The
source and destination flops sit a block away, and these budgets include that wire. Between its two stages the
feedthrough has a whole cycle inside the block.

Resets
------

Each clock domain has its own active-low reset pin (``core_rst_n``, ``ctrl_rst_n``, ``rx_rst_n``). The pins may fall and
rise at any time, because each is synchronized by two flops in its own domain, but each must stay low for at least 16
``ctrl_clk`` cycles (37.65 ns) while all three clocks run. The longest chain of flops that a reset must pass while it is
held needs under 9 ns, and the margin lets the chip's reset logic count the length in one clock. A shorter pulse may
reset only part of the logic and is not allowed. Reset is synchronous inside the block, so a reset applied without its
clock has no effect.

At power-up, start all three clocks, hold the three pins low for at least 37.65 ns, and release them in any order. The
block is ready when ``STATUS.initializing`` reads 0, within 320 ``core_clk`` cycles after ``core_rst_n`` rises. The
register slave accepts transfers once both ``ctrl_rst_n`` and ``core_rst_n`` are high, and holds its ready signals low
until then, so software can start as soon as the resets are released.

In operation each pin may be used alone. An ``rx_rst_n`` pulse restarts the ingress after a MAC fault and keeps the
window and the registers. A ``ctrl_rst_n`` pulse restores the registers to their reset values. A ``core_rst_n`` pulse
restarts the receiver, and the first two beats on ``m_axis_`` after it close any packet that it cut. The feedthrough is
never reset.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects shift for every
chain, and it must be low in functional operation. In shift the chip's scan controller runs all three clock pins at
100 MHz together with their rising edges aligned. Chain lengths are balanced within 10%, about 1,260 flops each
(20,259 flops in all).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Chains
     - Contents
   * - ``rx_fclk`` chains
     - ``rx_fclk`` flops only
   * - ``core_clk`` chains
     - ``core_clk`` flops only
   * - the shared chain (chain 15 in the current stitch)
     - the 326 ``ctrl_clk`` flops as one segment at the head, then a lockup latch (``DLLx1``, clocked by ``ctrl_clk``
       and open while it is low), then 945 ``core_clk`` flops

The ``ctrl_clk`` flops are too few for a chain of their own within 10% of the others, so they share a chain with
``core_clk`` flops. The latch passes the last ``ctrl_clk`` bit half a shift period after the ``ctrl_clk`` edge, so the
step to the first ``core_clk`` flop holds for any skew between the two clock pins up to 5 ns in shift. The ASAP7 scan
flop has only an inverted output, so a chain inverts at every flop. The netlist view gives each chain's exact order,
length and inversions, and ``scan_out`` is low until the chains are stitched.

Power
-----

The block has one supply, VDD (0.7 V nominal, 0.63 V at SS), and its ground VSS. Its mesh uses M8 and M9 over the whole
core, macros included, and has no straps below M8. The followpin rails on M1 and M2 and the SRAMs' M4 rails reach the
mesh through via stacks under the M9 straps. The block's supply pins are its M9 straps, and the chip's grid must feed
them from above. M8 and M9 over the block belong to the block, so the chip must place no wire of its own on them there.

The SRAMs draw 153 mW at SS by the specification's figures (14.4 mW for each of the eight 256x128 macros and 9.4 mW for
each of the four 256x64 macros, the macros' own Liberty power with the specification's 12 and 7 mW added), 115 mW of it
over the parity row in the middle of the block, so the chip's grid should feed the block's straps along that row.
The cells' power follows the workload run's activity and is recorded in ``runs/``.

The block's drop is judged with the chip's bumps placed over it on a 50 um pitch for each rail, VDD at x and y of 25,
75, 125 and so on, and VSS at 50, 100, 150 and so on, in um from the die's lower left corner. Each bump's pad is 16 um
wide and feeds every M9 strap of its net that lies under it, at the bump's height. ``scripts/power_sources.tcl`` writes
these feed points from the floorplan into ``signoff/harq_rx.toml``. A chip with a coarser bump pitch or fewer bumps over
the block must check the block's drop again with its own feed points.

Power grid
~~~~~~~~~~

``flow/harq_rx/pdn.tcl`` builds the grid, and ``doc/plan.rst`` (power grid) gives its reasons.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Shapes
     - For the chip
   * - M9
     - 2.572 um straps over the whole die height, VDD and VSS alternating every 3.572 um, 1.0 um apart; the first VDD
       strap is placed so that every bump column of the map above lies over the middle of a strap of its net
     - the block's supply pins; feed them from above only
   * - M8
     - 0.23 um strips on every followpin rail, on the rail's net, over the whole core width and the macros, 0.04 um
       apart, tied to each strap of their net by V8 arrays or the stacks
     - taken by the block; no chip wire over the block
   * - M2 to M9, M4 to M9
     - via stacks of 3 cuts at each crossing of a strap with a followpin rail or an SRAM's M4 rail of its net
     - none
   * - M1, M2
     - followpin rails, 0.018 um, at the rows' 0.27 um pitch
     - none

The grid has no ring. A chip grid that reaches the block through other layers than M9, or at other points than the
bump map above, changes the block's drop and must be checked again with the chip's own feed points.

IR drop share
~~~~~~~~~~~~~

The block's share of the static IR drop is 3% of 0.63 V at SS, 18.9 mV per rail, counted from the bumps above it. The
drop in the chip's grid up to the block's supply pins comes on top, so the chip must share its own limit between its
grid and the block's 3%. With the bump map above, sign-off's ``ir`` check measured 11.3 mV (1.79%) on VDD and
16.7 mV (2.65%) on VSS at SS on the release layout (run signoff-04, ``runs/signoff-04.rst``; 10.84 and 16.90 mV on
the second routed layout, run signoff-03; 10.2 and 16.7 mV on the ECO's layout, run signoff-07). VSS's worst point lies at the sequence table, whose north edge lies 39 um
from the nearest VSS bump row.

Hand-off views
--------------

``make views`` writes the views from the final routed database, each in an OpenROAD session of its own, into
``build/harq_rx/views/``, and then loads each of them once as the chip's flow would. The README lists each view with
its file and corner.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the layout, with the ASAP7 cells merged; the SRAMs have no layout in the kit and appear as empty cells
   * - LEF
     - the abstract, with the signal pins, obstructions on M1 to M9, and ``VDD`` and ``VSS`` on M9
   * - Liberty
     - one timing model at SS and one at FF, each written alone in its session from the functional constraints
       without ``set_driving_cell``, so no arc carries the driver's delay
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics at SS and FF, from the kit's one set of extraction rules
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``, as the block was timed

The Liberty views carry the SRAMs' typical-only timing with a 10% derate, so their figures through the SRAMs are
estimates. Time the block with the same external delays at its pins as listed above.
