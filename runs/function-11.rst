Second round of RTL repairs: head order, loss queue and entry sweep
===================================================================

Four faults found by the bench runs of :doc:`function-10` and by a new run, ``far_full_rate``, are repaired in one
round of RTL changes (rows S1 to S4 of :doc:`/doc/design_review`). The reference model and the ``outage`` and
``jump_refusal`` cases follow the specification's new statements. Each figure below comes from ``make bench`` or from
``signoff run --only lock,design,bench,coverage,mutants -j 3`` in the working build, at the commits named.

Repairs
-------

- Head order (S4): the decision hands each packet's end to the table in the cycle after it holds both the table's
  answer and the packet's last word, and the table applies good ends and far ends as they arrive. Every earlier end has
  therefore moved the head when a packet is placed, at any gap. ``far_full_rate`` (frames 33, 35 and 64 apart with no
  idle word, and packets right behind a jump's committing packet at 0 to 6 idle words) failed in 16 of 17 phases
  before and passes; ``restart_full_rate`` passes.
- Entry sweep (S2, S3): the sweep has a read, modify and write path of its own and writes up to one entry a cycle,
  and a forward jump's numbers get their first deadline T after the commit. ``sweep_full_rate``: 8,000 of 8,000
  packets delivered (834 before), 7,999 of 7,999 holes requested, at most 26.8 ticks after the pass with T of 15.
  ``jump_sweep_requests``: no due hole unrequested (251 of 251 of the jump's window before).
- Loss queue (S1): a queue of 16. The sweep, the flush, lose expiries and skipped runs wait for room, and a decision
  or end that writes over an open number one window below keeps it in the entry as owed, for the sweep to declare.
  ``marker_queue_stall``: 784 and 25,217 lost numbers, each named once (96 and 10,235 never named before).

``make bench`` at commit 5e73e83: 38 of 40 runs pass. ``refused_reopen`` fails as before. ``wrap_stream`` now fails:
in its phase 2, 3 of 1,347 due holes after a forward jump (20025, 20033 and 20041) are never requested. Their entries
are written with correct deadlines, but no expiry leaves the scanner from about 77.6 to 82.4 us, while the jump's
window, whose requests are used up, expires and is declared lost. The cause was not traced further, and the RTL is
not changed for it.

Function checks
---------------

At commit 295b0d7 (the same RTL as 5e73e83): ``lock``, ``design`` (14 of 14), ``bench`` (17 of 17), ``coverage``
(97.6% of lines, 96.2% of branches) and ``mutants`` (93.3% of all mutants, 75.0% of control) pass. Survivors 0
(``decision.sv`` sweep gap bit 9), 9 (the loss reporter's age bit 6, as before), 92, 94 (the second jump's deadline
slot), 98 (removal from the list of packets accepted ahead), 100 and 108 (the decision's early last word) have no
killing test yet. ``make model`` passes both Murphi models (the pipeline model with the sweep's owed numbers, 825,682
states).

``mass_expiry``, a new run that passes, measured loss markers up to 60.6 ticks after the deadline for 756 numbers that
expired together and 98.9 ticks for a window of 1,024, and ``lost`` reaching 18,994 numbers of a jump 18,964 cycles
after the jump's markers had named them. :doc:`/doc/interface` now states these bounds.

Layout
------

A clean clone of commit 295b0d7 ran ``make place`` and ``make cts`` and the global route at ten threads:

.. code-block:: text

   synthesis: 105260 cells
   place: cells 109115, flops 19408, utilization_pct 56.66, setup_slack_core_clk_ps -57.9
   cts: setup_slack_core_clk_ps -17.8, 22.6 min
   global_route: overflow 0; unrepaired setup -108.5 ps (372); after repair setup -72.3 ps (54), fast hold -19.3 ps (22)

Against the first round's RTL (:doc:`backend-06`: 104,019 cells, -69.3 ps placed, -44.2 ps and -11.7 ps after the
global route's repair) the repairs add 5,096 placed cells and read 28.1 ps worse after the global route. No detailed
route, ECO or sign-off ran on this RTL.

On that placement ``signoff run --early`` passes its four checks (``sdc`` 24 of 24), and
``scripts/check_floorplan.py`` passes 59 of 60 checks. ``floorplan_utilization`` reads a start of 54.78% against the
plan's 53%, since the repairs add 7,484 synthesized cells to the frozen outline, and stands as a pending row.
