Protocol models
===============

The ordering and replay rules of ``harq_rx`` are checked with two Murphi models before the controller's RTL is
written. The message model follows whole packets between the sender, a network that loses and reorders them, and
the receiver's sequence entries and FEC groups. The pipeline model follows the decision, the sequence table, the
group table and the controller cycle by cycle, with only the stalls and bypasses that the plan states (Pipeline,
items 3, 5 and 6, and the design review's findings R1, R3 and R4). Rumur explores every reachable state of each
model, at the smallest size at which requests collide.

Every rule that a model needed is listed under `Rules for the specification`_, and every counterexample is listed
with the testbench case that repeats it.

Running the models
------------------

``make model`` builds and runs both models. It needs the Debian package ``rumur`` and installs nothing. If
``rumur`` is missing, the target stops and tells you to run ``apt-get update && apt-get install -y rumur``. For each
model it runs these commands from the repository root (shown for the message model):

.. code-block:: sh

   rumur --threads 2 --deadlock-detection stuck -o build/model/harq_messages.c model/harq_messages.m
   cc -O2 -mcx16 -pthread -o build/model/harq_messages.verifier build/model/harq_messages.c
   timeout 300 build/model/harq_messages.verifier > build/model/harq_messages.log

A model passes when the verifier reports no error and every cover property was reached. It fails on a violated
property, an unreached cover, a crash, or a run past five minutes. The target prints the covers, the state count and
the verdict, and the full log stays in ``build/model/``.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - ``harq_messages``
     - 1,338,723
     - 12,279,843
     - 50 s
     - pass
   * - ``harq_pipeline``
     - 825,682
     - 4,133,707
     - 76 s
     - pass

The times are for two threads on the build machine. ``make model`` takes about 2 min 20 s with generation and
compilation.

Message model
-------------

``model/harq_messages.m`` holds four media packets in a 2 x 2 FEC matrix (row groups {0, 1} and {2, 3}, column
groups {0, 2} and {1, 3}), the four parity packets, and a fifth media packet that stands for the traffic that
follows. The window is four packets, a packet is requested at most twice, and at most two copies of one packet are
in flight. The data of packet s is the single bit 2\ :sup:`s`, so a slot equals the data of its hole only if it holds
exactly the right contributions.

All packets are in flight from the start, because the network can hold any of them for any time. The network
delivers, loses, or (for packet 1) corrupts any copy in any order. The last packet is never lost. A NACK and the
retransmission that answers it are one message, so a lost NACK is a lost retransmission. Deadlines carry no time and
can pass at any moment. A packet any distance ahead of the head is accepted, so jumps are left to the pipeline model.

The receiver keeps a state per sequence number (ahead of the head, missing, received, recovered, lost) and a slot,
parity flag and unrecoverable flag per group. A media packet in a state that expects none, the head passing an entry
that already has a state, and a second parity packet for one group are errors. The properties are the following:

* Every sequence number leaves exactly once, as received, recovered or lost.
* Recovered data equals the data sent.
* No packet leaves as received or recovered once it is a window or more below the head, and every number a window
  below the head has left.
* From every reachable state, a state in which every number has left can be reached. The verifier also stops on a
  state with no enabled rule.

Two covers confirm that a recovery from a recovered packet and a late copy of a lost packet are reached.

Pipeline model
--------------

``model/harq_pipeline.m`` has a 4-bit sequence number and a sequence table of four entries. A packet is inside the
window when it is at most three behind the highest packet that has ended well, ahead when it is one to three ahead
of it, and far otherwise. As in the RTL, the window and the ahead range together are longer than the table. The
group table has a row group {0, 1} and a column group {1, 2}.

A media packet is one or two words long and is decided on its first word. It ends one cycle after its last word, and
the delay line holds one decided packet. The controller takes one event a cycle, in this order: a packet's end, a
recovery's end, a scanner expiry, and a recovery start in an otherwise free cycle. A recovery takes one cycle. The
scanner reads one entry a cycle, and the sweep writes one entry a cycle. Retry deadlines are 1, 2 and 4 cycles.

Each table access is a read-modify-write within its cycle, which is what the forwarding path provides. The
controller's access comes before the decision's in the same cycle, and the controller sees the group marks as they
stood at the start of the cycle.

The model starts after a stretch of received traffic, in one of four cases:

.. list-table:: Cases of the pipeline model
   :header-rows: 1

   * - Case
     - Traffic
   * - Collide
     - Packets 0 to 2 and both parity packets, with losses, NACKs, retransmissions and late originals
   * - Corrupt
     - Packet 1 may end in error, or end in error with one bit of its sequence number flipped (0, 3, 5 or 9)
   * - Egress
     - Packet 0 may end well at the ingress and be truncated at the egress, and packet 1 may be lost
   * - Outage
     - The highest packet is 1, then packets 6, 7 and 8 arrive in any order, with a late copy of 3

The properties are those of the message model, plus three more. An entry inside the window holds its own number
once the sweep has written it, no packet is counted into a group twice, and a corrupted number never moves the head.
Covers confirm that the model reaches a recovery from a recovered packet, a recovery through a truncated member, a
copy of a stored packet, an accepted corrupted number, a jump candidate, a decision during a sweep, a loss owed to the
sweep, and an RTT sample from a late original.

Rules for the specification
---------------------------

The RTL must follow these rules. Rules 1 to 6 come from the message model, and rules 7 to 20 from the pipeline
model.

1. Every entry is written fresh (missing, no retries, first deadline) as the head passes it.
2. A recovery starts only for a hole inside the window that is still missing. A group whose single hole is ahead of
   the head waits, and the controller starts its recovery in the first free cycle after the head passes the hole.
3. A number declared lost stays lost. No recovery starts for it, and a later copy is dropped. Declaring a number
   lost marks it in both of its groups.
4. When a deadline passes, the controller recovers the entry if one of its groups can, and only otherwise sends a
   NACK or declares the entry lost.
5. A NACK names the expiring entry and every following entry in the window that is missing or stored and not waiting
   on an earlier request (never requested, or past its deadline). An entry whose requests are used up is declared
   lost at its own deadline and is never named in a mask.
6. A packet leaves as received or recovered only while it is inside the window, and an unresolved entry is declared
   lost when the window passes it. The block does not reorder, so a sink that holds one window of packets can
   restore sequence order.
7. The decision marks an accepted packet as arriving in its sequence entry and in the member bitmaps of both of its
   groups. A recovery starts only when the group's single hole is unmarked.
8. The recovery start writes the recovered flag and marks the hole in its other group. A decision for that number in
   the same cycle reads the recovered flag through the forwarding path and drops the copy.
9. The decision writes no sequence entry for a packet ahead of the head, because that entry still holds a number
   near the back of the window. It compares every packet with the accepted packets in the delay line and drops a
   second copy. The entry is written when the packet's good end moves the head. A fresh write of a number that the
   delay line holds makes the entry arriving.
10. A head advance is committed only at a packet's good end. A packet that ends in error leaves the head alone and
    sets its own entry back to missing, or stored, with its deadline at the current time. If it was XORed, the groups
    of the number it was decided as become unrecoverable.
11. A far packet is dropped at its decision and carries only its number to its end. A good end makes it the jump
    candidate, and an errored end discards the candidate. The next far packet that ends well and lies 0 to 3 (0 to
    64 in the RTL) after the candidate commits the jump. Any other good end discards the candidate. The head then
    moves to the confirming packet, and the candidate's and the confirming packet's entries are written fresh, so
    both are requested.
12. On a jump of more than a window, one loss marker with a first sequence number and a count covers the numbers that
    never enter the window.
13. The entries of a jump are swept in the background from the lowest. A decision for an unswept number takes its
    entry as fresh, and the scanner and the recovery skip unswept entries. The sweep declares an older number lost
    when it replaces an entry that is still missing or stored for it. A decision or an end that writes an unswept
    entry over such a number one window below marks the new entry as owing it, and the sweep declares it when it
    passes the entry, so that the declarations wait with the sweep for room in the loss queue.
14. A head advance during a sweep extends the pending range to the new head. A head advance that would push an
    unswept number out of the window is refused. The packet then ends with ``err``, and a far confirming packet
    becomes the candidate.
15. A packet that falls behind the window while it is in the delay line ends with ``err`` if it was decided ahead of
    the head, because the jump's marker has declared it lost. If it was decided inside the window, its end resolves
    it. A good end delivers it, and any other end declares it lost.
16. The NACK's table update is a new read-modify-write through the forwarding path when the controller takes the
    expiry. It changes an entry only if the entry still holds the number and is missing or stored (not arriving),
    and the base entry only if its deadline has still passed. The BLP mask is built from the entries that it
    changed. Each changed entry gets NACK-pending, one more request and a new deadline.
17. A packet that ends well at the ingress and is truncated at the egress keeps its XOR contribution and its place in
    the hole counts, so it is never recovered. Its entry becomes stored with its deadline at the current time. A copy
    of a stored packet is accepted and delivered but never counted into its groups again, and an errored end of such
    a copy leaves its groups alone.
18. The retry deadline doubles at each request. An RTT sample is taken only from a packet requested exactly once.
19. The controller takes a packet's end first, then a recovery's end, then a scanner expiry, and starts a recovery
    only in a cycle with none of these.
20. A copy of a packet whose recovery has started is dropped, and a recovery never starts for a packet whose copy
    has been decided. Whichever comes first wins.

Counterexamples and testbench cases
-----------------------------------

These counterexamples came up while the models were written, and each one led to a rule above.

``recover_ahead_of_head`` (message model, rule 2)
   Packet 0 arrives, and the head is 0. The parity of column group {0, 2} arrives, so 2 is recovered while it is
   still ahead of the head. Packet 2 then arrives, the head passes it, its entry is written fresh, and 2 leaves a
   second time. The testbench case sends a row's parity before the row's last member and asserts that the member
   leaves once.

``late_fec_after_loss`` (message model, rule 3)
   Packet 1 arrives, and the last packet moves the head so that 0 leaves the window and is declared lost. The parity
   of row group {0, 1} then arrives, 0 is recovered, and 0 leaves twice. The testbench case delays a row parity past
   its lost member's loss and asserts one loss marker and no recovered copy.

``ahead_aliases_window`` (pipeline model, rule 9)
   The highest packet is 15, so entry 0 holds 12, which is inside the window. Packet 0 arrives one ahead, and a
   decision that writes its entry as arriving replaces 12 while 12 is still inside the window. A missing 12 is then
   declared lost before the window passes it, and a late copy of 12 finds an entry that holds another number. In the
   RTL the ahead range (65 numbers) and the window (1,024) share 1,024 entries in the same way. The testbench case
   keeps the oldest number of the window missing, sends a packet up to 64 ahead, then sends the old number, and
   asserts that the old number is delivered once and never declared lost.

``outage_then_step`` (pipeline model, rule 14)
   After a jump to 7, the sweep still has to write entries 5 and 6 when packet 8 ends. A head advance that restarted
   the pending range at 8 left entry 5 unwritten inside the window. The testbench case sends a long outage followed
   at once by consecutive packets, and asserts a NACK for every missing number in the new window.

``rtt_late_original`` (pipeline model, rule 18)
   Packet 1 arrives, the head passes 0, and 0's first deadline passes. The controller requests 0 in the cycle in which
   the original 0 is decided. The entry says requested once, so the original gives an RTT sample near zero. The rule
   cannot tell this copy from a retransmission, so the model keeps it as a cover, not a failure. The specification
   must say how the estimator bounds such a sample. The testbench case delays an original past its first deadline
   and checks the RTT status against that bound.

Each planted fault below is also a testbench case, named after the rule it breaks: ``member_behind_fec`` (rule 7),
``nack_race_arriving`` and ``nack_race_recovered`` (rule 16), ``copy_at_recovery_start`` (rules 8 and 20),
``corrupted_sequence_jump`` (rule 10), ``egress_truncated_recovery`` (rule 17) and ``outage_one_marker`` (rules 11
to 13).

Planted faults
--------------

Each fault was put into a copy of a model under ``build/model/`` and run once, to show that the model catches it.
These runs are not part of ``make model``. The state counts are those at which the verifier stopped, and vary
slightly between runs because two threads search.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - Recovery of a hole ahead of the head
     - message
     - a number leaves twice, after about 2,700 states
   * - Recovery of a hole declared lost
     - message
     - a number leaves twice, after about 3,300 states
   * - No arriving mark at the decision
     - pipeline
     - a number leaves twice, after about 444,000 states
   * - Arriving mark set at the packet's end, as before R1's fix
     - pipeline
     - a number leaves twice, after about 25,000 states
   * - NACK update written from the scanner's read
     - pipeline
     - a received packet is set back to missing, and its retransmission is counted into its group twice, after about
       116,000 states
   * - Decision reads the table without forwarding
     - pipeline
     - a copy decided in the cycle of another write to its entry is accepted, and the number leaves twice, after about
       19,000 states
   * - Head advance at an errored end
     - pipeline
     - an entry inside the window holds another number, after about 900 states
   * - Entry written at the decision of a packet ahead of the head
     - pipeline
     - an entry inside the window holds another number, after 43 states
   * - Copy of a stored packet counted into its groups
     - pipeline
     - a packet is counted into its group twice, after about 71,000 states
   * - Decision ignores the pending sweep
     - pipeline
     - an entry inside the window holds another number, after about 700 states
   * - Sweep passes an entry that owes a loss without declaring it
     - pipeline
     - a number that the window has passed is not reported when the sweep passes its entry, after about 21,600 states
   * - Far packets accepted as ahead, with no jump candidate
     - pipeline
     - only the cover ``jump candidate`` fails

The last row shows that no failure in the model needs the jump candidate. It guards against a packet whose wrong
sequence number passes every check, and the model has no such packet.

What the models leave out
-------------------------

The message model leaves out time, jumps, slot allocation and release, FEC packets that arrive twice, errors on
packets other than packet 1, and wrap of the sequence number. The pipeline model leaves out backward jump candidates
(a far packet behind the window is dropped and never becomes the candidate), the NACK queue and ``nack_ready``, the
egress skid buffer (a truncation is chosen when the packet starts), slot clearing, SRAM port conflicts and the
write-back registers, the estimator's arithmetic, the start of the window after a reset, registers and resets. Its
packets are at most two words long, it has one bank of four entries where the RTL has four banks of 256, and its
sweep writes one entry every cycle, which the RTL's sweep does only while its bank is free and the loss queue has
room. The models have no loss queue. Because its sweep is slow against its packet rate, rule 14
refuses head advances far more often in the model than in the RTL. Deadline values are not judged, because the
models have no real delay. In both models the last packet stands for the traffic that follows. The message model
never loses it, and the pipeline model repeats it until it leaves, so the end of the stream never leaves a number
unrequested.
