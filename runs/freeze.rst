RTL freeze
==========

The RTL is frozen at commit ec42d5c (its ``rtl/`` is that of c239e25). From here on, every change to ``rtl/`` needs a
reason from a report, a review or a failing test, and names it in its commit.

The freeze follows the runs that the first full pass of the back end asked for. The placed setup slack of
``core_clk`` met the -59 ps bar (place-g, -52.3 ps at SS), the bench passes all 12 runs, and the mutant draw over the
frozen RTL meets both bars (function-04, 27 of 30 and 14 of 20). The last RTL changes before the freeze and the report
lines that asked for them are in :doc:`place-01` (the controller's reset net, the readout select, the sweep address)
and in :doc:`function-01` (the four window and NACK faults).

Outline
-------

The outline is the one that 53% utilization on a 3:2 rectangle gives from the frozen RTL's synthesis (floorplan of
place-g): 14,251.2 um2 of cells and 14,044.8 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Height
     - Area
   * - Core
     - 283.01 um
     - 187.92 um
     - 53,184 um2
   * - Die
     - 287.33 um
     - 192.24 um
     - 55,237 um2

The core's utilization is 53.2% at the floorplan and 55.15% after placement with repair. The core's height is set by
the parity row, the channels and the north and south bands, so its width-to-height ratio is 1.51.

Open at freeze
--------------

One controller fault stands open in ``signoff/pending`` (``feed_no_slot``): a recovered packet fed into a group that
has no slot yet is dropped. The bench test ``feed_no_slot``, run by ``make bench-misses`` and kept out of the twelve
runs of the sign-off bench, fails on the frozen RTL. Its fix is the first change after the freeze, with that failing
test as its reason, and is not in the databases recorded here.

Changes after freeze
--------------------

Each change to the RTL or to how synthesis reads it after the freeze, with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 30582f4
     - ``recovery_ctrl``: a recovery lookup opens the slot of a group that has none, as an arriving member does,
       and carries the recovering group's length
     - Failing bench test ``feed_no_slot``: ``counter 15 (slots_refused) reads 28, expected 0``. The test now passes,
       and ``recovery_2d`` holds the same case in its ``feedback_without_slot`` phase.
   * - ff23208
     - ``flow/synth.tcl``: the flop naming step runs ``memory -nomap -nowiden -nordff``
     - The ``rtl`` check of signoff-00: ``1808 of 19321 registers' next states differ from the RTL``, with 1,537 RTL
       registers unpaired. On the post-freeze clock-tree database the check leaves 3 of 20,575.
   * - 6775d89
     - ``axil_slave``: reset values ``RTT_INITIAL`` 0x200 and matrix levels 2 and 3 at L = 4; ``egress``: the
       recovered buffer's constant flags are taken at the output
     - Failing phase of the bench run ``resets`` at reset values (``12237 is not requested before the window passes
       it``, ``register 084 reads 00001414, expected 00001404``), :doc:`function-07`. The ``rtl`` check of signoff-02
       left ``m_axis_tuser[16]`` without a partner, because synthesis had removed two constant flag flops that the RTL
       still reads.
   * - (this change)
     - ``parity_store``, ``parity_bank``, new ``parity_bank_column``: each channel selects its operand, registers its
       pair's read word and ORs it into a readout chain that runs west to east; the banks' write-back buffer, which no
       legal input loads, is removed
     - The routed post-freeze layout (signoff-02) had its routing violations in two bands along the parity row's long
       edges, where the eight read words and the operand selects of the flat store crossed the row. The change was
       reviewed before its RTL was written (:doc:`/doc/design_review`, P1 and P2).
   * - b02ad67
     - ``flow/synth.tcl``: elaboration on one thread
     - Two syntheses of the same inputs differed (:doc:`synth-02`).

``make bench-misses`` was removed with its last case. The outline stays as above; ``flow/harq_rx/setup.tcl`` now
gives it as a fixed core width and height.
