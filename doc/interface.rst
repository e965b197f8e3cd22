Interface
=========

``harq_rx`` receives Ethernet frames from a 100 GbE MAC, picks out one RTP media stream and its two SMPTE 2022-1 FEC
streams, and delivers every media packet once on an AXI4-Stream port, either as received, as recovered from the FEC
parity, or as a loss marker. Packets that the FEC cannot restore are requested from the sender with generic NACKs on a
valid/ready port. An AXI4-Lite slave holds the configuration, the status and the event counters. A 272-bit feedthrough
of the packetizer crosses the block unchanged.

Everything that a testbench checks at the ports and registers is given below. The internal units and their contract are
in :doc:`microarchitecture`, and the Murphi models of the ordering rules are in :doc:`protocol_models`.

Ports
-----

Every port is timed to the clock given in the table. Multi-bit fields carry numbers with bit 0 as the least significant
bit unless a byte order is stated.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 850 MHz
   * - ``ctrl_clk``
     - 1
     - in
     -
     - Register clock, 425 MHz, phase-aligned to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - any
     - Core reset, active low, synchronized inside
   * - ``ctrl_rst_n``
     - 1
     - in
     - any
     - Register reset, active low, synchronized inside
   * - ``rx_fclk``
     - 1
     - in
     -
     - Clock forwarded by the MAC with its data, 781.25 MHz, asynchronous to the other two
   * - ``rx_rst_n``
     - 1
     - in
     - any
     - Ingress reset, active low, synchronized inside
   * - ``rx_data``
     - 128
     - in
     - ``rx_fclk``
     - Data of the four MAC lanes
   * - ``rx_side``
     - 16
     - in
     - ``rx_fclk``
     - Sideband of the four MAC lanes
   * - ``m_axis_tdata``
     - 128
     - out
     - ``core_clk``
     - Egress data
   * - ``m_axis_tkeep``
     - 16
     - out
     - ``core_clk``
     - Byte enables, bit b for ``tdata[8b+7:8b]``
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - Last beat of a packet or marker
   * - ``m_axis_tid``
     - 1
     - out
     - ``core_clk``
     - 0 for received packets, 1 for recovered packets and loss markers
   * - ``m_axis_tuser``
     - 19
     - out
     - ``core_clk``
     - ``{err, lost, recovered, seq[15:0]}``, valid on every beat
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - Beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - Sink ready
   * - ``nack_data``
     - 64
     - out
     - ``core_clk``
     - ``{media_ssrc[31:0], pid[15:0], blp[15:0]}``
   * - ``nack_valid``
     - 1
     - out
     - ``core_clk``
     - NACK valid
   * - ``nack_ready``
     - 1
     - in
     - ``core_clk``
     - NACK sink ready
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``ctrl_clk``
     - Write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - ``ctrl_clk``
     - Write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``ctrl_clk``
     - Write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``ctrl_clk``
     - Write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - ``ctrl_clk``
     - Write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``ctrl_clk``
     - Write response, ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - ``ctrl_clk``
     - Write response handshake
   * - ``s_axil_araddr``
     - 12
     - in
     - ``ctrl_clk``
     - Read address (byte address)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - ``ctrl_clk``
     - Read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``ctrl_clk``
     - Read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``ctrl_clk``
     - Read response, ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - ``ctrl_clk``
     - Read data handshake
   * - ``ft_in``
     - 272
     - in
     - ``core_clk``
     - Packetizer stream into the feedthrough
   * - ``ft_out``
     - 272
     - out
     - ``core_clk``
     - ``ft_in`` delayed by exactly two ``core_clk`` cycles
   * - ``scan_en``
     - 1
     - in
     - all
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - all
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - all
     - Scan chain outputs, low until the chains are stitched

``ctrl_clk`` rises on every second rising edge of ``core_clk``. ``rx_fclk`` has no phase relation to either. The
handshakes on ``m_axis_``, ``nack_`` and ``s_axil_`` follow AMBA AXI4-Stream and AXI4-Lite. A transfer takes place in a
cycle in which both valid and ready are high, and the block holds an output valid and its data stable until the transfer
takes place, except when a reset withdraws it (see `Resets`_).

Ingress from the MAC
--------------------

Lane format
~~~~~~~~~~~

The MAC sends one 16-byte word per ``rx_fclk`` cycle at most, as four 36-bit lanes. Lane k is ``{rx_side[4k+3:4k],
rx_data[32k+31:32k]}``. The sideband bits are used as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - ``rx_side[0]``
     - ``valid``
     - The word carries frame data. All other bits are ignored while it is low.
   * - ``rx_side[1]``
     - ``sop``
     - The word is the first of a frame.
   * - ``rx_side[2]``
     - ``eop``
     - The word is the last of a frame.
   * - ``rx_side[3]``
     - ``err``
     - The MAC found the frame bad (for example its FCS). Taken on any valid word of a frame.
   * - ``rx_side[7:4]``
     - ``empty``
     - Count of unused bytes at the top of the ``eop`` word, 0 to 15. Ignored on other words.
   * - ``rx_side[8+i]``, i = 0 to 7
     - parity
     - Even parity of ``rx_data[16i+15:16i]``, so the 16 data bits and the parity bit hold an even count of ones.

Frame byte 16n + b is in ``rx_data[8b+7:8b]`` of the frame's word n, so byte 0 of the frame is the low byte of its
``sop`` word. The frame arrives without preamble and without FCS. A frame of N bytes takes ceil(N/16) words, and its
``eop`` word has ``empty`` = 16 ceil(N/16) - N. A word may carry both ``sop`` and ``eop``. The MAC may leave cycles
without a valid word anywhere, inside a frame or between frames.

Parity is checked on all eight halves of every valid word, the unused bytes of the last word included. A parity error,
or ``err`` on any word, makes the frame end in error.

Framing rules
~~~~~~~~~~~~~

A valid word without ``sop`` while no frame is open is discarded without a count. A word with ``sop`` while a frame is
open ends the open frame in error and starts a new one. You must give each frame ``sop`` and ``eop``, and these two
rules only say what happens when the MAC does not.

A frame *ends well* when its ``eop`` word arrives with no ``err``, no parity error, no FIFO overflow and no reset cut,
and the frame holds at least the bytes that its UDP length gives. Any other end is an *end in error*.

Rate
~~~~

The MAC can send a valid word in every ``rx_fclk`` cycle, which is 128 bits at 781.25 MHz, exactly 100 Gb/s. The core
reads one word in every ``core_clk`` cycle, 108.8 Gb/s, so the 16-word ingress FIFO never fills at the nominal clocks
and the block has no ready signal towards the MAC. The FIFO overflows only when words arrive faster than ``core_clk``
takes them, for example when ``rx_fclk`` runs faster than ``core_clk`` in a testbench. An overflow drops the rest of the
frame that found the FIFO full, ends that frame in error and counts it in ``fifo_overflows``. When the word that finds the
FIFO full is a frame's first word, that frame is dropped whole and counted in ``fifo_overflows`` alone, and a frame
that was still open before it also ends in error and is counted in ``fifo_overflows``.

``rx_fclk`` may stop and start again between frames or inside a frame, for any length of time and without a reset, as a
MAC's clock does when its link goes down. The rest of the block runs on meanwhile, so requests, recoveries and loss
markers go on. A word is written into the FIFO at the second ``rx_fclk`` edge after the one at which it is valid at the
pins, so the last two words before a stop reach the core only after the clock runs again, and no latency bound holds
for them. A frame that is open when ``rx_fclk`` stops stays open, its packet, if accepted, stays on its way, and a
configuration value written meanwhile waits for the frame's end. Once the clock runs again, the MAC continues the frame,
or a word with ``sop`` ends it in error (see `Framing rules`_), or you hold ``rx_rst_n`` low, which cuts the frame as
described in `Resets`_. Every reset needs all three clocks running.

Accepted packets
----------------

Frame layout
~~~~~~~~~~~~

The block accepts IPv4 without options over Ethernet II, carrying UDP and a 12-byte RTP header. Multi-byte fields are
big-endian on the wire. The table gives the frame bytes that the block reads. Bytes that it does not read are not
checked, so you can put any value in them.

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Field
     - Accepted value
   * - 12 and 13
     - EtherType
     - 0x0800
   * - 14
     - IPv4 version and header length
     - 0x45
   * - 23
     - IPv4 protocol
     - 17
   * - 36 and 37
     - UDP destination port
     - P, P+2 or P+4, where P is ``MEDIA_PORT``
   * - 38 and 39
     - UDP length
     - at least 20 for media, at least 36 for FEC
   * - 42
     - RTP version (bits 7:6)
     - 2
   * - 43
     - RTP marker (bit 7) and payload type (bits 6:0)
     - any
   * - 44 and 45
     - RTP sequence number
     - any
   * - 46 to 49
     - RTP timestamp
     - any
   * - 54 onwards
     - Media payload, or the FEC header followed by the FEC payload
     -

The MAC addresses, the IPv4 checksum, addresses and fragment fields, the UDP source port and checksum, the RTP padding,
extension and CSRC count bits and the SSRC are not read. The sender must therefore use no RTP padding, extension or
CSRC, and must not fragment. A VLAN-tagged frame has another EtherType and is dropped. Bytes after the end that the UDP
length gives, such as Ethernet padding, are ignored.

Streams
~~~~~~~

.. list-table::
   :header-rows: 1

   * - UDP destination port
     - Stream
     - Payload
   * - P
     - Media, and the sender's retransmissions of media packets, with their original sequence numbers
     - UDP length - 20 bytes from byte 54
   * - P+2
     - Column FEC
     - SMPTE 2022-1 header at bytes 54 to 69, FEC payload of UDP length - 36 bytes from byte 70
   * - P+4
     - Row FEC
     - as column FEC

A frame that fails any check in the frame layout table, or goes to another port, is dropped and counted in
``dropped_other``. A frame that passes every check that it reaches but ends before its header is complete (byte 54 for
media, byte 70 for FEC) is dropped and counted in ``error_packets``. FEC packets are consumed and never forwarded.

FEC header
~~~~~~~~~~

The FEC header is the one of SMPTE ST 2022-1, Forward Error Correction for Real-Time Video/Audio Transport over IP
Networks, section on the FEC header. The block reads the fields below and ignores the E bit, the mask, the X and D bits,
the type, the index and the SNBase extension. It tells row from column FEC by the UDP port.

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Field
     - Meaning for the block
   * - 54 and 55
     - SNBase low bits
     - Sequence number of the group's first member
   * - 56 and 57
     - Length recovery
     - XOR of the members' payload lengths
   * - 58, bits 6:0
     - PT recovery
     - XOR of the members' payload types
   * - 62 to 65
     - TS recovery
     - XOR of the members' timestamps
   * - 67
     - Offset
     - 1 for row FEC, L for column FEC
   * - 68
     - NA
     - Members in the group: L for row FEC, D for column FEC
   * - 70 onwards
     - FEC payload
     - XOR of the members' payloads, each padded with zeros to the longest, as long as the longest

The marker bit of the FEC packet's own RTP header carries the marker recovery, the XOR of the members' marker bits.

A matrix has L columns and D rows of consecutive sequence numbers. Row group r of the matrix that starts at base B holds
B + rL to B + rL + L - 1. Column group c holds B + c, B + c + L, up to B + c + (D-1)L. The block accepts L and D from 1
to 20. An FEC packet with an NA or offset outside that range is dropped and counted in ``dropped_other``, and so is a
row FEC packet whose offset is not 1.

Egress stream
-------------

Packets
~~~~~~~

Every media packet leaves as one AXI4-Stream packet. Beat 0 is the recovery-field word, and the payload follows in beats
1 onwards.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``tdata``
     - ``tkeep``
   * - 0
     - ``{72'b0, timestamp[31:0], marker, payload_type[6:0], length[15:0]}``, where ``length`` is the payload length in
       bytes. These are numbers, not wire bytes.
     - all ones
   * - 1 + j/16 for payload byte j
     - payload byte j in ``tdata[8(j mod 16)+7 : 8(j mod 16)]``
     - ones for the bytes present, from bit 0 up

A packet with ``length`` = n has 1 + ceil(n/16) beats. Only its last beat has ``tlast`` and can have ``tkeep`` other
than all ones. A packet with an empty payload is beat 0 alone, with ``tlast``. Bytes of ``tdata`` whose ``tkeep`` bit is
low are zero.

``m_axis_tuser`` is ``{err, lost, recovered, seq[15:0]}`` on every beat, with ``seq`` the packet's RTP sequence number.
``err`` is set only on the ``tlast`` beat of a packet that ended in error at the ingress, was truncated at the egress,
was cut by a core reset, or was recovered from malformed FEC (see `FEC groups and recovery`_). The sink must discard such
a packet. The ``tkeep`` and ``tdata`` of an ``err`` beat carry no meaning.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``tid``
     - ``err``
     - ``lost``
     - ``recovered``
     - Beats
   * - Received packet
     - 0
     - 0
     - 0
     - 0
     - 1 + ceil(length/16)
   * - Received packet that ended in error
     - 0
     - 1 on the last beat
     - 0
     - 0
     - any count, the last with ``tlast``
   * - Truncated packet
     - 0
     - 1 on the last beat
     - 0
     - 0
     - the beats that fitted, then one beat with ``tkeep`` zero
   * - Recovered packet
     - 1
     - 0
     - 0
     - 1
     - 1 + ceil(length/16)
   * - Recovered packet cut at its group's longest packet
     - 1
     - 1 on the last beat
     - 0
     - 1
     - the group's longest packet in beats
   * - Loss marker
     - 1
     - 0
     - 1
     - 0
     - one, ``tkeep`` zero, ``tdata[10:0]`` the count, ``tdata[127:11]`` zero
   * - Closing beat after a core reset
     - 0, then 1
     - 1
     - 0
     - 0
     - one on each ``tid``, ``tkeep`` zero, ``tdata`` zero, ``seq`` zero

A loss marker names ``count`` consecutive sequence numbers starting at its ``seq``, with ``count`` from 1 to 2047.

Interleaving
~~~~~~~~~~~~

``tid`` 0 carries received media packets in the order in which they arrived, cut through from the ingress. ``tid`` 1
carries recovered packets in the order in which their recoveries started, and loss markers between them. A loss marker
never splits a recovered packet. The two streams interleave beat by beat. ``tid`` 0 takes every cycle in which it has a
beat, and ``tid`` 1 uses the others, at the rate given in `Throughput and latency`_. Which of the two sends first, and
how their beats mix, is free. The block does not restore sequence order. Packets leave in arrival order and your sink
reorders them by ``seq``.

With ``m_axis_tready`` high, the first beat of a received packet leaves at most 64 ``core_clk`` cycles after its first
word is at the pins.

NACK port
---------

Each transfer on ``nack_`` is one generic NACK as defined in Extended RTP Profile for RTCP-Based Feedback (RTP/AVPF),
section on the generic NACK. ``nack_data[63:32]`` is ``MEDIA_SSRC``, ``nack_data[31:16]`` is the packet identifier
``pid`` and ``nack_data[15:0]`` is the bitmask ``blp``. Bit i of ``blp`` requests sequence number pid + 1 + i, modulo
2^16. The block wraps nothing else around it, so your integration builds the RTCP packet.

The NACK queue holds four requests. When it is full, a request is not built, and the entries that it would have named
are requested in a later pass of the scanner (see `Requests and deadlines`_).

Registers
---------

Addresses are byte addresses on ``s_axil_``. All registers are 32 bits wide. Writes honour ``wstrb``. A write to a
read-only or unmapped address, and a read of an unmapped address, return ``SLVERR`` and change nothing. Time is counted
in ticks of 64 ``core_clk`` cycles (75.3 ns).

The two low address bits are ignored. Bits that a register does not define read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 12 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48520100
     - Block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``enable``. With ``enable`` low, every packet is dropped and counted as ``dropped_other``.
   * - 0x008
     - ``MEDIA_PORT``
     - RW
     - 0x0000138C
     - [15:0] UDP destination port P of the media stream (5004). Column FEC is P+2 and row FEC is P+4.
   * - 0x00C
     - ``MEDIA_SSRC``
     - RW
     - 0
     - [31:0] SSRC placed in every NACK
   * - 0x010
     - ``RETRY``
     - RW
     - 0x00000203
     - [3:0] ``retry_limit``, [11:8] ``rtt_factor``
   * - 0x014
     - ``RTT_INITIAL``
     - RW
     - 0x00000200
     - [19:0] RTT estimate after reset, in ticks (38.6 us)
   * - 0x018
     - ``RTT_FLOOR``
     - RW
     - 0x0000000D
     - [19:0] smallest deadline, in ticks (1 us)
   * - 0x01C
     - ``LOSS_WINDOW``
     - RW
     - 0x00000400
     - [15:0] packets per loss window
   * - 0x020, 0x024, 0x028
     - ``LOSS_THRESHOLD_1`` to ``_3``
     - RW
     - 4, 16, 64
     - [15:0] filtered losses per window at which matrix level 1, 2 or 3 is requested
   * - 0x030 to 0x03C
     - ``MATRIX_LEVEL_0`` to ``_3``
     - RW
     - 0x0404, 0x0A04, 0x0F04, 0x1404
     - [7:0] L and [15:8] D requested at that level
   * - 0x040
     - ``COMMAND``
     - WO
     - 0
     - Writing 1 to [0] clears every counter, and to [1] restarts the estimator. Reads return 0.
   * - 0x080
     - ``STATUS``
     - RO
     -
     - [0] ``initializing``, [1] ``matrix_known``, [15:8] L in force, [23:16] D in force
   * - 0x084
     - ``REQUESTED_MATRIX``
     - RO
     -
     - [7:0] L and [15:8] D requested
   * - 0x088
     - ``RTT_ESTIMATE``
     - RO
     -
     - [19:0] ticks
   * - 0x08C
     - ``LOSS_ESTIMATE``
     - RO
     -
     - [15:0] filtered losses per window
   * - 0x090
     - ``WINDOW_HEAD``
     - RO
     -
     - [15:0] next expected sequence number
   * - 0x100 + 4i
     - ``COUNTER_i``
     - RO
     - 0
     - 32-bit wrapping event counter i, listed below

``COMMAND`` is the one write-only register, and a read of it returns 0 with ``OKAY``. Writing 0 to a ``COMMAND`` bit, or
a write whose ``wstrb[0]`` is low, starts nothing. After a core reset, ``matrix_known``, L and D in force read 0,
``REQUESTED_MATRIX`` shows ``MATRIX_LEVEL_0``, ``RTT_ESTIMATE`` shows ``RTT_INITIAL``, ``LOSS_ESTIMATE`` reads 0, and
``WINDOW_HEAD`` reads 0 until the window has started.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Source
     - Counts
   * - 0
     - ``media_packets``
     - decision
     - media packets accepted into the window
   * - 1
     - ``fec_packets``
     - decision
     - FEC packets accepted
   * - 2
     - ``error_packets``
     - decision
     - media and FEC packets that ended in error (``err``, parity, overflow, reset cut, short frame, refused head
       advance), whatever their decision, and no frame counted in ``dropped_other``
   * - 3
     - ``fifo_overflows``
     - ingress FIFO
     - packets cut by a full FIFO
   * - 4
     - ``dropped_other``
     - parser
     - frames that are not the media stream or its FEC, and every frame while ``enable`` is low
   * - 5
     - ``dropped_init``
     - decision
     - packets that arrived while ``initializing``
   * - 6
     - ``duplicates``
     - decision
     - copies of packets already received, arriving or recovered
   * - 7
     - ``out_of_window``
     - decision
     - packets behind the window, and unconfirmed jumps
   * - 8
     - ``recovered``
     - controller
     - packets recovered from parity
   * - 9
     - ``nacks``
     - NACK queue
     - NACKs sent on ``nack_``
   * - 10
     - ``lost``
     - controller
     - sequence numbers declared lost
   * - 11
     - ``truncated``
     - egress
     - ``tid`` 0 packets truncated or dropped by a long ``tready`` stall
   * - 12
     - ``too_long``
     - decision
     - media packets whose payload exceeds 127 words
   * - 13
     - ``unrecoverable``
     - controller
     - groups marked unrecoverable
   * - 14
     - ``rx_reset_cuts``
     - ingress FIFO
     - packets cut by an rx or core reset
   * - 15
     - ``slots_refused``
     - controller
     - groups that found no free slot

A packet is counted once in each counter that applies to it. A media packet that ends in error, for example, is counted
in ``media_packets`` at its decision and in ``error_packets`` at its end. An FEC packet is counted in ``fec_packets`` at
its decision, whether or not its group is still open, with two exceptions. A copy of the parity that an open group
already holds is counted in ``duplicates``, and an FEC packet whose SNBase is far from the head is counted in
``out_of_window`` and changes nothing else, so ``matrix_known`` stays as it is. A late copy of a packet already declared
lost is counted in ``out_of_window``. ``nacks`` counts transfers on ``nack_``, and ``lost`` counts sequence numbers, so
one loss marker can add up to 2047. ``lost`` counts the numbers that a committed jump skips at one a ``core_clk`` cycle,
so it can reach its count up to that many cycles after the jump's markers have left (38.5 us for a jump of 32,767
numbers, longer when jumps follow each other).

Register transfers
~~~~~~~~~~~~~~~~~~

The slave serves one transfer at a time. It raises ``awready`` and ``wready`` together, in the cycle in which it takes
both the address and the data, and it takes a write only when both are valid. When a write and a read are both presented
in the same cycle to an idle slave, the write is served first and the read after its response, so a read of the register
just written returns the new value. After a write response a waiting read is served before the next write, and after a
read response a waiting write before the next read. With ``bready`` and ``rready`` held high, a transfer completes within
8 ``ctrl_clk`` cycles of its valid signals, and a read that waits for one write also completes within 8 cycles of its
valid signals. Only a transfer that the master presents before the response to its previous transfer of the same kind
can take longer, up to 10 cycles, when one of the other kind waits as well.

A written configuration value reaches the core through a synchronous crossing and takes effect at a packet boundary. A
packet whose first word reaches the pins 32 or more ``core_clk`` cycles after the write response is processed with the
new value, and a packet whose first word reached the pins 6 or more ``core_clk`` cycles before the write was accepted
with the old one. A packet in between may see either. The parser samples the configuration between frames at its own
input, which a word reaches at most 8 ``core_clk`` cycles after the pins (see `Throughput and latency`_), and a written
value reaches the parser one ``ctrl_clk`` cycle after the write is accepted. A packet that starts while an earlier frame
is still open (see `Framing rules`_) keeps the value of that frame.

A ``COMMAND`` write has taken effect in the core when its write response is given. A counter read returns the count that
the counter held in one ``core_clk`` cycle during the transfer.

Behaviour
---------

Sequence window
~~~~~~~~~~~~~~~

The block tracks media sequence numbers in a window of 1,024. The *head* is the sequence number after the highest media
packet that has ended well. It is shown in ``WINDOW_HEAD``. All comparisons below are modulo 2^16. A packet with number
s is

* *ahead* when s - head is 0 to 64,
* *inside* when head - s is 1 to 1,024,
* *far* in every other case.

Each sequence number inside the window has an entry with one of these states: *missing*, *arriving* (accepted and on its
way), *received*, *recovered*, *lost*, or *stored* (received but not delivered, see `Egress stalls`_). When a packet
ends well and lies ahead, the head moves to s + 1. Every number that the head passes without a packet becomes missing,
with its first deadline, and s itself becomes received, or stored if the egress truncated it. Apart from a committed
jump, the head never moves backwards, and it never moves at a packet that ends in error.

A packet is placed against the head as it stands after the ends of all packets that arrived before it, whatever the
frame size and the gap between frames. The good end or the jump of the packet just before it has therefore moved the
head, and a refusal or an end in error has left it where it stood, even when 60-byte frames follow each other with no
idle word.

A number ahead of the head has no entry until the head passes it. A packet ahead of the head therefore never changes
the state of a number inside the window. For example, a missing number at the back of the window stays missing while a
packet up to 64 ahead is on its way. A late copy of that number is still accepted, and the number is declared lost only
when the head has passed it by more than 1,024. A second copy of a packet ahead of the head is recognized as a
duplicate by comparing it with the accepted packets that are on their way, from their decision to their end. Once the
first copy has ended well, the head has passed its number and the entry says received.

After a core reset and its sweep, the window has not started. Every media packet is then accepted as new, and the first
one that ends well sets the head to its number plus one. Numbers behind that first head that the head never passed are
not requested or declared lost while they have no packet. A packet for one of them is accepted if it comes and its
entry is free, and if the egress truncates it, its entry becomes stored and it is requested like any truncated packet
(see `Egress stalls`_).

At 100 Gb/s with 1,500-byte frames the window spans about 123 us. A loss whose deadlines reach beyond that leaves the
window before its last request, and it is declared lost then (see `Losses`_). With the reset values the first deadline
is 1,024 ticks (77.1 us), so at full rate a loss is requested before the window passes it when the media frames are at
least 60 words (945 bytes) long. With shorter frames at full rate you must lower ``RTT_INITIAL``, or losses are
declared lost without a request. :doc:`plan` gives the longest round trip that retransmission serves at full rate.

Forwarding and dropping
~~~~~~~~~~~~~~~~~~~~~~~

Each media packet is decided about eight ``core_clk`` cycles after its header has been parsed. The decision is final for
the packet's beats. An accepted packet is forwarded on ``tid`` 0 in full, even when it ends in error.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Media packet
     - Outcome
     - Counter
   * - Inside, with its entry free, missing or stored
     - accepted, forwarded on ``tid`` 0
     - ``media_packets``
   * - Ahead, while no accepted copy of the same number is on its way
     - accepted, forwarded on ``tid`` 0
     - ``media_packets``
   * - Any, before the window has started
     - accepted, forwarded on ``tid`` 0
     - ``media_packets``
   * - Inside, entry arriving, received or recovered
     - dropped
     - ``duplicates``
   * - Ahead, while an accepted copy of the same number is on its way
     - dropped
     - ``duplicates``
   * - Inside, entry lost
     - dropped
     - ``out_of_window``
   * - Far
     - dropped, held as a jump candidate (see `Jumps and outages`_)
     - ``out_of_window``
   * - Any, while ``initializing`` is high
     - dropped
     - ``dropped_init``
   * - Any, while ``enable`` is low
     - dropped
     - ``dropped_other``
   * - Accepted, payload longer than 127 words (2,032 bytes)
     - accepted, forwarded, never XORed, its groups unrecoverable
     - ``media_packets``, ``too_long``

An accepted packet that ends well becomes received. A retransmitted copy of a stored packet is delivered and is not
XORed again. An accepted packet that ends in error is forwarded with ``err`` on its last beat and counted in
``error_packets``. If it lies inside the window, its entry returns to the state that it had before the packet, missing
or stored, with its deadline at the current time, so it is requested within the bound given in `Requests and
deadlines`_. If it lies ahead of the head, the head itself (s = head) included, it is forgotten. Its number then becomes
missing with its first deadline when the head passes it, like a number that never arrived. If the good end of a later packet passes its number before the error is applied, which can happen when that packet begins fewer than 5 idle words after this one's last word, the number's deadline is at the current time instead, as for a packet inside the window. Its groups become
unrecoverable if it was XORed into them. A copy of a stored packet was not XORed, so its end in error leaves its groups
as they were. A packet that ends in error never moves the head and never commits a jump.

FEC groups and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The block learns the matrix in force (L, D and the base B) from FEC packets that end well. L is the row FEC packets' NA
and the column FEC packets' offset, D is the column FEC packets' NA. B is the first member of a matrix. It follows from
the SNBase of a column FEC packet, which lies in the matrix's first row, and the SNBase of a row FEC packet, which lies
at a multiple of L from it. ``matrix_known`` rises when a row FEC packet and a column FEC packet that agree on L have
both ended well, and ``STATUS`` then shows L and D. With only one of the two FEC streams the base stays unknown, the
block recovers nothing and every loss is requested by NACK.

Protection starts at the first matrix that begins after ``matrix_known`` rises. From then on every accepted media packet
is XORed into its row group and its column group, in the slot of each. A group's slot opens at its first member or FEC
packet that arrives. An FEC packet for a group that has no open slot opens one only if no member of a later group of the
same set has arrived, because otherwise the group has already been released or refused, and the FEC packet then has no
effect.

A group can recover its hole when it holds its FEC packet and exactly one of its members has neither arrived nor is on
its way. The recovery starts only when that hole lies inside the window and is missing, which means that it is not
received, recovered, lost or on its way. The recovered packet is built from the slot and the parity, leaves on ``tid`` 1
with ``recovered`` set, is counted in ``recovered``, and is fed into its other group as if it had arrived, so a row
recovery can complete a column group and the reverse. A recovery starts within a few cycles of the event that completes
the condition, whether or not the packet has been requested. Its beats leave in cycles that ``tid`` 0 leaves free.

A group can hold its FEC packet before its hole is inside the window. This happens, for example, when a row's FEC
packet arrives before the row's last member, which is then at the head. The recovery then waits until the head passes
the hole, and it starts within a few cycles of that unless a copy of the hole has been decided by then. When a
number's deadline passes and one of its groups can recover it, the block recovers it and sends no request for that
deadline.

A number that has been declared lost stays lost. No recovery starts for it, even when an FEC packet of one of its groups
arrives later, and a later copy of it is dropped.

The length of a recovered packet comes from its recovered word 0. With correct FEC it needs no more beats than the
group's longest packet. When malformed FEC gives a length that needs more beats, the recovered packet is cut at the
group's longest packet in beats and carries ``err`` on its last beat. It is still counted in ``recovered`` and its
number is not requested, so that number does not reach the sink.

A group becomes unrecoverable, and is counted in ``unrecoverable``, when one of its members that was XORed into it ends
in error, or when a member is longer than 127 payload words. Its missing members are then only requested. An FEC packet
whose payload is longer than 127 words is never XORed either. It makes its group unrecoverable in the same way when the
group has an open slot, and it opens no slot.

A group's slot is released when the group holds its FEC packet and has no missing member, when it has been recovered,
when it becomes unrecoverable, when one of its members is declared lost, or when its first member leaves the window. A
released slot is cleared before it is used again. A group that finds no cleared slot free is refused, counted in
``slots_refused``, and left unprotected. Its members are not XORed and its FEC packet has no effect.

An FEC packet whose SNBase lies inside or ahead of the window, that does not fit the matrix in force and that matches
no open group makes ``matrix_known`` fall. The matrix is
then learned again as at the start, and groups that are open finish under the old matrix.

Largest FEC matrix
~~~~~~~~~~~~~~~~~~

``SLOTS`` = 16 gives 8 row slots and 8 column slots. A group keeps its slot until its FEC packet has arrived, so the
number of groups open at once sets the largest matrix.

Column FEC packets of a matrix are sent during the next matrix. When matrix m+1 begins, the L column groups of matrix m
still wait for their FEC packets, and the L column groups of m+1 open during m+1's first row. Up to 2L column groups are
therefore open at once, and 2L must not exceed 8, which gives L of at most 4.

A row FEC packet follows its row, so the row in progress and the row before it are open, two row groups. A burst of up
to L consecutive losses leaves at most two rows with more than one hole, and these stay open until the column recoveries
of the next matrix fill them. That is at most four row groups, within the 8 row slots, so the rows do not limit D.

The largest matrix with every group protected is therefore L = 4 with D up to 20, 80 packets, provided the sender sends
every column FEC packet of a matrix before the next matrix ends. In general a set of ``SLOTS``/2 slots protects every
group for L up to ``SLOTS``/4.

A larger L, up to 20, is accepted. The row groups stay protected. Column groups of the new matrix that find every column
slot taken are refused, counted in ``slots_refused``, and their losses are requested by NACK. The reset values of every
``MATRIX_LEVEL_n`` request L = 4, so out of reset the block asks the sender only for matrices that it fully protects.

Requests and deadlines
~~~~~~~~~~~~~~~~~~~~~~

A *tick* is 64 ``core_clk`` cycles. The *deadline interval* T is the largest of ``RTT_FLOOR``, ``rtt_factor`` times the
RTT estimate, and the held interval described below, in ticks. Every interval saturates at 2^20 - 1 ticks.

A number that the head passes without a packet becomes missing with its first deadline T after the tick at which the
head passed it, where T is taken when its entry is written. The numbers that a forward jump passes get their first
deadline T after the jump, and so do the numbers that the head passed before the jump whose entries were not yet
written. Entries wait to be written after a jump or an egress stall (see `Egress stalls`_), and the block keeps the
head's position at the end of each of the last 32 ticks for them. A number whose entry is written more than 32 ticks
after the head passed it gets its first deadline T after the tick 32 ticks before the write. When a missing or stored entry's deadline passes and no recovery of it
has started, the block either requests it or, when it has already been requested ``retry_limit`` times, declares it
lost.

A scanner reads the window in passes and finds the entries whose deadline has passed. Each pass starts at the oldest
number of the window. A pass ends early when a jump moves the window, or when the deadline passes of an entry in the
window's older half (512 to 1,024 behind the head) that the pass has already read and that has requests left. The next
pass starts again from the oldest number, so the numbers that the head moves out first are requested first.

A request is one NACK. Its ``pid`` is the expired entry. Its ``blp`` names those of the next 16 numbers that, when the
scanner read them in the pass that found the ``pid``, lay behind the head, were missing or stored, had requests left and
were not waiting for a request already made, so an entry can be named before its own deadline. A number that became so
after that read is left out and requested at its own deadline. Every number that a NACK names counts one request, and its next deadline is 2^k T after
the request, where k is its count of requests so far and T is taken at the time of the request. A request made at an
expired deadline uses T as it was before that expiry raised the held interval (see below). With the reset values
(``retry_limit`` 3), T otherwise constant and each request made at its deadline, a number that is never answered is
requested T, 3T and 7T after the head passed it and declared lost at 23T. Its expiry at 3T raises the held interval to
2T, which its third request then uses, so that request waits 8 times 2T. With ``retry_limit`` 0 it is declared lost at
its first deadline without a request.

A number whose requests are used up is declared lost when the scanner finds its expired entry, at most 16 ticks after
its deadline, plus about 2 ``core_clk`` cycles for each other number declared lost and about 3 for each number named in
a NACK in the meantime, while ``m_axis_tready`` is high. When a whole window is declared lost at once this comes to
about 48 ticks. The bench run ``mass_expiry`` measured loss markers up to 13.7 ticks after the deadline for 756 numbers
that expired together, and up to 33.1 ticks for a window of 1,024.

A NACK whose ``pid`` is an expired entry leaves no earlier than one tick before that entry's deadline and at most 16
ticks after it, plus about 3 ``core_clk`` cycles for each other number that the block names in a NACK or declares lost
between that deadline and the NACK, while ``nack_ready`` is high and the queue has room. The scanner counts the first
request of each expired entry as it reads it, and the block counts the other named entries (an entry named before its
own deadline, or a later request) with a table access of their own. Consecutive NACKs of 17 numbers due for their first
request leave about 7 cycles apart with no other traffic, and about 18 apart while 60-byte frames with a hole at every
second number arrive back to back, in which time such frames move the head by 8. When a whole window falls due at
once, its last NACK leaves at most about 64 ticks after the deadline. The bench runs measured first requests up to 15.8
ticks after the deadline in ``request_burst_jump`` (a jump's window of 1,024 numbers and a stream with a hole at every
eighth number), 5.0 ticks in ``request_burst_spread`` (1,008 numbers passed in about 1,400 cycles), 24.1 ticks in
``request_burst_holes`` (a jump's window of 1,024 numbers and 60-byte frames back to back with a hole at every fourth
number) and 24.6 ticks in ``request_burst_dense`` (the same with a hole at every second number). Most of that time the
numbers wait for their entries to be written after the jump.

A missing number with requests left whose deadline passes while it is inside the window is named by a NACK before the
head moves it out of the window. Two cases are excepted. The pass that follows a deadline can reach the window's oldest
numbers too late for one that the head moves out within about 80 ``core_clk`` cycles of its deadline. After a jump, a
number is named only once its entry is written, and the entries are written at about one every 2 cycles while 60-byte
frames arrive back to back. A head that moves faster than that, with two or more holes a packet, moves numbers of the
jump's window out before their entries are written, and they leave without a request. A number is never named in two
NACKs for one deadline, and it is named at most ``retry_limit`` times in all.

A NACK changes each entry that it names by a read and write of the entry at the time of the request, which lies between
one tick before the ``pid``'s deadline and the NACK's first valid cycle. An entry that is no longer missing then,
because its packet has been decided or its recovery has started, is left out of ``blp``. If the expired entry itself is
no longer missing, or its deadline no longer lies in the past, it is left out too. The NACK then names only the
entries whose first request the scanner has already counted, with the first of them as ``pid``, and none is sent when
there are none. The other entries keep their own deadlines. While a recovery can start or the NACK queue is full, the
scanner counts no request.

The estimator measures the RTT on packets that were requested exactly once. A sample is taken when a copy of such a
packet that was accepted after the request ends well and is delivered on ``tid`` 0. It is the ticks from the request
to that end, and a sample below ``RTT_FLOOR`` counts as ``RTT_FLOOR``. The block cannot tell a retransmission from a
late original that is accepted just after the request, and such an original gives a sample near zero. The floor bounds
the step that it causes. A short sample is raised rather than discarded, so the estimate can still come down from a
high ``RTT_INITIAL`` when the real round trip is shorter than the floor. Each sample S moves the estimate E to E + (S -
E)/8, with the division rounded towards minus infinity. When the scanner finds a requested entry whose deadline has
passed, the held interval becomes the larger of itself and the interval that the entry waited. It keeps T at least
that long for new losses and for the next requests, until the next valid sample clears it to zero. A rise in RTT
therefore lengthens new deadlines until retransmissions come back in time and give samples again. An entry that the
head moves out of the window before the scanner finds it raises nothing.

Losses are counted per window of about ``LOSS_WINDOW`` sequence numbers that the head passes. A window ends at the
first head advance that brings the numbers passed since the last window to ``LOSS_WINDOW`` or more. Its count is every
number that the head passed without a packet since the last window, that advance's included, so late and reordered
packets count too. The numbers passed beyond ``LOSS_WINDOW`` carry into the next window, but their losses do not, and
nothing carries when they are ``LOSS_WINDOW`` or more themselves. With ``LOSS_WINDOW`` 16 and head advances of 40
numbers, for example, every advance ends a window with a count of 39. At the end of each window the loss estimate F
becomes F + (count - F)/8, rounded the same way. ``REQUESTED_MATRIX`` shows ``MATRIX_LEVEL_n``, where n is the highest
of 1 to 3 for which F is at least ``LOSS_THRESHOLD_n``, and 0 when there is none. A ``LOSS_WINDOW`` of 0 holds the
estimate. The restart command sets E to ``RTT_INITIAL``, F to 0, clears the held interval and requests level 0.

Losses
~~~~~~

A sequence number is declared lost, and counted in ``lost``, in these cases:

* its deadline passes after it has been requested ``retry_limit`` times,
* the head moves more than 1,024 past it while it is missing, declared when the block writes the entry of the number
  1,024 above it, which waits during an egress stall (see `Egress stalls`_),
* a committed jump skips it or pushes it out of the window,
* its packet was accepted inside the window, the head moved more than 1,024 past it while the packet was on its way, and
  the packet then ends in error or is truncated at the egress.

A number whose packet is on its way is not declared lost before that packet ends. Each lost number is reported once on
``tid`` 1 by a loss marker. Numbers declared lost back to back are reported together in markers of up to 2047 numbers,
and a run that takes the scanner more than 4 ticks to declare is split over several markers. A run can be split in other
places too, and your checks must allow that. A marker leaves at most 16 ticks after the declaration (see `Requests and
deadlines`_ for when that is) while ``m_axis_tready`` is high.

Jumps and outages
~~~~~~~~~~~~~~~~~

A media packet that is far from the head is dropped and counted in ``out_of_window``, and at its end it acts on the
jump candidate. If it ends in error, it discards the candidate. If it ends well, lies within 64 of the candidate,
before or after it, and lies on the candidate's side of the head, it *confirms* the candidate, so a confirming packet
may arrive reordered ahead of the candidate. If it ends well and confirms nothing, it becomes the candidate in place of
an earlier one. Any other media packet that ends well discards the candidate and is handled as usual.

A candidate s is *forward* when s - head is 65 to 32,767 and *backward* when s - head is 32,768 to 64,511, which is
more than 1,024 behind the head. Each side is judged with the head as it stands at the confirming packet's end. A
confirming packet lies on the candidate's side, so a jump always goes to the candidate's side.

A far number is *recent* when it lay inside the window a short time ago. Every 1,024 ticks the block samples the
window's tail, head - 1,024, and it keeps the last four samples. A far number s is recent when s - R is less than
head - 1,024 - R, where R is the oldest of the four samples, taken 3,072 to 4,096 ticks ago. Every number that lay
inside the window at some time in the last 3,072 ticks (231 us) is therefore recent, on either side of the head, and so
is every number that a forward jump passed in that time. No other number is recent that last lay inside the window
4,096 ticks (308 us) or more ago. The first head after a core reset and a backward jump set all four samples to the new
tail, so no number is recent then.

A recent candidate is never committed. A far packet that confirms it becomes the candidate, as the first of a new run.
A forward candidate less than 16,384 ahead of the head that is not recent is committed as a jump when the next far
media packet that ends well confirms it. Any other candidate that is not recent, backward or 16,384 to 32,767 ahead, is
committed only when it ends a run of 18 far media packets that end well in a row, each confirming the one before, with
no other media packet ending well between them. The 18th packet commits the jump, and each earlier packet of the run
becomes the candidate in its turn.

A late retransmission answers a request that the block made while its number lay inside the window. If it arrives
within 3,072 ticks of the head passing its number by 1,024, its number is recent, so late copies never move the head
then, however many arrive in a row. They are dropped and counted in ``out_of_window`` like any far packet. A later
copy is a candidate like any far number. Copies of numbers 32,769 to 49,152 behind the head lie 16,384 to 32,767 ahead
of it and need a run of 18 as well. One NACK names at most 17 numbers, so copies up to 49,152 behind that answer one
request never move the head. Longer runs of such copies can restart the window or move it forward, and two copies of
numbers more than 49,152 behind the head, which lie less than 16,384 ahead, commit a forward jump. The block cannot
tell such copies from a restart or an outage.

A restart of the stream at numbers that are not recent is committed at its 18th packet. A restart at recent numbers
waits until they are no longer recent. The old stream has stopped, so the head stays where it is and no number is
recent 4,096 ticks after the head last moved. Such a restart is therefore committed at the latest by the 18th of its
packets that end after that. If its numbers reach the window first, its packets are handled as packets inside or ahead
of the window.

After an outage the stream resumes ahead of the head. Those numbers are recent only when they lie 64,512 or more after
the head of the oldest sample, which means that the stream's numbers advanced that far in at most 4,096 ticks. 60-byte
frames at 100 Gb/s carry about 60,200 packets in that time, so while fewer than about 4,300 of every 64,512 numbers
are missing, an outage of fewer than 16,384 numbers is committed at its second packet, and a longer one at its 18th.
Where more numbers are missing, or a forward jump in the last 4,096 ticks adds to the advance, such an outage waits
like a restart at recent numbers.

A committed jump moves the head to the higher of the numbers of the candidate and of the packet that commits the jump,
plus one. After a forward jump, numbers from the old head up to the new head that lie within 1,024 behind the new head,
the candidate and the committing packet among them, become missing with their first deadlines and are requested as
usual. Numbers that the jump skips further back never enter the table, and unresolved entries that leave the window are
declared lost. Both are reported by loss markers of up to 2047 numbers each. While the block writes the new entries,
packets for them are decided as if the entries were already missing.

The head can move on while the entries of a jump are still being written. Every number that it passes is then added to
the numbers still to be written, and all of them are written and requested as usual. A packet accepted ahead of the
head is refused when, as its last word is decided, its good end would move the head so far that a number not yet
written leaves the window. The head stays where it is, and the packet
ends with ``err`` on its last beat, is counted in ``error_packets`` and is otherwise handled as a packet ahead of the
head that ends in error. A confirming packet whose jump would do the same becomes the jump candidate instead.
Because a packet moves the head by at most 65, a refusal needs more than 959 numbers waiting to be written, which only a
jump of nearly a window or more, a long egress stall while numbers are declared lost (see `Egress stalls`_), or packets whose numbers advance faster than about one a ``core_clk`` cycle for several hundred packets leave (for example 60-byte frames back to back each 5 numbers after the one before, which takes a sender faster than the port).
The entries are written at up to one a ``core_clk`` cycle beside the packets' own table accesses. A backward jump pushes every number out of the window, so it is refused while
any number is waiting to be written. Its run then stays complete, and the next far media packet that ends well and
confirms the new candidate commits the jump once the entries are written.

A packet is placed after the jumps of all packets before it, so a jump never leaves a packet accepted ahead of the
head behind the window before that packet's end. A packet accepted inside the window can fall behind it when later
packets move the head before its last beat has entered the egress. It is resolved by its own end. A good end delivers
it, and any other end declares it lost.

A backward jump is a restart of the stream. Every unresolved entry of the old window is declared lost, and the window
starts again at the new head as it does at the first head after a reset (see `Sequence window`_). No number behind the
new head is requested or declared lost, so the packets of the run are neither delivered nor reported.

Egress stalls
~~~~~~~~~~~~~

An 8-beat buffer absorbs ``tready`` stalls on ``tid`` 0. A stall of up to 8 cycles that begins with the buffer empty
loses nothing. When a ``tid`` 0 beat finds the buffer full, that beat and the rest of its packet are dropped, and once
there is room the packet is closed by one beat with ``tlast``, ``err``, ``tkeep`` zero and the packet's ``seq``. A
packet none of whose beats found room leaves no beat at all. Each such packet is counted in ``truncated``.

A truncated or dropped packet keeps its part in its FEC groups, so it is never recovered. Its entry becomes stored, with
its deadline at the current time, so it is requested. The retransmitted copy is accepted, forwarded on ``tid`` 0 and not
XORed again. Recovered packets and loss markers wait during a stall and are never dropped.

Loss markers wait in a queue of 16 declarations. While it holds more than 4, the block writes no entry for the numbers
that the head passes, and expiries that would declare a number lost wait, together with the expiries behind them, so no
declaration is lost however long the stall. The head moves on with packets that end well until more than 959 numbers
wait to be written. A packet that would move it further is refused at the head, ends with ``err`` on its last beat, is
counted in ``error_packets``, and its number is requested once the head passes it after the stall. A packet inside the
window whose entry still holds an open number two or more windows older is dropped and counted in ``out_of_window``,
and its number is requested later. Far packets are handled as usual, except that a jump over numbers not yet written is
refused. After the stall the entries are written at up to one a cycle, and each marker leaves at most 16 ticks after
its declaration.

Delivery
~~~~~~~~

Between core resets, every sequence number that the head passes, and every number whose packet is accepted, leaves the
block exactly once as one of these:

* a packet on ``tid`` 0 without ``err``,
* a recovered packet on ``tid`` 1,
* a member of a loss marker.

There are three exceptions. Numbers behind the first head after a reset are delivered if they arrive and are otherwise
not reported, the numbers of the window at a core reset are forgotten, and a number recovered from malformed FEC leaves
only as a recovered packet with ``err``. ``tid`` 0 can also carry copies with ``err`` (errored, truncated, cut or refused
at the head), which do not count. A recovered packet from correct FEC equals the lost one in
its recovery fields and its payload.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one word per ``core_clk`` cycle. With the MAC sending a valid word on every ``rx_fclk`` cycle, which is
100 Gb/s, and ``m_axis_tready`` high, it takes every word of frames of any size from 60 bytes up and drops none. With a
matrix within the largest protected one it also refuses no group for lack of a cleared slot. The testbench reports the
rate that the block sustains as ``FIGURE ingress_gbps``, the bits accepted per nanosecond of sending time, and the
specification's goal is 100.

A word takes at most 8 ``core_clk`` cycles (9.41 ns) from the ``rx_fclk`` edge at which it is valid at the pins to the
``core_clk`` edge that loads it into the first core-domain register. The latency probe of the testbench measures this as
``FIGURE ingress_latency_cycles``. Its run with ``make latency`` at commit b02ad67 (run views-01) gave 5 cycles, 4.80 ns
at worst over 9,150 words sent in sparse and back-to-back frames.

A recovered packet does not leave in every cycle that ``tid`` 0 leaves free. Its words are read from the parity store
with at most three in flight ahead of a four-entry buffer. With ``m_axis_tready`` high and no FEC packet arriving, a
recovered packet of 64 beats or more leaves at least three beats in every four such cycles, counted from its first beat
to its last. The testbench reports the rate of each such packet as ``FIGURE recovered_beats_per_free_cycle`` and fails
one under 0.75. Packets of 65 to 128 beats (64 to 127 payload words) leave at 0.78 to 0.87.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI4-Lite write and read in the same cycle, to any addresses
     - An idle slave serves the write first, and a read of the same register returns the written value. A slave that
       is answering a write serves the read next (see `Register transfers`_).
   * - Counter clear command and an increment of that counter in one ``core_clk`` cycle
     - The clear wins. The counter reads 0 and that event is not counted. Later events count.
   * - Estimator restart and an RTT sample or loss window in one cycle
     - The restart wins and the sample or window is discarded.
   * - Configuration write and a packet in flight
     - The packet keeps the value that it started with (see `Register transfers`_).
   * - Recovery and retransmission of the same packet
     - Whichever is decided first wins. If the copy is decided first, no recovery starts and the copy leaves on
       ``tid`` 0. If the recovery starts first, the copy is dropped as a duplicate. The packet leaves once either way.
       If the copy then ends in error, the number is requested again.
   * - NACK and recovery of the same packet
     - If the recovery starts before the NACK's entry update, the NACK does not name the packet. Otherwise the packet
       is both requested and recovered, and the retransmitted copy is dropped as a duplicate. The order of the NACK on
       ``nack_`` and the recovered packet on ``m_axis_`` is free.
   * - Row and column group both able to recover the same packet
     - One recovery starts. It marks the packet as on its way in the other group, so the packet leaves once.
   * - FEC packet of a group whose single hole lies ahead of the head
     - No recovery starts until the head passes the hole. If a copy of the hole is decided first, it leaves on ``tid``
       0 and no recovery starts.
   * - FEC packet of a group after one of its members has been declared lost
     - The member stays lost and is not recovered. Its loss marker is its only report.
   * - Deadline of an entry and a recovery that can rebuild it
     - The recovery starts, and no NACK names the entry for that deadline.
   * - NACK and arrival of the same packet
     - If the packet is decided before the NACK's entry update, it is not named. Otherwise it is named, the arriving
       packet is delivered, and the retransmission is dropped as a duplicate. If that NACK was the number's first
       request, the arriving packet gives an RTT sample.
   * - Loss declaration and arrival of the same packet
     - A packet decided before the declaration prevents it, unless it then ends in error with its requests used up, or
       it was accepted ahead of the head and a jump leaves it behind the window. A copy decided after the declaration
       is dropped and counted in ``out_of_window``.
   * - Packet ahead of the head and a copy of the number 1,024 below it
     - Both are handled as if the other were not there. The older number stays inside the window until the head has
       passed it by more than 1,024.
   * - Two copies of a packet ahead of the head
     - The copy decided second is dropped as a duplicate while the first is on its way. If the first ends in error, a
       later copy is accepted.
   * - Head advance while the entries of a jump are being written
     - The numbers that the head passes are added to those still to be written. An advance that would push a number
       not yet written out of the window is refused, and its packet ends with ``err``.
   * - Jump or head advance and a packet on its way
     - A packet is placed after the jumps and advances of every packet before it, so neither can move the head past a
       packet between its decision and its end. A packet accepted inside the window that the head passes by more than
       1,024 before its last beat has entered the egress is resolved by its own end.
   * - ``tid`` 0 and ``tid`` 1 beats in one cycle
     - ``tid`` 0 goes first. The interleaving of the two streams is otherwise free.
   * - Loss marker and recovered packet on ``tid`` 1
     - Free between packets. A marker never splits a packet.
   * - Two expired entries that one NACK can name
     - One NACK names both, and each counts one request.

Resets
------

Each clock domain has its own active-low reset pin. A pin can fall and rise at any time, because each is synchronized by
two flops in its own domain, and every other flop is reset synchronously. Each pin must be held low for at least 16
``ctrl_clk`` cycles (37.65 ns), and all three clocks must run during that time.

Minimum length
~~~~~~~~~~~~~~

The length must cover the longest chain of flops that a reset has to pass while it is held. The table gives each chain
at the nominal periods, and the last column the pin's low time that it needs.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Chain
     - Cycles
     - Low time
   * - Own synchronizer, slowest domain
     - 1 to sample the pin and 2 flops, in ``ctrl_clk``
     - 7.06 ns
   * - FIFO cross-reset, from ``rx_rst_n``
     - 1 ``rx_fclk`` to sample, 3 ``core_clk`` to cross, then 3 ``rx_fclk`` so that the pointer synchronizers hold zero
       on both sides
     - 8.65 ns
   * - FIFO cross-reset, from ``core_rst_n``
     - 1 ``core_clk`` to sample, 3 ``rx_fclk`` to cross, then 3 ``core_clk`` to flush the pointer synchronizers
     - 8.55 ns
   * - Command toggle pair, from ``core_rst_n``
     - 3 ``core_clk`` to synchronize, then one full ``ctrl_clk`` period so that a ``ctrl_clk`` edge sees it
     - 5.88 ns
   * - Command toggle pair, from ``ctrl_rst_n``
     - 3 ``ctrl_clk`` to synchronize, then one ``core_clk`` edge
     - 8.24 ns

The longest chain needs under 9 ns. 16 ``ctrl_clk`` cycles, which are 32 ``core_clk`` and 29 ``rx_fclk`` cycles, leave
more than four times that, so that the chip's reset logic can count the length in one clock with margin for clock
start-up. A shorter pulse may reset part of the logic and is not allowed.

Each domain alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the whole core: the parser, the window, the group table, the estimator, the egress, the NACK queue, the
       status and the counters. ``m_axis_tvalid`` and ``nack_valid`` go low, and queued NACKs, recoveries and markers are
       discarded. The FIFO is emptied from both sides and a packet in flight is cut. After the reset the sequence table
       and the parity slots are swept to zero, ``initializing`` is high, and packets that reach the decision meanwhile
       are dropped and counted in ``dropped_init``. The egress then sends the two closing beats. The matrix is learned
       again and the window starts again. The configuration registers keep their values. The slave accepts no transfer.
   * - ``rx_rst_n``
     - Resets the capture flops and the FIFO's write side. Words at the pins are ignored. The FIFO is emptied, and a
       packet of which the core has seen the start ends in error and is counted in ``rx_reset_cuts`` and
       ``error_packets``. Packets that had not reached the core are lost without a count, and their numbers are
       requested as any loss. The window, the slots, the counters and the registers are kept.
   * - ``ctrl_rst_n``
     - Resets the slave and the configuration registers to their reset values. A transfer in progress is abandoned,
       and its response is not given. The core keeps its configuration until its next packet boundary and then takes
       the reset values. Command toggles and their core copies are reset together, so no command is repeated. The
       counters, the status and the traffic are kept.

When several resets overlap, each has its own effect, and the block leaves reset when the last pin has risen. The pins
can be released in any order. The FIFO holds both pointers at zero until both of its sides are out of reset.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. By the fourth edge of a domain's clock after its pin
falls, that domain's outputs are low. After ``core_rst_n`` falls these are ``m_axis_tvalid`` and ``nack_valid``, and
after ``ctrl_rst_n`` falls they are ``bvalid`` and ``rvalid``. The slave's ``awready``, ``wready`` and ``arready`` are
low by then after either of the two pins falls. A core reset can withdraw a beat or a NACK that was waiting for ready.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - After its reset ends
   * - ``rx_``
     - Words sent before the eighth ``rx_fclk`` edge after the later of ``rx_rst_n`` and ``core_rst_n`` rises may be
       discarded, each with the rest of its frame and without a count. From that edge on, the FIFO takes the first word
       with ``sop`` and every word after it. Words of a frame that began before are discarded until the next ``sop``.
   * - ``m_axis_``
     - After every core reset, including the first after power-up, the first beats are one closing beat on ``tid`` 0
       and then one on ``tid`` 1, each with ``tlast``, ``err``, ``tkeep`` zero, ``tdata`` zero and ``seq`` zero. Each
       closes a packet that the reset may have cut, and your sink ignores one that finds no packet open. Other beats
       follow.
   * - ``nack_``
     - Idle until the window has started and an entry expires.
   * - ``s_axil_``
     - The ready signals stay low until both the ``ctrl_clk`` and the ``core_clk`` logic are out of reset, at most 4
       ``ctrl_clk`` cycles after the later of ``ctrl_rst_n`` and ``core_rst_n`` rises. A master may hold a transfer
       valid during the reset and in the first cycle after it. The slave then takes it once it is ready and completes
       it normally. A transfer that the slave took before a core reset alone completes, and a read of a core register
       may then return its reset value.
   * - ``ft_``
     - Not reset. ``ft_out`` follows ``ft_in`` two ``core_clk`` cycles later during any reset, and carries unknown values
       for the first two cycles after power-up.

The sweep after a core reset writes all 256 addresses of every bank and ends within 320 ``core_clk`` cycles after
``core_rst_n`` rises. ``initializing`` reads 1 until then. A packet whose first word reaches the pins after the sweep
has ended is processed normally.

Scan
----

``scan_en`` is held low in functional operation, and the block ignores ``scan_in`` then. In scan shift every clock pin
runs at 100 MHz and ``scan_en`` is high, and ``scan_in[i]`` shifts through chain i to ``scan_out[i]``. The block has 16
chains, each in one clock domain, balanced within 10%. The stitched netlist gives each chain's length and its
inversions, because the ASAP7 scan flop has only an inverted output.
