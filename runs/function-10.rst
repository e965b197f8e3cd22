Bench runs of the loss queue and the entry sweep
================================================

Five bench runs, written from :doc:`/doc/interface` after the repairs of :doc:`function-09`, look at the loss
reporter's queue, at the sweep that writes the sequence table's entry for each number that the head passes, and at
the sequence number's wrap. The
RTL is that of :doc:`function-09` (commit 58dbae0), unchanged. Three of the runs fail and stay in ``make bench`` as
listed misses. They are rows S1 to S3 of :doc:`/doc/design_review`. Nothing is repaired in this record.

Each run builds its case in the testbench (``tests/harq_rx_tb.sv``), not from ``tests/cases``, and takes under a
second of wall time, ``wrap_stream`` 8.5 s. ``make bench`` at commit 9cb5d55: 33 of 38 runs pass. ``refused_reopen``, ``restart_full_rate``,
``marker_queue_stall``, ``jump_sweep_requests`` and ``sweep_full_rate`` fail.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Case
     - Result on the RTL of 58dbae0
   * - ``marker_queue_stall``
     - 60-byte media frames near full rate with a hole at every third number, ``retry_limit`` 0 and T of 80 ticks,
       so that each hole is declared lost as the head passes it by 1,024. Phase 1 holds ``m_axis_tready`` low for
       1,000 cycles. Phase 2 commits a forward jump of 25,000 inside a stall of 3,000 cycles. Every number that is
       not delivered must be named by exactly one loss marker and counted once in ``lost`` (:doc:`/doc/interface`,
       Losses).
     - fails. Phase 1: ``lost`` 784, 688 named, 96 never named. Phase 2: ``lost`` 25,217, 14,982 named, 10,235
       never named, 5 named twice.
   * - ``jump_in_stall``
     - A forward jump of 25,000 committed inside an egress stall of 3,000 cycles, far packets through the stall and
       1,500 numbers after it. ``WINDOW_HEAD`` must move on, and every number that the window passes must leave
       exactly once.
     - passes. The head moves on 1,798 cycles after the stall ends, once the jump's entries are written. 26,822
       numbers are not delivered and ``lost`` reads 26,822.
   * - ``jump_sweep_requests``
     - 60-byte frames at full rate with one idle word and a hole at every third number, a forward jump of 25,000,
       then 2,000 more packets. ``retry_limit`` 1, T of 25 ticks, no NACK answered. Each hole whose deadline plus 16
       ticks comes before the window can leave it must be named by a NACK (:doc:`/doc/interface`, Jumps and
       outages: the jump's numbers "are requested as usual").
     - fails. Before the jump 447 of 447 such holes are requested (29.0 ticks on average, 33.5 at worst). In the
       jump's window 251 of 251 are never requested, and after the jump 659 of 1,000. The other 341 are requested
       only once the stream ends, 85.9 ticks late at worst.
   * - ``sweep_full_rate``
     - 8,000 60-byte frames with no idle word and a hole at every second number, T of 15 ticks, ``retry_limit`` 1.
       No packet may be refused or dropped (:doc:`/doc/interface`, Throughput and latency), and each hole must be
       requested within 16 ticks of its deadline.
     - fails. From 4.3 us into the stream packets are refused at the head: 212 leave with ``err``, 6,954 are
       dropped as far (``out_of_window``), and 7,166 of 8,000 are not delivered. Of 833 holes that could be
       requested in time, 235 never are and 454 are late, up to 75.4 ticks.

   * - ``wrap_stream``
     - Four phases, each from a core reset, that cross the wrap from 65,535 to 0. 1: 60-byte frames with 2 idle
       words and a hole at every 8th number, T of 30 ticks. 2: a forward jump of 25,536 across the wrap (59,999 to a
       run of 18 at 20,000), then 3,000 numbers. 3: full rate with a hole at every third number across the wrap, then
       a slow stream. 4: the same full-rate stream for a whole lap, then a slow stream. The head must end at the last
       number plus one, every hole of phases 1 and 2 be requested before it leaves the window, and every packet of the
       slow streams be delivered.
     - passes. Phases 1 and 2 deliver every packet but the run of the jump, request every hole (36.3 and 96.1 ticks
       at worst after the head passed it) and name all 24,530 skipped numbers once. In phases 3 and 4 the entry sweep
       refuses packets as in ``sweep_full_rate`` (125 and 1,560 ``err``, 2,531 and 38,384 far), and the slow streams
       are delivered.

Loss queue
----------

The loss reporter (``rtl/loss_reporter.sv``) queues up to 8 declarations. A skipped run is pushed only when the
queue has room. A declaration from a packet end or a decision that reuses an entry is pushed without that check, and
a push into the full queue overwrites the oldest entry. That entry can be a whole skipped run of up to 2,047 numbers,
and the count wraps at 16. In phase 2 of ``marker_queue_stall`` the overwritten entries are five runs of 2,047, the 10,235 numbers never named.
A development copy of the RTL with a queue of 256 entries passed the run, with every number named once in both
phases. That copy is not part of the project.

Entry sweep
-----------

The sequence table (``rtl/seq_table.sv``) issues one operation a cycle: a decision, a far end, a controller
operation, a flush, and then the sweep, which writes the fresh entry of the next number that the head has passed. The
sweep also waits while its bank is written or reserved, while the loss queue is full, and in the cycle after an end
operation's read. A number is requested only once its entry is written, since the scanner reads written entries
alone, and a fresh entry's first deadline counts from its write.

A 60-byte frame arrives every 4.35 ``core_clk`` cycles at full rate. Its decision, its end operation and the cycle
after the end's read take three of them, and each request takes one more. The sweep needs one operation for each
number that the head passes. Development probes of the head and the sweep pointer, in a copy of the bench that is not
part of the project, measured per packet at full rate with no idle word:

.. list-table::
   :header-rows: 1

   * - Hole at every
     - Sweeps needed
     - Sweeps issued
     - Largest lag (numbers)
     - First refusal
   * - 2nd number
     - 2.0
     - 0.82
     - 1,024
     - 4.3 us
   * - 3rd number
     - 1.5
     - 1.15 to 1.25
     - 1,024
     - 16.3 us
   * - 4th number
     - 1.33
     - 1.17 to 1.33
     - 557
     - none in 242 us
   * - 8th number
     - 1.14
     - 1.09
     - 610
     - none in 282 us
   * - no hole
     - 1.0
     - 1.0
     - 1
     - none in 300 us

Counting every operation, a packet needs 6.0, 5.0, 4.67 and 4.29 cycles of the table for holes at every 2nd, 3rd,
4th and 8th number, against 4.35. Once the lag nears 1,024 numbers, the next good end would push an unwritten number
out of the window, so the packet is refused (:doc:`/doc/interface`, Jumps and outages). The head then stops, later
packets become far and are dropped, and each jump that commits leaves up to 1,023 more entries to write. With one idle
word a frame no packet was refused, but the lag settled near 600 numbers for holes at every 2nd to 4th number, and
most holes were then written too late to be requested before they left the window. After a jump of more than a window,
1,024 entries wait for the same sweep, and at full rate it never catches up while the stream goes on. ``window_full_rate``, the run of V1 in
:doc:`/doc/design_review`, sends 48 frames numbered 8 apart and 16 numbered 35 apart, with idle time between the
groups, and passes. A stream numbered so that goes on passes 8 or 35 numbers a packet, more than the table can
write, so by the same count it would be refused once the lag reaches 1,024 numbers. No run sends such a stream.

:doc:`/doc/interface` states that a refusal needs more than 959 numbers waiting to be written, which only a jump of
nearly a window or more leaves. The RTL meets that only while the head passes fewer numbers a packet than the table
can write.

Wrap and recent numbers
-----------------------

In phase 4 of ``wrap_stream`` the head stood still from 217.4 us to 308.2 us. The stream had come back, a lap later,
to the numbers of the first window, and while the oldest of the four tail samples still held that window's tail,
every far candidate was recent and none committed. The head moved on 4,096 ticks after the window started, once the
samples were renewed. This is the rule of :doc:`/doc/interface`, Jumps and outages, not a fault of the wrap. That
section gave 60-byte frames at full rate an advance of at most about 60,200 numbers in 4,096 ticks, which holds only
while few numbers are missing. Its sentence now says so, and that an outage waits like a restart at recent numbers
where more are missing.

What stays open
---------------

- The loss queue's overflow (S1) and the entry sweep's rate (S2, S3) need RTL changes: a room check on every push,
  and a sweep that writes more than one entry a cycle or a fresh entry whose deadline counts from the head's pass.
  Neither is made, and the layout of :doc:`backend-06` is of the RTL that has both faults.
- A 300 us probe with a hole at every third number stopped moving the head for good after the sequence numbers
  wrapped past 65,535, about 217 us in. Its cause was not traced, and no run covers it.
- After a jump, the old window's unresolved entries are declared lost only when the sweep overwrites them, so their
  markers came 34 to 55 ticks after the jump in ``jump_sweep_requests``, beyond the 16 ticks of
  :doc:`/doc/interface`, Losses. The run prints these times and does not check them.
