Microarchitecture
=================

This page fixes the units of ``harq_rx`` and the signals between them. The types named here are declared in
``rtl/harq_pkg.sv``. Every unit is one module in one file under ``rtl/``, and every unit boundary is registered on the
sending side.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Function
   * - ``reset_sync``
     - ``u_core_reset``, ``u_rx_reset``, ``u_ctrl_reset``
     - own
     - Two-flop synchronizer of a reset pin (flops named ``sync_first`` and ``sync_last``)
   * - ``sync_2ff``
     - several
     - destination
     - Two-flop synchronizer of a level (flops named ``sync_first`` and ``sync_last``)
   * - ``clock_gate``
     - several
     - any
     - Wrapper of ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``
   * - ``sram_256x128``, ``sram_256x64``
     - in the parity store and the sequence table
     - ``core_clk``
     - Wrappers of ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``rx_capture``
     - ``u_capture``
     - ``rx_fclk``
     - 144 capture flops, parity check, lane decode
   * - ``ingress_fifo``
     - ``u_fifo``
     - both
     - 16-entry dual-clock FIFO with Gray pointers, reset from both sides, overflow handling
   * - ``parser``
     - ``u_parser``
     - ``core_clk``
     - Header parse, stream selection, realignment into record words, configuration sampling
   * - ``decision``
     - ``u_decision``
     - ``core_clk``
     - Delay line, window and duplicate decision, slot lookup, parity updates, ``tid`` 0 beats
   * - ``seq_table``
     - ``u_seq_table``
     - ``core_clk``
     - Four ``sram_256x64`` banks, head sweep, arriving and end writes, scanner, reset sweep
   * - ``recovery_ctrl``
     - ``u_controller``
     - ``core_clk``
     - Group table, hole counts, recovery start, NACK builder, loss declaration, matrix learning
   * - ``estimator``
     - ``u_estimator``
     - ``core_clk``
     - RTT and loss filters, retry deadlines, requested matrix
   * - ``parity_store``
     - ``u_parity``
     - ``core_clk``
     - Eight ``parity_bank`` pipelines, bank arbitration, slot clearing, reset sweep, recovery readout and feedback
   * - ``parity_bank``
     - ``u_row_bank[k]``, ``u_col_bank[k]`` inside ``u_parity``
     - ``core_clk``
     - One ``sram_256x128`` with its read, XOR and write-back pipeline and forwarding buffer
   * - ``egress``
     - ``u_egress``
     - ``core_clk``
     - ``tid`` 0 and ``tid`` 1 interleaving, skid buffer, truncation, loss markers, closing beats after reset
   * - ``nack_queue``
     - ``u_nack``
     - ``core_clk``
     - Four-entry NACK queue and the ``nack_`` port
   * - ``axil_slave``
     - ``u_axil``
     - ``ctrl_clk``
     - AXI4-Lite slave, configuration registers, command toggles, register read mux
   * - ``core_status``
     - ``u_status``
     - ``core_clk``
     - Event counters, command edge detection, status levels
   * - ``feedthrough``
     - ``u_feedthrough``
     - ``core_clk``
     - Two register stages from ``ft_in`` to ``ft_out``

Signals between units
---------------------

A stream without a ready signal must be accepted in every cycle. The receiving unit sizes its buffers for that.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - ``ingress_fifo``
     - ``parser``
     - ``word_valid``, ``word`` (``ingress_word_t``)
     - No ready. A packet cut by either reset ends with ``eop`` and ``err``. After a core reset the write side discards
       words until the next ``sop``.
   * - ``parser``
     - ``decision``
     - ``record_valid``, ``record`` (``record_word_t``), ``header_valid``, ``header`` (``packet_header_t``)
     - No ready. ``header_valid`` comes with the packet's record word 0. Word 0 holds
       ``{72'b0, timestamp[31:0], marker, payload_type[6:0], length[15:0]}``, and payload bytes past ``length`` are zero.
       Packets that are not the media stream or its FEC streams produce no records and one ``drop_other`` event.
   * - ``decision``
     - ``parity_store``
     - ``update_valid``, ``update`` (``parity_update_t``)
     - No ready. At most one update a cycle.
   * - ``decision``
     - ``egress``
     - ``beat0_valid``, ``beat0`` (``egress_beat_t``)
     - No ready. Media packets only. Beat 0 is record word 0 with ``keep`` all ones. The last beat's ``keep`` follows from
       ``length``. ``err`` only on the last beat.
   * - ``egress``
     - ``recovery_ctrl``
     - ``end_valid``, ``end`` (``egress_end_t``)
     - One per ``tid`` 0 packet, when its last beat enters the egress. ``delivered`` is low for a truncated or dropped
       packet.
   * - ``recovery_ctrl``
     - ``parity_store``
     - ``readout_valid``, ``readout_ready``, ``readout`` (``readout_cmd_t``); ``clear_valid``, ``clear_ready``,
       ``clear`` (``clear_cmd_t``); ``clear_done``, ``clear_done_set``, ``clear_done_slot``
     - One readout at a time. ``words`` is the group's longest packet in words (word 0 included).
   * - ``parity_store``
     - ``egress``
     - ``beat1_valid``, ``beat1_ready``, ``beat1`` (``egress_beat_t``)
     - The readout trims the packet to the length in its word 0 and sets ``recovered``.
   * - ``recovery_ctrl``
     - ``egress``
     - ``marker_valid``, ``marker_ready``, ``marker`` (``loss_marker_t``)
     - One beat on ``tid`` 1 for ``count`` consecutive lost sequence numbers from ``seq``.
   * - ``recovery_ctrl``
     - ``nack_queue``
     - ``nack_valid``, ``nack_ready``, ``nack`` (``nack_req_t``)
     - A full queue defers the request to the scanner's next pass.
   * - ``parity_store``, ``seq_table``
     - ``recovery_ctrl``, ``core_status``
     - ``init_busy``
     - High from the core reset until both reset sweeps are done.
   * - ``axil_slave``
     - core
     - ``config_next`` (``config_t``), ``command_toggle[1:0]``
     - Synchronous crossing from ``ctrl_clk``. The parser samples ``config_next`` between packets, and every core unit
       uses that sampled copy.
   * - core units
     - ``core_status``
     - ``count_event[15:0]``
     - One-cycle pulses, one bit for each counter below.
   * - ``core_status``
     - ``axil_slave``
     - ``status_word[31:0]`` for each status register and counter
     - Synchronous crossing into ``ctrl_clk``.

Register map
------------

The register map and the event counters are specified in :doc:`interface`, under Registers. Each counter's source
unit is listed there. ``count_event[i]`` drives counter i.

Rules that bind several units
-----------------------------

Packet end
   A packet's good end, and not its start, marks its sequence entry received, lowers its groups' hole counts and
   advances the window head. A packet that ends in error has its entry set back to not received with its deadline at
   the current time, and its groups become unrecoverable if it was XORed into them.

Egress loss
   A ``tid`` 0 packet that the egress truncates or drops keeps its XOR contribution and group membership. Its entry
   is marked stored but not delivered, with its deadline at the current time, so it is requested again. The
   retransmitted copy is delivered and never XORed again.

Window jumps
   A packet more than 64 ahead of the head is held as a candidate jump. It is dropped and counted as
   ``out_of_window``, and the head does not move. If the next packet that ends well lies within 64 after the
   candidate, the jump is committed: the skipped range becomes a pending range that decisions treat as fresh entries
   while a background sweep writes them, unresolved entries pushed out of the window are declared lost, and numbers
   that never entered the table are reported by loss markers of up to 2047 numbers each.

NACK update
   A NACK changes an entry by a fresh read-modify-write through the forwarding path, and only if the entry is still
   missing and neither arriving nor recovered. The BLP mask names only the entries that were changed.

Deadlines
   The first deadline is the arrival of the head plus ``rtt_factor`` times the RTT estimate. Each retry doubles it.
   RTT samples come only from packets requested exactly once.

Core reset
   After every core reset the egress sends one beat on ``tid`` 0 and then one on ``tid`` 1, each with ``tlast``,
   ``err``, ``keep`` zero and ``seq`` zero, before any other beat. Such a beat closes a packet that the reset cut and
   is otherwise ignored by the sink.

Start of the window
   After a core reset and its sweep, the first media packet that ends well sets the head to its sequence number plus
   one. Until then every media packet is accepted as new.
