Bench, coverage and mutants on the first complete RTL
=====================================================

``signoff run signoff/harq_rx.toml --only lock,design,bench,coverage`` on the first complete RTL passed every item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        17 of 17 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 62 s
   figures: bench_ingress_gbps=100 bench_min_frame_mpps=180

Before that run the bench had failed four runs on three faults of the RTL: a column group refused a slot at line rate
because a recovered 87-beat packet took up to 1,579 core cycles to leave (the feedback XOR waited for a cycle with no
update in any bank), the RTT estimate followed a write of ``RTT_INITIAL``, and an ahead packet's entry aliased a
number still inside the window. The readout now uses every free bank cycle (157 to 361 cycles for the same packets),
and the controller and sequence table follow the specification's rules for both other cases.

The first mutants run (``--only mutants``, 712 s on four cores) missed both bars:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 711 s
         fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
         fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

The survivors lie in the controller's free-slot search and slot state, the sequence table's flight matching and bank
select, lane 0's parity check, the NACK queue's count, a parity bank's buffer move, and counter 3's bit 11. They stay
in ``signoff/pending`` until the bench shows them. The ingress latency probe (``make latency``) gave 5 core cycles
(4.80 ns worst over 9,150 words) against the limit of 8.

Second draw
-----------

The bench was then sharpened at the ports: a parity error in each 16-bit half of the lanes, 2,048 FIFO overflows read
back from counter 3, a deadline by which every number must be delivered or declared lost, all eight row slots in use,
and malformed and look-alike FEC packets. On the clean-clone CI run at 00c56ac both bars passed, and only the stale
pending rows failed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
   FAIL  mutants      2 of 4 items passed, 279 s
         fail pending/all: nothing fails under the pending row harq_rx:mutants:all: remove the row

Seven survivors remain, in the parity banks' write-back buffer (which no frame schedule reached in any run), a clock
gate enable, the controller's free-slot search and stale flag, and the sequence table's flight matching. Two further
cases that the sharpened bench found fail on the RTL and are not yet among the runs: a NACK dropped when the queue
fills in consecutive cycles, and a group released as unrecoverable that its later members reopen. Both are listed in
``signoff/pending``.

Third draw
----------

The controller, the sequence table and the loss reporter were retimed (place-f). The draw follows the RTL, so it
changed, and the control bar failed by one mutant (``signoff run --only lock,design,bench,coverage,mutants -j 8``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 46 s
   FAIL  mutants      1 of 2 items passed, 407 s
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)

The seven control survivors lie in the parity banks' forwarding buffer (two), the controller's ops-queue room, stale
flag, arriving hit and unrecoverable match, the sequence table's flight clear and the parser's header spare. The
miss is listed in ``signoff/pending`` until the bench shows them.

Fourth draw
-----------

On the controller and parity store of place-g, the draw changed again: 25 of 30 over all modules (bar 26) with the
bench of function-03. New phases in the runs ``errors`` (Ethernet padding after the UDP length, each flight entry's
first use by an errored packet ahead of the head, errored copies of a hole just after its group's FEC packet, errored
members followed by another member), ``recovery_2d`` (a full 8 x 8 matrix whose FEC packets all end in error, and
feedback while a member of the fed group arrives) and ``outage`` (a jump confirmed exactly 64 after its candidate)
then gave, in run function-04 (``signoff run --only mutants -j 4``):

.. code-block:: text

   mutants_percent 90.0 (27 of 30, bar 85), control_mutants_percent 70.0 (14 of 20, bar 70)

The control bar is met with no margin. Of the survivors, the parity banks' write-back buffer (9, 12, 101) is not
reached by any frame schedule, since the parser keeps updates of one bank three cycles apart and a read and a feedback
XOR never meet on one bank; the ops queue's room (91) only delays an event by one cycle, since packet ends come at
most every four cycles; the stale flag (97) still pulses often enough to release the slot; flight entries 4 to 7 (96)
are never used at line rate; and single-slot cases of the unrecoverable match (102), the released-slot skip (111)
and the hole-count read (25) have no case yet. The sharpened cases also found a controller fault, listed as
``feed_no_slot`` in ``signoff/pending``: a recovered packet fed into a group that has no slot yet is dropped.

Post-freeze run
---------------

After the ``feed_no_slot`` fix (30582f4) and with ``recovery_2d``'s new ``feedback_without_slot`` phase, the CI of
ae6a36f on a clean clone (function-05) passed its twelve bench runs, coverage at 97.5% of lines and 96.0% of
branches, and both mutant bars: 27 of 30 mutants of all modules (90%) and 14 of 20 of the control (70%). The
survivors are the same kinds as before: the parity banks' write-back buffer (9, 12, 101), a slot hole index (25), the
operation room count (91), the flight table's end (96), a stale mark (97), the unrecoverable match (102) and the
clear skip (111). The control bar is met with no margin. The run's placement gave -122.3 ps on ``core_clk``, against
-107.4 ps for the same RTL built with one synthesis thread (place-h). The two syntheses differ by 79 cells.
