Design review
=============

Before any design work the plan of ``harq_rx`` was reviewed against the requirements alone. The review worked concrete
cases through the plan step by step, recomputed its budgets, and reported only faults that it could show with a failing
case. Findings R1 to R13 come from that review of the plan, and R14 to R16 from the same kind of review of the plan's
floorplan, power-grid, clock-tree and scan sections as revised after the first full pass. C1 to C6 come from a
second reading of the fixed plan, which followed the same rules. The plan and the specification were fixed for R1 to R13 and C1 to C6
before the RTL was written, and every fix is now part of :doc:`interface` or :doc:`plan`. M1 to M5 are the
counterexamples of the Murphi models in :doc:`protocol_models`, worked through in the same way. Each of M1 to M4 is a
design fault that a rule of :doc:`interface` and :doc:`microarchitecture` now prevents, and M5 is a case that the
specification had to decide. P1 and P2 review changes to the parity store made after the RTL freeze, each before its
RTL was written. V1 to V9 are faults that a simulation of the RTL at its ports against :doc:`interface` and the AMBA
AXI4-Lite protocol found after the block had been laid out. Their repairs were made in one round of RTL changes, each
with a bench run that fails on the RTL before it and passes after it. J1 to J4 come from a review of V4's first
repair, made after its RTL was written by a reviewer who had no part in it. S1 to S4 are faults of the
repaired RTL that bench runs written from :doc:`interface` found afterwards, repaired in a second round of RTL changes,
each with a run that fails before its repair and passes after it. Q1 is a fault of that RTL found by bench runs of
many numbers due together, repaired in a third round in the same way. Q2 is a fault of the third round's RTL that
the same runs, made stricter, found at the window's edge, repaired in a fourth round in the same way. Q3 is the part
of Q2 that the fourth round left open, a head that moves faster than the NACKs name numbers, repaired in a fifth
round in the same way.

Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusarg (``+test=errors`` is the run ``errors``), and ``make bench`` runs them all. ``make
model`` runs both Murphi models. A row says "not yet covered" where the covering test or script does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A row group has lost two members and holds its parity. The two retransmissions arrive back to back, and the
       second is accepted while the first is still in the delay line. When the first ends, one hole is left, so a
       recovery starts for the packet whose own words are still being XORed into the slot. It leaves twice, once
       corrupt. A member that arrives after its row FEC packet fails the same way.
     - high
     - A packet is marked as on its way in its sequence entry and in both groups at its decision. A recovery starts
       only for a hole that is not on its way, and its start marks the packet in its other group.
     - ``nack_race``, the pipeline model
   * - R2
     - A media packet has a parity error in word 40 after 30 words have left on ``tid`` 0, and ``tuser`` has no bit
       to flag it. Its entry says received, so it is never requested, and a good copy is dropped as a duplicate. A FIFO
       overflow, an rx reset in a packet and a truncation by a ``tready`` stall do the same.
     - high
     - ``tuser`` carries ``err`` on the last beat. An entry becomes received only at a good end, and a packet that ends
       in error is requested at once.
     - ``errors`` (parity, overflow, and a protected member ending in error that its groups never recover),
       ``resets`` (rx reset in a packet), ``stall``
   * - R3
     - Packet 300 is lost and 301 arrives. Only entry 301 is written, so entry 300 still holds the packet 1,024
       earlier, and 300 is either taken as resolved or has no deadline.
     - medium
     - Every entry is written fresh, with its first deadline, as the window's head passes it.
     - ``losses``, the message model
   * - R4
     - Packets 400 to 403 are lost beyond the FEC and expire in one pass. Only entry 400 is updated by its NACK, so 401,
       402 and 403 are requested again by NACKs of their own. That makes ten requests for four losses, and 136 for a
       burst of 16.
     - medium
     - The scanner reads the 16 entries after the expired one to build the mask, and every entry that a NACK names is
       marked requested, with its count and a new deadline.
     - ``losses`` (bursts of 4 and 16, one request per lost packet per retry)
   * - R5
     - Minimum-size frames arrive back to back, one every 5.7 core cycles, with L = 4. A row group leaves banks 0 and
       1 about 20 to 26 free cycles, but clearing a whole 2 KB slot takes 32 writes in each bank, so cleared slots run
       out and groups go unprotected.
     - medium
     - Each group keeps the length of its longest packet, and only that prefix of the slot is cleared.
     - ``min_frames``
   * - R6
     - A command toggle and its core copy are both 1. A ``ctrl_clk`` reset alone clears the toggle, and the core runs
       the command again. A core reset alone clears the copy, with the same result. A command written during a core
       reset is taken and can be lost.
     - medium
     - The toggle and its copy are reset together by either reset, and the slave takes no transfer while either
       domain is in reset.
     - ``resets``, ``reset_lengths``
   * - R7
     - A media packet with a 2,100-byte payload has payload words up to 132. Word 128 falls on word 0 of the next
       slot, and slot 7 wraps to slot 0, so another group's recovery sends a wrong packet marked recovered.
     - medium
     - A packet whose payload exceeds 127 words is forwarded but never XORed, and its groups become unrecoverable.
     - ``recovery_2d`` (a long packet beside a group that then recovers)
   * - R8
     - After power-up the sequence table holds random tags and flags. A matching tag with a received flag hides a loss
       from every NACK, and a random requested flag sends a spurious NACK.
     - medium
     - A core reset is followed by a sweep of the whole table and every slot. Packets that arrive meanwhile are dropped
       and counted, and a status bit shows the sweep.
     - ``resets`` and ``reset_lengths`` (random start, a loss in the first window). Gate-level runs from random
       starts are not yet covered.
   * - R9
     - The parity channels are about 12 um wide. A 2 um halo leaves 8 um rows, and blocking rows under 14 um beside
       macros leaves none, yet each channel must hold about 650 flops and 370 um2 of cells.
     - high
     - The channel rows are real rows with taps at both ends, and each channel's pipeline is fenced into it by a
       placement region.
     - CI placement with ``signoff run --early`` (taps) and ``scripts/check_floorplan.py`` (channel width, rows,
       taps at both ends and an exclusive fence for each channel) in ``make test``. The routed layout passed the
       ``placement`` check with taps within 12.42 um (run signoff-01), and ``runs/harq_rx_route.png`` shows the
       channels.
   * - R10
     - ``ft_out`` has 640 ps of output delay and 35 ps of uncertainty, which leaves 501 ps, and a second-stage flop
       clocked 367 ps late would leave almost nothing.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so the insertion cancels.
       Every port register must arrive within the clock check's window of that mean.
     - signoff checks ``sdc``, ``slack`` and ``clocks`` in ``func`` at both corners, in ``make signoff``. In run
       signoff-01 ``sdc`` passed and port skew held at the ``core_clk`` port registers, while ``rx_fclk``'s port
       registers spread 69.6 ps against 64 ps, an open item in ``signoff/pending``.
   * - R11
     - A fakeram clock pin is about 25 fF. Hung on a BUFx4 leaf sized for about 11.5 fF after the tree is built, it
       raises that leaf's delay at SS from about 55 to 99 ps, so the SRAM and the leaf's flops arrive 44 ps late, more
       than half the 80 ps skew limit.
     - medium
     - SRAM clock pins stay among the tree's sinks with their real load, or get a buffer of their own placed before the
       tree is built.
     - signoff check ``clocks`` in ``make signoff``, and ``make clock-report`` at SS and FF with the 12 SRAM clock
       pins among ``core_clk``'s 17,451 sinks (run backend-01). The tree builder puts the SRAM clock pins and the clock
       gates on a macro tree of their own, balanced against the flop tree with delay buffers, and nothing is hung on a
       leaf after the tree. The skew limit is still missed, 119.8 ps at SS after the tree and 109.1 ps on the routed
       layout (run signoff-01), with the latest leaves in the north-east of the core. On the ECO's routed layout, with
       the ECO's skew balance and the 12 SRAM clock pins among the 15,847 sinks, skew is 74.5 ps at SS and 66.5 ps at
       FF (run signoff-07 own checks); the clock stage's tree before that balance still reads 114.0 ps at SS, and a second
       ECO round's route read 70.8 ps of skew and 352.2 ps of insertion at SS (run signoff-08 own checks). The release
       run of release 1.1 reads 78.4 ps of skew and 340.6 ps of insertion at SS, 67.8 ps of skew at FF, on its routed
       layout (run signoff-09 own checks).
   * - R12
     - The requirements keep M1 to M7 for signals and M8 and M9 for power, but the plan put M5 straps over the macros,
       where the feedthrough also runs.
     - medium
     - No power strap lies below M8. Rails and macro power pins reach the mesh through via stacks, about 4 mV for a
       bank at 19 mA.
     - signoff checks ``grid``, ``routing`` and ``ir`` in ``make signoff``, and the layer check of
       ``scripts/check_floorplan.py`` (no strap below M8, signals and pins on M1 to M7) in ``make test``. In run
       signoff-01 ``grid`` passed, while ``ir`` found 38.19% on VDD at the sequence table's SRAMs, far from the 4 mV
       estimate for a parity bank. That miss is open in ``signoff/pending``.
   * - R13
     - A slot costs about 150 cells, so six slots fewer save about 900 cells, under 2% of 50,000, and shrink the
       largest matrix.
     - information
     - The rule stands. ``SLOTS`` is set within 10 to 16 nearest the cell count, and a larger difference corrects the
       planned size instead.
     - the first synthesis's cell count and the chosen ``SLOTS``, to be recorded in ``runs/``. Not yet covered, because
       ``runs/`` holds no record yet.
   * - R14
     - The rows' rails are 0.27 um apart and the banks' M4 rails 0.384 um apart. An M8 strap centred on a row rail
       passes within 0.175 um of a rail of the other net over most of a bank, so M8 must break at every bank edge.
       With the first pass's M9 straps and bump map, row and column banks 0 and 2 then reach no fed VDD strap, and a
       bank fed only from above and below the row drops about 27 mV at the middle of its straps.
     - high
     - The grid was built another way than the plan's fix. M8 strips follow the rows' rail pitch over the macros too,
       so they cross every macro edge unbroken, and narrow to bridges round the other net's macro stacks. The M9
       straps alternate at 3.572 um, so that every bump column falls on a strap of its net and each macro has two
       whole straps of each net. OpenROAD's grid analysis estimated the banks at 7 to 12 mV. Sign-off's ``drc`` found
       the first drawing of the strips against the M8 step and spacing rules (signoff-03); each macro stack's landing
       is now joined to its strip or set apart by a rectangle, with steps that the deck allows (``doc/plan.rst``,
       power grid).
     - OpenROAD's grid analysis at the floorplan (estimate, :doc:`/runs/ir-02`), sign-off's ``ir`` check on the
       routed layout (:doc:`/runs/signoff-03`: 10.84 and 16.90 mV; :doc:`/runs/signoff-04`: 11.3 and 16.7 mV) and
       its ``drc`` check (:doc:`/runs/signoff-04`: 26 M8 markers beyond the stock ones, against 705 in signoff-03).
       Those 26 come from the check's window cut, and the deck's two rules find none on the whole layout
       (:doc:`/runs/drc-01`, ``make m8-spacing``); the item is a tool row in ``signoff/pending``.
   * - R15
     - The IR budget counted 124 mW of macros at the typical supply. Sign-off adds the specification's 12 and 7 mW to
       the macros' own Liberty power (14.4 and 9.4 mW, 153 mW in all, about 7 W/mm2 over the parity row), and the
       target is at SS, 3% of 0.63 V (18.9 mV). No VSS bump lay near the sequence table's north edge.
     - high
     - The limits set the power corner to SS, the grid is designed against 14.4 and 9.4 mW and 18.9 mV, and every
       macro and every corner of the core lies near a bump of each net.
     - sign-off's ``ir`` check at SS (:doc:`/runs/runs`).
   * - R16
     - In shift both clocks are created at their pins on the same edge and hold is repaired with no margin, so a link
       from a ``ctrl_clk`` flop to a ``core_clk`` flop keeps only the 8 ps hold uncertainty, and no requirement bounds
       the skew between the two pins. The chain order by clock arrival interleaved the two clocks' flops.
     - medium
     - The ``ctrl_clk`` flops form one segment at the head of the chain that holds them, followed by a lockup latch
       on ``ctrl_clk``, which holds for skew up to half the shift period. The re-order by clock arrival keeps the
       segment whole.
     - the shift mode's hold timing in sign-off, the scan flush, and the floorplan check's
       ``floorplan_scan_segments`` item, which fails on the first pass's chain order (``core_clk:945 ctrl_clk:326``).
   * - C1
     - A packet whose sequence number has one bit flipped, and that then ends with a parity error, lies thousands ahead
       of the head. Moved at its decision, the window would declare a thousand good numbers lost, and an FEC packet
       with a flipped SNBase would set a wrong matrix.
     - high
     - The head moves only at a good end. A jump of more than 64 is held until the next packet that ends well
       confirms it. The matrix is learned only from FEC packets that end well.
     - ``errors``, the pipeline model
   * - C2
     - The scanner reads entry 500 as missing. Before the NACK writes its requested flag from that read, a recovery
       of 500 starts, and the late write erases the recovered flag. The retransmitted copy is then accepted and 500
       leaves twice.
     - high
     - A NACK updates each entry by a fresh read and write through the forwarding path, and changes it only if it is
       still missing and neither on its way nor recovered. The mask names only the entries changed.
     - ``nack_race``, the pipeline model
   * - C3
     - ``tready`` stays low for 200 cycles at line rate. The skid buffer fills, and packets that start and end during
       the stall are dropped whole while their entries say received, so nothing reports them.
     - high
     - A truncated or dropped ``tid`` 0 packet keeps its part in its groups and is marked stored but not delivered,
       with its deadline at the current time. It is requested and delivered once, by the rule of R2, and not reported
       by a loss marker.
     - ``stall``
   * - C4
     - The link is down for 5,000 packets and then resumes. The head moves by 5,000 at once, but entries can be
       written and reported only four a cycle while the ingress cannot be held, so numbers leave the window unreported.
     - medium
     - The skipped range is kept as a pending range that decisions read as fresh entries while a background sweep
       writes them. A loss marker carries a first sequence number and a count of up to 2047.
     - ``outage``
   * - C5
     - The RTT rises from 20 to 200 us with deadlines of 40 us. Every retransmission arrives after its packet's second
       request, so no packet requested exactly once comes back and the estimate never rises. Every retransmission
       stays too late, and packets are declared lost after their retries.
     - medium
     - Deadlines double at each retry, and the longer interval is kept for new losses until a valid sample. Samples
       come only from packets requested exactly once.
     - ``rtt_step``
   * - C6
     - A core reset falls in the middle of a ``tid`` 0 packet. ``tvalid`` drops without ``tlast``, and the sink joins
       the next packet's beats to the cut one.
     - medium
     - After every core reset the egress sends one closing beat with ``tlast`` and ``err`` on ``tid`` 0 and then one on
       ``tid`` 1.
     - ``resets``
   * - M1
     - Model counterexample ``recover_ahead_of_head``. Packet 0 arrives and the head is 1. The column FEC packet of
       group {0, 2} arrives while 2 is still ahead of the head, so 2 is recovered. Packet 2 then arrives, the head
       passes it, its entry is written fresh, and 2 leaves a second time.
     - high
     - A recovery starts only for a hole inside the window that is still missing. A group whose hole is ahead of the
       head waits, and its recovery starts in the first free cycle after the head passes the hole, unless a copy of
       the hole has been decided by then.
     - ``make model`` (message model), ``nack_race`` (a row's last member sent after the row's FEC packet),
       ``min_frames`` (holes at the head when their FEC packet arrives)
   * - M2
     - Model counterexample ``late_fec_after_loss``. Packet 1 arrives, and a later packet moves the head so that 0
       leaves the window and is declared lost. The FEC packet of row group {0, 1} then arrives, 0 is recovered, and 0
       leaves twice, once in a loss marker and once recovered.
     - high
     - A number declared lost stays lost. No recovery starts for it, a later copy is dropped, and the declaration
       marks it in both of its groups, which releases them.
     - ``make model`` (message model). The bench is not yet covered, because no run sends an FEC packet after the loss
       of one of its members.
   * - M3
     - Model counterexample ``ahead_aliases_window``. The window's 1,024 numbers and the 65 numbers ahead of the head
       share 1,024 entries. The head is h and h - 1,020 is still missing. A packet h + 4 is decided, and its decision
       writes entry (h + 4) mod 1,024 as arriving. That replaces h - 1,020 while it is inside the window, so it is
       declared lost early and a late copy of it finds an entry that holds another number.
     - high
     - The decision writes no entry for a packet ahead of the head. It detects a second copy by comparing with the
       accepted packets between their decision and their end, and the entry is written when the packet's good end
       moves the head.
     - ``make model`` (pipeline model). The bench is not yet covered. ``outage`` decides packets ahead of missing old
       numbers and ends two packets decided ahead of the head with ``err``, but no old number arrives late.
   * - M4
     - Model counterexample ``outage_then_step``. After a jump the background sweep still has to write the oldest
       entries of the new window when the next packet ends well. A head advance that restarts the pending range at the
       new head leaves those entries unwritten inside the window, so their numbers are never requested or declared
       lost.
     - medium
     - A head advance during the sweep extends the pending range to the new head. An advance that would push a
       number not yet written out of the window is refused, and its packet ends with ``err``.
     - ``make model`` (pipeline model), ``outage`` (an outage of 3,200 numbers followed at once by consecutive
       packets, every number of the new window resolved exactly once, and an outage of 1,100 numbers followed by a
       packet 64 ahead of the new head, whose advance is refused while the new window is still being written, and a
       second jump confirmed in that time, which is refused).
   * - M5
     - Model cover ``rtt_late_original``. The original of packet 0 arrives just after 0's first request. The entry
       says requested once, so the original gives an RTT sample near zero, and the block cannot tell it from a
       retransmission.
     - information
     - A sample is taken only from a packet requested exactly once whose copy was accepted after the request, and a
       sample below ``RTT_FLOOR`` counts as ``RTT_FLOOR``. Raising it rather than discarding it lets the estimate
       still come down when the real round trip is shorter than the floor.
     - ``make model`` (pipeline model, as a cover). The bench is not yet covered, because no run delays an original
       past its first deadline.
   * - P1
     - The parity store's readout moves into the channels: each channel selects its pair's read word and ORs it into
       the readout word from its west neighbour. As first proposed, with a read-word register and an operand select in
       every bank, each channel fence would hold at least 666 of 908.9 um2 (73%), above the floorplan's 70% limit, so
       the floorplan would stop.
     - high
     - The select, the read-word register and the operand select are built once a channel. The change was reviewed
       against the requirements and the plan before its RTL was written, and the review found the readout's cycle
       timing, the word-0 length path, the feedback operand, the clock gates with scan, reset and the kept hierarchy
       to hold.
     - every bench run, and the floorplan's channel fill lines (:doc:`/runs/runs`).
   * - P2
     - The parity bank's one-entry write-back buffer is loaded only when a second XOR result arrives while an older
       write still waits and the port is busy. No legal mix of ingress updates, feedback XORs, recovery reads, slot
       clearing and the reset sweep does this, because the parser keeps the updates of one bank at least three cycles
       apart, the readout and the feedback walk the words in order, and a new readout starts long after the previous
       one's last feedback XOR. The 13 bench runs loaded it 0 times, and a SymbiYosys proof of one bank under those
       input rules passes.
     - low
     - The buffer and its forwarding are removed as logic without a function (1,096 flops over the eight banks, and a
       mux level on the SRAM to write-back path). An assertion in ``parity_bank`` checks in every bench run that a
       second write never arrives while the write-back is still waiting.
     - every bench run, with the assertion active.
   * - V1
     - After the window has started, 60-byte media frames arrive back to back, numbered 8 apart. The sequence table's
       end operation of each packet waits behind the decisions of the following packets, which use the same bank, so
       the head lags the packet ends further with every frame. New packets are judged against a head several packets
       old: after 16 accepted frames, the next is counted in ``out_of_window`` because eight accepted packets still
       wait for their ends, and others are dropped as far and commit a forward jump. A good copy that follows an
       errored copy of a number ahead of the head within 11 idle words is dropped as a duplicate.
     - high
     - The decision judges each packet's end a cycle before its last word leaves the delay line and hands it to the
       table, which moves the head and drops the jump candidate as that word leaves. The controller's end operation
       only writes the entry and removes the packet from the list, and an entry of a packet that ends in error is
       marked dead in the list as soon as the error is known. A bank is blocked for the controller only in a cycle in
       which it is written. The timing of the hand-off is row S4's.
     - ``window_full_rate``, ``copy_after_error``
   * - V2
     - Because of V1, a copy of a number that the head has just passed is decided while the number is still at the
       head and is only listed among the packets accepted ahead. The head's pass then writes the number's entry
       missing, so a second copy is accepted, or the group's recovery starts while the copy's words are still being
       XORed into the slot, and the slot is released under them.
     - high
     - The pass writes the fresh entry arriving when the list of packets accepted ahead holds its number, and a
       decision inside the window that matches the list drops the packet as a duplicate, as :doc:`microarchitecture`,
       Sequence entries, states.
     - ``copy_behind_head``, ``copy_against_recovery``
   * - V3
     - The packet that starts the window is truncated at the egress. The floor of the first head lies above its
       number, so the scanner and the NACK update skip its stored entry, and it is never requested. A truncated copy of
       any number behind the first head is skipped in the same way and later declared lost.
     - high
     - The floor starts at the first packet's own number, and a stored entry behind the first head is requested like
       any stored entry.
     - ``first_truncated``
   * - V4
     - 1,200 packets in order, then good late copies of two numbers 1,100 behind the head, as a sender answers old
       NACKs. The two copies confirm each other as a backward jump, the window restarts behind the delivered numbers,
       and the stream's next packet commits a forward jump, so 986 packets are delivered twice.
     - high
     - A candidate that lay inside the window in the last 3,072 to 4,096 ticks is recent and never commits. Any other
       backward candidate, and a forward one 16,384 or more ahead, commits only at the end of a run of 18 far packets
       that end well, each within 64 of the one before, with no other good end between them. J1 to J4 review this
       repair.
     - ``late_copies``, ``outage``, ``jump_refusal``
   * - V5
     - ``RTT_FLOOR``, ``rtt_factor`` and ``RTT_INITIAL`` at 0, so T is 0. A request's new deadline can lie one tick
       before the request, because the wait table adds the interval to a time up to 16 cycles old. The interval that
       the entry waited then wraps to 1,048,575 ticks, becomes the held interval, and no later deadline comes within
       79 ms.
     - medium
     - A negative waited interval counts as 0.
     - ``zero_interval``
   * - V6
     - A forward jump of 600 that nothing answers, with ``retry_limit`` 0. The scanner declares one number about every
       6 cycles, and the loss reporter extends a run for as long as the next declaration follows within 7 cycles, so
       the run's single marker leaves 59.7 ticks after its first declaration.
     - medium
     - A run is sent once its first number has waited 256 cycles (4 ticks), which leaves room for three markers to
       wait behind recovered packets of 128 beats within 16 ticks.
     - ``marker_delay``
   * - V7
     - A read is presented with a write, and the master presents its next write in the cycle after each write
       response. The slave always takes a waiting write first, so the read completes after all six writes, 34 cycles
       after its valid.
     - medium
     - After a write response a waiting read is served first, and after a read response a waiting write.
     - ``read_after_write``
   * - V8
     - The master holds ``bready`` low while ``core_rst_n`` alone is low. ``bvalid`` falls before its handshake and
       rises again after the core reset, and ``rvalid`` does the same, against the AMBA AXI4-Lite rule.
     - medium
     - The response valids are no longer gated by the core reset. The readies still refuse new transfers during it.
     - ``response_hold``
   * - V9
     - ``rx_rst_n`` cuts a media frame after its first or second word. The FIFO closes the frame with a word of zero
       data, and the parser checks that word's bytes as frame bytes, so the frame fails the protocol or port check
       and is counted in ``dropped_other`` instead of ``error_packets``. A frame cut by an overflow is closed the same
       way.
     - low
     - The FIFO marks the word that closes a cut frame, after an rx reset or an overflow, and the parser ends the
       frame there without checking any of its bytes.
     - ``cut_frame_start`` (rx reset). The overflow's closing word has no bench run of its own.
   * - J1
     - V4's first repair committed a backward candidate at the end of a run of 18 far packets. A full-rate stream loses
       34 numbers, the block sends two NACKs back to back, and the sender answers both 12 us later, when the stream has
       slowed to a packet every 500 ns, so the 34 answers arrive with no live packet between them. The 18th answer
       restarts the window, the live stream then commits a forward jump, and its requests of 1,024 delivered numbers
       are answered late again: 1,024 numbers are delivered twice.
     - high
     - A count alone cannot tell late answers from a restart, since one forward jump requests up to 1,024 numbers. The
       table keeps four samples of the window's tail, one every 1,024 ticks, and a candidate between the oldest sample
       and the present tail never commits.
     - ``late_answers``
   * - J2
     - The decision judged a jump's side by the candidate and the table by the higher of the two numbers. Two late
       copies 32,766 and 32,770 behind the head are a forward jump in the decision and a restart in the table, and 824
       numbers are delivered twice.
     - medium
     - A far packet confirms only a candidate on its own side of the head, so the higher number always lies on the
       candidate's side. The model follows the same rule.
     - ``half_space_copies``
   * - J3
     - Two late copies 40,000 behind the head lie 25,536 ahead of it modulo 2^16 and commit a forward jump at the
       second packet. 25,536 numbers are reported lost, and the live stream is then dropped as far.
     - medium
     - A forward candidate 16,384 or more ahead needs a run of 18 as well, and a recent one never commits. Copies more
       than 49,152 behind that are no longer recent still commit a forward jump, which :doc:`interface` states.
     - ``distant_copies``
   * - J4
     - After a jump of more than a window, the sweep writes about one entry for each 60-byte packet at full rate. A
       restart of the stream that begins during the sweep is refused until the sweep ends, about 1,000 packets, and
       those packets are dropped without a report.
     - low
     - Not repaired. The refusal keeps unwritten entries from leaving the window, and the specification gives no bound
       on how long it lasts. Since S2's repair the sweep writes up to one entry a cycle, so by reasoning the refusal
       lasts about 1,024 cycles (about 235 60-byte packets at full rate), which no run has measured.
     - not yet covered
   * - S1
     - The egress stalls for 1,000 cycles while 60-byte frames with a hole at every third number go on, with
       ``retry_limit`` 0. The loss reporter's queue of eight declarations fills, a declaration from a packet end is
       pushed without a room check and overwrites the oldest entry, and 96 lost numbers are never named by a marker.
       With a jump of 25,000 inside a stall of 3,000 cycles, five skipped runs of 2,047 numbers are overwritten.
     - high
     - The queue holds 16 declarations and asserts in simulation that it never overflows. The sweep, the flush, the
       lose expiries and a jump's skipped runs wait while it holds more than 4. A decision or end that writes a fresh
       entry over an open number one window below keeps that number in the entry as owed, and the sweep declares it
       when it passes. A decision that can keep nothing is dropped as out of window while the queue is nearly full.
       Every lost number is then named once (784 and 25,217 in the run's two phases).
     - ``marker_queue_stall``
   * - S2
     - 60-byte frames at full rate with a hole at every second or third number. The sweep that writes the entry of
       each number that the head passes is the table's last choice and writes fewer entries than the head passes, so
       its lag reaches 1,024 numbers after 4.3 us (every second) or 16.3 us (every third). Packets are then refused at
       the head, the head stops, and 7,166 of 8,000 packets are not delivered. With smaller lags, holes are written
       too late to be requested before they leave the window.
     - high
     - The sweep has a read, modify and write path of its own beside the table's one operation a cycle. It takes the
       bank of its pointer whenever the operation, a write-back or a decision's reservation leaves it free, so it
       writes up to one entry a cycle, and the paths forward each other's writes. All 8,000 packets are delivered and
       every hole is requested, at most 32.8 ticks after the pass with T of 15.
     - ``sweep_full_rate`` (fails)
   * - S3
     - After a forward jump of more than a window, with 60-byte frames at full rate going on, the sweep stays about
       1,018 numbers behind the head. None of the jump's holes is requested, nor the holes after it until the stream
       ends, and the old window's markers leave 34 to 55 ticks after the jump.
     - medium
     - The sweep of S2, and a first deadline T after the jump's commit for every number that the jump passes, so the
       jump's holes do not wait for the sweep to reach them. Every due hole of the jump's window and of the stream is
       requested. The first requests of 1,024 holes that expire together come up to 47.9 ticks after the jump, more
       than 16 ticks after the deadline, because each request takes table operations. :doc:`interface` now gives
       the bound that is built (row Q1).
     - ``jump_sweep_requests``; the markers' delay is printed, not checked
   * - S4
     - 60-byte media frames back to back, each 33 to 64 numbers after the one before. A good end moved the head 13
       cycles after the packet's last word reached the decision, and the table placed the next packet 6 cycles after
       its header, so a header less than 7 cycles after the previous last word was judged against the head before that
       end. 15 of 16 frames 35 apart were dropped as far and then committed jumps, and after a jump the packet right
       behind the committing packet was dropped or, behind a backward candidate, accepted against the old head.
     - high
     - The decision hands each end to the table in the cycle after it holds both the table's answer and the packet's
       last word, and the table applies good ends and far ends as they arrive, so every earlier end has moved the head
       when a packet is placed (:doc:`microarchitecture`, Head and list at the end). An assertion in ``decision`` stops
       a simulation if a table read is issued while an earlier end is still to be handed. The reference model places
       each packet after every earlier end, and the ``outage`` case expects the packet at the old head right behind a
       confirming packet to be dropped as far.
     - ``far_full_rate``, ``restart_full_rate``, ``outage``
   * - Q1
     - A forward jump's window of 1,024 numbers falls due together while a stream with a hole at every eighth number
       goes on (``retry_limit`` 1, no answers). The NACK builder waited for the table's result of each lose operation,
       about 7 cycles a number, so the scanner pass that declared the window's exhausted entries lost was overtaken
       by the entry sweep, and 6 holes of the stream left the window never requested. Requests came up to 60 ticks
       after their deadline. The covered marks of a pass's last NACK were also kept into the next pass.
     - high
     - The builder takes the next expiry once the table accepts a lose operation, and the loss queue counts lose
       operations still in the table's pipeline as held, so its reserve holds. The covered marks clear when a pass
       starts. The request bound of :doc:`interface` (Requests and deadlines) and the numbers at the window's edge
       are the subject of Q2.
     - ``request_burst_jump`` (fails before the repair), ``request_burst_spread``, ``request_burst_holes``,
       ``wrap_stream`` (fails before the repair)
   * - Q2
     - A forward jump of 5,000 is committed while 60-byte frames arrive back to back with a hole at every fourth number
       (``RTT_FLOOR`` 8 ticks, ``retry_limit`` 1, no answers), so the jump's window of 1,024 numbers falls due at once.
       The scanner pass running at the deadline read the old window, and a pass requested the numbers it read after the
       deadline first, while the ones it had read before waited for the next pass. A NACK of 17 numbers took about 28
       cycles with no traffic and about 51 at this rate, no faster than the head moved, so 96 and 94 numbers of the
       window left it without a request at the two fixed phases of ``rx_fclk``, up to 2,218 cycles (35 ticks) after
       their deadline over a sweep of phases. The request bound of 8 cycles a number also gave 144 ticks for such a
       window against the 42 of its own example.
     - high
     - A pass ends early when a jump commits or when the deadline passes of an entry of the window's older half that it
       has read, and the next pass starts from the oldest number. The NACK builder works on two NACKs at once, about 21
       cycles for 17 numbers with no traffic and about 55 at full rate. :doc:`interface` gives the bound as 16 ticks
       plus about 3 cycles for each other number named or declared lost, and requires every number that falls due
       inside the window to be named before it leaves, apart from one that leaves within about 80 cycles of its
       deadline. At the two fixed phases 18 numbers left within 58 cycles of their deadline and none later, at every
       phase of a sweep none later than 63 cycles, and the worst first requests were 19.6, 31.0 and 41.0 ticks after
       the deadline in the three runs. A head faster than the NACKs is the subject of Q3.
     - ``request_burst_holes`` and ``request_burst_holes_phase`` (fail before the repair), ``request_burst_jump``,
       ``request_burst_spread``
   * - Q3
     - The same jump of 5,000 with a hole at every second number from 25202 on, so the head moves one number every
       2.2 cycles. Every number that a NACK named took its own access to the table through the controller's port, in a
       cycle without a decision and in a bank neither written nor reserved, about 3.2 cycles a number at full rate, so
       606 to 695 due numbers left the window unrequested more than 80 cycles after their deadline at four phases of
       ``rx_fclk``. With faster NACKs two more causes showed: a pass ran on past the numbers that the sweep had yet to
       write, so those written behind it waited a whole pass, and a number that the head passed while the jump's
       entries were written got its deadline only when the sweep wrote it, at about one entry every 2 cycles, which
       could fall after the head had moved it out.
     - high
     - The scanner's lanes count each first request as they classify the entry and write it back to their own bank.
       The builder's other updates take a mark path of their own beside the operations, one waiting mark for each
       bank. A pass ends where the sweep has yet to write, and the table keeps the head at the end of each of the last
       32 ticks, so such a number's deadline counts from the tick the head passed it. NACKs of
       17 numbers now leave about 18 cycles apart at full rate. At the four phases no due number leaves unrequested,
       and the worst first request is 24.6 ticks after the deadline. After a jump a number is named only once the
       sweep has written its entry, so a head with two or more holes a packet still outruns it (listed as
       ``window_edge_requests``).
     - ``request_burst_dense``, ``request_burst_dense_phase2``, ``request_burst_dense_phase3`` and
       ``request_burst_dense_phase4`` (fail before the repair), the other request burst runs
