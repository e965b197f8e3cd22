Fifth round of RTL repairs: requests faster than the head
=========================================================

The request burst runs of :doc:`function-15` drove a jump's window that falls due at once while 60-byte frames with a
hole at every fourth number arrive back to back. :doc:`/doc/interface` still excepted a head that moves faster than the
NACKs name numbers. Four new runs drive the same jump of 5,000 with a hole at every second number from 25202 on, so
that the head moves one number every 2.2 cycles, at four fixed phases of ``rx_fclk`` (160, 480, 800 and 1,120 ps):
``request_burst_dense`` and ``request_burst_dense_phase2`` to ``_phase4``. The repair is the fifth round of RTL changes
after release 1.1 (row Q3 of :doc:`/doc/design_review`). Figures come from working builds of commits f8f81c5 and
d585b0a and of the fourth round's RTL (commit a9f9801), with the testbench of commit d65eb28 and, for the last
column, its deadline model of commit 093ba35.

Cause
-----

* Every number that a NACK named took its own read and write of the table through the controller's operation port,
  which the table serves only in a cycle without a decision and in a bank that is neither written nor reserved. A NACK
  of 17 numbers took about 55 cycles at full rate, about one number every 3.2 cycles, so the NACKs never caught up
  with the head and the oldest due numbers kept leaving the window unnamed.
* Once the NACKs were faster, a pass after the jump ran on past the numbers that the sweep had yet to write, to the end
  of the window. Entries that the sweep wrote behind it waited for a whole pass of about 1,000 cycles.
* A number that the head passed while the jump's entries were written got its first deadline T after the sweep wrote
  it. The sweep writes about one entry every 2 cycles at full rate, so for the stream's holes that deadline fell after
  the head had moved them out of the window, and they left without a request.

Repair
------

* ``rtl/seq_table.sv``: each scanner lane counts the first request of an expired entry as it classifies it (unless a
  recovery can start or the NACK queue is full) and writes the entry back to its bank three cycles after the read,
  like the other paths. A lane reads only in a bank that no decision has reserved, and every path forwards the lanes'
  writes. A first request thus costs one read and one write of the table, where it cost three accesses.
* ``rtl/seq_table.sv``: the builder's other updates (an entry named before its deadline, a later request) take a mark
  path of their own beside the operation and sweep paths, with one waiting mark for each bank and a tag returned with
  each result, so they no longer wait for a cycle without a decision.
* ``rtl/seq_table.sv``: a pass ends when a lane reaches the numbers that the sweep has yet to write, and the table keeps
  the head at the end of each of the last 32 ticks, so that such a number's deadline counts from the tick at which the
  head passed it. Every jump starts that list again at its new head, since the jump's deadline applies below its
  top.
* ``rtl/nack_builder.sv``: marks are pushed by bank room and matched to their results by tag. An expiry whose entries
  the scanner has marked waits for room in the NACK queue, and a NACK whose expired entry is no longer missing is sent
  from its first marked entry. Lose operations alone use the operation port.

:doc:`/doc/interface` (Requests and deadlines) now gives a number's first deadline from the tick at which the head
passed it also while entries wait to be written, and the remaining exception: after a jump a number is named only once
its entry is written, which a head with two or more holes a packet outruns.

.. list-table::
   :header-rows: 1

   * - Run (phase)
     - Fourth round (a9f9801)
     - Lanes and mark path, f8f81c5
     - Fifth round (d585b0a)
   * - ``request_burst_dense`` (160 ps)
     - 625 unrequested beyond 80 cycles (332 of the jump's window, 293 holes of the stream): fails
     - 132, all holes of the stream passed while the jump's entries were written: fails
     - none unrequested, worst first request 24.6 ticks: passes
   * - ``request_burst_dense_phase2`` (480 ps)
     - 695 (372 and 323): fails
     - 122: fails
     - none, 24.4 ticks: passes
   * - ``request_burst_dense_phase3`` (800 ps)
     - 606 (344 and 262): fails
     - 123: fails
     - none, 24.5 ticks: passes
   * - ``request_burst_dense_phase4`` (1,120 ps)
     - 660 (358 and 302): fails
     - 116: fails
     - none, 24.1 ticks: passes
   * - ``request_burst_holes`` and ``_phase``
     - 18 within 80 cycles, worst 41.0 and 40.2 ticks: pass
     - passes
     - none unrequested, 24.1 and 23.3 ticks: pass
   * - ``request_burst_jump``
     - worst 19.6 and 19.4 ticks: passes
     - passes
     - 15.8 and 15.7 ticks: passes
   * - ``request_burst_spread``
     - worst 31.0 ticks: passes
     - passes
     - 5.0 ticks: passes

Between consecutive NACKs of 17 numbers due for their first request the runs now measure a median of 7.1 cycles in
``request_burst_jump`` (21.0 before) and 18.0 at full rate with a hole at every second number (about 55 before with a
hole at every fourth). ``make bench`` passes 52 of 53 runs; ``refused_reopen`` still fails as listed.

Size and layout
---------------

The lanes' write-back, the mark path and the head history add 11,284 cells to the synthesis of the fourth round's RTL
(107,691 to 118,975 on commit d585b0a), 15.3 against 13.9 thousand um2. A list of kept heads with their ticks in
place of the history had given 123,616 cells. The frozen outline's starting utilization is 58.06% (16,833.7 um2 of
cells and 14,044.8 um2 of macros on 53,183 um2), and a clean clone of d585b0a placed the block at 60.00% with setup
-196.5 ps at SS on the placement's estimate (ten threads, 22:55 to 23:12). An earlier clone whose mark path searched
the four banks in turn on the bank pins' path read -276.7 ps there (worst path from ``u_seq_table.write_index`` to an
SRAM's ``addr_in``), which the turn chosen a cycle ahead repairs in part. The clock stage of that clone then stopped:

.. code-block:: text

   Error: clock.tcl, 674 scan reorder: chain 15 passes DLLx2_ASAP7_75t_R scan_lockup_15, which is neither a scan flop nor a buffer

The placement's repair had resized the lockup latch from ``DLLx1_ASAP7_75t_L`` to ``DLLx2_ASAP7_75t_R``, and both the
scan reorder and the floorplan check's chain walk matched the exact master. Both now match the latch's footprint
(commit 781ca82). A clean clone of 781ca82 at ten threads then passed the reorder:

.. code-block:: text

   scan reorder: 16 chains of 1245 to 1312 flops, SI length 170176 um before and 98562 um after, links with a later
   clock than their feeder by over 5 ps 2248 before and 157 after, 144 buffers removed

That run was stopped in the clock stage, so no clock tree, global route or later stage of this RTL exists.

Function sign-off
-----------------

``signoff run signoff/harq_rx.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 093ba35 (before the
mark path's turn change of d585b0a) passed all five checks: bench 17 of 17 items, coverage 97.7% of lines and 96.2% of
branches (97.0% and 95.2% by the design's own bench), mutants 93.3% and 85.0% of control (86.7% and 75.0% by the
design's own bench). Survivors 9 and 92 are those of :doc:`function-15`, and 99 is its survivor 98 (the removal of an
ended packet from the list of packets accepted ahead of the head), numbered one higher. The two new survivors have no
killing test:

* 29: ``write_index[9]`` stuck at 1 in the mark path's compare with the operation path's last write, which needs a
  mark read of an entry that a decision or end wrote one cycle before, with bit 9 of its index low, which no run drives;
* 107: the head history's reset loop starting at its second place, which leaves the newest place at the old head for
  up to one tick after a jump, so that after a backward jump a number's deadline can come one tick early, within the
  specification's tolerance of one tick.

What is not done
----------------

* After a jump the numbers of the window are named only as fast as the sweep writes their entries. The
  ``request_burst_dense`` input with two holes a packet (``+holes_per_kept=2``) leaves 893 of 1,932 due numbers
  unrequested beyond 80 cycles and refuses two packets (build of commit 971e4cb), and with three holes a packet the block refuses 32 packets,
  which the testbench's model does not follow. Both are listed under ``window_edge_requests``.
* The exit of a number in the testbench's model is the packet's last word at the pins, and a NACK up to 2 ticks after
  it still counts, which is wider than the block's own delay of about 16 cycles. The dense runs use 38 to 44 cycles of
  it.
* The testbench cannot see which entries the block has written, so it takes every number up to the highest that a NACK
  has named as written, and leaves unjudged a number passed while its own count of ticks reaches the block's 32 (32
  to 49 numbers in each dense run, 278 and 286 in the two phases of ``request_burst_jump``). The block's history was
  seen, in a probe outside the testbench, to need at most 30 ticks in these runs.
* The function sign-off above ran before commit d585b0a, whose bench was run with ``make bench`` only (52 of 53).
* The layout of this RTL has not passed the clock stage (above).
