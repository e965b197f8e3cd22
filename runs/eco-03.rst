ECO of the release database, routed to the end
==============================================

The ECO stage of :doc:`eco-02` (skew balance, grouped leaf split, hold margin of 3 ps), with its default route of
the whole die, on the release run's routed database (``5_route.odb`` of :doc:`backend-04`), in the project's build
folder by ``make eco THREADS=14``; every input up to the routed database was unchanged by its hash.

Repair session
--------------

Both repair sessions of this run wrote the same figures as eco-02's (``build/harq_rx/reports/eco_figures.txt``):
setup -180.5, -122.3 after the design rules, -27.3 after the threshold swaps, -9.4 ps after the setup repair; hold
-19.2 ps after the skew balance, +3.0 ps after the hold repair; 223 slew pins over the limit by the session's
estimate; ``core_clk``'s sinks 236.6-337.7 ps before and 268.2-337.7 ps after four delay buffers at SS; seven leaves
split into groups 4 to 23 um wide; 124 cells changed flavor alone, 604 added, 1,271 nets to route again; SLVT
18.84%. Each took 7 to 9 minutes at 4.7 GB.

First route: DRT-1231 with the old wires kept
---------------------------------------------

The route session read the repaired database, in which every net that the repair left alone keeps its routed wire,
and routed the whole die from the guides (``build/harq_rx/logs/5_eco_route_all_1.log`` of the first attempt):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15083.     (iteration 0, 30.1 min, 41.0 GB peak)
   [INFO DRT-0199]   Number of violations = 2543.      (iteration 1, 26.9 min)
   [ERROR DRT-1231] Pin u_controller.slot_present\[6\]\[1\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_egress.g_skid\[5\].entry\[38\]_reg/D does not have access point
   Error: eco.tcl, 135 DRT-1231

The second pin is the one at which eco-01's first route session stopped, at the same point of the route; its second
session passed once that pin's net had lost its wire. The route session now removes the wire of every signal net
before the route (commit ae8529d), so that each net is routed from its guide as in the route stage.

Second route: every net from its guide
--------------------------------------

The second attempt (``make eco THREADS=14`` at commit ae8529d) removed the wires of 110,692 signal nets and
routed the whole die from the database's guides (``build/harq_rx/logs/5_eco_route_all_1.log``):

.. code-block:: text

   51531 11276 9335 543 69 22 20 20 2 2 2 0
   [19:15:57] eco: 0 routing violations
   [19:16:08] eco: route_all 133.7 minutes, 40.5 GB peak

Twelve iterations (0 to 4 optimization, then guides and stubborn tiles): 25.4, 34.7, 28.9 and 19.8 minutes for the
first four, under 10 minutes each after. The route stage of :doc:`backend-04` began the same way (51,846 after
iteration 0) from its own global route.

Final stage
-----------

``make final`` (inside ``make signoff THREADS=10``, 3.0 minutes, 4.4 GB) read, from its one extraction:

.. code-block:: text

   corner clock     check     wns_ps      tns_ps  failing
   slow  core_clk  setup     -386.3    -25126.8      313
   slow  core_clk  hold        -7.7       -21.8        7
   fast  core_clk  hold       -31.3     -2520.6      217
   fast  rx_fclk   hold        -8.6       -15.6        3

against -40.7 ps of setup at SS for :doc:`eco-01`'s database. The worst path
(``build/harq_rx/reports/final_setup.txt``) runs from ``packet_start_valid_reg`` through the repair's wire buffer
``wire10772`` into ``u_controller.head_entry[21]``: the buffer drives 54.0 fF into one pin 81 um away, and the
next cell takes 553.9 ps. The net's DEF wiring runs from y 20 to 167 um and x 74 to 121 um. Its guides, written by
the repair session's incremental global route, are 200 boxes over that span, where the pins' box is 2 x 81 um;
``load_slew10921``'s net (pins at y 40.5 to 139.9 um) has 204 guides from y 0 to 164.7 um and x to 199.5 um. A count
over every signal net of the routed database (a trial script outside the flow) found 275 of 111,282 nets whose
guides reach over 20 um beyond their pins' box. Nets that the repair left alone kept the route stage's guides
(``_061079_``: 11 guides within its pins' box in both ``5_route.odb`` and ``5_eco.odb``).

The cause: the repair session starts the global router incrementally in a session that has not routed globally,
over a die whose nets all keep their routed wires, and with none of the route stage's layer reserves. The nets that
it changed got guides that go round the die. eco-01's route had the same kind of guides for its 714 changed
nets and kept the old wires of the others. Why it lost far less setup (-40.7 ps) was not measured, since its
guides were not counted.

The same guides left the skew balance's two delay nets (``net10728``, ``net10729``, whose pins share one gcell)
without a guide, and the router left both open. Sign-off's ``lvs`` check found them (:doc:`signoff-06`).

The fix, judged at the global route
-----------------------------------

The route session now routes the repaired placement as the route stage does (commit d6ca379). It removes every
signal wire, sets the stage's 0.25 reserve on M2 to M7, runs pin access and a global route of the whole die, stops on
any overflow, and runs the detailed route from those guides with the pin access it found. A trial of that session on
eco-03's routed database (wires removed, the detailed route replaced by a count of the guides, four threads):

.. code-block:: text

   Total          6620417       2366756           35.75%             0 /  0 /  0
   eco: global route overflow 0
   TRIAL net10772 pins 119.0 62.1 121.1 143.4 guides 22 119.1 62.1 121.4 143.6
   TRIAL net10921 pins 146.7 40.5 153.7 139.9 guides 18 146.5 40.5 153.9 140.2
   TRIAL net10728 pins 175.1 94.5 177.0 94.8 guides 2 175.0 94.0 175.6 94.6
   TRIAL net10729 pins 262.9 188.2 264.5 188.7 guides 2 262.8 188.1 263.3 188.7
   TRIAL nets whose guides reach over 20 um beyond their pins' box: 176 of 111282

The global route took 1 minute 45 seconds after pin access. The 176 nets left are the global router's own detours
at the reserve. The same count on the route stage's database (``5_route.odb`` of :doc:`backend-04`) finds 192 of
110,694 nets. So the new guides are no farther from their pins than the route stage's, and eco-03's 275 held about
a hundred more. No detailed route of
this session has run yet. Its time is about that of the route stage's detailed route (about 2.2 to 3 hours at
fourteen threads).
