Feedthrough stages set at their pins
====================================

A trial of placement and the clock stage, after release 1.1, in a worktree of commit 9531bb7 with its own build
folder, whose synthesis and floorplan were copied from the project's build (the same input hashes as the release
run's). ``make place THREADS=4`` and ``make cts THREADS=8`` ran beside other work.

Cause
-----

signoff-09's one output miss is ``ft_out[131]`` at -20.06 ps (signoff-07: ``ft_out[125]`` at -2.9 ps). The plan puts
the feedthrough's second stage beside ``ft_out`` (``doc/plan.rst``, Floorplan), so that the 501 ps budget from
the flop to the pin holds only a short wire. On the release run's placement the 272 flops of ``ft_stage2`` stand at
y 3.2 to 53.5 um (median 31.6 um), beside the first stage (median 4.3 um) at the south edge, so each bit's last wire
crosses the die, about 160 um, inside the output budget. The placer has no reason to prefer one end: each flop has
one wire to either side.

A first trial held each stage in an ``INCLUSIVE`` region of 34.7 x 8.6 um over its pins (floorplan). Global placement
then stopped on ``GPL-0307`` (divergence after its routability step). A second set the flops after global placement
but left the inverter between each ``QN`` and its pin where global placement had put it, so the output path ran
from the north edge to the middle and back (-31.9 ps at ``ft_out[139]`` with ideal clocks at placement).

Change
------

``flow/harq_rx/place.tcl``, after global placement and before the repair: each stage's flops are set in a block of
rows at their pin edge (20 rows here, 5.4 um deep), one column under each group of pins, with the single-input
cells between a flop and its pin set beside it; the repair then buffers the crossing between the stages, which has a
whole cycle, and legalization fixes the rows.

Figures
-------

Measured by a development script (OpenSTA on each database at SS, the functional constraints, placement
parasitics; not kept in the project), against the release run's databases (:doc:`backend-05`):

.. list-table::
   :header-rows: 1

   * - Figure
     - release run
     - trial
   * - ``ft_stage2`` y (min, median, max)
     - 3.2, 31.6, 53.5 um
     - 184.1, 187.1, 189.8 um
   * - ``ft_stage1`` y (min, median, max)
     - 2.2, 4.3, 52.6 um
     - 2.2, 4.9, 7.6 um
   * - worst ``ft_out`` slack, placement, ideal clocks
     - +106.6 ps
     - +284.9 ps
   * - worst ``ft_out`` slack, clock stage, propagated clocks
     - -291.8 ps (``ft_out[125]``)
     - -68.9 ps (``ft_out[267]``)
   * - worst ``ft_stage2`` D slack, clock stage
     - +871.6 ps
     - +753.9 ps
   * - cells, placement / clock stage
     - 102,245 / 109,489
     - 102,674 / 110,193
   * - ``core_clk`` setup, placement / clock stage (flow's report)
     - -77.8 / -5.4 ps
     - -69.1 / -6.0 ps
   * - fast ``core_clk`` hold, clock stage
     - 0.0 ps
     - -0.0 ps (1 endpoint)

The probe's output slack at the clock stage counts the clock's insertion inside the output budget, which the ECO's
repair then works on, so only the difference between the two columns is read: 223 ps on the worst output. The
crossing between the stages keeps over 750 ps of slack. The trial's placement passed ``scripts/check_floorplan.py``
(60 checks) and the early sign-off run of the CI.

Not run
-------

Global route, detailed route, ECO and sign-off have not run with this change; the next full pass judges it.
The script was tidied after the trial (a bound of four cells on the walk from a flop to its pin, a stop when the
pins share one x, comments). A CI run of commit f5b037f, which lands it, on a clean clone with an empty ``HOME``
(``.ci/run``, 16.0 min, pass) gave a placement byte-identical to the trial's.

Held back
---------

The change is taken out of ``flow/harq_rx/place.tcl`` again (the script stands in commit f5b037f) until a full pass
can route it. A make of the flow with it rebuilds every stage from placement, about seven hours with the ECO's route
of the whole die, while the threshold-voltage stage after the ECO (:doc:`swap-01`) works on the routed database of
release 1.1 alone. With the placement script as at release 1.1, the stage hashes of the release run's build keep
its placement, clock trees, route and ECO, and the new stage and sign-off run on them (:doc:`signoff-10`).
