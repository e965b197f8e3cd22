RTL repairs after release 1.1
=============================

A simulation of the RTL at its ports against :doc:`/doc/interface` and the AMBA AXI4-Lite protocol found nine faults
in the RTL that release 1.1 laid out. They are rows V1 to V9 of :doc:`/doc/design_review`, each with its failing case
and its repair. They were repaired in one round of RTL changes, and each has a bench run, written from the
specification, that fails on the RTL of commit 3af924d and passes on the repaired RTL. The specification's sentences
on register timing, loss windows, deadlines, counters, FEC drops, truncated packets behind the first head and
``rx_fclk`` stops were settled in :doc:`/doc/interface` in the same round.

Runs
----

Each new run with the current testbench and cases, on the RTL of 3af924d (first ``BENCH FAIL`` line) and on the
repaired RTL (``make bench``):

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - Run
     - Row
     - 3af924d
     - Repaired RTL
   * - ``window_full_rate``
     - V1
     - ``3015 declared lost``: after 16 accepted frames the next is out of window, others far, a wrong forward jump
     - pass
   * - ``copy_after_error``
     - V1
     - ``4008 declared lost``: the good copy after an errored one dropped as a duplicate
     - pass
   * - ``copy_behind_head``
     - V2
     - ``5040 delivered 2 times and declared lost 0 times``
     - pass
   * - ``copy_against_recovery``
     - V2
     - ``tid 1 packet 6167 has 1 beats, expected 2``
     - pass
   * - ``first_truncated``
     - V3
     - ``truncated 500 not requested within 17 ticks of its closing beat``
     - pass, 500 requested 101 ns after its closing beat
   * - ``zero_interval``
     - V5
     - ``7251 is not resolved by its last deadline``
     - pass
   * - ``late_copies``
     - V4
     - ``errored copy of 31200``: the two late copies restarted the window at 30102
     - pass
   * - ``late_answers``
     - V4, J1
     - ``30305 received, expected otherwise``; on V4's first repair ``30320 delivered 1 times and declared lost 1
       times`` (late answers to two NACKs restart the window)
     - pass
   * - ``half_space_copies``
     - V4, J2
     - ``62971 declared lost``; on V4's first repair the same (the table restarts the window where the decision
       saw a forward jump)
     - pass
   * - ``distant_copies``
     - V4, J3
     - ``30200 declared lost``; on V4's first repair ``30489 delivered 1 times and declared lost 1 times`` (two
       copies 40,000 behind commit a forward jump)
     - pass
   * - ``restart_full_rate``
     - V1, V4
     - ``14044 received, expected otherwise``
     - fails: ``NACK names 14058, which must not be requested`` (listed)
   * - ``marker_delay``
     - V6
     - ``lost read 4 at 3038.2 ns, but loss markers named only 0 numbers 16 ticks later`` (one marker 56.1 ticks late)
     - pass, worst 3.9 ticks
   * - ``read_after_write``
     - V7
     - ``read among writes returned 63f20505, expected 5eed0000 of the write that it met`` (34 cycles)
     - pass, 8 cycles
   * - ``response_hold``
     - V8
     - ``bvalid fell 6 cycles after it rose, with core_rst_n 0, before its handshake``
     - pass
   * - ``cut_frame_start``
     - V9
     - ``frame cut after 1 words: error_packets +0, expected +1``
     - pass at every position 1 to 12
   * - ``overflow_cut``
     - V9
     - ``errored copy of 31020`` (with the FIFO, parser and top of commit 856e4da's parent)
     - pass

``first_truncated`` allows 17 ticks from the closing beat to the request, one more than the specification's 16,
because an entry's deadline can fall anywhere in its tick. When the word that finds the FIFO full is a
frame's first, ``overflow_cut`` expects two counts in ``fifo_overflows`` and one in ``error_packets``, as
:doc:`/doc/interface`, Rate, now states.

``make bench`` on the repaired RTL: 31 of 33 runs pass. ``refused_reopen`` fails as before (pending row
``refused_list_depth``), and ``restart_full_rate`` fails (pending row ``restart_full_rate``).

Head and list at the end
------------------------

V1 was the largest change. The head moved only when the controller's end operation won the sequence table's bank.
Decisions came first, and each decision blocked its bank three cycles later as if it wrote, so with numbers 8 apart,
all in one bank, an end was issued about every 6 to 8 cycles while a 60-byte frame arrives every 4.35. The decision
now judges each packet's end a cycle before its last word leaves the delay line and hands it to the table, which moves
the head and drops the jump candidate as that word leaves. The controller's end operation only writes the entry and
removes the packet from the list of packets accepted ahead. In the bench runs at full rate an end operation waited at
most 2 cycles, and the list held at most 4 of its 8 entries (8, then overflow, before). A good end moves the head 13
cycles after the packet's last word reaches the decision, and the table places the next packet 6 cycles after its
header, so a packet whose header follows the previous end by fewer than 7 cycles is placed against the older head.
``restart_full_rate`` fails on that limit, and :doc:`/doc/interface`, Sequence window, states it.

Checks
------

``signoff run signoff/harq_rx.toml --only lock,design,bench,coverage,mutants -j 3`` on the repaired RTL (commit
58dbae0), with the passing new runs of that commit as an extra bench:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 137 s
           note: lines: 98.0% by the design's own bench alone, which is what binds at a release
           note: branches: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 698 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/loss_reporter.sv:151: bit 6 of the value after 'run_age <= run_age + AGE_BITS'(1);' inverted
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Survivors 92, 97 and 99 are survivors 91, 96 and 97 of :doc:`function-08` at their new lines. Survivor 97 keeps list entry 4
valid after its packet's end. With the head's repair the list held at most 4 entries in the bench runs at full rate,
60-byte frames back to back, which are the shortest packets, so no run places a packet in entry 4. Survivor 8 is new: with
bit 6 of the run's age inverted, the age reaches 256 after 192 cycles instead of 256, so a long run's marker leaves
earlier, which the specification allows, and no bench run can tell it by the specification.

``make model`` ran both Murphi models unchanged (``harq_messages`` 1,338,723 states in 40 s, ``harq_pipeline``
825,642 states in 67 s): both pass. The pipeline model leaves out SRAM port conflicts, the cause of V1, and it was
not changed in this round.

The flow then placed the repaired RTL of commit 58dbae0 (``make build/harq_rx/5_global.odb THREADS=12``):

.. code-block:: text

   place: cells 104019
   place: utilization_pct 55.43
   place: slvt_share_pct 18.02
   place: setup_slack_core_clk_ps -69.3

Release 1.1's placement read 102,245 cells, 55.03% and -77.8 ps (:doc:`backend-05`). A placement of commit c81bf38,
before the jump rule's last change, read 103,646 cells and -64.5 ps, with its worst path from the decision's update
register into the parity store's feed pointer.

The clock stage and the global route of the same build (``build/harq_rx/logs/4_cts.log`` and ``5_global.log``):

.. code-block:: text

   cts: utilization_pct 57.45
   cts: setup_slack_core_clk_ps -48.6
   route: global route overflow 0
   global_route_unrepaired: slow  core_clk  setup     -127.6     -6378.7      209
   global_route: slow  core_clk  setup      -44.2      -361.3       14
   global_route: fast  core_clk  hold       -11.7      -219.1       89
   global_route: 25.8 minutes, 4.2 GB peak

The clock stage's worst path runs from the sequence table's ``write_valid`` register through the forwarding path into
the controller's ``event_member_bit`` registers. A build of commit c81bf38 read +0.8 ps at the same stage, and release
1.0's run read -80.8 ps on 62 endpoints and -8.4 ps of hold at FF after the same global route repair
(:doc:`backend-04`). A detailed route of that global route then started (``make build/harq_rx/5_route.odb THREADS=14``). It read 52,100
violations after its first iteration and 11,458 after its second, against release 1.1's 51,846 and 11,620
(:doc:`backend-05`), and was stopped there, about 80 minutes in. The rest of the route, the ECO, the
threshold-voltage stage, the final stage and ``signoff`` were not run on the repaired RTL: a pass through them takes
about seven hours at fourteen threads (:doc:`backend-05`).

What stays open
---------------

- ``restart_full_rate`` fails, on the placement limit described above (pending row ``restart_full_rate``).
- J4 of :doc:`/doc/design_review`: a restart that begins during the sweep after a jump of more than a window is
  refused until the sweep ends, about 1,000 packets at full rate. No run covers it.
- Copies more than 49,152 behind the head that are no longer recent still commit a forward jump, and runs of 18 late
  copies arriving more than 3,072 ticks after their numbers left the window can restart it. :doc:`/doc/interface`,
  Jumps and outages, states both.
- When every packet lies inside the window and every number falls in one bank, the controller's end operations share
  that bank with the decisions about 4 of every 4.35 cycles at full rate. The head and the list no longer wait for
  them, but no run measures how far the entries' writes can fall behind.
- The 16-tick bound on loss markers allows three markers to wait behind recovered packets of 128 beats at three beats
  in four free cycles. With ``tid`` 0 near full rate a recovered packet can take longer, and the bound can then be
  exceeded. No run covers that case.
- A development run of an intermediate form of the jump rule read the ``lost`` counter at 25,109 while the loss
  markers named 25,536 numbers. A development probe on the repaired RTL traced it. The loss reporter takes a jump's
  skipped run of up to 2,047 numbers at once but adds it to ``lost`` one number a cycle, so the counter reaches a jump
  of 25,536 numbers about 30 us after its markers have left. The counter clear does not clear the numbers still to be
  added. :doc:`/doc/interface` states no such latency.
- The same probe found that the loss reporter's queue of eight declarations can overflow. Declarations from packet
  ends and decisions that reuse an entry are pushed without a room check, and skipped runs may take all eight
  entries. With ``tid`` 1 stalled for 100 to 1,000 cycles while the stream goes on and the head passes holes that are
  not adjacent, a push into the full queue overwrites its oldest entry, a whole skipped run among them, and the count
  wraps at 16. Numbers are then never named by a marker, or named twice, against :doc:`/doc/interface`, Losses. The
  probe saw 24,644 numbers counted lost and 8,175 in markers after a jump of 25,000 with a stall of 3,000 cycles, and
  16 numbers never reported with no jump and a stall of 1,000 cycles. No bench run covers it, and it is not repaired in
  this round.
- A reading of ``tests/latency`` suggests that the latency probe times each word from the ``rx_fclk`` edge after the
  one at which it is valid at the pins, so its 5 cycles may be one ``rx_fclk`` cycle short. This was not checked by a
  run. The specification's 8 cycles,
  which the configuration margin in :doc:`/doc/interface`, Register transfers, rests on, hold either way.
- The repaired RTL has not been routed, and no sign-off has judged it.
