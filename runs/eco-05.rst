Second ECO round on eco-04's database
=====================================

The ECO stage's second round (``ECO_ROUNDS=2``), in the project's build folder, by
``make eco ECO_ROUNDS=2 THREADS=14`` at commit c84cafc, whose flow scripts are those of 14e7e28 (:doc:`eco-04`)
with the rounds of ``flow/backend.mk``. Round 1 was kept by its key (:doc:`eco-04`'s database), so the stage went
straight to round 2: a repair session on round 1's routed database with that database's own extraction, then a
route of the whole die from a global route of its own.

Repair session
--------------

From ``build/harq_rx/reports/eco_figures.txt`` (round 2):

.. code-block:: text

   round 2
   before setup_ps -53.4 setup_failing 51 hold_ps -15.1 hold_failing 72 slew_pins 501 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 270.6 345.1 sinks_after_ps 278.8 345.8 delay_buffers 2
   design_rules setup_ps -54.9 setup_failing 43 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   threshold setup_ps -3.0 setup_failing 1 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   setup setup_ps 0.1 setup_failing 0 hold_ps -15.8 hold_failing 94 slew_pins 96 capacitance_pins 0
   hold setup_ps 0.1 setup_failing 0 hold_ps 3.0 hold_failing 0 slew_pins 96 capacitance_pins 0
   flavor_only_cells 16
   added_cells 336
   nets_rerouted 675

These are the figures of the trial recorded in :doc:`eco-04`. The session took 5.2 minutes at 4.8 GB and inserted
235 hold buffers for 222 endpoints. Its legalization moved 186 cells by 1,864.7 um in all and one by 64.4 um, after
the estimates above were taken.

Route session
-------------

From ``build/harq_rx/logs/5_eco_route_all_2.log``:

.. code-block:: text

   [00:52:00] eco: removed the wires of 111921 signal nets
   [00:52:00] eco: pin access and global route of the whole die
   eco: global route overflow 0
   52719 12272 10520 761 145 75 22 13 12 12 12 1 1 1 1 1 0
   [03:55:10] eco: 0 routing violations
   [03:55:25] eco: route_all 183.4 minutes, 42.0 GB peak

The detailed route took seventeen iterations (30.2, 52.9, 38.1 and 27.4 minutes for the first four, 6.6 for the
fifth, 7.7 for the twelfth, under 5 each for the others), 33 minutes more than round 1's.

Final stage
-----------

``make final ECO_ROUNDS=2 THREADS=14`` read, from its one extraction (``build/harq_rx/reports/final_slack.txt``):

.. code-block:: text

   corner clock     check     wns_ps      tns_ps  failing
   slow  core_clk  setup      -57.8      -117.7        7
   fast  core_clk  hold       -11.6      -139.7       60

Every other clock and check met. :doc:`signoff-08` judged this database.

Why the routed figures differ from the estimate
-----------------------------------------------

The worst setup path, ``u_seq_table.write_entry[47]`` to ``write_entry[43]`` (-57.8 ps), read +25.2 ps on round 1's
routed database. A timing session on both databases with their own extractions (outside the flow, in a scratch
folder) shows the same thirteen cells on that path, at the same places and with the same masters in both. The
change is in the routed wires: the last gate, a ``NAND2x1``, drives 25.4 fF into the D pin (17.1 fF in round 1),
and the path now starts at ``write_entry[47]``'s QN, which drives 16.2 fF at 209 ps of slew. The repair did not
touch this path; the route of the whole die did.

Over the 914 register endpoints within 120 ps of setup slack at SS in both databases, the slack moved by -1.3 ps at
the median, -21.2 ps at the 5% quantile, -26.8 ps at the 1% quantile and -83.0 ps at worst. Of the 53 endpoints
that read 0 to 20 ps in round 1, four fail in round 2; of the 103 at 20 to 40 ps, one (write_entry[43]). Hold slack
at FF over 24,771 endpoints moved by -2.6 ps at the 5% quantile and -7.2 ps at the 1% quantile. The worst hold
path, ``u_decision.stage_1[67]`` to ``stage_2[67]`` (-11.6 ps, +15.0 ps in round 1), has its capture clock 64 ps
later than its launch clock at FF; the ``cfg``, parser and decision endpoints that fail lost 7 to 27 ps between the
rounds, which points at the clock arrivals after the second round's two delay buffers, not read further.

A repair that estimates its own new nets as wires of no length, and is followed by a new route of every net,
therefore needs a margin over the route's spread: the stage now repairs setup to 30 ps and hold to 8 ps (commit
that follows this run, ``flow/harq_rx/eco.tcl``), which covers the 1% quantiles above.

Slew
----

Sign-off counted 319 slew misses in the shift mode at SS (475 on round 1's database). The three worst nets are
scan-enable leaves of the first parity row and column banks: ``wire11374`` (``BUFx16f``) drives 40 SE pins over
39 x 24 um from the box's west corner, and its routed net, 27.2 fF over 7.1 kOhm of wire in 169 segments, gave
616 ps at SS; ``wire11376`` and ``wire10839`` hold most of the rest of those 99 misses. The remaining misses are
spread over long nets driven by small cells, most of them crossing the parity row from y 40 to 145 um or running
from the feedthrough's second stage (y 25 to 52 um) to the output buffers at the north edge (y 190 um). The plan puts
the feedthrough's second stage beside ``ft_out`` in the north band, but the placement put its 272 flops in the
south band (y 3.2 to 53.5 um, median 31.6 um, on round 1's database), beside the first stage, so each bit's last
wire crosses the die inside the output budget; only a new placement moves them. The stage
now splits each buffer-driven scan-enable net wider than 20 um into groups, as it splits the clock leaves.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-04 (round 1, signoff-07)
     - eco-05 (round 2, signoff-08)
   * - Repair estimate
     - setup -9.4 ps, hold +3.0 ps
     - setup +0.1 ps, hold +3.0 ps
   * - Route of the whole die
     - 12 iterations, 154.7 min
     - 17 iterations, 183.4 min
   * - Setup at SS
     - -53.37 ps, 51 endpoints, -1.259 ns in all
     - -57.83 ps, 7 endpoints, -0.118 ns in all
   * - Hold at FF
     - -15.09 ps, 78 endpoints
     - -11.57 ps, 35 endpoints
   * - Slew misses at SS (shift)
     - 475 pins, worst 796.3 ps
     - 319 pins, worst 616.4 ps
   * - ``core_clk`` at SS, routed
     - skew 74.5 ps, insertion 345.1 ps
     - skew 70.8 ps, insertion 352.2 ps (over 350)

Neither database is better on every figure, so the stage's default stays one round, and eco-04's database stays the
one that ``runs/signoff.csv`` records.

The margins' repair, by estimate
--------------------------------

The repair session of the stage with those margins and the scan-enable split ran once on the release run's routed
database, as round 1 would run it, outside make in a scratch build folder (``flow/harq_rx/eco.tcl`` of commit 2aa7b9b with
``ECO_STEP=repair``, ``ECO_INPUT`` the route stage's ``5_route.odb``, four threads). Its figures:

.. code-block:: text

   round 1
   before setup_ps -180.5 setup_failing 267 hold_ps -8.4 hold_failing 52 slew_pins 1238 capacitance_pins 0
   clock_skew core_clk sinks_before_ps 236.6 337.7 sinks_after_ps 268.2 337.7 delay_buffers 4
   design_rules setup_ps -122.3 setup_failing 213 hold_ps -19.2 hold_failing 168 slew_pins 225 capacitance_pins 0
   threshold setup_ps -26.6 setup_failing 8 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   setup setup_ps 12.5 setup_failing 0 hold_ps -19.2 hold_failing 168 slew_pins 223 capacitance_pins 0
   hold setup_ps 12.5 setup_failing 0 hold_ps 8.0 hold_failing 0 slew_pins 223 capacitance_pins 0
   scan_enable_leaves_split 55
   flavor_only_cells 262
   added_cells 1185
   nets_rerouted 2504
   slvt_share 0.1887

Against round 1 without margins (:doc:`eco-04`: setup -9.4 ps, 604 cells added, 1,271 nets), the sizing reached
+12.5 ps of its 30 ps, the hold repair inserted 845 buffers for 683 endpoints, and 55 scan-enable leaves of 39 to 72
pins and 20 to 58 um were cut into two or three groups. It took 11.5 minutes at 4.8 GB. Its route was not run here.
