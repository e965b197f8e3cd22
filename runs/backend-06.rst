Fifth full pass, stopped in the ECO: the RTL of 58dbae0
=========================================================

The first layout of the RTL repaired after release 1.1 (commit 58dbae0, :doc:`function-09`). Its stages through the
global route ran in the project's working build, the clock stage and the global route at twelve threads. They were
copied into a clean clone at commit 0e1aa7f, whose flow is the same, and kept there by their input hashes. The
detailed route then ran in the clone with ``make route THREADS=14``, and ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` started the ECO stage. The machine was stopped while the ECO's route of the whole die was
running, and the build folder did not survive the stop, so no database, layout picture or report of this pass is left.
The figures below were read from the stages' logs before the stop.

Synthesis to routed database
----------------------------

.. code-block:: text

   place: cells 104019, utilization_pct 55.43, setup_slack_core_clk_ps -69.3
   cts: slow core_clk setup -48.6 ps
   global_route: overflow 0; after repair setup -44.2 ps (14 endpoints), fast hold -11.7 ps (89), 25.8 min
   route: 52100 11458 9464 602 123 51 43 43 0 violations by iteration, 180.3 min, 40.3 GB peak
   route_figures: cells 113731, flops 18837, taps 7334, cell_area_um2 16620.4, utilization_pct 57.66,
                  slvt_share 0.1828, antenna_violations 0

Against the release run of release 1.1 (:doc:`backend-05`), the detailed route took one iteration more (nine, from
51,846 to 52,100 violations after the first) and 7.1 minutes longer, and the repaired RTL added 1,774 placed cells.

ECO stage
---------

The repair session's steps as the log gave them before the route of the whole die began:

.. code-block:: text

   clock_skew core_clk sinks_after_ps 256.2 340.5
   design_rules setup_ps -44.5 setup_failing 60 hold_ps -26.9 hold_failing 80 slew_pins 118
   threshold setup_ps -33.9 setup_failing 7

The ECO's route, the final stage, the views and the sign-off did not run to their ends. The RTL has since changed
again (:doc:`function-11`), so this pass is not repeated.
