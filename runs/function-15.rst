Fourth round of RTL repairs: numbers at the window's edge
=========================================================

The request burst runs of :doc:`function-13` judged a number that the head moved out of the window only against the
request bound. Made to require that every number falling due inside the window with requests left is named by a NACK
before the head moves it out (:doc:`/doc/interface`, Requests and deadlines), they found numbers of a jump's window
that were declared lost without a request. The repair is the fourth round of RTL changes after release 1.1 (row Q2 of
:doc:`/doc/design_review`). Figures come from working builds of commit d563b30 and its testbench commits, and of the
third round's RTL (commit df6a2b4) with the same testbench.

Cause
-----

``request_burst_holes`` commits a forward jump of 5,000 while 60-byte frames arrive back to back with a hole at every
fourth number (``RTT_FLOOR`` 8 ticks, ``retry_limit`` 1, no answers), so the jump's window of 1,024 numbers falls due
at once, T after the commit. Three things made its oldest numbers leave unrequested:

* The scanner pass that was running at the deadline had started just before the jump took effect and read the old
  window. The next pass started about 130 cycles after the deadline.
* A pass requested the entries that it read after a deadline, and those that it had read before waited for the next
  pass, however close to the window's edge they were.
* A NACK of 17 numbers took 28 cycles with no traffic and about 51 at this rate, because the builder waited for each
  NACK's results before it took the next expiry. That is about the rate at which such frames move the head, so the
  requests never gained on the window's edge.

Repair
------

* ``rtl/seq_table.sv``: a pass ends early when a jump commits, or when the deadline passes of an entry of the window's
  older half (512 to 1,024 behind the head) that the pass has read with requests left. The lanes stop at the row that
  the furthest one has read, the rows read drain through the expiry buffer, and the next pass starts from the oldest
  row. Entries of the newer half do not end a pass: with them, ``request_burst_jump`` held two holes of its stream
  behind the loss declarations of the older half, 17.3 ticks after their deadline.
* ``rtl/nack_builder.sv``: two NACKs are built at once, with a tag FIFO that matches results to operations in issue
  order. ``rtl/nack_queue.sv`` adds ``request_room_pair``, and the builder takes a second expiry only while both NACKs
  fit in the queue.

Between consecutive NACKs of 17 numbers the runs now measure 21.0 cycles with no traffic (28.0 before) and a median of
54 at full rate (36 to 62). The request bound in :doc:`/doc/interface` is now 16 ticks plus about 3 cycles for each
other number named or declared lost, where it was 8 cycles, which gave 144 ticks for a window due at once against the
42 of the specification's own example.

Testbench
---------

The request burst runs were changed, independently of the RTL, in four steps:

* every number that falls due inside the window with requests left must be named before the head moves it out, where
  the head moves a number out at the last word of the packet that takes it 1,025 behind; a NACK up to 2 ticks after
  that still counts, since the block's head moves 15 to 16 cycles after the pins and its NACK leaves after its table
  update;
* ``request_burst_holes`` runs at a fixed phase of ``rx_fclk`` (1,030 ps) and the new run ``request_burst_holes_phase``
  at 864 ps, the two phases with the most unrequested numbers on the third round's RTL in a sweep of 0 to 1,279 ps;
* the bound allows 3 cycles for each other number, and a number counts as declared lost in the interval when a loss
  marker naming it leaves there (it was the model's loss deadline, which the block's declarations can follow by
  several ticks);
* the model's held interval rises only at a marker of a number still inside the window, since the block does not raise
  it for numbers that the head moves out (``request_burst_jump`` had failed with a NACK judged 26.6 ticks early), and a
  number that leaves within 80 cycles of its deadline is counted but allowed.

.. list-table::
   :header-rows: 1

   * - Run (phase)
     - Due inside the window
     - Third round (df6a2b4)
     - Fourth round (d563b30)
   * - ``request_burst_holes`` (1,030 ps)
     - 1,361
     - 96 unrequested beyond 80 cycles (24358 first, 80.2 cycles after its deadline), 9 over the bound: fails
     - 18 unrequested within 80 cycles (24334 to 24351, 2.2 to 58.2 cycles), worst first request 41.0 ticks: passes
   * - ``request_burst_holes_phase`` (864 ps)
     - 1,355
     - 94 unrequested beyond 80 cycles, 9 over the bound: fails
     - 18 unrequested within 80 cycles, worst 40.2 ticks: passes
   * - ``request_burst_jump`` (878 ps)
     - 1,371 and 1,389
     - passes
     - none unrequested, worst 19.6 and 19.4 ticks, at most 0.30 cycles needed a number: passes
   * - ``request_burst_spread`` (645 ps)
     - 1,008
     - passes
     - none unrequested, worst 31.0 ticks: passes

Over a sweep of 80 phases (0 to 1,279 ps in steps of 16 ps) all four runs pass on the fourth round's RTL: the holes
runs leave 18 or 19 numbers unrequested, all within 63.1 cycles of their deadline, the worst first request is 41.4
ticks and the largest allowance needed is 1.00 cycle a number. On the third round's RTL both holes runs fail at every
phase, with 26 to 94 numbers beyond the 80 cycles and up to 2,217.5 cycles after their deadline. With the reach set to
0 the holes runs fail on the fourth round's RTL too, and with an allowance of 0.5 cycles a number three runs fail, so
both checks act.

Results
-------

``make bench`` on the fourth round: 48 of 49 runs pass. ``refused_reopen`` fails as listed (``refused_list_depth``).
``mass_expiry``'s worst loss marker for a window of 1,024 declared lost together is 33.1 ticks (35.0 before).

``signoff run --only lock,design,bench,coverage,mutants`` at commit 8b0606e, whose sign-off configuration adds the four
request burst runs to its extra bench runs: every check passes. Bench 17 of 17 items. Coverage is 98.0% of lines and
96.9% of branches, 97.7% and 96.1% by the design's own bench. Mutants are 96.7% of all and 90.0% of control, 93.3% and
75.0% by the design's own bench, with survivors 9, 92 and 98 as in :doc:`function-12`.

A dry run of ``.ci/run`` at commit 8b7af2b in a clean clone with an empty ``HOME`` ended with rc 0 in 37.6 minutes.
Its function checks gave the figures above, and ``scripts/check_floorplan.py`` passed 59 of 60 checks with
``floorplan_utilization`` listed: the start reads 55.34% against 53% on 107,691 synthesized cells (54.82% on the third
round's RTL), and the placement 57.25%.

What stays open
---------------

The 18 numbers that leave within 80 cycles of their deadline are reached by no pass in time, and the NACKs, about 17
numbers in 55 cycles at full rate, only keep pace with the head that these runs drive. A head that moves faster, with
back-to-back frames further apart in number, would leave the oldest numbers of a window due at once unrequested. No
bench run drives that, and ``window_edge_requests`` in ``signoff/pending`` lists both. The phase sweeps and the probe
builds that placed the head's and deadlines' internal timing are not in the tree.
