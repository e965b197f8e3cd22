Runs
====

One row for each run that decided something. Slack is the worst setup slack at SS with 5% OCV and the
specification's uncertainty, on ideal clocks until a clock tree is built. Cells include taps. The RTL freeze and its outline
are recorded in :doc:`freeze`.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-01
     - c920b53 (working copy)
     - synthesis
     - not timed
     -
     -
     -
     -
     - 11,920 um2
     - :doc:`synth-01`
   * - place-a
     - working copy
     - global placement
     - -393.6 ps
     - not recorded
     - not run
     - not run
     - not run
     - 14,304 um2
     - :doc:`place-01`
   * - place-b
     - working copy
     - global placement
     - -397.1 ps
     - not recorded
     - not run
     - not run
     - not run
     - 14,595 um2
     - :doc:`place-01`
   * - place-c
     - 23b3c28
     - global placement
     - -326.9 ps
     - not recorded
     - not run
     - not run
     - not run
     - 14,885 um2
     - :doc:`place-01`
   * - function-01
     - 434f323
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-01`
   * - place-d
     - 2fc5a11 (working copy)
     - global placement
     - -129.5 ps
     - not recorded
     - not run
     - not run
     - not run
     - 14,562 um2
     - :doc:`place-01`
   * - function-02
     - 00c56ac
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-01`
   * - place-e
     - 8173f11
     - global placement (CI)
     - -218.1 ps
     - not recorded
     - not run
     - not run
     - not run
     - 14,613 um2
     - :doc:`place-01`
   * - cts-01
     - working copy at place-b
     - clock trees, global route started
     - -301.4 ps
     - not recorded
     - -69.3 ps (FF)
     - extra iterations needed
     - not run
     - 16,867 um2
     - :doc:`cts-01`
   * - place-f
     - e99a54a
     - global placement
     - -137.5 ps
     - -982 ps
     - not run
     - not run
     - not run
     - 14,744 um2
     - :doc:`place-01`
   * - function-03
     - e99a54a
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-01`
   * - place-g
     - this commit
     - global placement
     - -52.3 ps
     - -980.5 ps
     - not run
     - not run
     - not run
     - 15,284 um2
     - :doc:`place-01`
   * - function-04
     - ec42d5c
     - mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-01`
   * - cts-02
     - 301e19b (backend-01)
     - clock trees and repair
     - -26.0 ps
     - -148.3 ps
     - -48.1 ps (FF)
     - not run
     - not run
     - 17,072 um2
     - :doc:`backend-01`
   * - route-01
     - 301e19b (backend-01)
     - global route
     - -81.7 ps
     - -4,192.7 ps
     - -52.0 ps (FF)
     - 0
     - not run
     - 17,072 um2
     - :doc:`backend-01`
   * - signoff-00
     - 1bd56eb
     - whole sign-off on the clock-tree database
     -
     -
     -
     -
     -
     - 16,856 um2
     - :doc:`signoff-00`
   * - ci-1bd56eb
     - 1bd56eb
     - CI on a clean clone, global placement
     - -26.6 ps
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`place-01`
   * - route-02
     - 9c8c91c (backend-01)
     - detailed route, stopped after iteration 1
     - not timed
     -
     -
     - 0 (global)
     - 69,989 (router)
     - 17,072 um2
     - :doc:`backend-01`
   * - route-03
     - fa671dd (backend-02)
     - detailed route (iterations 0 and 1), ECO without timing, final database, GDS, views
     - -223.0 ps (extracted)
     - -56,107.4 ps
     - -38.5 ps (FF)
     - 0 (global)
     - 69,989 (router)
     - 16,856 um2
     - :doc:`backend-02`
   * - signoff-01
     - fa671dd
     - whole sign-off on the routed database, both modes
     - -222.96 ps
     - -56,110 ps
     - -38.48 ps (FF)
     - 0 (global)
     - 2,486 (drc), 64,898 (routing)
     - 16,856 um2
     - :doc:`signoff-01`
   * - cts-03
     - fa671dd (working copy, hold margin 0)
     - clock trees and repair on place-g
     - -25.3 ps
     - -135.2 ps
     - -1.9 ps (FF)
     - not run
     - not run
     - 16,586 um2
     - :doc:`backend-02`
   * - cts-04
     - fa671dd (working copy, chain order)
     - clock trees and repair on place-g
     - -28.1 ps
     - -116.7 ps
     - -0.1 ps (FF)
     - not run
     - not run
     - 16,430 um2
     - :doc:`backend-02`
   * - place-h
     - c3933cc (post-freeze)
     - global placement
     - -107.4 ps
     - -4,599.0 ps
     - not run
     - not run
     - not run
     - 15,352 um2
     - :doc:`backend-02`
   * - cts-05
     - c3933cc (post-freeze)
     - clock trees and repair
     - 0.0 ps
     - 0.0 ps
     - -0.2 ps (FF)
     - not run
     - not run
     - 16,357 um2
     - :doc:`backend-02`
   * - route-04
     - c3933cc (post-freeze)
     - global route
     - -69.8 ps
     - -1,821.4 ps
     - -54.4 ps (FF)
     - 0
     - not run
     - 16,357 um2
     - :doc:`backend-02`
   * - function-05
     - ae6a36f
     - CI on a clean clone: bench, coverage (97.5%, 96.0%), mutants (90%, 70%), global placement
     - -122.3 ps
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`function-01`
   * - ir-01
     - fa671dd (copies of route-03's databases)
     - power grid diagnosis
     -
     -
     -
     -
     -
     -
     - :doc:`ir-01`
   * - ir-02
     - 26c38a7 (working copy, copies of the post-freeze placed database)
     - power grid design, estimate only
     -
     -
     -
     - 159 (one global routing pass)
     -
     -
     - :doc:`ir-02`
   * - route-05
     - c3933cc (post-freeze)
     - detailed route (iterations 0 and 1), ECO without timing, final database, GDS, views
     - -153.6 ps (extracted)
     - -16,287.7 ps
     - -54.6 ps (FF)
     - 0 (global)
     - 49,007 (router)
     - 16,141 um2
     - :doc:`backend-02`
   * - signoff-02
     - 3cf6146 (post-freeze, route-05)
     - whole sign-off on the routed database, both modes
     - -153.59 ps
     - -16,320 ps
     - -54.58 ps (FF)
     - 0 (global)
     - 49,007 (router)
     - 16,141 um2
     - :doc:`signoff-02`
   * - function-06
     - 26c38a7 (working copy)
     - ``make bench``: 16 of 17 runs pass, ``refused_reopen`` fails (reopened groups recover what is only requested)
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-06`
   * - function-07
     - 26c38a7 (working copy)
     - bench (13 runs) with the new reset values of ``RTT_INITIAL`` and ``MATRIX_LEVEL_2``/``_3``
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-07`
   * - function-08
     - 26c38a7 (working copy)
     - mutants: control 16 of 20, all 28 of 30 after three new bench phases
     - not timed
     -
     -
     -
     -
     - -
     - :doc:`function-08`
   * - synth-02
     - b02ad67
     - one-thread elaboration: one pair byte-identical (97,139 cells), a later pair 98,466 and 98,499
     - not timed
     -
     -
     -
     -
     - -
     - :doc:`synth-02`
   * - views-01
     - b02ad67 (working copy, route-05's databases)
     - hand-off views and their load check, ``rx_fclk`` tables, latency probe
     -
     -
     -
     -
     -
     -
     - :doc:`views-01`
   * - cts-02
     - working copy at c3933cc's placement
     - clock trees and their repair
     - -0.2 ps
     - -0.2 ps
     - -0.2 ps (FF)
     - not run
     - not run
     - not recorded
     - :doc:`cts-02`
   * - cts-03
     - working copy at a874071, cts-02's placement
     - clock trees and their repair
     - -1.0 ps
     - -1.0 ps
     - 0.0 ps (FF)
     - not run
     - not run
     - 16,348 um2
     - :doc:`cts-03`
   * - synth-03
     - 555a71b (working copy)
     - synthesis three times with a sort after every splitnets, byte-identical netlists (97,776 cells)
     - not timed
     -
     -
     -
     -
     - 12,804 um2
     - :doc:`synth-03`
   * - backend-03
     - 2211373 to 86e3913
     - second full pass to GDS: placement, clock trees, global route with repair, two detailed route iterations
     - -44.1 ps (global route)
     - -1,166 ps
     - -10.8 ps (FF, global route)
     - 0 at 0.25 reserve
     - 8,641 (router)
     - 16,050 um2 (clock stage)
     - :doc:`backend-03`
   * - signoff-03
     - 86e3913
     - whole sign-off on the second pass's routed database, both modes
     - -29.28 ps
     - -370 ps
     - -24.76 ps (FF)
     - 0 (global)
     - 8,641 (router)
     -
     - :doc:`signoff-03`
   * - backend-04
     - 026701f, ECO from 143e532
     - third full pass to GDS in a clean clone: placement, clock trees, global route with repair, detailed route to
       its end (eight iterations), ECO
     - -80.8 ps (global route), -180.5 ps (routed, before the ECO)
     - -1,334 ps (global route)
     - -8.4 ps (FF, routed)
     - 0 at 0.25 reserve
     - 0 (router)
     - 16,287 um2 (routed)
     - :doc:`backend-04`
   * - signoff-04
     - 143e532 (clean clone of 026701f)
     - release run's sign-off, both modes, ECO without timing repair
     - -180.51 ps
     - -8,507 ps
     - -8.37 ps (FF)
     - 0 (global)
     - 0 (router and sign-off's routing check), 26 (drc)
     - 16,072 um2
     - :doc:`signoff-04`
   * - drc-01
     - 8440391
     - the release run's M8 markers read in sign-off's window GDS and on the whole final GDS
     -
     -
     -
     -
     - 26 in the windows, 0 on the whole layout (M8.S.4, M8.S.5)
     -
     - :doc:`drc-01`
   * - eco-01
     - 5ce43a4, route session and final stage at 0a741f5
     - rewritten ECO stage on the release run's routed database: repair session, detailed route of the whole die to
       0 violations (second route session), final stage
     - -40.7 ps (final stage; repair session's estimate -9.4 ps)
     - -760 ps
     - -14.1 ps (FF)
     -
     - 0 (router)
     - 16,103 um2
     - :doc:`eco-01`
   * - signoff-05
     - dce194b (working build)
     - sign-off of eco-01's database, both modes, with the project's own checks
     - -40.65 ps
     - -743 ps
     - -14.13 ps (FF)
     -
     - 0 (sign-off's routing check), 26 (drc)
     - 16,103 um2
     - :doc:`signoff-05`
   * - eco-02
     - working copy between 5b87e5f and 5ba39c8
     - ECO with skew balance, leaf split by groups and a held route of 8,002 nets on the release run's routed
       database; the held route ended with violations
     - -9.4 ps (repair session's estimate)
     -
     - +3.0 ps (estimate)
     -
     - 17 (router)
     -
     - :doc:`eco-02`
   * - eco-03
     - ae8529d (route session), records at d6ca379
     - ECO stage of eco-02 with its route of the whole die, every wire removed and every net routed from the
       database's guides; the first route session, with the unchanged nets' wires kept, stopped on DRT-1231
     - -386.3 ps (final stage)
     - -25,127 ps
     - -31.3 ps (FF)
     -
     - 0 (router); 2 open nets
     - 16,123 um2
     - :doc:`eco-03`
   * - signoff-06
     - d6ca379 (working build)
     - sign-off of eco-03's database, both modes, with the project's own checks: SIGNOFF FAIL on the two open nets
     - -386.34 ps
     - -24,870 ps
     - -31.29 ps (FF)
     -
     - 2 open nets (routing, lvs), 26 (drc)
     - 16,123 um2
     - :doc:`signoff-06`
   * - eco-04
     - 14e7e28
     - ECO stage of eco-03 with the route session of d6ca379: every wire removed, a global route of the whole die
       at the 0.25 reserve (0 overflow), and a detailed route from it to 0 violations in twelve iterations
     - -53.4 ps (final stage)
     - -1,259 ps
     - -15.1 ps (FF)
     - 0 at 0.25
     - 0 (router)
     - 16,123 um2
     - :doc:`eco-04`
   * - signoff-07
     - 14e7e28 (working build)
     - sign-off of eco-04's database, both modes, with the project's own checks: SIGNOFF OPEN, 25 passed; the
       clock report fails only on the clock stage's database
     - -53.37 ps
     - -1,259 ps
     - -15.09 ps (FF)
     -
     - 0 (routing), 21 (drc)
     - 16,123 um2
     - :doc:`signoff-07`
   * - eco-05
     - c84cafc
     - second ECO round on eco-04's database (``ECO_ROUNDS=2``): repair on its own extraction, then a route of the
       whole die from a global route of its own (0 overflow), 0 violations after seventeen iterations
     - -57.8 ps (final stage)
     - -118 ps
     - -11.6 ps (FF)
     - 0 at 0.25
     - 0 (router)
     - 16,150 um2
     - :doc:`eco-05`
   * - signoff-08
     - c84cafc (working build)
     - sign-off of eco-05's database, both modes, with the project's own checks: SIGNOFF OPEN, 25 passed; the
       clock report fails on insertion (352.2 ps at SS) and on the clock stage's database
     - -57.83 ps
     - -118 ps
     - -11.57 ps (FF)
     -
     - 0 (routing), 26 (drc)
     - 16,150 um2
     - :doc:`signoff-08`
   * - backend-05
     - c84cafc to the routed database, 9531bb7 from the ECO
     - fourth full pass, the release run of release 1.1, in a clean clone: stages to the routed database as in
       backend-04 (the same router counts), then the ECO with margins of 30 and 8 ps and scan-enable leaves cut
       (repair estimate +12.5 and +8.0 ps), a route of the whole die to 0 violations in ten iterations
     - -69.3 ps (final stage)
     - -617 ps
     - -17.8 ps (FF)
     - 0 at 0.25
     - 0 (router)
     - 16,187 um2
     - :doc:`backend-05`
   * - signoff-09
     - 9531bb7 (clean clone)
     - sign-off of backend-05, both modes, with the project's own checks: SIGNOFF OPEN, 24 passed (``lock`` not
       applicable in a clone); every own check passes, the clock report with ``core_clk`` skew 78.4 ps and
       insertion 340.6 ps at SS
     - -69.28 ps
     - -608 ps
     - -17.81 ps (FF)
     -
     - 0 (routing), 21 (drc)
     - 16,187 um2
     - :doc:`signoff-09`
   * - place-02
     - 9531bb7 with the change (worktree)
     - trial: feedthrough stages set at their pins after global placement; worst ``ft_out`` slack at the clock stage
       223 ps better than the release run's by a development probe; not routed
     - -69.1 ps (placement), -6.0 ps (clock stage)
     - -6.0 ps (clock stage)
     - -0.0 ps (FF, clock stage)
     -
     -
     - 16,355 um2 (clock stage)
     - :doc:`place-02`
   * - swap-01
     - 5c69655 and earlier (development, outside the flow)
     - trials of the threshold-voltage stage on release 1.1's final database: setup met by swaps alone, hold by
       swaps of the launching registers and three clock leaves; no cell moves and no wire changes
     - +9.72 ps (stage's timing)
     -
     - +0.09 ps (stage's timing)
     -
     -
     - 16,187 um2
     - :doc:`swap-01`
   * - signoff-10a
     - 5c69655 (release clone, stages to the ECO kept)
     - swap stage with constraints read before the extraction, then final stage, views and sign-off: SIGNOFF
       OPEN, 24 passed; setup met everywhere, hold missed at FF on ten input-port paths
     - +9.72 ps
     - 0
     - -1.63 ps (FF)
     -
     - 0 (routing), 21 (drc)
     - 16,187 um2
     - :doc:`signoff-10`
   * - signoff-10b
     - 5b4e426, pending list of 03094a9 (release clone, stages to the ECO kept)
     - swap stage with the extraction read first: SIGNOFF OPEN, 25 passed; ``slack`` passes in both modes at every
       corner; open ``electrical`` (222 slew pins at SS) and ``drc`` (tool row); every own check passes
     - +9.72 ps
     - 0
     - +0.09 ps (FF)
     -
     - 0 (routing), 21 (drc)
     - 16,187 um2
     - :doc:`signoff-10`
   * - eco-06
     - 070531a and 6b348ad (release clone, stages to the route kept)
     - ECO with a longest wire of 80 um, slew and capacitance margins, routed clean; the swap stage's first steps:
       slew pins 112 (426 on release 1.1's ECO), setup at SS -236.62 ps on 418 endpoints; stopped in the swap stage,
       held back
     - -236.62 ps (swap stage's timing)
     -
     - -14.51 ps (swap stage's timing)
     - 0
     - 0 (routing)
     -
     - :doc:`eco-06`
   * - eco-07
     - 3941e27 (release clone, stages to the route kept)
     - ECO with repeaters on nets whose wires are long for their drivers: 2,329 repeaters, 3,514 cells added, global
       route overflow 0; stopped in the detailed route (12,023 violations after the third iteration) when the machine
       was stopped
     -
     -
     -
     - 0
     -
     -
     - :doc:`eco-07`
   * - function-09
     - 58dbae0 (working build)
     - nine RTL repairs with their bench runs (``make bench`` 31 of 33); placement, clock stage and global route of
       the repaired RTL, overflow 0; not routed
     - -44.2 ps (global route)
     - -361.3 ps
     - -11.7 ps (FF, global route)
     - 0
     - not run
     - 15,435 um2 (placed)
     - :doc:`function-09`
   * - function-10
     - 9cb5d55 (working build)
     - five bench runs of the loss queue, the entry sweep and the wrap on the RTL of 58dbae0: ``marker_queue_stall``,
       ``sweep_full_rate`` and ``jump_sweep_requests`` fail (listed misses), ``jump_in_stall`` and ``wrap_stream``
       pass; ``make bench`` 33 of 38
     - not run
     -
     -
     -
     -
     -
     - :doc:`function-10`
   * - backend-06
     - 58dbae0 (working build to the global route), 0e1aa7f (clean clone from the detailed route)
     - fifth full pass, of the RTL repaired after release 1.1: detailed route to 0 violations in nine iterations
       (180.3 min, 40.3 GB); stopped in the ECO's route of the whole die, the build folder lost with the machine
     - -44.2 ps (global route)
     - not recorded
     - -11.7 ps (FF, global route)
     - 0
     - 0 (router)
     - 16,620 um2
     - :doc:`backend-06`
   * - function-11
     - 295b0d7 and 5e73e83 (working build), 295b0d7 (clean clone to the global route)
     - second round of RTL repairs (S1 to S4): ``make bench`` 38 of 40 (``refused_reopen`` and ``wrap_stream`` fail),
       function checks pass; placed, clocked and globally routed at ten threads
     - -72.3 ps (global route)
     - -1054.7 ps
     - -19.3 ps (FF, global route)
     - 0
     - not run
     - 16,091 um2 (placed)
     - :doc:`function-11`
   * - function-12
     - 0207122, 3280cf3 and 1829374 (working build)
     - bench runs for mutant survivors and the reference model's corrections: ``make bench`` 42 of 44
       (``refused_reopen`` and ``wrap_stream`` fail), function checks pass with survivors 9, 92 and 98; the
       ``wrap_stream`` miss traced
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-12`
   * - backend-07
     - 295b0d7 (clean clone to the global route), later commits of the same RTL and flow
     - detailed route of the second round's RTL at twelve threads: 0 violations after eleven iterations, 437.3 min,
       40.5 GB peak, 115,763 cells
     - -72.3 ps (global route)
     -
     - -19.3 ps (FF, global route)
     - 0
     - 0 (router)
     -
     - :doc:`backend-07`
   * - signoff-11
     - 2686db4 (clean clone of backend-07)
     - ECO without timing work (``ECO_TIMING=0``), threshold-voltage stage, final, views and sign-off of the second
       round's route: SIGNOFF FAIL, 23 passed; ``slack`` and ``clocks`` fail, ``drc`` and ``electrical`` open,
       ``core_clk`` skew 132.0 ps at SS
     - -13.09 ps
     - -13.09 ps
     - -8.35 ps (FF)
     - 0
     - 26 (sign-off, tool row)
     - 16,870 um2
     - :doc:`signoff-11`
   * - function-13
     - a8ab2b6 and 99ef73a (working builds)
     - third round of RTL repairs (Q1): ``make bench`` 46 of 47 (``refused_reopen`` fails), function checks pass
       with survivors 9, 92 and 98
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-13`
   * - backend-08
     - a8ab2b6 (clean clone)
     - seventh full pass, of the third round's RTL, at twelve threads: synthesis to the global route; no detailed
       route
     - -110.9 ps (global route)
     - -4,812 ps
     - -6.3 ps (FF, global route)
     - 0
     - not run
     - 17,114 um2 (clock stage)
     - :doc:`backend-08`
   * - eco-08
     - 2686db4 (clean clone of backend-07)
     - ECO with timing on the second round's route: 2,218 repeaters, 3,699 cells added, 6,825 nets to route; the
       held route's incremental global route stopped after 61 min, no database written
     - +24.7 ps (repair estimate)
     -
     - +8.0 ps (repair estimate)
     -
     - not run
     -
     - :doc:`eco-08`
   * - function-14
     - 7aac8c7 (working build)
     - bench run ``jump_refusal_backward``: a backward run of 18 refused while a forward jump's entries are written;
       ``make bench`` 47 of 48 (``refused_reopen`` fails)
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-14`
   * - backend-09
     - a8ab2b6 (clean clone of backend-08)
     - detailed route of the third round's RTL at fourteen threads, stopped 23 min into its second iteration (59,512
       violations after the first, 88.5 min, 41.0 GB)
     - -110.9 ps (global route)
     - -4,812 ps
     - -6.3 ps (FF, global route)
     - 0
     - 59,512 (router, iteration 0)
     -
     - :doc:`backend-09`
   * - backend-09 reserve
     - a8ab2b6 with larger reserves on M2 to M4 (scratch clone)
     - global route with 50, 45 and 30% held back on M2, M3 and M4: wire +9.5%, vias +12.8%; stopped in its repair
     - -503.1 ps (global route, before repair)
     - -125,020 ps
     - -30.8 ps (FF, before repair)
     - 0
     - not run
     -
     - :doc:`backend-09`
   * - backend-09 balance
     - a8ab2b6 with the flow files of this record (scratch clone)
     - global route with ``core_clk``'s skew balanced before it: 18 delay buffers, sink spread 130.8 to 66.4 ps
     - -65.3 ps (global route)
     - -1,070 ps
     - -39.5 ps (FF, global route)
     - 0
     - not run
     -
     - :doc:`backend-09`
   * - function-15
     - d563b30 and its testbench commits (working builds)
     - fourth round of RTL repairs (Q2): ``request_burst_holes`` and ``request_burst_holes_phase`` fail on df6a2b4
       (96 and 94 numbers unrequested) and pass; ``make bench`` 48 of 49 (``refused_reopen`` fails)
     - not timed
     -
     -
     -
     -
     -
     - :doc:`function-15`
   * - function-16
     - d585b0a and its testbench commits (working builds, clean clone for the layout)
     - fifth round of RTL repairs (Q3): the four ``request_burst_dense`` runs fail on a9f9801 (606 to 695 numbers
       unrequested) and pass; ``make bench`` 52 of 53 (``refused_reopen`` fails); placed at 60.00%, then the clock
       stage stopped in its scan reorder
     - -196.5 ps (placement)
     -
     -
     -
     -
     -
     - :doc:`function-16`
   * - backend-10
     - d563b30's RTL and flow (clean clone)
     - eighth full pass, of the fourth round's RTL, at eight threads: synthesis to the global route; no detailed
       route
     - -216.6 ps (global route)
     - -38,899 ps
     - -44.8 ps (FF, global route)
     - 0
     - not run
     - 13,949 um2 (synthesis)
     - :doc:`backend-10`
