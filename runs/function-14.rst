Bench run for a backward jump's refusal
=======================================

:doc:`/doc/interface`, Jumps and outages, refuses a backward jump while any number of an earlier jump is still to be
written, keeps its run of 18 complete, and commits it at the next confirming packet once the entries are written.
``jump_refusal`` sent a backward pair only, a run of 2, so no bench run reached that refusal. The RTL is that of the
third round (:doc:`function-13`), unchanged. Figures come from a working build at commit 7aac8c7.

The run
-------

``jump_refusal_backward`` is written from :doc:`/doc/interface`. After a start of 40 packets, each of five steps
commits a forward jump of 1,100 numbers, sends none of its window, and at once sends a backward run of 18 far packets
20,000 numbers behind, 3 apart. The 18th packet ends 0.1, 0.6, 1.0, 1.8 and 3.0 us after the jump; in the first step
a 19th confirming packet follows at 0.7 us, while entries are still waiting. After 4 us one more packet of the run
and a stream of 20 packets follow.

The run reads ``WINDOW_HEAD`` after each 18th packet and after each later packet. In the first three steps the head
must stay at the forward jump's head and move back at the first confirming packet after the writing; in the last two
it must move back at the 18th packet. Every number of each forward jump's window must leave once in a loss marker,
none of them requested (the deadlines after reset are 1,024 ticks), no packet or number of a run may leave, and all
16 counters are compared exactly. The case generator now also checks each expected ``WINDOW_HEAD`` against the
reference model, and the 38 existing case sets regenerate unchanged with that check.

.. list-table::
   :header-rows: 1

   * - Step
     - 18th packet judged after the jump
     - Numbers still to be written
     - Result
   * - 1
     - 100 ns
     - 965
     - refused; the 19th (714 ns, 445 waiting) refused; the 20th commits
   * - 2
     - 601 ns
     - 537
     - refused; the 19th commits
   * - 3
     - 1,000 ns
     - 201
     - refused; the 19th commits
   * - 4
     - 1,800 ns
     - none
     - commits at the 18th
   * - 5
     - 3,000 ns
     - none
     - commits at the 18th

The pointers in the table come from a copy of the testbench that prints the decision's sweep and head, which is not
in the tree. The 1,024 entries of each jump took 1,232 to 1,238 ns to write.

Results
-------

The run passes on the RTL, with seeds 2 to 7 as well. A copy of the RTL whose decision never refuses a backward jump
(``jump_refused`` with ``&& !candidate_backward``) fails it with 13 mismatches: ``WINDOW_HEAD`` reads 28192 at the
first step's 18th packet where 48141 is expected, packets of the run leave, and three counters differ.

``make bench`` at 7aac8c7: 47 of 48 runs pass. ``refused_reopen`` fails as listed (``refused_list_depth``).

What the run leaves open
------------------------

* Steps 4 and 5 expect the writing to end within 1.8 us of the jump. The specification gives no lower rate than one
  entry a cycle at most, so an RTL that wrote about 1.5 times slower would fail step 4.
* Step 3's 18th packet is judged about 237 ns before the writing ends.
* The delay of the loss markers is not judged. After a refusal the forward jump's window left in about 40 markers,
  many of one number, where the other steps took 6; the specification lets a run be split anywhere.
* The run is not among the sign-off configuration's extra bench runs (nor is ``jump_refusal``), so the sign-off's
  coverage and mutant figures do not count it.
