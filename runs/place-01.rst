First placements at 850 MHz
===========================

The flow through global placement with repair (``make place``) ran on the full RTL from the first synthesis on. Each
figure below is from ``build/harq_rx/reports/place_figures.json`` of the run named.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - SLVT
     - core_clk WNS
     - ctrl_clk WNS
     - rx_fclk WNS
   * - place-a, first RTL
     - 97,591
     - 54.71%
     - 18.23%
     - -393.6 ps
     - +387.4 ps
     - +406.4 ps
   * - place-b, scan chains per clock group
     - 99,892
     - 54.31%
     - 21.18%
     - -397.1 ps
     - +215.0 ps
     - +280.6 ps
   * - place-c, CI at 23b3c28
     - 102,411
     - 54.69%
     - 20.23%
     - -326.9 ps
     - +157.5 ps
     - +502.7 ps
   * - place-d, reset stages and a later working copy of the control units
     - 105,063
     - 55.05%
     - 17.79%
     - -129.5 ps
     - +597.8 ps
     - +463.3 ps
   * - place-e, CI at 8173f11
     - 106,155
     - 55.06%
     - 18.92%
     - -218.1 ps
     - +546.1 ps
     - +503.1 ps

Cell counts include 7,334 taps. The outline at place-c is 285.82 x 192.24 um of die and 281.50 x 187.92 um of core
(52,900 um2 of core, 14,045 um2 of it SRAM), from 53% utilization on a 3:2 rectangle.

Cause
-----

In place-a and place-b nearly every failing endpoint lay in the controller (``slot_present`` 92 endpoints,
``slot_holes`` 53, ``refused_base`` 12, then ``slot_longest`` and ``slot_base``). The worst path ran from the
recovery slot register through a fanout-10 buffer chain into the recovery member select:

.. code-block:: text

   u_controller.recover_slot[3]_reg/QN (SDFHx1_ASAP7_75t_L)      165.3
   _100926_/Y (NOR2x1_ASAP7_75t_SL)   fanout 10                   545.0
   _116854_ .. _116857_ (BUFx2, four in series, fanout 10 each)   919.8
   u_controller.recover_member[1]_reg/D                          1499.0
   slack (VIOLATED)                                              -393.6

Place-a and place-b ran on a working copy of the controller. With the controller as committed at c920b53, the worst
path in place-c had moved to the synchronous core reset, which the repair buffered from the
synchronizer at the north edge across the die to every unit:

.. code-block:: text

   u_core_reset.sync_last_reg/QN (SDFHx1_ASAP7_75t_L)              83.6
   wire3439 .. wire1641 (21 buffers across the die)              1365.3
   _102095_/Y (AOI21x1_ASAP7_75t_SL)                             1431.7

Fix
---

Each unit now takes its own copy of the core reset one cycle after the synchronizer (``reset_stage``), and synthesis
keeps the stages as separate instances so that they are not merged into one flop again. With the reset stages and the
retimed controller, decision and sequence table, place-d reached -129.5 ps. Its worst paths are the parity store's
init flag, one flop that drives the four sequence-table SRAM enables in the north-east corner (mostly wire, 32
endpoints), the decision's update into the parity store's read index (-88 ps), and the controller's recovery state
into the hole counts (-68 ps, 69 endpoints). These are the next RTL changes: a registered copy of the init flag beside
the sequence-table banks, the read index computed a cycle earlier, and the slot search split once more.

Place-e is the committed state at 8173f11, whose control units stop short of place-d's working copy. Its worst path
is new: the readout's bank select, which since the readout change steers each bank's SRAM output straight into the
four-entry readout buffer across the parity row.

.. code-block:: text

   u_parity.issue2_index[0]_reg/QN (SDFHx1_ASAP7_75t_L)            76.7
   _080266_/Y (BUFx2_ASAP7_75t_SL)   fanout 10                     153.5
   ...
   u_parity.g_fifo[3].entry[117]_reg/D
   slack (VIOLATED)                                              -218.1

Of the listed failing endpoints, 28 are readout buffer entries, and the rest are single paths in the controller and
the sequence table. The fix is a register stage on each bank's read word in its channel before the select, which the
readout buffer's depth already allows for.

Place-f retimes the controller (the slot search and each slot's next effects decided from flops of its own), the
sequence table (the decision's bank reservation, which comes late from the parser, resolved last) and the loss
reporter (the oldest declaration held in flops). It reached -137.5 ps with a TNS of -982 ps over 40 endpoints,
99,860 cells, 54.57% utilization and 18.24% SLVT. Its worst path is the controller's reset net, which crosses the die
through about 20 wire buffers, then the parity store's sweep address (-67 ps) and readout select (-44 ps).

Place-g meets the bar of -59 ps with -52.3 ps (TNS -980.5 ps over 56 endpoints; ctrl_clk +550.7 ps, rx_fclk
+498.1 ps). The controller stages seven copies of the core reset, one for each group of its registers, in place of the
one stage in the top whose net crossed the die. The parity store registers each bank's read word beside its bank
before the readout select, and its sweep steps on the zero-write accept alone. The sequence table loads its expiry
fields without reset, and the egress keeps its skid count in a register so that its output select no longer waits for
``m_axis_tready``. The design grew to 101,831 cells and 20,256 flops, 55.15% utilization and 17.31% SLVT, in a core of
283.01 x 187.92 um. The worst path is now the sequence table's combinational ``op_ready`` into the controller's next
event (-52.3 ps, 38 endpoints), then ``slot_state`` into ``slot_stale`` (-42.8 ps) and ``recover_group`` into the hole
fields (-41.1 ps). The margin to the bar is 6.7 ps, and the worst paths moved between runs of the same RTL family.

The CI run on a clean clone at 1bd56eb placed the same RTL at -26.6 ps (55.15% utilization), against -52.3 ps for
place-g and for its repeat in ``build/backend/s3``. Both place with four threads; the clone's synthesis names its
cells from another path, and the placement then differs. The spread of about 25 ps between such runs is larger than
the margin to the bar.

What was not checked
--------------------

These runs use ideal clocks and placement parasitics. Hold, the clock trees and routing were not run on them.
