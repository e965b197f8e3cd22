Hand-off views and rx_fclk tables on the post-freeze routed database
====================================================================

The views are now written by ``make views`` from the final database, each in an OpenROAD session of its own, and are
then loaded once as the chip's flow would read them (``scripts/check_views.py``). The ``rx_fclk`` arrival tables come
from ``make rx-tables``, which runs the lane part of ``scripts/clock_report.tcl`` on the final database with the SPEF
view of each corner. Both ran at b02ad67 with these changes uncommitted, on copies of route-05's databases
(:doc:`backend-02`), with the flow's stage dependencies satisfied by ``touch`` in stage order, so no stage before the
views was run again.

Views
-----

``make -j4 THREADS=1`` on the nine view files wrote them in four minutes, the SPEF first and the two timing models and
the two constraint sets from it, and ``make views THREADS=4`` then ran the load check in two minutes.

Before this change the timing models were written with the port drivers in place, as the command meant to drop
``set_driving_cell`` did not reach the SDC reader. They are now written from a copy of the functional constraints
without those lines, and their clock-to-output is shorter by the driver's delay:

.. list-table:: ``m_axis_tvalid`` clock-to-output at 1.44 fF and ``core_clk`` insertion in the timing models (ps)
   :header-rows: 1

   * - Model
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - Clock-to-output, rise
     - 594.0
     - 578.5
     - 369.8
     - 362.5
   * - ``core_clk`` maximum clock tree path, rise
     - 378.0
     - 362.7
     - 281.2
     - 273.9

The netlist view is byte for byte ``6_final.v``. The load check then passed:

.. code-block:: text

   views: layout: top cell harq_rx of 287.334 x 192.240 um, 836723 instances of 140 masters in the DEF
   views: layout: every master found with its DEF count; fakeram_256x128, fakeram_256x64 (12 instances) are empty
   views: models: LEF: harq_rx of 287.334 x 192.240 um, 1066 signal pins as in the netlist, VSS and VDD on M9
   views: models: top harq_rx_top linked: 560 outputs timed, 498 of 503 data inputs with setup arcs
   views: parasitics: SPEF slow: read on the netlist of 110911 nets, every driver annotated but 4 unloaded inputs
   views: models: 558 outputs with clock-to-output arcs, each slower at SS than at FF, the slowest scan_out[12] at
          728.9 ps SS and 467.9 ps FF; 2 without an arc, each driven by a tie cell (s_axil_bresp[0], s_axil_rresp[0])
   views: constraints func: check_setup gives the same report as the source constraints
   views: constraints shift: check_setup gives the same report as the source constraints
   VIEWS PASS: 11 checks

The inputs without a setup arc are ``scan_en``, which the functional constraints hold at 0, and the four unloaded
address bits ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``. ``check_setup`` finds 10,720 unconstrained endpoints in
``shift`` with the source constraints as with the view, and none in ``func``.

With both timing models loaded in one OpenSTA session, the FF clock-to-output of ``m_axis_tvalid`` came out at -9.3 ps,
because the FF corner took the SS model's clock insertion. Alone in its session the FF model gives 87.6 ps. The check
therefore loads each corner in a session of its own, and the integration notes ask the chip team to do the same.

Each load was then given a bad copy of one view, beside good copies of the others. Every one failed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Failure
   * - ``harq_rx_slow.lib``, first half
     - ``read_liberty``: STA-1866 unterminated string constant at line 13244
   * - ``harq_rx.lef``, first half
     - ``read_lef``: LEFPARS-1 at line 4552, in both model sessions
   * - ``harq_rx.gds``, first half
     - KLayout: unexpected end-of-file in cell ``harq_rx``
   * - ``harq_rx_fast.spef``, first 90%
     - ``read_spef``: STA-1670 syntax error at line 8231099
   * - ``harq_rx_func.sdc``, first half
     - ``read_sdc``: STA-0341 incomplete command at end of file
   * - ``harq_rx_func.sdc``, first 60% of its lines
     - reads without a warning, but ``check_setup`` finds 95 unconstrained endpoints against none with the source
       constraints

With the first half of ``harq_rx_slow.lib`` in place of the view, ``make views`` ran every other load to its end and
then stopped:

.. code-block:: text

   VIEW CHECK FAIL: models: read_liberty .../views/harq_rx_slow.lib: [ERROR STA-1866] .../views/harq_rx_slow.lib
   line 13244, unterminated string constant
   VIEWS FAIL: models slow (1 of 10 checks)
   make: *** [flow/backend.mk:120: build/harq_rx/views/views.done] Error 1

rx_fclk tables
--------------

``make rx-tables`` wrote ``doc/rx_fclk_arrival.rst``. Every lane meets its limits at both corners:

.. code-block:: text

   SS: lane spreads 18.3, 11.0, 16.2, 7.4 ps; insertion 115.5 to 134.4 ps; across lanes 18.9 ps
   FF: lane spreads 17.3, 11.4, 16.2, 8.0 ps; insertion 73.5 to 91.6 ps; across lanes 18.0 ps
   RX TABLES PASS

Lane 2, which spread over 26.3 ps on the frozen RTL's layout (:doc:`signoff-01`), spreads over 16.2 ps here, so the
miss could not be shown on this database. The table script was shown to fail on two altered copies of the clock
report: one with a lane 2 flop 11.5 ps later (``RX TABLES FAIL: SS rx_fclk lane 2 spread 26.3 ps over 25 ps``), and one
with an arrival written as ``n/a`` (``line 85 cannot be parsed``).

Latency
-------

``make latency`` at b02ad67 gave ``FIGURE ingress_latency_cycles 5``, 4.802 ns at worst over 9,150 words, and
``LATENCY PASS``, the same as in :doc:`function-01`.
