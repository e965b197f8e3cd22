Fourth full pass: the release run of release 1.1
================================================

A clean clone of the repository with an empty build folder and an empty ``HOME``, every stage from synthesis to GDS
by make, in the environment that ``.ci/run`` sets. Floorplan and placement ran at four threads (fixed in
``flow/flow.mk``), every later stage at fourteen, each stage alone on the machine. :doc:`signoff-09` is its sign-off.

- ``make place THREADS=14`` and ``make route THREADS=14`` at commit c84cafc (04:50 to 08:51).
- The clone was then checked out at commit 9531bb7, whose flow differs from c84cafc's only in the ECO stage
  (``flow/harq_rx/eco.tcl``: repair toward margins of 30 ps for setup and 8 ps for hold, and scan-enable leaves cut
  into groups, :doc:`eco-05`). ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` kept every stage up to the routed
  database by its input hashes, ran the ECO stage, the final stage, the GDS and the views (10:51 to 14:16).
- That first ``make signoff`` ran in an environment with ``CI=true``, and the sign-off command stopped before any
  check: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. The same
  command without ``CI`` in the environment then ran the checks on the same build folder (14:16 to 14:57), make
  keeping every stage.

Synthesis to routed database
----------------------------

Synthesis (97,776 cells) and placement were byte-identical to those of the project's working build. The figures:

.. code-block:: text

   place: cells 102245, utilization_pct 55.03, setup_slack_core_clk_ps -77.8      (placement, 17.1 min)
   cts: slow core_clk setup -5.4 ps (2), fast core_clk hold 0.0 ps                (clock stage, 12.6 min)
   global_route: overflow 0 at the flow's reserve; fast core_clk hold -8.4 ps (32) (global route, 23.0 min)
   route: 51846 11620 9470 587 56 25 25 0 violations by iteration, 173.2 min, 40.0 GB peak

The detailed route's counts by iteration are those of :doc:`backend-04`'s run of the same inputs; the routed
database has the same size, and its bytes differ.

ECO stage
---------

From ``build/harq_rx/reports/eco_figures.txt`` and the stage's log:

.. code-block:: text

   before setup_ps -180.5 setup_failing 267 hold_ps -8.4 hold_failing 52 slew_pins 1238 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 236.6 337.7 sinks_after_ps 268.2 337.7 delay_buffers 4
   design_rules setup_ps -122.3 setup_failing 213 hold_ps -19.2 hold_failing 168 slew_pins 225
   threshold setup_ps -26.6 setup_failing 8 hold_ps -19.2 hold_failing 168 slew_pins 223
   setup setup_ps 12.5 setup_failing 0 hold_ps -19.2 hold_failing 168 slew_pins 223
   hold setup_ps 12.5 setup_failing 0 hold_ps 8.0 hold_failing 0 slew_pins 223
   scan_enable_leaves_split 55
   flavor_only_cells 262, added_cells 1185 (845 hold buffers), nets_rerouted 2504, slvt_share 0.1887
   eco: repair 10.7 minutes, 4.8 GB peak
   eco: global route overflow 0
   52774 12130 10528 732 109 50 21 16 16 0 violations by iteration
   eco: route_all 168.9 minutes, 42.0 GB peak (43.0 GB by the router's own count)

The repair session's figures are those of the trial recorded in :doc:`eco-05`: the session is repeatable. The route
of the whole die took ten iterations (33.2, 45.5, 42.0 and 24.8 minutes for the first four, under 6 each for the
others).

Final stage
-----------

From ``build/harq_rx/reports/final_slack.txt``, one extraction, both corners:

.. code-block:: text

   corner clock     check     wns_ps      tns_ps  failing
   slow  core_clk  setup      -69.3      -616.7       23
   fast  core_clk  hold       -17.8       -87.8       15
   fast  rx_fclk   hold        -6.5       -12.6        3

Every other clock and check met. The margins did not survive the route: the repair ended at +12.5 ps for setup and
+8.0 ps for hold on its estimated wires, and the routed database reads -69.3 and -17.8 ps, a loss of 81.8 and 25.8 ps
against 30 and 8 ps of margin. On eco-04's database (one round, no margins) the same figures were -53.4 ps on 51
endpoints and -15.1 ps on 78 (:doc:`signoff-07`), and the route of the whole die moved the slack of endpoints near
the limit by -26.8 ps at the 1% quantile and -83.0 ps at worst (:doc:`eco-05`). A larger margin on every path does
not bound the worst one: what the route of the whole die does to a path's wires is not known to the repair.
