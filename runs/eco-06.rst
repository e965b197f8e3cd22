ECO with a longest wire: slew repair for the routed wires
=========================================================

One run of the ECO stage (``flow/harq_rx/eco.tcl``) at commit 070531a in the clean clone of the release run
(:doc:`backend-05`), inside ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` with an empty ``HOME`` and without
``CI`` in the environment. Every stage up to the routed database (``5_route.odb``) was kept by its input hashes, so
the ECO started from release 1.1's route, and the swap stage followed. The change is held back (commit
cd055b7): the stage's script is release 1.1's again, but for the incremental global route below.

Cause
-----

After the threshold-voltage stage on release 1.1's layout, ``electrical`` was the one open check besides the drc
tool row: 222 pins over the slew limit of 320 ps at SS, 127 at TT and 142 at FF, worst 519.3 ps at ``wire2664/A``,
and one output 0.12 fF over its capacitance limit (:doc:`signoff-10`). A flavor changes no wire's delay, so these
need buffers or larger cells, and so a route.

A development probe read every signal net of 30 um or more (by its pins' box) on that database (``5_swap.odb`` of
signoff-10b, with the final stage's extraction at SS and ``scan_en`` free): 11,889 nets, of which 50 read over
320 ps and 40 of those were 100 um or longer. By length:

.. list-table::
   :header-rows: 1

   * - Pins' box (um)
     - Nets
     - Median slew (ps)
     - Over 256 ps
     - Over 320 ps
   * - 30 to 60
     - 8,060
     - 102 to 116
     - 81
     - 3
   * - 60 to 100
     - 2,528
     - 109 to 145
     - 197
     - 7
   * - 100 to 140
     - 1,090
     - 127 to 196
     - 184
     - 32
   * - 140 and more
     - 211
     - 171 to 281
     - 107
     - 8

Two-pin nets from the repeaters that the placement's repair put in (``BUFx12f``, 118 to 134 um) read 369 to
519 ps at SS: the slew follows the wire, about 0.028 ps/um\ :sup:`2`, and not the driver. By driver, the nets over
256 ps were led by ``BUFx2`` (189), ``SDFHx1`` (126) and
``INVx1`` (91).

The ECO's ``repair_design`` reads no estimate of the wires (``EST-0027``): its longest wire by default follows the
platform's wire RC, and it warns at 151 um (``RSZ-0065``), so it left every such repeater alone, and it reads its own
new nets as wires of no length. In release 1.1's ECO it inserted 266 buffers in 239 nets and its own count left 225
pins over the limit (:doc:`backend-05`).

Change
------

- ``repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10``: a net longer than 80 um gets repeaters
  (such a two-pin net reads about 180 ps by the figure above); a driver that the extraction reads over 256 ps, or
  within 10% of its capacitance limit, is repaired, since the route of the whole die that follows moves every wire.
- The scan-enable split takes nets whose loads are at least 90% SE pins (it took only nets of SE pins alone, and so
  left four nets of 41 to 56 loads with one to three other loads, 85 of the slew pins).
- The constraints are read after the extraction, as in the swap stage (:doc:`signoff-10`): their port budgets take
  the clock arrivals when read.

Repair session
--------------

From ``build/harq_rx/reports/eco_figures.txt`` and ``build/harq_rx/logs/5_eco_repair_1.log``:

.. code-block:: text

   before setup_ps -180.5 setup_failing 268 hold_ps -8.4 hold_failing 54 slew_pins 1238 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 236.6 337.7 sinks_after_ps 268.2 337.7 delay_buffers 4
   [INFO RSZ-0034] Found 772 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0037] Found 2170 long wires.
   [INFO RSZ-0039] Resized 142 instances.
   [INFO RSZ-0038] Inserted 3055 buffers in 2409 nets.
   design_rules setup_ps -94.2 setup_failing 108 hold_ps -19.2 hold_failing 171 slew_pins 105 capacitance_pins 0
   threshold setup_ps 27.4 setup_failing 0 hold_ps -19.2 hold_failing 171 slew_pins 103 capacitance_pins 0
   setup setup_ps 30.8 setup_failing 0 hold_ps -19.2 hold_failing 171 slew_pins 103 capacitance_pins 0
   [INFO RSZ-0032] Inserted 973 hold buffers.
   hold setup_ps 30.8 setup_failing 0 hold_ps 8.0 hold_failing 0 slew_pins 103 capacitance_pins 0
   scan_enable_leaves_split 198
   flavor_only_cells 81
   added_cells 4272
   nets_rerouted 8073
   slvt_share 0.1853

Against release 1.1's ECO (:doc:`backend-05`): the design-rule repair took the worst setup from -180.5 to -94.2 ps
(-122.3 before) and left 105 pins over in its own count (225); the setup repair reached its 30 ps margin by
flavors and two resizes; hold took 973 buffers (845). 4,272 cells were added (1,185) and 198 scan-enable leaves were
split (55). The session's figures count the new nets as wires of no length. The legalizer's largest move was
68.6 um.

The first attempt (commit 070531a) reached these figures in 7.4 minutes and then stayed in the session's incremental
global route (``global_route -end_incremental``, in ``FastRouteCore::mazeRouteMSMD`` by a stack sample) for 26
minutes on one thread, where release 1.1's repair session had taken 10.7 minutes in all with 2,504 changed nets. That
route only gives the held route its guides: the route of the whole die, the stage's default, makes a global route of
its own. It was stopped, and the session now leaves the incremental global route out unless the held route follows
(commit 6b348ad). The second attempt gave the same figures, line for line, and ended in 8.6 minutes at 4.0 GB.

Route of the whole die
----------------------

From ``build/harq_rx/logs/5_eco_route_all_1.log``:

.. code-block:: text

   [21:40:34] eco: global route overflow 0
   54509 13674 12023 1165 342 154 96 28 28 ... 1 0 violations by iteration
   [00:21:55] eco: 0 routing violations
   [00:22:07] eco: route_all 165.8 minutes, 42.7 GB peak

Release 1.1's ECO route began at 52,774 and took 168.9 minutes at 42.0 GB (:doc:`backend-05`).

Swap stage on the routed database
---------------------------------

From the swap stage's log (``make swap`` inside the same ``make signoff``), its own extraction at three corners,
against the same lines of signoff-10b's run on release 1.1's ECO (:doc:`signoff-10`):

.. code-block:: text

   eco-06     before setup_ps -236.62 setup_failing 418 hold_ps -14.51 hold_failing 37 slew_pins 112
   eco-06     slew   setup_ps -236.62 setup_failing 418 hold_ps -14.51 hold_failing 37 slew_pins 66
   release    before setup_ps  -69.28 setup_failing  23 hold_ps -17.81 hold_failing 29 slew_pins 426
   release    slew   setup_ps  -69.28 setup_failing  22 hold_ps -17.81 hold_failing 29 slew_pins 255

The slew misses fell by three quarters (426 to 112 before any swap, 255 to 66 after the slew swaps), and setup at SS
fell from -69.28 to -236.62 ps on 418 endpoints.

Worst paths
-----------

A development probe read the routed database with the swap stage's extraction at SS (before any swap). Of the 418
failing endpoints, 103 are ``u_controller.refused_base`` registers and 40 ``u_controller.event_member_bit``; 229 of
them start at ``parity_init_busy_reg``. The worst path (-236.6 ps, to ``u_controller.refused_base[1][23]_reg/D``)
passes two of this run's new repeaters at its head, ``wire13182`` and ``wire12345`` (``BUFx2``, 47.0 and 47.5 ps,
each behind a larger buffer), then the controller's slot search, where a ``BUFx3`` drives 26.0 fF with 53.6 ps of
wire to its far load and the last ``AO21x1`` drives 17.2 fF at 276.2 ps of slew. The repair placed its repeaters on
every net over 80 um, critical or not, and timed their new nets as wires of no length, so its setup repair (+30.8 ps
in its own timing) did not see what their routed wires cost. The run was stopped in the swap stage's setup step,
13 minutes in, since its figures could not come near setup closure by flavors (release 1.1's setup swaps recovered
79 ps from -69.28 ps); so neither that stage's result nor a sign-off of this layout exists.

Result
------

The longest wire repairs slew at its cause, the wire, but a repair that places repeaters on every long net must see
their wires. A second development probe read release 1.1's database after the swap stage (``5_swap.odb`` with the
final stage's extraction, SS, functional constraints with ``scan_en`` free) for each net whose loads read over a
slew and the setup slack at its driver: of the 50 nets over 320 ps, 40 have 100 ps of setup slack or more and 6 less
than 50 ps; of the 576 nets over 256 ps, 488 have 100 ps or more and 50 less than 50 ps. A repair of only the nets
over a margin would thus touch few critical paths, where eco-06 touched 2,409 nets. The next attempt should buffer only the nets that the extraction reads over a slew margin, off the
critical paths where it can, or time the repair's new nets with estimated wires; it needs another route of the whole
die. The change is held back, so ``make`` builds release 1.1's ECO again, whose sign-off is :doc:`signoff-10`. The
constraints read after the extraction and the scan-enable split of nets with up to 10% other loads went with it;
neither has run alone.

The incremental global route of the repair session stays out of the route of the whole die (commit 6b348ad). It gave
only the held route its guides; the route of the whole die makes its own global route from the repaired database.
A trial of the repair session at commit cd055b7 (release 1.1's repair with this change) on release 1.1's route, at
fourteen threads outside make, wrote the figures of :doc:`backend-05` line for line (setup -180.5, -122.3, -26.6 and
+12.5 ps through its steps, hold +8.0 ps, 1,185 cells added, 55 scan-enable leaves cut, 2,504 nets to route) in 5.0
minutes at 4.0 GB, where release 1.1's session took 10.7 minutes and 4.8 GB. A comparison of its repaired database
with release 1.1's ECO database (``5_eco_1.odb``) found the same 118,488 cells, fill and decap left aside, with the
same masters, places and orientations. Its route of the whole die was not run, so no routed database of the flow at
this commit has been built or signed off.

CI
--

A run of ``.ci/run`` on a clean clone of commit cd055b7, with an empty ``HOME`` and ``CI=true``, passed in 13.7
minutes; its placement (``build/harq_rx/3_place.odb``) is byte-identical to the release run's.
