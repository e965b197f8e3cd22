Control mutants: clear skip and unrecoverable match
===================================================

The post-freeze sign-off (``signoff run signoff/harq_rx.toml``, mutants check) met the control bar with no margin:

.. code-block:: text

   PASS  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  control  70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Six control mutants survived. Two of them change what the ports show in a case that no run held, and two new phases
now catch them. The other four are reached by no run, or change only the cycle of an internal event.

New phases
----------

``recovery_2d`` ends with ``long_member_slot``. In an 8 x 8 matrix whose members all come before their FEC packets,
the sixth member is longer than a slot. It opens column slot 13 as unrecoverable with no words in it, so the slot is
released with nothing to clear and is skipped straight to free. The next 8 x 8 matrix then needs all eight column
slots, and a row with two holes in columns 5 and 6 is recovered through those columns. Mutant 111 keeps slot 13
released, which also holds back slots 14 and 15 behind it:

.. code-block:: text

   BENCH FAIL: 189935.2 ns: counter 15 reads 7, expected 0
   BENCH FAIL: 11 failures

``errors`` ends with ``errored_member_slot``. After the 8 x 8 matrix is learned, eight matrices each send an errored
member first in row 5, while rows 0 to 4 hold slots 0 to 4, and the next member of that row follows 0 to 7 cycles
later. That member's lookup meets slot 5 after it has become unrecoverable and before it is listed as refused. Mutant
102 no longer matches the slot, so the row opens a second slot, and the errored member is recovered from it instead
of being requested:

.. code-block:: text

   BENCH FAIL: 150133.5 ns: 41852 recovered, expected otherwise
   BENCH FAIL: 167586.5 ns: 41852 was never requested

A third phase, ``feed_beside_single_hole`` at the end of ``recovery_2d``, answers the datapath survivor 25, in which
slot 0 reads slot 4's hole count when a recovered packet is fed into it. A column recovery feeds row 0, which still
misses a second member whose column FEC packet never comes, while row 4 misses exactly one member. Row 0 must take the
fed packet and then recover its other hole. Mutant 25 counts row 0 complete, so that hole is requested:

.. code-block:: text

   BENCH FAIL: 185495.8 ns: NACK names 23142, which must not be requested
   BENCH FAIL: 189867.0 ns: counter 8 reads 247, expected 248

All three phases come from the reference model (``make cases``). The other eleven cases regenerate unchanged.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 111
     - ``recovery_ctrl.sv:1260``, ``!clear_valid`` stuck at 0 in ``clear_skip`` of slot 13
     - caught by ``long_member_slot`` in ``recovery_2d``
   * - 102
     - ``recovery_ctrl.sv:444``, ``slot_state == STATE_UNRECOVERABLE`` stuck at 0 in ``matchable`` of slot 5
     - caught by ``errored_member_slot`` in ``errors``
   * - 91
     - ``recovery_ctrl.sv:815``, ``ops_count != OPS`` inverted in ``ops_room_next`` when a push and a grant meet
     - survives, see below
   * - 96
     - ``seq_table.sv:472``, the end of a packet never clears flight entry 4
     - survives, see below
   * - 97
     - ``recovery_ctrl.sv:1323``, ``lookup_allocate[10]`` inverted where ``slot_stale[10]`` is cleared
     - survives, see below
   * - 101
     - ``parity_bank.sv:145``, ``xor_valid`` stuck at 0 in ``move_to_buffer`` of column bank 2
     - survives, see below

A scratch copy of the testbench, built outside the repository, counted internal conditions over all thirteen bench
runs. The conditions that mutants 91, 96 and 101 need were never reached. The stale flag of slot 10 was set in ten
runs, without a case in which the pulse of mutant 97 matters:

* Mutant 91 only acts when the ops queue holds an entry while a push and a grant meet. That happened in no cycle.
  Even then it only reports no room where there is room, which holds the next packet event for one cycle. It can
  never let the queue overflow.
* Mutant 96 needs a fifth packet ahead of the head between its decision and its end. At most four were in flight
  in any run, including ``min_frames`` with 60-byte frames back to back at line rate. Packet ends have priority in
  the table after decisions, so a fifth needs frames faster than ``rx_fclk`` allows.
* Mutant 97 turns the stale flag of slot 10 into a one-cycle pulse at each check, every 16 cycles. A slot that is
  idle at the check is released as before. A slot that is busy then, for example with its FEC packet on its way, has
  lost the flag by the time that packet ends, so it can start a recovery although the group's first member has left
  the window, where the specification releases the group. No run sends a group's FEC packet that late, and the
  reference model does not release groups by the window, so such a case first needs that rule in the model.
* Mutant 101 loses a write-back only when the bank takes three accesses in consecutive cycles, the first two of them
  XORs. No run asserted ``move_to_buffer`` in any column bank. Word interleaving spaces the updates of one bank, and
  the store keeps a read and a feedback XOR of one bank four cycles apart, and no frame schedule has been found that
  still gives such a sequence. The datapath survivors 9 and 12 sit on the same buffer.

Results
-------

Each mutant was first tried with the bench binary of the earlier mutants run (``+signoff_mutant=N``) on the new cases.
The check was then run again in the working copy, ``signoff run signoff/harq_rx.toml --only mutants -j 2``. The draw is
the default one (no ``--seed``), and its 54 mutants match the earlier run's line for line.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Before
     - ``long_member_slot``, ``errored_member_slot``
     - All three phases
   * - control
     - 14 of 20 (70 %)
     - 16 of 20 (80 %)
     - 16 of 20 (80 %)
   * - all modules
     - 27 of 30 (90 %)
     - 27 of 30 (90 %)
     - 28 of 30 (93.3 %)
   * - time of the check
     - 686 s (sign-off run)
     - 1,079 s on 2 cores
     - 984 s on 2 cores

Every one of the twelve sign-off runs and ``feed_no_slot`` passes (``make bench``), 11.4 s in all. The two runs
that grew, ``recovery_2d`` and ``errors``, take 2.2 s each. ``signoff run --only design,bench`` passed 17 of 17
items. Coverage, gate-level simulation and the other checks were not run again.
