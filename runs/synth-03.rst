Repeatability of synthesis, second cause
========================================

With one-thread elaboration, two syntheses of the same inputs still gave different netlists (98,466 cells in
``build/harq_rx`` and 98,499 cells in another folder). The logs of the two runs agree line for line up to the
``opt_merge`` that follows ``techmap`` in the fine step of ``synth``, which removed 3,930 cells in one run and 3,953
in the other. The cell count going into that pass was 80,702 in both, so the netlists were already different in order
before it.

Runs and checkpoints
--------------------

A copy of ``flow/synth.tcl`` at commit 555a71b wrote the design as RTLIL and its statistics after each step. The fine
step of ``synth`` was written out as its own commands, so that ``techmap`` and the ``opt -fast`` after it could be
checked apart. ``write_rtlil`` in Yosys 0.69 keeps the design's own order unless ``-sort`` is given, so a file compared
byte for byte also compares the order of wires and cells. Each file was also compared with its lines sorted, which
compares the content alone. Runs r1 and r2 used build paths of 30 and 60 characters and ran side by side.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - r1 and r2, bytes
     - r1 and r2, sorted lines
   * - After elaboration
     - same
     - same
   * - After register naming (``memory`` to ``rename``)
     - different (wire order)
     - same
   * - After flatten, after the coarse step, after ``opt -full``
     - different (wire, then connection order)
     - same
   * - After ``techmap``, and every later one
     - different
     - different
   * - Netlist
     - 98,039 and 98,052 cells
     -

The order first changes between elaboration and register naming. Replaying that part on the elaborated design in
separate Yosys runs, with a file written after each pass, shows that ``memory``, ``memory_map`` and ``simplemap`` give
the same file every time and ``splitnets`` does not. Its new wires come out in a different order when only the length
of the input path changes, and also between runs of the very same command with address space randomization on (three
runs gave two different orders). With ``setarch -R`` three runs of one command agreed, but a longer input path, and in
one pair even an output folder name of the same length, still changed the order.

Cause
-----

``splitnets`` creates the wires of each split signal in the order of the original wires' addresses in memory. This is
inferred from the runs above, since the Yosys source is not installed, and it matches a container keyed by pointer. The
heap layout follows the lengths of paths and other strings, and with randomization also the start address, so the wire
order changes from run to run while the content stays the same. ``flatten``, ``opt`` and ``techmap`` follow the wire
order, the content first differs after ``techmap``, and the ``opt_merge`` after it removed 3,930 cells in one run and
3,953 in the other. ABC finally receives the flat module in a different order and maps it differently.

The flow calls ``splitnets`` three times: on the register wires before flattening, on every wire after generic
synthesis, and after ABC. Runs c1 and c2 of the earlier record most likely matched only because their heaps happened to
match.

Note that the elaborated designs of runs a and b in that record, with eight elaboration threads, were already byte
identical in Yosys's own order, and their order first differed at the checkpoint after flattening, which comes after
the first ``splitnets``.

Fix
---

``flow/synth.tcl`` sorts the design by name with the ``sort`` command after each ``splitnets``. Names are the same in
every run, so every later pass sees the same order.

.. list-table::
   :header-rows: 1

   * - Run
     - Build path, source path, start (UTC)
     - Cells
     - ``1_synth.v`` MD5
   * - v1
     - 30 characters, source path of 35, 17:06:12
     - 97,776
     - c8cc55fc
   * - v2
     - 61 characters, source path of 35, 17:06:57
     - 97,776
     - c8cc55fc
   * - v3
     - 36 characters, source path of 71, 17:10:08
     - 97,776
     - c8cc55fc

A fourth run with the fix and ``read_slang --threads 8``, held to one core with ``taskset``, gave the same
``1_synth.v``. Elaborating on one thread is kept all the same, since it costs only a few seconds and eight threads on
several cores were not tried.

A copy of the checkpoint script with the same three ``sort`` commands (runs s1 and s2, build paths of 30 and 62
characters) gave byte-identical files at all eleven checkpoints and 97,776 cells each.

Sorting changes the order that ABC sees, so the netlist is a new one. The figures from
``build/harq_rx/reports/synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Flops
   * - Before, ``build/harq_rx``
     - 98,466
     - 12,907.0
     - 18,651
   * - Before, other folder
     - 98,499
     - 12,909.6
     - 18,651
   * - After (v1 to v3)
     - 97,776
     - 12,803.9
     - 18,651

Not checked
-----------

The new netlist was not run through the bench, an equivalence check or the back end, so its timing after placement
is not known. Repeatability was checked on this machine with Yosys 0.69 only. The ``-extra-map`` option of the first
``synth`` call has no effect, because that call stops before the fine step where ``techmap`` reads the map. This is
left as it is.
