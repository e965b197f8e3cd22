Eighth full pass: the RTL of the fourth round of repairs
========================================================

The layout of the RTL repaired in four rounds after release 1.1 (:doc:`function-15`). A clean clone of a working
commit whose RTL, flow, constraints and scripts are those of d563b30 and of this record's commit, with an empty
``HOME`` and without ``CI`` in the environment, ran ``make synth``,
``floorplan``, ``place``, ``cts`` and the global route (``build/harq_rx/5_global.odb``) at eight threads, from 08:58 to
11:23 (2 h 24 min). The detailed route has not started: on this machine it takes about seven hours
(:doc:`backend-09`), which with the ECO, the final stage and the sign-off does not fit before the record.

.. code-block:: text

   synthesis: 107,691 cells, 13,949 um2
   floorplan: 107,679 cells, core 283.01 x 187.92 um, die 287.33 x 192.24 um
   place: cells 111,822, utilization_pct 57.25, setup_slack_core_clk_ps -117.8
   cts: cells 116,925, utilization_pct 58.85, setup -124.6 ps (335), fast hold 0.0 ps, 18.5 min
   route: core_clk sinks 224.9 358.9 ps before the balance, 285.4 354.0 ps after, 8 delay buffers
   route: global route overflow 0
   global_route_unrepaired: slow  core_clk  setup     -538.9   -171948.3     1661
   global_route_unrepaired: fast  core_clk  hold       -79.5    -14762.7      997
   route: global route overflow 0 after the repair
   global_route: slow  core_clk  setup     -216.6    -38899.3      838
   global_route: slow  core_clk  hold       -11.9       -11.9        1
   global_route: fast  core_clk  hold       -44.8     -1477.4      208
   global_route: 108.5 minutes, 4.6 GB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - Third round (:doc:`backend-08`, :doc:`backend-09` balance)
     - Fourth round
   * - Synthesized cells
     - 105,581
     - 107,691
   * - Setup after the clock stage
     - -51.8 ps
     - -124.6 ps
   * - Setup at SS before repair (global route)
     - -139.4 ps (642)
     - -538.9 ps (1,661)
   * - Setup at SS after repair
     - -65.3 ps (50, TNS -1,070 ps)
     - -216.6 ps (838, TNS -38,899 ps)
   * - Hold at FF after repair
     - -39.5 ps (241)
     - -44.8 ps (208)
   * - M2 and M3 use of their tracks
     - 52.4% and 48.8% (:doc:`backend-09`)
     - 53.3% and 52.1%
   * - Wire length
     - 1,635,056 um (:doc:`backend-09`, before repair)
     - 1,726,245 um

The fourth round adds 2,110 cells: 1,409 for the scanner's deadline tracking (the synthesis of the earlier clone below)
and the rest for the NACK builder's second NACK. After the clock stage the worst paths run inside the loss reporter, from ``u_controller.u_losses.queue_count[1]`` to
``queue[5]``, through two long wires that the repair buffered (``rebuffer4505``, ``load_slew1307``).
The repair added 1,057 buffers on 518 nets for slew, resized 774 cells for setup and added 1,702 hold buffers, and the
global route after it needed 18 of its extra iterations to end without overflow. At the global route the worst setup
paths run from the table's bank state (``u_seq_table.write_valid``) through ``op_ready`` to the controller's
operation register (``op[4]``), and from ``u_controller.u_losses.queue_count[1]`` through ``loss_ready`` and the
builder's ``expiry_ready`` to the scanner's expiry register (``expiry[22]``, -188.3 ps). Both are paths of the third
round's RTL too, and both cross the die on buffered wires (``wire1263`` to ``wire1266`` on the first). Whether the
fourth round's placement or its added logic lengthened them was not analysed. The congestion picture
(``harq_rx_global_route_round4_congestion.png``, with the layout in ``harq_rx_global_route_round4.png``, both written by
``scripts/route_picture.tcl`` and scaled to 900 pixels with ImageMagick) shows the densest estimate along the macro
row's south edge and at the mouths of its channels.

An earlier clone of a working commit, whose RTL has the scanner's early end at a jump and at any read entry's deadline
but the NACK builder of the third round, reached the global route at ten threads in 116 minutes: setup after the
clock stage -30.6 ps, and at the global route -134.8 ps (302 endpoints) at SS and -19.6 ps hold at FF after repair,
its worst paths in the builder's issue of mask operations. That RTL is not the one that lands.

What is not done
----------------

No detailed route of the fourth round's RTL has run, so it has no routed timing, DRC, LVS or sign-off verdict. A
global route with larger reserves on the pin layers (50, 45 and 30% on M2, M3 and M4) from that earlier clone's clock
stage database, started to judge whether it shortens the detailed route, was still in the global router's overflow
iterations (25 of 50) after 66 minutes at four threads and was stopped. The detailed router cannot carry a route over
from one OpenROAD session to the next: on a small block, a second ``detailed_route`` on the database that a first one saved
after its first iteration assigned tracks and ran its first iteration again on every net.
