Fifth round of RTL repairs: requests faster than the head
=========================================================

The request burst runs of :doc:`function-15` drove a jump's window that falls due at once while 60-byte frames with a
hole at every fourth number arrive back to back. :doc:`/doc/interface` still excepted a head that moves faster than the
NACKs name numbers. Four new runs drive the same jump of 5,000 with a hole at every second number from 25202 on, so
that the head moves one number every 2.2 cycles, at four fixed phases of ``rx_fclk`` (160, 480, 800 and 1,120 ps):
``request_burst_dense`` and ``request_burst_dense_phase2`` to ``_phase4``. The repair is the fifth round of RTL changes
after release 1.1 (row Q3 of :doc:`/doc/design_review`). Figures come from working builds of commits f8f81c5 and
971e4cb and of the fourth round's RTL (commit a9f9801) with the same testbench.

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
     - Fifth round (971e4cb)
   * - ``request_burst_dense`` (160 ps)
     - 625 unrequested beyond 80 cycles (332 of the jump's window, 293 holes of the stream): fails
     - 132, all holes of the stream passed while the jump's entries were written: fails
     - none unrequested, worst first request 22.7 ticks: passes
   * - ``request_burst_dense_phase2`` (480 ps)
     - 695 (372 and 323): fails
     - 122: fails
     - none, 23.1 ticks: passes
   * - ``request_burst_dense_phase3`` (800 ps)
     - 606 (344 and 262): fails
     - 123: fails
     - none, 22.9 ticks: passes
   * - ``request_burst_dense_phase4`` (1,120 ps)
     - 660 (358 and 302): fails
     - 116: fails
     - none, 23.6 ticks: passes
   * - ``request_burst_holes`` and ``_phase``
     - 18 within 80 cycles, worst 41.0 and 40.2 ticks: pass
     - passes
     - none unrequested, 22.6 and 23.3 ticks: pass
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

Size
----

The lanes' write-back, the mark path and the list of head positions add 7,888 cells to the synthesis of the fourth
round's RTL (107,691 to 115,579 on commit f8f81c5, before the list of head positions), about 6% of the cell area.
The layout record of this RTL gives the count of commit 971e4cb.

What is not done
----------------

* After a jump the numbers of the window are named only as fast as the sweep writes their entries. The
  ``request_burst_dense`` input with two holes a packet (``+holes_per_kept=2``) leaves 893 of 1,932 due numbers
  unrequested beyond 80 cycles and refuses two packets, and with three holes a packet the block refuses 32 packets,
  which the testbench's model does not follow. Both are listed under ``window_edge_requests``.
* The exit of a number in the testbench's model is the packet's last word at the pins, and a NACK up to 2 ticks after
  it still counts, which is wider than the block's own delay of about 16 cycles.
