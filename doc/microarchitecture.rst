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
   * - ``reset_stage``
     - ``u_<unit>_reset_stage`` in the top, and ``u_table_reset``, ``u_lookup_reset``, ``u_engine_reset``,
       ``u_queue_reset``, ``u_learner_reset``, ``u_builder_reset`` and ``u_loss_reset`` inside ``u_controller``
     - ``core_clk``
     - One flop that copies the synchronized core reset for one group of registers, so that no reset net crosses the
       die in one cycle. The controller takes the core reset from the synchronizer and stages its own copy for each
       group of its registers.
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
     - Delay line, window and duplicate decision, slot lookup, parity updates, ``tid`` 0 beats, packet ends handed to
       the table, refused packets and jump verdicts
   * - ``seq_table``
     - ``u_seq_table``
     - ``core_clk``
     - Four ``sram_256x64`` banks, head sweep, arriving and end writes, scanner, reset sweep
   * - ``recovery_ctrl``
     - ``u_controller``
     - ``core_clk``
     - Group table, hole counts, recovery start, loss declaration, slot release and clearing
   * - ``matrix_learner``
     - ``u_learner`` inside ``u_controller``
     - ``core_clk``
     - Matrix in force (L, D and base) from FEC packets that end well
   * - ``nack_builder``
     - ``u_builder`` inside ``u_controller``
     - ``core_clk``
     - NACKs and loss declarations from the scanner's expired entries
   * - ``loss_reporter``
     - ``u_losses`` inside ``u_controller``
     - ``core_clk``
     - Loss markers from declared and skipped numbers
   * - ``estimator``
     - ``u_estimator``
     - ``core_clk``
     - RTT and loss filters, retry deadlines, requested matrix
   * - ``parity_store``
     - ``u_parity``
     - ``core_clk``
     - Eight ``parity_bank`` pipelines, bank arbitration, slot clearing, reset sweep, recovery readout and feedback
   * - ``parity_bank``
     - ``u_row_bank[k]`` inside ``u_parity``, ``u_bank`` inside each ``u_col_bank[k]``
     - ``core_clk``
     - One ``sram_256x128`` with its read, XOR and write-back pipeline
   * - ``parity_bank_column``
     - ``u_col_bank[k]`` inside ``u_parity``
     - ``core_clk``
     - Column bank with its channel's operand select, read-word register and readout chain stage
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
     - ``word_valid``, ``word`` (``ingress_word_t``), ``word_closing``
     - No ready. A packet cut by either reset ends with ``eop`` and ``err``. A packet that an rx reset or an overflow
       cut ends with a closing word that holds no frame bytes, marked by ``word_closing``, and the parser checks none of
       its bytes. After a core reset the write side discards words until the next ``sop``.
   * - ``parser``
     - ``decision``
     - ``record_valid``, ``record`` (``record_word_t``), ``header_valid``, ``header`` (``packet_header_t``)
     - No ready. ``header_valid`` comes with the packet's record word 0. Word 0 holds
       ``{72'b0, timestamp[31:0], marker, payload_type[6:0], length[15:0]}``, and payload bytes past ``length`` are zero.
       Packets that are not the media stream or its FEC streams produce no records and one ``drop_other`` event.
   * - ``seq_table``
     - ``decision``
     - ``window_started``, ``window_head``, ``window_sweep``, ``window_recent``, ``result_valid``, ``result``
       (``seq_result_t``)
     - No ready. ``window_head`` and ``window_sweep`` are the table's head and sweep pointer registers. The numbers from
       ``window_sweep`` up to ``window_head`` are the pending range. ``window_recent`` is the oldest of the table's
       recent tails (see Jumps and the background sweep). ``result.ahead`` is high in the result of a
       decision's read when the window has started and the number lies 0 to 64 after the head as the table reads the
       entry.
   * - ``decision``
     - ``seq_table``
     - ``decide_valid``, ``decide_seq``, ``decide_errored``, ``decide_reserve``, ``decide_reserve_bank``; ``cut_valid``,
       ``cut_seq``; ``finish_valid``, ``finish_seq``, ``finish_good``, ``finish_unlist``; ``far_done_valid``,
       ``far_done_seq``, ``far_done_good``, ``far_done_refused``
     - No ready. The decision reads the table five cycles after the packet's header and reserves the bank three
       cycles before. ``decide_errored`` marks a packet that has already ended in error at the parser, and ``cut_valid``
       one whose error the parser finds after its decision. ``finish_valid`` (an accepted media packet) and
       ``far_done_valid`` (a far one) come a cycle after the decision has both the table's answer and the packet's
       last word (see Head and list at the end).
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
     - ``end_valid``, ``end_report`` (``egress_end_t``)
     - One per ``tid`` 0 packet, when its last beat enters the egress. ``delivered`` is low for a truncated or dropped
       packet. The port is not named ``end`` because that is a SystemVerilog keyword.
   * - ``recovery_ctrl``
     - ``parity_store``
     - ``readout_valid``, ``readout_ready``, ``readout`` (``readout_cmd_t``); ``clear_valid``, ``clear_ready``,
       ``clear`` (``clear_cmd_t``); ``clear_done``, ``clear_done_set``, ``clear_done_slot``
     - One readout at a time. ``words`` is the group's longest packet in words (word 0 included), 1 to 128, and so is
       a clear's ``words``. See `Parity store`_ for the other rules.
   * - ``parity_store``
     - ``egress``
     - ``beat1_valid``, ``beat1_ready``, ``beat1`` (``egress_beat_t``)
     - The readout trims the packet to the length in its word 0 and sets ``recovered``. A length longer than
       ``words`` allows cuts the packet at ``words`` beats with ``err`` on the last.
   * - ``recovery_ctrl``
     - ``egress``
     - ``marker_valid``, ``marker_ready``, ``marker`` (``loss_marker_t``)
     - One beat on ``tid`` 1 for ``count`` consecutive lost sequence numbers from ``seq``.
   * - ``recovery_ctrl``
     - ``nack_queue``
     - ``nack_valid``, ``nack_ready``, ``nack_room_pair``, ``nack`` (``nack_req_t``)
     - The builder takes an expiry only in a cycle in which it does not push a NACK of its own, so the queue's room
       that it sees already counts every NACK that it has pushed. Only the builder pushes, so that room cannot shrink
       before the expiry's own NACK is pushed. It takes a second expiry beside a NACK in progress only while the queue
       holds at most one waiting entry besides its port register (``nack_room_pair``), so both NACKs fit. An expiry
       taken while the queue is full sends no NACK, and the entry is requested at the scanner's next pass. An expiry
       with entries that the scanner has already marked waits for room instead.
   * - ``recovery_ctrl``
     - ``seq_table``
     - ``mark_valid``, ``mark`` (``mark_op_t``), ``mark_room``; ``mark_result_valid``, ``mark_result``
       (``mark_result_t``)
     - The NACK builder pushes at most one mark a cycle, into the place of its bank (``seq[1:0]``). It pushes only
       where ``mark_room`` shows the place empty, leaving out the bank of its own push of the cycle before, which
       ``mark_room`` does not show yet. Each result returns with the mark's tag three cycles after the table issues it.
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

The rules below keep the units consistent with each other. :doc:`interface` gives what each of them shows at the ports,
and the Murphi models in :doc:`protocol_models` check the ordering rules among them.

Sequence entries
~~~~~~~~~~~~~~~~

Entry s mod 1,024 of the sequence table belongs to one number at a time. The window holds the 1,024 numbers behind the
head, and the ahead range the 65 numbers from the head on. Together they are 1,089 numbers on 1,024 entries, so the
entry of a packet ahead of the head still belongs to the number 1,024 below it, which stays inside the window until the
head passes the packet. Writing the entry at the decision of a packet ahead would replace that number too early.

Head passes a number
   The entry is written fresh (the number's tag, missing, no requests, first deadline) by the sweep after the head
   passes it. If an accepted packet of that number is between its decision and its end, the fresh entry is written
   arriving.

Decision inside the window
   The decision reads the entry through the forwarding path and, when it accepts the packet, writes the entry
   arriving in the same read-modify-write. A packet whose number matches an accepted packet that was decided ahead of
   the head, has not ended in error and whose end the table has not yet written is dropped as a duplicate, because the
   head passes that number before the entry is written.

Decision ahead of the head
   The decision writes no entry. It compares the packet's number with every accepted media packet that it has decided
   ahead of the head, that has not ended in error and whose end the sequence table has not yet written, and drops the
   packet as a duplicate when one matches. The entry is written at the packet's good end, after the head has passed
   the number.

Older number replaced
   The sweep declares an older number lost when it replaces an entry that is still missing or stored for it. A decision
   or an end that writes a number which the sweep has yet to pass, over an open number exactly one window below it,
   marks the new entry as owing that number (the ``owed`` flag), and the sweep declares it when it passes the entry. Any
   other write that replaces an open older number declares it at once. An older number that is arriving is not declared
   lost by the write, because its packet's end resolves it (see `Jumps and the background sweep`_).

Packet end
   A packet's good end, and not its start, marks its entry received, lowers its groups' hole counts and advances the
   head. A packet inside the window that ends in error has its entry set back to missing, or stored, with its deadline
   at the current time. A packet ahead of the head that ends in error leaves the table alone, and its number is
   written fresh when the head passes it. If the good end of a later packet passes its number before the error is applied, which can happen when that packet begins fewer than 5 idle words after this one's last word, the number's deadline is at the current time instead, as for a packet inside the window. In both cases the groups of the number that the packet was decided as
   become unrecoverable if it was XORed into them. An end in error changes no entry while another accepted copy of the
   number is on its way.

Head and list at the end
   The decision hands each accepted or far media packet's end to the table in the cycle after it holds both the
   table's answer for the packet and the packet's last word. When the last word comes first, that is 9 cycles after
   the header, and otherwise the cycle after the last word. The table applies a good end (head) or a far end
   (candidate or jump) as it arrives. It reads the next packet's entry 6 cycles after that packet's header, and a
   header comes at least 4 cycles after the previous header (a media header needs the frame's first 54 bytes) and at
   least 3 after the previous packet's last word. Every earlier end has therefore moved the head when a packet is
   placed, at any frame size and any gap. Ends reach the table in packet order and at least 4 cycles apart, so none
   waits for another. In simulation, an assertion in ``decision`` stops the run if a table read is issued while an
   earlier end is still to be handed.

   The controller's end operation writes the entry later, when the egress reports the packet's end and the operation
   wins the entry's bank, and it removes the packet from the list of packets accepted ahead. An error that the parser
   finds, or a refusal that the decision finds as it hands the end, marks the packet's list entry as ended in error at
   once, so a later copy is accepted. At full rate a 60-byte frame arrives every 4.35 ``core_clk`` cycles, and the
   table's operations take one cycle each, so one decision and one end a packet leave the controller's other
   operations about half of the cycles, and the sweep runs beside them. A decision ahead of the head reads its bank and
   writes nothing, and a bank is blocked only in a cycle in which it is written, so an end waits at most a few cycles
   even when every number falls in one bank.

Egress loss
   A ``tid`` 0 packet that the egress truncates or drops keeps its XOR contribution and its place in the hole counts,
   so it is never recovered. Its entry is marked stored, with its deadline at the current time, so it is requested
   again. A copy of a stored packet is accepted and delivered but never counted into its groups again, and an end in
   error of such a copy leaves its groups alone.

Recovery and loss
~~~~~~~~~~~~~~~~~

Arriving marks
   The decision marks an accepted packet as arriving in its entry and in the member bitmaps of both of its groups. A
   group asks for a recovery only when it holds its parity, its hole count is one and that hole is not marked.

Recovery start
   The controller reads the hole's entry by a read-modify-write through the forwarding path. It starts the recovery
   only if the entry holds the hole's number, lies inside the window, has been swept, and is missing and not arriving.
   The same access writes the recovered flag, and the start marks the hole arriving in its other group. A decision for
   that number in the same cycle reads the flag through the forwarding path and drops the copy, so whichever of the
   two comes first wins.

Hole not yet inside
   A hole ahead of the head, or one whose entry the background sweep has not yet written, makes the group wait. The
   group asks again when the head moves and once a tick, so its recovery starts in the first free cycle after the head
   passes the hole. A hole that is received or lost gives the group up.

Unrecoverable group
   The controller writes the base of every unrecoverable slot into its set's list of refused bases before it releases
   the slot, so the group's later members and FEC packet open no slot. It lists one slot a set and cycle, and only in a
   cycle without a lookup in that set, so that a lookup's own refusal is the list's only write in its cycle. The list
   holds four bases a set and overwrites its oldest entry. A listing is not counted in ``slots_refused``. A change of
   the matrix in force clears the list.

Loss declaration
   Declaring a number lost marks it lost in its entry and in both of its groups, which releases them. No recovery
   starts for a lost number, and a later copy of it is dropped.

Loss queue
   The loss reporter queues up to 16 declarations for its markers. The sweep, the flush, the NACK builder's lose
   operation and the jump's runs of skipped numbers each wait while the queue holds more than 4, counting the lose
   operations that the builder has handed to the table and whose results have not yet come back. Up to nine of their
   declarations can still arrive after the last cycle with room, which leaves three entries for the declarations that
   cannot wait: an end's fresh write over an open number that the sweep has already passed or that is not one window
   below, and the end of a packet left behind whose next number's entry the sweep has already passed. A decision that
   would declare such a number at once while the queue holds more than 4 drops its packet instead, which is counted in
   ``out_of_window``, and the sweep writes the number later. A long stall of the egress while numbers are declared lost
   therefore stops the sweep, and the pending range grows until the decision refuses the head advance (see `Jumps and
   the background sweep`_).

Expiry
   When a deadline passes, the controller recovers the entry if one of its groups can, and only otherwise sends a NACK
   or declares the entry lost. An entry whose requests are used up is declared lost when the scanner finds its deadline
   passed, and it is never named in a mask. The NACK builder takes the next expiry as soon as the table accepts a lose
   operation, and the loss reporter takes the result. It builds two NACKs at once and marks their entries on the
   table's mark path (see `Jumps and the background sweep`_): each NACK's ``pid`` first, and the entries of its mask
   once that result is known, in any order that the banks allow. Each mark carries a tag of its NACK and mask bit, and
   its result comes back with it. Entries that the scanner has marked need no mark of the builder, and a NACK whose
   expired entry is no longer missing is sent from its first such entry. The older NACK is pushed first, only after the
   results of all its marks. The scanner
   does not hand out an entry as a ``pid`` that the mask of the expiry before it covers, and it clears these marks at
   the start of each pass.

Scanner passes
   A pass reads the window from its oldest row, four lanes a row, in cycles that leave each bank free and that no
   decision has reserved. Each lane marks the first request of an expired entry with requests left as it classifies
   it, unless a recovery can start or the NACK queue is full, and writes the entry back to its bank three cycles after
   the read, as the other paths do. Every other path forwards the lanes' writes. The pass keeps the
   earliest deadline among the entries of the window's older half that it has read with requests left and not yet
   expired. When that deadline passes, or a jump commits, the lanes stop at the row that the furthest one has read,
   the rows already read are handed out, and the next pass starts again from the oldest row. A window that falls due
   at once is therefore requested from its oldest numbers, which the head moves out first. Entries of the newer half do
   not end a pass, so that they are not held behind the older half's loss declarations. A pass also ends when a lane
   reaches the numbers that the sweep has yet to write, so that after a jump the passes follow the sweep.

NACK update
   A first request is counted by the lane's own read-modify-write as it classifies the entry through the forwarding
   path. Every other update of a named entry is a new read-modify-write on the mark path after the builder takes the
   expiry. It changes an entry only if the entry still holds the number and
   is missing or stored and not arriving. It changes the expired entry only if that entry's deadline has still passed,
   and a following entry only if it has never been requested or its own deadline has passed. The BLP mask names only
   the entries that it changed, and each of them gets NACK-pending, one more request and a new deadline.

Deadlines and RTT samples
   The first deadline of a number is T after the tick at which the head passes it, where T is the deadline interval
   that the estimator gives. Each request doubles the wait. The sequence table gives the estimator an RTT sample only at
   the good and delivered end of a packet that was requested exactly once. That copy was accepted after the request,
   because the request skips an arriving entry. The estimator raises a sample below ``RTT_FLOOR`` to ``RTT_FLOOR``,
   because a late original that is accepted just after the request gives a sample near zero.

Jumps and the background sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Jump candidate
   A far packet is dropped at its decision and carries only its number to its end. A good end makes it the jump
   candidate, and an end in error discards the candidate. The next far packet that ends well, lies within 64 of the
   candidate on either side and lies on the candidate's side of the head confirms it, and any other good end discards
   the candidate. The side is bit 15 of the number minus the head, so the higher of the two numbers always lies on the
   candidate's side. A candidate that is not recent (see Recent tails below) and lies less than 16,384 ahead (bits 15
   and 14 of the candidate minus the head both low) commits as a forward jump at its first confirmation. Any other
   commits only at the end of a run of 18 far packets, each confirming the one before. Each packet of the run that does
   not commit becomes the candidate, and a packet that confirms a recent candidate starts the run again at 1. The
   decision alone counts the run (a 5-bit register). In every cycle it registers the candidate's side against
   ``window_head``, whether the run is complete and whether the candidate is recent, which keeps those subtractions off
   the jump's path, and it takes the confirming packet's side against ``window_head`` as it hands the end. The table
   learns its verdict in the same way as a refusal (see Refused advance below). The head then moves to the higher of the
   two numbers plus one. After a forward jump the candidate's and the confirming packet's entries are written fresh, so
   both are requested. A backward jump writes no entry behind the new head.

Recent tails
   The table keeps four 16-bit samples of the window's tail, ``head`` - 1,024. It shifts a new sample in when the tick
   count passes a multiple of 1,024, and it loads all four with the present tail in the cycle after any cycle in which
   the window has not started or a backward jump commits. The oldest sample goes to the decision as
   ``window_recent``. The decision's candidate is recent when (candidate - ``window_recent``) is less than
   (``window_head`` - 1,024 - ``window_recent``), both modulo 2^16. A recent candidate never commits, so late copies of
   numbers requested while inside the window, which come back as far candidates, never move the head while the
   samples cover them.

Loss marker of a jump
   On a jump of more than a window, one loss marker with a first sequence number and a count covers the numbers that
   never enter the window. The table then moves its sweep pointer to the lowest number of the new window, so the numbers
   of the pending range that the jump leaves behind are reported together with the numbers that it skips. A marker
   counts up to 2,047 numbers, and a longer run takes several markers.

Pending range
   Every number that the head passes, and every entry that a jump passes, is written by a background sweep, from the
   lowest number up. The numbers from the sweep's pointer to the head form the pending range. A decision for a number in
   that range takes its entry as fresh, and the scanner and the recovery skip entries in it. A head advance during the
   sweep extends the pending range to the new head. Restarting the range at the new head instead would leave entries
   inside the window unwritten.

Sweep path
   The sweep has a read, modify and write path of its own beside the table's operations, so the operations never wait
   for it. It issues the number at its pointer in a cycle in which that number's bank is not read by the cycle's
   operation, is not written, and is not reserved by a decision, and it writes the bank back three cycles later, as an
   operation does. It thus writes up to one entry a cycle, which is more than the head passes at full rate with up
   to three holes a packet (four numbers every 4.35 cycles). Each path
   forwards the other paths' writes that its read missed, and so does the scanner. The sweep checks the list of packets
   accepted ahead of the head as it modifies the entry rather than as it reads it, because an end that leaves the list
   in that cycle was issued to another bank. A number that a forward jump passes gets its first deadline T after the
   jump's commit, however long the sweep takes to reach it. The table keeps that deadline for the two oldest jumps that
   the sweep has not finished, and a third jump takes the place of the second, whose numbers then get the later
   deadline. For the numbers that the head passes, the table keeps the head at the end of each of the last 32 ticks,
   and the sweep counts the kept heads above a number to find the tick at which the head passed it, or takes the
   oldest. Every jump starts the list again at its new head, since the jump's deadline applies to every number below
   its top.

Mark path
   The NACK builder's marks have a third read, modify and write path. The table holds one mark for each bank and
   issues one a cycle, taking the banks in turn, in a bank that the cycle's operation and the sweep leave free and
   that is neither written nor reserved by a decision. It writes the bank back three cycles later and returns the
   mark's tag and whether the entry was changed. A mark therefore never waits for a decision or a packet end, and
   the builder names up to one number a cycle. The scanner's lanes read only banks that all three paths leave free.

Refused advance
   The decision refuses the head advance of a packet that it accepted ahead of the head when, as it hands the packet's
   end, the packet's number lies 1,024 to 32,767 after ``window_sweep``. Its good end would then push a number of the
   pending range out of the window. The last beat carries ``err``, ``error_packets`` counts the packet, and the table's
   end handles it as a packet ahead of the head that ends in error. The sweep pointer only moves on until the packet's
   end, so a packet that is not refused then needs no refusal later. Because the pointer is taken a cycle before the
   table applies the end, a packet can be refused whose end would have found the sweep far enough. The decision also
   refuses the jump of a far confirming packet when a number of the pending range is still unwritten and the jump's
   number lies 1,024 or more after ``window_sweep``, which every backward jump does. The confirming packet then becomes
   the candidate, and a backward run keeps its full length, so the first confirming packet after the sweep commits the
   jump. The decision hands a far packet's end to the table with ``far_done_refused`` set when it does not commit the
   jump, because the packet confirms nothing or is refused, recent or short of its run. The table commits a confirmed
   candidate only when that bit is low, so the table's candidate and the decision's copy stay equal. The same bit
   reaches the controller as ``packet_done_refused`` with the packet's last word.

Packets left behind
   A packet accepted inside the window can fall behind it before the controller's end operation, because later
   packets move the head. That end resolves it. A good end delivers it, and any other end has it declared lost. While
   the sweep has yet to pass the number one window above, the end leaves its entry missing, or marks the newer
   number's entry as owing it, and the sweep declares it. Otherwise the end declares it at once, even when its entry
   already belongs to a newer number. A packet accepted ahead of the head is placed after every earlier end,
   and no other end comes between its decision and its own, so no jump leaves it behind before its end is handed. If
   it ends in error or is refused, it leaves the head where it stands, and a later jump can declare its number lost
   before the controller's end operation. At that end the table finds the number still in its list of packets
   accepted ahead of the head and does not declare it lost a second time.

Controller
~~~~~~~~~~

Order of events
   The controller takes one event a cycle, in this order: a packet's end, a recovery's end, a scanner expiry. It starts
   a recovery only in a cycle with none of these. Each event rereads and rewrites the hole counts of its groups in that
   same cycle, so the next event sees the change.

Order of table accesses
   Every access to the sequence table is a read-modify-write through the forwarding path. In one cycle the controller's
   access comes before the decision's, and the controller sees the group marks as they stood at the start of the cycle.
   The sweep's and the mark's accesses run beside them in other banks, and each is ordered against the others by its
   issue cycle.

Parity store
~~~~~~~~~~~~

Each parity bank runs its own read, XOR and write-back pipeline. The table gives the cycles of one update, presented in
cycle u. The plan's cycles t, t + 1 and t + 2 are u + 1, u + 2 and u + 3 here.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - u
     - The update (word, slot and index) reaches the bank.
   * - u + 1
     - The bank's SRAM is read.
   * - u + 2
     - The read word is forwarded from a pending write of the same address if there is one, and XORed with the incoming
       word.
   * - u + 3
     - The result is written, unless the port is busy in that cycle, in which case it waits in the write-back register.

A bank holds at most one pending write, in its write-back register. A readout, feedback or clear access takes a bank
only in a cycle without an update, and only if the write-back register will be free when the next XOR result comes.
In simulation, an assertion in ``parity_bank`` stops the run if a new XOR result ever finds the write-back register
still waiting. The decision and the controller must keep these rules, which the parity store relies on:

* Two updates of one parity bank are at least three cycles apart. Within a packet a bank gets every fourth word,
  because the word indices are consecutive. Between packets, word 0 of the next packet leaves the parser at its header
  word, at least three cycles after the last word of the previous one, and goes to bank 0.
* A readout command comes at least four cycles after the last feedback XOR of the previous readout. The controller's
  steps between two readouts take far longer.
* A readout command comes no earlier than the cycle after the last update of its slot.
* The word count of a readout or of a clear is 1 to 128.
* A slot is not cleared while it still receives updates or feedback.

A readout word is read in the cycle after its request, registered in its channel in the next cycle, and written into
the four-entry word buffer one cycle later. The buffer's room check counts the three words in flight, so a long
recovered packet may leave a free cycle on ``tid`` 1 between some of its beats.

The operand select and the readout stage of channel k sit in its column bank (``u_col_bank[k]``), inside the channel's
fence. The column bank selects the fed-back word or the incoming word as the XOR operand of both banks of the channel.
Its read-word register takes the word of the row or the column bank, whichever the readout reads, and is clocked only
in the cycle that loads it. The four channels form an AND-OR chain in their west-to-east order along the parity row.
Each channel ORs its registered word into the chain when the readout selects it, so the chain carries one word at a
time and leaves at the east end of the row. The chain's input at channel 0 is zero, and no register sits in the
chain, so the readout's latency is the same as with a central select.

The readout trims a recovered packet to the length in its word 0. A length that needs more beats than the group's
longest packet, which only malformed FEC gives, cuts the packet at the longest packet's count of beats, and its last
beat carries ``err``.

Egress and the window after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset
   After every core reset the egress sends one beat on ``tid`` 0 and then one on ``tid`` 1, each with ``tlast``,
   ``err``, ``keep`` zero and ``seq`` zero, before any other beat. Such a beat closes a packet that the reset cut and
   is otherwise ignored by the sink.

Start of the window
   After a core reset and its sweep, the first media packet that ends well sets the head to its sequence number plus
   one. Until then every media packet is accepted as new.
