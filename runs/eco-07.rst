ECO with repeaters on the long nets alone
=========================================

The second attempt at the slew misses after :doc:`eco-06`: a step of repeaters in the ECO stage (commit 3941e27),
its development trials, and one run of the stage in the clean clone of the release run (:doc:`backend-05`), inside
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` with an empty ``HOME`` and without ``CI`` in the environment.
Every stage up to the routed database (``5_route.odb``) was kept by its input hashes, so the ECO started from
release 1.1's route. That run's repair session and the start of its route are recorded below. The run ended in its
detailed route, when the machine that held its build folder was stopped, so no swap stage, final stage or sign-off of
this ECO exists.

Cause
-----

Release 1.1's sign-off left 222 pins over the slew limit of 320 ps at SS and one output 0.12 fF over its capacitance
limit at FF, ``_109276_`` (``AOI21x1``) driving one load 104 um away (:doc:`signoff-10`). The wire sets those slews
(:doc:`eco-06`): repeaters of the placement 118 to 134 um apart, ``BUFx2`` drivers of ten loads over 100 to 170 um,
flops and single gates driving loads 100 um away, and four scan-enable leaves of 41 to 56 loads. eco-06's longest wire
put repeaters on every net over 80 um, 2,409 nets, and cost setup (-236.6 ps at SS), since its repeaters, some on
critical nets, were ``BUFx2`` timed as wires of no length.

Change
------

A step of its own after the timing repair and the leaf splits (``flow/harq_rx/eco_repeat.tcl``, commit 3941e27),
which leaves ``repair_design`` as release 1.1 runs it:

- First pass: the nets whose extraction of the release route reads a load over 260 ps at SS, and the nets whose
  farthest load lies beyond 110 um from a strong driver (``BUF`` or ``INV`` of x4 or more) or 80 um from a weaker one,
  or 50 um for a strong driver of 30 loads or a weak one of 8. Each such net is broken by distance with ``BUFx12f``
  repeaters (SLVT where the driver has less than 100 ps of setup slack at SS, LVT elsewhere): the loads beyond a reach
  of 65 um (45 um from a weak driver) go behind a repeater on a shortest path to their centre, off the macros, and the
  repeater's own net is broken the same way; a weak driver of four or more loads within its reach hands them to a
  repeater at its side; a leaf of 30 loads or more is cut into groups of at most 30 um.
- A repeater's place must leave its 10 um bin under 80% of cells and its fence (the parity channels and the parity
  store's ends) under 76%.
- Second pass: the session removes every signal wire, as the route of the whole die does, and makes a global route of
  the repaired placement at the route stage's reserve; each net whose estimate from that route reads a pin over
  250 ps is taken again at 0.6 of the reach, with a repeater beside each weak driver and the groups of each net of
  four loads or more.
- The held route (``ECO_ROUTE=held``) takes the first pass alone, since it keeps the routed wires.

Trials of the repair session
----------------------------

Development trials ran the repair session alone (eight or seven threads, outside make) on release 1.1's route, and a
development probe read each repaired placement by a global route of the whole die at the route stage's reserve and
an estimate from it (SS, functional constraints, ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Repair
     - Repeaters
     - Legalizer
     - Estimate: pins over 320 ps
     - Estimate: setup at SS (ps)
     - Estimate: hold (ps)
   * - release 1.1's repair (commit cd055b7)
     - none
     - placed
     - 120
     - -15.4 (1 endpoint)
     - -29.5
   * - first pass by extraction alone (230 ps)
     - 1,183 on 1,064 nets
     - placed
     - 122
     - -9.6 (1)
     - -11.3
   * - first pass, macros and fences kept out
     - 1,535 on 2,064 nets
     - placed
     - 90
     - -8.5 (3)
     - -23.0
   * - first pass, fences open or filled to 78%
     - 2,169 on 2,064 nets
     - no place for a register of the first parity column bank
     - not read
     - not read
     - not read
   * - both passes, fences to 76% (commit 3941e27)
     - 2,101 and 228 on 2,064 and 161 nets
     - placed
     - 41
     - +6.0 (0)
     - -19.9

The estimate reads lower than the routed extraction: ``wire2664/A`` read 412 ps in it on release 1.1's repair and
519.3 ps in signoff-10b. With the extraction alone the first pass missed most of the worst nets of signoff-10b:
their routes in release 1.1's ECO took other layers and other ways than the release route, so they read under the
selection's slew there. With the fences open, more than 30 repeaters of as many nets fell within 10 um of each other
in the first parity channel, where the long nets cross the parity store, and the legalizer stopped (``DPL-0017``).
With macros and fences kept out, 58 of the 148 nets over 300 ps in signoff-10b found no place for a repeater.

Of the 41 pins that the estimate still reads over the limit after both passes, 25 are SE pins of one leaf of the first
parity column and row banks (about 620 ps). The second pass cut that leaf's loads, which stand on both sides of an
SRAM, and placed its repeater at the load nearest the group's centre, on the west side, so that it drives 26 loads up
to 61 um away across the macro. The groups of a leaf are not cut by macro.

The step's log line reads "repeaters on N nets whose loads read over 260 ps"; the nets are chosen by that slew or by
the distances above.

Repair session of the run
-------------------------

From ``build/harq_rx/reports/eco_figures.txt`` and the stage's log: the same figures as the trial of commit 3941e27,
line for line, in 14.6 minutes at 5.9 GB (fourteen threads).

.. code-block:: text

   hold setup_ps 12.5 setup_failing 0 hold_ps 8.0 hold_failing 0 slew_pins 223 capacitance_pins 0
   repeated_nets 2064 repeaters 2101
   repeat_points_refused_full_bins 0 full_fences 1987
   estimate_slew_pins 118 estimate_repeated_nets 161 estimate_repeaters 228
   flavor_only_cells 262
   added_cells 3514
   nets_rerouted 6477
   slvt_share 0.1873

The timing figures up to the hold repair are release 1.1's (:doc:`backend-05`); the repeaters come after them and
are not timed in the session. The legalizer moved a cell 65.6 um at most in the first pass and 10.4 um in the
second. The route of the whole die began with a global route of overflow 0.

Route of the whole die
----------------------

The detailed route went from 54,491 violations after its first iteration to 12,693 after the second and 12,023
after the third, close to eco-06's 54,509, 13,674 and 12,023 on the same die. It was in its fourth iteration, about
90 minutes into the route, when the machine was stopped, and its build folder was lost with it. eco-06's route took
165.8 minutes in all, so this one would have ended about 70 minutes later. Whether the second pass's estimate of 41
slew pins and +6.0 ps of setup holds on the routed layout is therefore still open.

CI
--

A run of ``.ci/run`` on a clean clone of commit 3941e27, with an empty ``HOME`` and ``CI=true``, passed in 16.6
minutes beside this run's repair session; its placement is byte-identical to the release run's.
