Seventh full pass: the RTL of the third round of repairs
========================================================

The layout of the RTL repaired in three rounds after release 1.1 (:doc:`function-13`). A clean clone of commit a8ab2b6
with an empty ``HOME`` and without ``CI`` in the environment ran ``make synth``, ``floorplan``, ``place``, ``cts`` and
the global route (``build/harq_rx/5_global.odb``) at twelve threads, from 17:27 to 19:00. The detailed route has not
started, because its three hours and the stages after it do not fit before the record was taken.

.. code-block:: text

   synthesis: 105,581 cells, 13,696 um2
   floorplan: 105,569 cells, core 283.01 x 187.92 um, die 287.33 x 192.24 um
   place: cells 109,320, flops 19,411, utilization_pct 56.66, setup_slack_core_clk_ps -44.7
   cts: cells 116,948, utilization_pct 58.59, setup -51.8 ps (8), fast hold -0.2 ps (2), 23.5 min
   global_route: overflow 0; unrepaired setup -279.6 ps (610); after repair setup -110.9 ps (164, TNS -4,812 ps),
                 fast hold -6.3 ps (31), 53.4 min, 4.3 GB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round (:doc:`function-11`)
     - Third round
   * - Placed cells
     - 109,115
     - 109,320
   * - Setup after the clock stage
     - -17.8 ps
     - -51.8 ps
   * - Setup after the global route's repair
     - -72.3 ps (54 endpoints)
     - -110.9 ps (164 endpoints)
   * - Hold at FF after the global route's repair
     - -19.3 ps (22)
     - -6.3 ps (31)

Paths at the global route
-------------------------

A probe of the saved global route (slow corner, global-route parasitics, one path an endpoint) groups the 164
failing endpoints by register. Most start at ``u_controller.slot_arriving[9][4]_reg`` and run through the controller's
slot search into the NACK builder's ``hold``, and so into the acceptance of an expiry:

.. code-block:: text

   u_controller.lose_pending        3   worst -110.9 ps   from slot_arriving[9][4]
   u_seq_table.buffer_covered      19   worst  -88.1 ps   from slot_arriving[9][4]
   u_seq_table.buffer_pid           4   worst  -68.7 ps   from slot_arriving[9][4]
   u_controller.event_member_bit   17   worst  -61.1 ps   from u_seq_table.sweep_write_index[1]
   op                               6   worst  -59.1 ps   from u_decision.stage_2[77]
   u_controller.u_builder.state     3   worst  -56.0 ps   from slot_arriving[9][4]
   u_seq_table.g_bank              28   worst  -55.2 ps   from u_controller.u_losses.queue_count[1]
   expiry                          27   worst  -42.2 ps   from slot_arriving[9][4]

The worst path is 1,171 ps of logic and wire, with its launch clock 341.3 ps and its capture clock 273.1 ps from the
root, so 68 ps of the miss is skew between two branches of ``core_clk``'s tree, which the ECO stage's balance is to
take out on the routed layout. The third round's lose count (``lose_pending``) adds a 3-bit sum after the late
acceptance and is the new worst endpoint; the covered marks' clear at a pass start adds a level to
``buffer_covered``. The cone itself was there in the second round's layout, whose worst routed path after the
threshold-voltage stage ended at ``u_controller.event_member_bit`` (:doc:`signoff-11`).

What is not done
----------------

The detailed route, the ECO, the threshold-voltage stage, the final stage, the views and sign-off have not run on this
RTL, so no routed timing, DRC, LVS or sign-off verdict of it exists. Where its build folder is kept, the stages are kept by their input hashes, so a
``make signoff`` of a commit with the same inputs starts at the detailed route.
