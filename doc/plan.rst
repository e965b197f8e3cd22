Plan
====

Adapazari-HARQ is the receive half of a hybrid FEC and retransmission scheme for one 100 GbE port of a remote-production
IP video gateway. The block ``harq_rx`` takes Ethernet frames from the MAC, finds the RTP media stream and its row and
column SMPTE 2022-1 FEC streams, keeps the running XOR of every open FEC group in SRAM, recovers a packet when its group
has one hole, and otherwise asks the sender for it with a generic NACK. It is built flat, as one level, in ASAP7 at an
850 MHz core clock, with about 50,000 placed cells and 12 SRAM macros. The gateway carries four copies, one per port.

What you see at the ports and registers is specified in :doc:`interface`, the unit contract in :doc:`microarchitecture`,
and what chip integration needs in :doc:`integration`. The specification's limits are in
``signoff/harq_rx.limits.toml``.

Figures marked *estimate* rest on the plan's cell estimate or on the kit's typical-only SRAM views. The first synthesis
and placement replace the cell estimates, and ``runs/`` records what the flow reported.

Data flow
---------

A frame passes these stages in order.

#. **Lane capture.** 144 capture flops at the west edge take the four 36-bit MAC lanes on ``rx_fclk``. A decode stage
   checks parity and framing.
#. **Ingress FIFO.** Valid words enter a 16-entry dual-clock FIFO of flops, written on ``rx_fclk`` and read on
   ``core_clk`` through Gray pointers and two-flop synchronizers. It never applies backpressure.
#. **Parser.** It checks Ethernet II, IPv4 without options, UDP and RTP, selects the media port P and the FEC ports P+2
   and P+4, extracts the sequence number and the FEC header, and realigns the payload so that media byte 54 and FEC
   byte 70 both land at byte 0 of record word 1. Record word 0 carries the recovery fields.
#. **Decision.** The record words wait about eight cycles in a delay line while the sequence table and the group table
   decide whether the packet is new, inside the window, and which row and column slots it updates.
#. **Parity store.** Each accepted word is XORed into its row slot and its column slot in the same cycle.
#. **Controller.** At each packet's end, scanner expiry or recovery end, it updates the hole counts of the event's
   groups, starts recoveries, builds NACKs and declares losses.
#. **Egress.** Received packets leave cut through on ``tid`` 0, recovered packets and loss markers on ``tid`` 1. NACKs
   leave through a four-entry queue.

The estimator learns the RTT and the loss rate, sets the retry deadlines and publishes the FEC matrix that the sender
should use. The AXI4-Lite slave and the configuration run on ``ctrl_clk``. The 272-bit feedthrough of the packetizer
crosses the block from south to north in two ``core_clk`` stages of its own.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - chip PLL
     - 1176.47 ps (850 MHz)
     - 35 ps
     - parser, decision, parity store, sequence table, controller, estimator, egress, NACK queue, status, feedthrough
   * - ``rx_fclk``
     - forwarded by the MAC
     - 1280 ps (781.25 MHz)
     - 40 ps
     - capture, decode, FIFO write side and storage
   * - ``ctrl_clk``
     - chip clock generator
     - 2352.94 ps (425 MHz)
     - 60 ps
     - AXI4-Lite slave and configuration registers

Hold uncertainty is 8 ps on every clock. ``rx_fclk`` is asynchronous to the other two, and the only paths that cross it
are the FIFO's pointers and data and the reset synchronizers, each bounded to one ``core_clk`` period by a maximum delay
that ignores clock latency. ``ctrl_clk`` is phase-aligned to ``core_clk`` and rises on every second ``core_clk`` edge,
so paths between them are timed as ordinary synchronous paths. An event in one of these two domains is never sent to the
other as a one-cycle pulse. Commands travel as toggles and status as levels or counters.

The modes are ``func`` and ``shift``. In ``shift`` every clock pin runs at 100 MHz and ``scan_en`` is 1 by case
analysis. Both modes are timed at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with 5% OCV and a 10%
derate on the SRAMs, whose views are typical only. Hold is also met at FF.

Resets
------

Each domain has its own active-low pin, ``core_rst_n``, ``rx_rst_n`` and ``ctrl_rst_n``. ASAP7 has no scan flop with an
asynchronous reset, so each pin passes through a two-flop synchronizer of plain scannable flops in its own domain, and
every other flop is reset synchronously. No scan chain ends on a synchronizer's first stage. The FIFO is reset from both
sides. Each side's synchronized reset is synchronized again into the other, and both pointers are held at zero until
both sides are out of reset. The register command toggles and their core copies are reset together by either of
``ctrl_rst_n`` and ``core_rst_n``. A reset pin must be held low for 16 ``ctrl_clk`` cycles, and :doc:`interface` derives
that figure and gives each reset's effect at the ports.

Pipeline
--------

Every unit boundary is registered on the sending side, so most paths are short. Two paths are fixed by the architecture
and must close at 1176.47 ps at SS with scan flops, OCV and uncertainty:

* **Bank read, XOR and write-back.** Each parity bank reads in cycle t, XORs in t+1 and writes in t+2. The critical part
  runs from the SRAM's clock-to-output (about 240 ps, *estimate* from the typical view with its 10% derate) through a
  forwarding mux and a 128-bit XOR to the write-back register, inside the bank's channel. That leaves about 850 ps for
  the mux, the XOR and about 20 um of wire.
* **Hole-count update.** The controller takes one event a cycle and rereads and rewrites the hole counts of the event's
  groups in that cycle, so that consecutive events see each other's updates. The path is a ``SLOTS``-to-1 read of
  the group table, a decrement, a compare and the write enable, in flops of the south band.

Every other unit keeps about 14 to 18 levels of simple logic between flops. A write-back register with forwarding in
each parity bank handles the read-after-write distance that a packet boundary can create in a single-ported bank,
because updates reach one bank at least three cycles apart and reads and feedback XORs at least four. The plan's second,
buffered entry is never loaded by any legal input, so it is not built (:doc:`design_review`, P2). The sequence table
keeps its write-back buffer.

The decision delay line is sized so that the sequence-table read, the group lookup and the arriving mark of a packet
finish before its first record word reaches the parity store. The row and column of a media packet come from its offset
to the matrix base through a small reciprocal multiplier, which fits in one stage where a divider would not.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size
     - Power (specification's figure)
   * - ``fakeram_256x128``
     - 8
     - parity store, four row banks and four column banks
     - 16.72 x 84.0 um, pins on one side edge on M4
     - 12 mW each
   * - ``fakeram_256x64``
     - 4
     - sequence table
     - 16.72 x 42.0 um
     - 7 mW each

Every SRAM is reached through a project wrapper (``sram_256x128``, ``sram_256x64``), as are clock gates
(``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) and synchronizers.

Each parity set is four banks of 256 x 128 bits, 16 KB, interleaved by word into eight slots of 128 words (2 KB). Word w
of slot s is in bank w mod 4 at address 32s + w/4, so consecutive words of a packet fall in consecutive banks and each
bank sees at most one word in four cycles of a packet. Word 0 holds the XOR of the recovery fields, and words 1 to 127
the XOR of the payloads, which bounds a protected payload to 2,032 bytes and covers a standard 1,500-byte frame.

The sequence table is four banks of 256 x 64 bits, 1,024 entries interleaved by the two low sequence bits. An entry
holds the tag (the upper six sequence bits), the state flags, the request count, the deadline and the time of the last
request.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Size
     - Value
     - Derivation
   * - Ingress rate
     - 100 Gb/s
     - 128 bits at 781.25 MHz, one word on every ``rx_fclk`` cycle
   * - Core rate
     - 108.8 Gb/s
     - 128 bits at 850 MHz, 8.8% above the ingress, so the FIFO drains and ``tid`` 1 gets at least 8% of the egress
       cycles at full load
   * - Ingress FIFO
     - 16 words
     - A word becomes visible to the read side after two ``rx_fclk`` stages and three ``core_clk`` cycles, about 6
       words of occupancy at full rate. 16 entries leave room for the synchronizer's uncertainty and for both sides'
       resets.
   * - Ingress latency
     - 6.2 of 8 cycles (*estimate*)
     - Capture and decode take 2 ``rx_fclk`` cycles (2.56 ns). Up to one ``core_clk`` cycle passes before the pointer
       is sampled, two in its synchronizer, and one to load the first core-domain register, 4 cycles (4.71 ns). The sum
       is 7.27 ns, or 6.2 core cycles, against the bound of 8 (9.41 ns). The latency probe measures it.
   * - Window
     - 1,024 packets
     - Covers two matrices of the largest protected size (160 packets) and the request round trip at media rates. At
       100 Gb/s with 1,500-byte frames it spans about 123 us.
   * - Round trip at full rate
     - 40.6 us
     - A loss is requested at most T + 17 ticks (T + 1.3 us) after the head passes it, and its retransmission must
       arrive before the head passes 1,024 more numbers, 123.2 us at 100 Gb/s with 1,500-byte frames (94 words). With
       ``rtt_factor`` 2 and the estimate at the round trip R, T is 2R, so 3R + 1.3 us must not exceed 123.2 us. The
       reset ``RTT_INITIAL`` of 512 ticks (38.6 us) lies just below that R.
   * - Slots
     - ``SLOTS`` = 16
     - 8 row and 8 column slots, which protect every group of a matrix with L up to 4 and D up to 20
       (:doc:`interface`, Largest FEC matrix). About 150 cells a slot.
   * - Tick
     - 64 cycles, 75.3 ns
     - 20-bit times in ticks reach 78.9 ms, above every deadline that a 1,024-packet window can use.
   * - Reset sweep
     - 256 cycles, 0.30 us
     - 256 writes per bank, all banks at once
   * - Skid buffer
     - 8 beats
     - Absorbs a ``tready`` stall of 8 cycles at full ``tid`` 0 rate. Each media packet leaves at least two cycles
       free, because its 54 header bytes become one beat, so the buffer drains between packets.
   * - NACK queue
     - 4 entries
     - A full queue defers a request to the scanner's next pass, so the queue needs to hold only a short ``nack_ready``
       stall.
   * - Minimum reset
     - 16 ``ctrl_clk`` cycles, 37.65 ns
     - More than four times the longest reset chain, 8.65 ns (:doc:`interface`, Minimum length)

Floorplan
---------

Outline
~~~~~~~

The core starts at 53% utilization, cells and macros over the core area, on a 3:2 rectangle, width to height. The macros
take 14,045 um2 (8 x 1,404.5 plus 4 x 702.2). With the plan's estimate of 7,000 um2 of cells, the core is 21,045 / 0.53
= 39,707 um2, or about 245 x 163 um (*estimate*). The first synthesis replaces the cell area, and the outline is fixed
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Ingress strip
     - west, about 30 um wide
     - capture flops in lane order beside their pins, ``rx_fclk`` entering between lanes 1 and 2, FIFO storage just
       east of the capture flops
   * - Parity row
     - middle, x about 35 to 225 um
     - the eight parity banks in one row, with their four channels
   * - North band
     - above the parity row
     - the sequence table's four banks in the east part, the register slave and configuration in the west part near
       the ``s_axil_`` pins, the feedthrough's second stage beside ``ft_out``
   * - South band
     - below the parity row
     - parser and decision delay line in the west part, controller and estimator in the east part, the feedthrough's
       first stage beside ``ft_in``, the scan ports
   * - East strip
     - east, about 20 to 24 um wide
     - egress and NACK logic beside their pins

The sequence-table banks are 42 um tall, so the north band must keep about 46 um with halos. The parity row therefore
sits below the middle of a 163 um core, and the south band keeps about 29 um (*estimate*). If the outline is too narrow
for the parity row and both strips, the sequence-table banks move and the parity row stays whole.

Parity row
~~~~~~~~~~

Two parity banks stacked do not fit in the height, so the eight banks stand in one row, 84 um tall. Row bank k is
mirrored with its pins east, and column bank k is not, with its pins west, so each pair faces one channel of 15.12
um. The channel holds both banks' read, XOR and write-back pipelines, the channel's operand select and its read-word
register, about 660 um2 of cells after synthesis, 73% of a 12.96 um channel's fence and 61% of a 15.12 um one. The
floorplan stops a channel above 70%, so the channel is one 2.16 um placement step wider than first planned. The channel
rows are real placement rows with taps at both ends, and each channel's pipeline is fenced into its channel by a
placement region. The four pairs, about 48.6 um each, stand back to back.

The row's buses run along the row. The incoming and fed-back words enter at the row's west end and run east over the
banks with a tap into each channel, where the channel selects its operand. Each channel registers its pair's read word
and ORs it into the readout word from its west neighbour, and the chain leaves at the row's east end toward the readout
buffer and the egress. Row bank k and column bank k see the same word in the same cycle.

Macros sit on the placement grid with a halo. Every row segment beside a macro, the channels included, gets its own
taps, so no cell is more than 30 um from one.

The parity store's logic outside the banks is split by function between the row's two ends. Word distribution (the
incoming word, the XOR operand, the feedback word and its operand) is fenced west of row bank 0, and readout (the
readout word buffer, the readout engine and the beat to egress) east of column bank 3. Each end region is as tall as
the row and as wide as its cells need at 50% fill, 4.59 um in the west and 6.80 um in the east on the post-freeze
netlist. The buses between the ends and the channels
then run along the row on M5 to M7 over the banks, and only the feedthrough and a few control nets cross the row's
long edges.

Placement density
~~~~~~~~~~~~~~~~~

The global placer spreads the cells to a target density, and the placement stage derives that target from the free
area's utilization. The free area is the rows outside the macros, their halos, the taps and the fenced regions, 32,009
um2 on the post-freeze netlist. With one site of padding on each side, the movable cells take 14,017 um2, or 43.8% of
the free area. Repair and the clock trees then add about 15% of cell area (14,290 to 16,357 um2 on the post-freeze
RTL), so the target is 43.8% x 1.15 = 50.4%, rounded up to 0.51. The placer also inflates cells by their pin density
on its own. The earlier fixed target of 0.62 let it pack cells to 62% in clumps and leave the rest of the free area
empty.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``rx_fclk``, ``rx_rst_n``, ``rx_data``, ``rx_side``, in lane order
     - 146
   * - East
     - ``m_axis_`` (167) and ``nack_`` (66)
     - 233
   * - North
     - ``s_axil_`` (106), ``ft_out`` (272), ``core_clk``, ``ctrl_clk``, ``core_rst_n``, ``ctrl_rst_n``
     - 382
   * - South
     - ``ft_in`` (272), ``scan_en``, ``scan_in``, ``scan_out``
     - 305

Pins on the north and south edges use the vertical layers M5 and M7, and pins on the east and west edges the horizontal
layers M4 and M6. At the M5 pitch of 0.048 um a 245 um edge has about 5,100 tracks, so the 382 north pins take under a
tenth of them. The ``ft_in`` and ``ft_out`` pins stand at the same x over the bodies of the middle banks, so the 272
wires run straight up on M5 and M7 over the SRAMs, whose obstructions end at M4, and stay out of the channels. At four
tracks a pin they span about 52 um.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Targets
   * - ``core_clk``
     - middle of the north edge
     - skew at most 80 ps, insertion at most 350 ps
   * - ``ctrl_clk``
     - north edge, beside ``core_clk``
     - insertion within 30 ps of ``core_clk``'s
   * - ``rx_fclk``
     - west edge, between lanes 1 and 2
     - insertion to the capture flops at most 200 ps, spread at most 25 ps within a lane and 60 ps across lanes

``core_clk`` has one tree for its flops and the twelve SRAM clock pins. Each SRAM clock pin is about 25 fF, as much as
50 flop clock pins, so it stays in the tree's sink set with its real load, or behind a buffer of its own placed before
the tree is built. A pin hung on a leaf after the tree would arrive about 40 ps late, half the skew limit. ``ctrl_clk``
drives few flops, and its tree is balanced to ``core_clk``'s insertion, because the two are timed as one synchronous
system. ``rx_fclk`` has its own small tree at the west edge. Clock nets use a non-default rule and upper-layer wire
estimates.

Sign-off's port window is counted from the mean arrival over all registers of the clock, clock gates and macros
aside, not over the port registers alone. For ``rx_fclk`` that mean is set by the 2,176 FIFO entry flops behind 16
clock gates, which arrive 75 to 100 ps after the plain leaves even with their gates moved up to the tree's root. The
capture flops are therefore delayed to 20 ps ahead of the FIFO entries by chains of small buffers in front of their
leaf buffers, which keeps them well inside the window of 64 ps (5% of the period) and leaves the leaves' own slew
unchanged.

The MAC's data changes 80 to 240 ps after ``rx_fclk`` rises at the pins, so the data at the pins is stable from 240 ps
after one edge to 80 ps after the next, 1,120 ps of the 1,280 ps period. With an insertion I to the capture flops, a
data path delay d, and the uncertainties of 40 ps (setup) and 8 ps (hold), the capture flop has a setup margin of 1,000
+ I - d - t_setup and a hold margin of d - I + 72 - t_hold. At I = 200 ps hold binds, so the data into the capture flops
is delayed by at least 128 ps plus the flop's hold time, and setup keeps about 1,000 ps. The lane spread of 25 ps comes
out of both margins, and the spread across lanes does not matter because each bit is compared with its own flop's clock.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the tree's insertion does not eat into them,
but every port register must arrive within the clock check's window of that mean. The budget is what the period leaves
after the external delay and the setup uncertainty, and it must hold the clock-to-output or setup time, the logic and
the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Budget inside the block
   * - ``m_axis_``
     - ``core_clk``
     - 530 ps
     - 1176.47 - 530 - 35 = 611.47 ps
   * - ``nack_``
     - ``core_clk``
     - 470 ps
     - 1176.47 - 470 - 35 = 671.47 ps
   * - ``s_axil_``
     - ``ctrl_clk``
     - 940 ps
     - 2352.94 - 940 - 60 = 1352.94 ps
   * - ``ft_in``, ``ft_out``
     - ``core_clk``
     - 640 ps
     - 1176.47 - 640 - 35 = 501.47 ps on each side
   * - ``scan_`` in ``func``
     - ``core_clk``
     - 30% of the period, 352.94 ps
     - 1176.47 - 352.94 - 35 = 788.53 ps
   * - every port in ``shift``
     - each clock at 100 MHz
     - 30% of 10 ns, 3 ns
     - 10,000 - 3,000 less the clock's uncertainty, about 6.95 ns
   * - ``rx_data``, ``rx_side``
     - ``rx_fclk``
     - 80 to 240 ps after the clock at the pin
     - the capture window above

Every output is driven from a flop, and every input goes straight to a flop, so each budget holds one clock-to-output or
setup time and the wire to its pin. The feedthrough's 501 ps covers the wire from the pin to the stage beside it.
Between its two stages the feedthrough has a whole cycle for about 150 um of M5 and M7 across the parity row.

Power grid
----------

M1 to M7 carry signals, and M8 and M9 carry only the power mesh. The grid is laid out from the chip's bump map
(:doc:`integration`), in which each net has a bump every 50 um in x and y and the VDD and VSS columns alternate 25 um
apart. The followpin rails on M1 and M2 and the macros' M4 rails reach M9 through via stacks, and M8 carries current
sideways between the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Share of the layer, or resistance, for each net
   * - M9
     - 2.572 um straps, VDD and VSS alternating every 3.572 um, 1.0 um apart, over the whole die height
     - 36%, 1.1 ohm/sq
   * - M8
     - 0.23 um strips on every followpin rail, on the rail's net, over the whole core width, 0.04 um apart
     - 43%, 0.94 ohm/sq
   * - M2 to M9
     - a stack of 3 cuts at each crossing of a strap with a rail of its net, about 10,000 a net
     - 35 ohm a stack
   * - M4 to M9
     - the same at each crossing with a macro rail of its net, about 2,900 a net
     - 23 ohm a stack

The strap pitch is a seventh of the 25 um between bump columns, so every bump column falls on the middle of a strap of
its own net and each 16 um pad covers three of that net's straps. The straps are as wide as the kit's 1.0 um spacing
between wide M9 shapes allows. Straps that lie under no pad are fed through M8. Each M8 strip runs along one rail and
takes in that rail's stacks, so it never covers a stack of the other net in the rows. Over a macro the strips keep the
rows' 0.27 um rail pitch rather than the macro's 0.384 um one, so they cross the macro edges unbroken. A macro stack
whose M8 landing is not inside a strip of its net gets an M8 rectangle: one that joins it to the nearest strip of its
net where it lies within 0.04 um of it, and one round the landing alone otherwise. The other net's strip passes such a
rectangle on a bridge at either side or one, 0.04 um off. The deck's M8 rules shape the steps: no edge under
0.04 um (M8.L.1), and no edge of 0.06 to 0.12 um, since a polygon with one needs 0.06 or 0.08 um to its neighbours
(M8.S.4, M8.S.5) and the strips are 0.04 um apart, so each step is 0.04 to 0.06 um or at least 0.12 um long. Where a
strip crosses a strap of its net with no stack within 0.15 um of the rail, a V8 array joins them; closer, the array
would break the V8 spacing to the stack's cuts. Each stack has a single V5 cut (12 ohm of its 35), so a stack of 3 cuts is
within 0.4 mV of one of 4. The stacks take 9 to 11% of the M3, M5 and M7 tracks.

The static IR drop must stay within 3% of 0.63 V, 18.9 mV, on each rail at SS. Sign-off adds 12 and 7 mW to the SRAMs'
Liberty power, so the macros draw about 14.4 and 9.4 mW each, 153 mW or 243 mA in all, and the parity row puts 115 mW
on 0.011 mm2 of banks. A bump of each net over that row serves about 30 mA. A macro's stacks carry about 0.1 mA each,
2 to 3 mV, and the rest of the drop is the mesh's spread from the pads. OpenROAD's grid analysis at SS with about
44 mW of cells puts the worst drop at 10.8 mV on VDD and 16.9 mV on VSS (run ir-02 in ``runs/ir-02.rst``), both at
the sequence table. VSS has 15 bumps over the block against 24 for VDD, and its top row lies 39 um below the table's
north edge.

Scan
----

The block uses full scan with clock gating. The project's own script swaps every flop for an ``SDFH`` scan flop and
stitches 16 chains by location. ``rx_fclk`` flops have chains of their own. The 327 ``ctrl_clk`` flops are too few for
a chain within 10% of the others (about 1,260 flops), so they share a chain with ``core_clk`` flops. In that chain they
form one segment at the head, followed by a lockup latch (``DLLx1``, open while ``ctrl_clk`` is low) clocked by
``ctrl_clk``. The latch passes the segment's last bit half a shift period after the ``ctrl_clk`` edge, so the step to
the first ``core_clk`` flop holds for any skew between the two clock pins up to 5 ns in shift. Chain lengths are
balanced within 10%. Because ``SDFH`` has only an inverted output, a chain inverts at every flop.

After the clock trees the chains are ordered again by clock arrival, each within its own flops, and the ``ctrl_clk``
segment is ordered on its own ahead of its latch, so it stays whole. The floorplan check traces every chain and fails
when a shared chain is not one segment of the group's first clock, the latch and then the other clock. A scan shift
simulation flushes every chain through the latch.

With about 20,000 flops, a chain holds about 1,260 flops and a load takes 12.7 us at 100 MHz.

Limits and checks
-----------------

The specification's limits are in ``signoff/harq_rx.limits.toml``, and the sign-off command checks timing, port budgets,
slew, capacitance, fanout, placement, routing, the power grid, IR drop, DRC and LVS against them. The project's own
scripts measure what the command does not.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Utilization at the start
     - 53% on a 3:2 rectangle
     - ``scripts/check_floorplan.py``
   * - SLVT share
     - at most 28% of cells
     - the flow's cell report and ``scripts/design_figures.tcl``
   * - ``core_clk`` skew and insertion
     - 80 ps and 350 ps
     - ``scripts/clock_report.tcl``
   * - ``ctrl_clk`` insertion against ``core_clk``'s
     - within 30 ps
     - ``scripts/clock_report.tcl``
   * - ``rx_fclk`` insertion and spread at both corners
     - 200 ps, 25 ps within a lane, 60 ps across lanes
     - ``scripts/clock_report.tcl`` (per-lane arrival tables)
   * - ``rx_fclk`` capture flops against the mean of all ``rx_fclk`` registers, at SS, TT and FF
     - 64 ps (5% of the period)
     - ``scripts/clock_report.tcl``
   * - Register clock-pin slew at TT
     - 60 ps
     - ``scripts/clock_report.tcl``
   * - Feedthrough
     - exactly two ``core_clk`` cycles
     - the testbench and the netlist's register count
   * - Ingress latency
     - at most 8 ``core_clk`` cycles
     - the latency probe
   * - Scan chains
     - 16, one domain each, balanced within 10%
     - ``scripts/check_floorplan.py`` and the scan flush simulation (``scripts/scan_flush.py``)
   * - Control outputs after reset
     - none unknown
     - a four-state simulation in Icarus (``scripts/reset_xcheck.py``)
   * - Sustained line rate
     - 100 Gb/s
     - the testbench's ``workload`` run

The block is one level with no hardened partition inside it, so the sign-off command times the whole flat layout in
each mode and corner, and no flat-timing script across a hierarchy is needed. ``make signoff`` runs the command and
``make own-checks`` side by side.
