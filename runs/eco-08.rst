ECO with timing and a held route on the second round's route
============================================================

The ECO stage's timing work had never run on a routed layout of the repaired RTL (:doc:`signoff-11` left it out). In
the clean clone of :doc:`backend-07`, after signoff-11, ``make swap THREADS=12 ECO_ROUTE=held`` ran the ECO with its
default ``ECO_TIMING=1`` on the second round's route, to measure the repair and the time of its held route before the
third round's layout (:doc:`backend-08`) needs the same stage.

Repair
------

.. code-block:: text

   eco: before: setup -126.4 ps (239 endpoints), hold -10.0 ps (25), 1141 slew and 1 capacitance pins over
   eco: core_clk skew pass 1: sinks 202.3 to 334.7 ps ...
   eco: core_clk skew pass 6: sinks 257.4 to 328.9 ps, a delay stage ahead of 1 branches
   eco: design_rules: setup -126.4 ps (220 endpoints), hold -26.6 ps (223), 173 slew and 1 capacitance pins over
   eco: threshold: setup -15.2 ps (7 endpoints)
   eco: setup: setup 24.7 ps (0 endpoints)
   eco: hold: setup 24.7 ps (0 endpoints), hold 8.0 ps (0), 167 slew and 1 capacitance pins over
   eco: split 4 clock leaves over 57 ps of pin slew; split 40 scan-enable leaves wider than 20 um
   eco: 2218 repeaters on 2029 nets whose loads read over 260 ps
   eco: 204 cells changed flavor alone, 3699 cells added; 6825 nets to route again      19:14, 6.6 min

The repair session's estimate closes setup and hold and takes ``core_clk``'s sinks from a spread of 132.4 ps to
71.5 ps, but it times the new cells' nets as wires of no length until they are routed, as in :doc:`eco-06` and
:doc:`eco-07`.

Held route
----------

The held route's guides come from an incremental global route of the changed nets inside the repair session
(``global_route -end_incremental``). With 6,825 changed nets it ran on about one core from 19:14 and had not ended
after 61 minutes, when it was stopped. No database of this ECO was written, so nothing after the repair was measured.
A route of the whole die after the repair takes about 2.5 hours at fourteen threads (:doc:`eco-04`). Together with the
detailed route of about 3 hours, that does not fit one working run of the third round's layout beside sign-off, so the
route after the ECO needs a shorter path: routing only the changed nets in the routed database, with their wires
destroyed and the others kept, has not been tried on this block.
