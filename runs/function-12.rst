Bench runs for mutant survivors, and the wrap_stream miss traced
================================================================

The RTL is that of the second round of repairs (:doc:`function-11`), frozen for its layout (:doc:`backend-07`). Four
new bench runs, written from :doc:`/doc/interface`, catch four of the seven mutant survivors of function-11, and a
trace of ``wrap_stream`` finds the cause of its miss. Each figure comes from ``make bench`` in a working build at the
commit named, or from the runs named.

New bench runs
--------------

Each run was checked against the mutant applied by hand in the RTL and against the sign-off's own mutated netlist of
function-11 (five start seeds each). It fails with the mutant and passes without it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Mutant caught
     - Failure with the mutant
   * - ``jump_after_advance``
     - forward jumps confirmed while a head advance's entries are still written, ``WINDOW_HEAD`` after each jump and
       the counters exactly
     - 0 (``decision.sv``, bit 9 of ``end_seq`` in the sweep gap)
     - the jump is refused, ``WINDOW_HEAD`` reads 0000236d for 000023b0
   * - ``second_jump_deadlines``
     - holes after two forward jumps back to back, each requested at its own first deadline
     - 94 (``seq_table.sv``, the second jump's deadline slot)
     - later holes get a first deadline of 0 and are requested up to 4,168 ns early
   * - ``short_ends``
     - ``WINDOW_HEAD`` after each of 16 packets of 33 to 64 payload bytes sent alone, and the counters exactly
     - 108 (``decision.sv``, the early last word at delay position 2)
     - the head lags by one after 1 to 7 of the packets
   * - ``stale_column``
     - a column group that takes two late members as its first member leaves the window is released, and its last
       hole is declared lost, not recovered
     - 100 (``recovery_ctrl.sv``, slot 10's staleness)
     - the hole is recovered in all three steps

Three survivors stay without a killing test:

- 98 (``seq_table.sv``, removal of entry 4 from the list of packets accepted ahead at its end) needs five packets
  listed ahead at once. A probe build counted at most four in twelve runs, full-rate, stall and overflow runs among
  them, and the mutated netlist gave the same output as the RTL on five runs. No input that reaches it was found.
- 92 (``recovery_ctrl.sv``, the room of the operations queue) matters only when an end is pushed in the cycle in which
  one is granted. The same probe never saw more than one entry in the queue, nor a push with a grant.
- 9 (``loss_reporter.sv``, bit 6 of a run's age) sends long loss runs after 192 cycles where 256 are meant, so markers
  name runs of about 33 numbers for 43, and earlier. :doc:`/doc/interface` lets a run be split anywhere within the
  delay bound, so the change breaks no statement of the specification.

``make bench`` at commit 0207122: 42 of 44 runs pass. ``refused_reopen`` and ``wrap_stream`` fail, as in function-11.

Reference model
---------------

The reference model now follows :doc:`/doc/interface` in three places where it did not:

- The packet that confirms a forward jump is dropped as far and counted in ``out_of_window``, and its number becomes
  missing with the jump (Jumps and outages). A packet up to 64 below the candidate confirms it too. The allowances
  that the jump cases carried for it are gone, and ``marker_delay``'s ``lost`` is now exactly 1,204 (at least 1,202
  before).
- A number that the head passes while a jump's entries are written gets its first deadline T after its write
  (Requests and deadlines), and a second jump no longer restarts the sweep.
- The sender's answers leave when they are due during a long idle step. Late answers had given the model wrong
  round-trip samples.

``outage`` then required requests that the specification does not guarantee, because ``nack_ready`` is random in
the whole run. A number is now a strict request only where the request bound applies: ``nack_ready`` is high from one
tick before its deadline to 16 ticks after, the number stays in the window, and no copy or recovery of it comes. Two
stretches of the run (after the 3,200-number outage, and the 1,100-number outage) now hold ``nack_ready`` high, so
2,038 numbers are strict; the isolated-holes section keeps a sink that is rarely ready.

``make bench`` at commits 3280cf3 and 3bf3171 (the reordered ``jump_refusal`` below): 42 of 44 runs pass,
``refused_reopen`` and ``wrap_stream`` failing as before.

In those two stretches the RTL requests many numbers later than 16 ticks after their deadline, while the NACK queue
never fills: 61 NACKs of 17 numbers leave about 28 cycles apart, the last 26.6 ticks after the deadline (409 of 1,016
numbers over 16 ticks), and in the 1,100-number outage the last leaves 33.1 ticks after (665 of 1,022 over). This is
the cause of the pending row ``jump_request_delay`` at a plain outage. ``outage`` checks only that each strict number
is requested, not when, so it passes.

The wrap_stream miss
--------------------

A trace of the run's phase 2 (a testbench copy with displays, not kept) shows the sequence below, in ticks of the
deadline clock with T of 30 ticks and ``retry_limit`` 1:

.. code-block:: text

   tick 141   forward jump commits (18994..20017 become the jump's window), first deadlines at tick 171
   tick 208   the sweep writes 20025 with deadline 238
   tick 236   a scanner pass starts, head 20331
   238..301   the pass hands out 637 lose expiries of the jump's window, about 7 cycles each
   tick 298   the pass classifies 20025 as due; head 21029
   tick 300   the sweep declares 20025 lost (head 21051); the expiry finds the entry replaced, and no NACK leaves

The NACK builder takes a lose expiry, issues the lose operation and then waits for its result before it takes the
next expiry, so each number of an exhausted window costs about 7 cycles, while the stream moves the head about one
number every 5.7 cycles. The three holes are the first after the jump's window, and the sweep overtakes the pass
before it reaches them. 20049 and later holes lie far enough ahead to be reached in time. Any pass that must declare
more than about 150 exhausted entries ahead of a due request delays that request past the 16 ticks of
:doc:`/doc/interface` (Requests and deadlines), and loses it where the head moves faster than the pass.

A trial in which the builder returns to idle once the table has taken a lose operation (about 2 cycles a number):

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Trial
   * - ``wrap_stream`` phase 2, due holes never requested
     - 3
     - 0
   * - ``wrap_stream`` phase 2, worst first request after the deadline
     - 90.8 ticks
     - 65.7 ticks
   * - ``mass_expiry``, worst marker delay, window of 1,024
     - 98.9 ticks
     - 35.0 ticks
   * - ``mass_expiry``, worst marker delay, 756 numbers
     - 60.6 ticks
     - 13.7 ticks
   * - ``make bench``
     - 38 of 40
     - 38 of 40 (``outage`` fails, ``wrap_stream`` passes)

``outage`` then fails on a request of 51221 that its case forbids. The case's deadline rests on the reference model's
round-trip estimate of 124 ticks at that point, where the RTL's is 13, from different samples while ``nack_ready``
is rarely high; which is right was not settled. The trial also lets two accepted lose operations wait, where the loss
queue's reserve of three entries is argued for one. It is not applied, since the RTL is frozen for its layout; the
pending row ``wrap_stream_requests`` records it.

The same trace shows why a jump window's first requests wait up to about 50 ticks (pending row
``jump_request_delay``): entries that the pass in progress at the deadline has already read wait for the next pass, a
pass builds about 60 NACKs of 17 numbers at about 28 cycles each, and the covered marks of one pass's last expiry are
not cleared when the next pass starts (``seq_table.sv``, ``buffer_covered``), so up to 16 positions at its start wait
a further pass. Clearing them took ``wrap_stream``'s worst first request from 59.3 to 56.1 ticks after the jump and
made ``jump_refusal`` request 30195, which its case forbids because the model's request timing differs; it is not
applied. With one table operation a number, a whole window takes about 1,024 cycles (16 ticks) even when pipelined.

Jump refusal
------------

On a copy of the RTL that prints both, the table commits a jump 8 cycles after the far packet's last word enters the
decision, 1 cycle after the decision judges it, for all 70 far packets of ``jump_refusal``, and the next confirming
packet is judged 7 to 8 cycles after a commit. ``jump_refusal`` passed with the refusal removed, because its packet
for a number of the first jump's window came after the second far pair and was dropped as out of window. Its step now
sends that packet before the second pair, and the case files of this order report the packet delivered and then
declared lost in 8 of 8 steps on a build with the refusal removed. The run passes on the RTL. Its backward pair is a
run of 2, short of the 18 that a backward jump needs, so the backward refusal stays uncovered.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants -j 2`` at commit 1829374, in a working build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 683 s
   PASS  coverage     3 of 3 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 1862 s
   lines: 97.921 % (at least 90), 2967 of 3030 covered
   branches: 96.75 % (at least 90), 1161 of 1200 covered
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The survivors are 9, 92 and 98, as above. By the design's own bench alone, which binds at a release, the figures are
97.6% and 96.2% of lines and branches and 93.3% and 75.0% of mutants, as in function-11.
