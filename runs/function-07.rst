Reset values that request a loss at full rate
=============================================

Out of reset the first deadline of a loss was ``rtt_factor`` times ``RTT_INITIAL``, 2 x 1,333 ticks (200.7 us). At
100 Gb/s the window of 1,024 numbers lasts 1,024 frame times: 123.2 us with 1,500-byte frames (94 words of 1.28 ns)
and 116.7 us with the 1,424-byte media frames of the workload (89 words). The window therefore passed every loss
before its first deadline, declared it lost, and no loss was requested. No retransmission then gave an RTT sample, so
the estimate never came down from its reset value. Separately, ``MATRIX_LEVEL_2`` and ``MATRIX_LEVEL_3`` requested L =
10 and L = 20, while the 8 column slots of ``SLOTS`` = 16 protect every group only up to L = ``SLOTS``/4 = 4
(doc/interface.rst, Largest FEC matrix).

Fix
---

A request leaves at most T + 17 ticks after the head passes the loss (16 ticks for the scanner and one for the tick
at which the head passed), and the retransmission must arrive before the head has passed 1,024 more numbers. With the
estimate at the round trip R and ``rtt_factor`` 2, 3R + 1.3 us must fit in the window, so with 1,500-byte frames R is
at most 40.6 us. ``RTT_INITIAL`` is now 512 ticks (38.6 us), just below that R. The first deadline is 1,024 ticks
(77.1 us), and the first request leaves by 78.4 us, inside the window for every frame of 60 words (945 bytes) or more.
Every matrix level now asks for L = 4, with D rising from 4 to 20 as before.

.. list-table::
   :header-rows: 1

   * - Register
     - Before
     - After
   * - ``RTT_INITIAL``
     - 0x535 (1,333 ticks, 100.4 us)
     - 0x200 (512 ticks, 38.6 us)
   * - First deadline at reset (``rtt_factor`` 2)
     - 200.7 us
     - 77.1 us
   * - ``MATRIX_LEVEL_0`` to ``_3``
     - 0x0404, 0x0A04, 0x0A0A, 0x1414
     - 0x0404, 0x0A04, 0x0F04, 0x1404

The RTL (``axil_slave``), the register table and the window section of doc/interface.rst, the sizes table of
doc/plan.rst (longest round trip at full rate), the model's defaults and the register run's expected reset
values changed together.

Case
----

The ``resets`` run gained a phase right after all three resets, with no register written. One number is lost in
1,040 back-to-back 1,424-byte frames. The bench checks that it is requested before it starts the frame that would
push it out of the window (a new schedule step), that the request comes 1,024 ticks after the head passed it, and that
the retransmission is delivered. Then every second number of 2,200 is missing, in back-to-back 160-byte frames, which
raises the loss estimate past ``LOSS_THRESHOLD_3``. The bench reads ``REQUESTED_MATRIX`` and expects the model's
value. The generator fails unless that value is level 3 and has L of at most ``SLOTS``/4 and D of at most 20. The
window passes most of these 1,100 losses in 13 us, before their deadline, so they are declared lost. That is the
documented limit of the reset deadline for frames under 60 words. The phase adds 3,244 numbers and 7.2 MB of case
files.

With the reset values of the frozen RTL, the new case fails (``Vharq_rx_tb +test=resets``, 21 failures):

.. code-block:: text

   BENCH FAIL: 136141.5 ns: 12237 is not requested before the window passes it
   BENCH FAIL: 136306.0 ns: 12237 declared lost
   BENCH FAIL: 231567.9 ns: register 084 reads 00001414, expected 00001404 (mask ffffffff)

With the new values it passes. The request for 12237 left at 97,010 ns, about 77.2 us after the head passed it and
39 us before the frame that would have overrun it:

.. code-block:: text

   97010.0 ns: NACK pid 12237 blp 0000
   136255.4 ns: 12237 requested before the window passes it
   231683.2 ns: register 00000084 checked, 5124

``make bench``, every run of ``BENCH_RUNS``:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - PASS 0.54 s (100.000 Gb/s)
     - PASS 0.59 s (100.000 Gb/s)
   * - min_frames
     - PASS 0.30 s
     - PASS 0.31 s
   * - recovery_2d
     - PASS 2.50 s
     - PASS 2.12 s
   * - nack_race
     - PASS 1.16 s
     - PASS 0.54 s
   * - errors
     - PASS 2.69 s
     - PASS 1.18 s
   * - stall
     - PASS 0.20 s
     - PASS 0.15 s
   * - losses
     - PASS 1.05 s
     - PASS 0.64 s
   * - outage
     - PASS 1.74 s
     - PASS 1.49 s
   * - rtt_step
     - PASS 0.94 s
     - PASS 0.79 s
   * - resets
     - PASS 0.94 s
     - PASS 3.45 s
   * - reset_lengths
     - PASS 1.12 s
     - PASS 1.09 s
   * - registers
     - PASS 0.18 s
     - PASS 0.21 s
   * - feed_no_slot
     - PASS 0.46 s
     - PASS 0.36 s

Times are wall clock on a shared machine. ``signoff run signoff/harq_rx.toml --only lock,design,bench -j 2`` passed
design (14 of 14) and bench (17 of 17), with the twelve runs taking 16.9 s of simulation against 11.5 s in the
post-freeze sign-off. Regenerating every case changed only ``resets`` and the register run's expected request count
for its five numbers sent while ``enable`` is low (at most 3 requests instead of 2, from the shorter deadline).
Coverage, mutants and gatesim were not run on this change, and the mutant draw in ``axil_slave`` may move with its
new constants. Frames shorter than 60 words at full rate still lose their losses out of reset unless ``RTT_INITIAL``
is lowered.
