First clock tree trial
======================

The back-end scripts (``flow/harq_rx/clock.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl`` through
``flow/backend.mk``) were first run on a copy of the place-b database, before the reset stages and the retimed control
units. The clock step built the trees, read the constraints again with the port budgets at the mean clock arrival,
and repaired setup and hold at SS and FF. Its report (``build/harq_rx/reports/cts_figures.json`` of that run):

.. code-block:: text

   clock: slow core_clk setup   -301.4 ps
   clock: slow core_clk hold     -61.7 ps
   clock: slow ctrl_clk setup     13.2 ps
   clock: slow rx_fclk  setup    482.3 ps
   clock: fast core_clk hold     -69.3 ps
   clock: fast ctrl_clk hold     -12.3 ps
   clock: fast rx_fclk  hold     -12.0 ps
   cts: cells 118540  utilization_pct 58.17  slvt_share_pct 20.29

Setup at SS follows the placement it started from (place-b, -397.1 ps). Hold is still short at both corners after the
clock step's repair, and the cell count rose by about 12,000 from placement, most of it hold and repair buffers. Global
routing of this database needed extra iterations to remove overflow and was stopped before detailed routing, because
its setup was far from met.

What was not run
----------------

The skew, insertion and per-lane ``rx_fclk`` tables of ``make clock-report``, detailed routing, the ECO step, the GDS,
the hand-off views and the whole ``signoff`` run. The clock step reads the constraints with ``scan_en`` held at 0, so
hold on the shift paths is not repaired there yet. Each of these stays open in ``signoff/pending``.
