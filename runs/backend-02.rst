Routed database of the frozen RTL, and the clock stage after freeze
===================================================================

This pass finishes the first full pass of :doc:`backend-01`. The frozen RTL's global route
(``build/backend/s3``, flow at fa671dd) goes through detailed routing, the ECO stage, the final database, the GDS and
the views, and the whole sign-off runs on it (:doc:`signoff-01`). Two changes to the clock stage that the pass
called for were then measured on the same placement and on the post-freeze RTL.

Detailed route
--------------

``make route BUILD=build/backend/s3 THREADS=14 ROUTE_END_ITERATION=1`` ran iterations 0 and 1 alone on the machine,
from the saved global route and pin access. The stage now writes ``5_detailed.odb`` as soon as the router ends, and
counts antenna violations instead of stopping on them.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 135999.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 69989.       (iteration 1)
   [INFO DRT-0267] cpu time = 23:06:59, elapsed time = 01:45:13, memory = 4087.08 (MB), peak = 41519.36 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 696142 filler instances.
   route: 106.5 minutes, 40.5 GB peak

Wire length is 1,415,646 um (M2 258 mm, M3 398 mm, M4 296 mm, M5 178 mm, M6 217 mm, M7 67 mm). The router's report
lists at most 10,000 violations of a type, 40,250 in all. Counted in 20 um squares, they lie in two bands, one
just below and one just above the parity row (y 40 to 60 um and 140 to 160 um), between x 100 and 240 um, where up to
3,936 fall in one square, while most of the core has under 150:

.. code-block:: text

   y \ x     0    20    40    60    80   100   120   140   160   180   200   220   240   260   280
   180       2    14    17    41   138   117    66   101    56    11    19     0     0     0     0
   160     110   101    49    99   172   225   282   126    82    51    39     0     0     1     0
   140      39    53    83    57   527  2059  3936   432  1008   722   644   187    36    14     0
   120      94    81    59    64    15   316   598    15   374    48   188   106    53    22     0
   100      92   132    18   204     2   111   610     0   290     1   109   147    99    41    12
    80      11     0     2   152     7    63   293     0   374     0    92   242   238   112     0
    60      63   119    41    74     3    45   203     0   515     4    49    51   214    98     5
    40     150   459    96   111    23   583  1797  1383  3888  2367  2309   549   415   184    49
    20     423   622   111    77    71   211  1026   776  1032   854   501   134   270   118    14
     0       2    21     0     5    17   100   317   199   260    39     0     0     0     0     0

The routed picture (``runs/harq_rx_route.png``) suggests the cause: the wires between the parity banks' channels and the
logic above and below them cross the row's top and bottom edges in a few hundred micrometres of edge, on M3 to M6
over the banks. The next pass needs more crossing room at those edges (wider channels or pins spread along
the banks), not a change of router settings.

ECO, final database and views
-----------------------------

``make final views BUILD=build/backend/s3 ECO_TIMING=0`` removed the 32 ``scan_out`` tie-off cells and left timing
unrepaired, since an incremental route on a layout with 69,989 violations would route most of them again. The final
stage (4.2 minutes, 5.2 GB) wrote the database, DEF, netlist, SPEF of both corners, the abstract and the GDS, and
timed the extracted layout:

.. code-block:: text

   final: slow  core_clk  setup     -223.0    -56107.4      900
   final: slow  core_clk  hold       -19.9       -19.9        1
   final: slow  ctrl_clk  setup      488.3         0.0        0
   final: slow  rx_fclk   setup      388.4         0.0        0
   final: fast  core_clk  hold       -38.5     -1068.7      218
   final: fast  rx_fclk   hold         0.2         0.0        0
   cells 119113, fill_cells 696221, cell_area_um2 16856.3, utilization_pct 58.10

The worst setup path runs from ``u_controller.slot_state[0][1]_reg`` to ``slot_state[9][1]_reg``. Its flop drives
31.4 fF with a 305 ps slew and an ``AND3x1`` drives 31.9 fF with a 362 ps slew, the loads of wires that detour round
the violations. Setup and hold after a routed layout are therefore not yet a measure of the design.

Clock stage changes
-------------------

Hold repair in the clock stage inserted 15,302 buffers on the frozen RTL (9,277 endpoints), about 13% of the cells
that the router had to connect. Most sat in front of SI pins. Two causes were measured on copies of the frozen
placement (``3_place.odb`` of ``build/backend/s3``), each with ``flow/harq_rx/clock.tcl`` at 2 threads:

* Hold was repaired to a margin of 10 ps on top of the specification's 8 ps hold uncertainty. With no margin of its
  own the stage found 4,603 endpoints and inserted 8,631 buffers (112,474 cells), and left -1.9 ps at FF against
  -48.1 ps before. Setup stayed at -25.3 ps at SS.
* The chains were stitched at placement by location alone, each stripe walked south to north, so consecutive flops
  hung on leaves up to 100 ps apart and the SI wires zig-zagged across their stripes (189,287 um of SI nets). The
  new ``flow/harq_rx/scan_reorder.tcl`` walks each chain again after the trees, leaf group by leaf group in falling
  arrival and by nearest neighbour within a group, with the same flops, ports and synchronizer pairs. It left 170
  links with a capture clock more than 5 ps later than the launch clock, against 2,577. Hold repair then found 2,418
  endpoints and inserted 6,216 buffers (110,185 cells), the SI nets fell to 108,410 um, and the scan flush passed
  16 of 16 chains once the tie-offs were removed. The remaining hold buffers sit on functional paths (1,273 D pins
  and about 880 SRAM inputs before repair). Setup moved from -25.3 to -28.1 ps, and ``repair_design`` added 485
  buffers instead of 86, since SI pins now hang on their feeders' nets and the chain ends are chosen by arrival, not
  by distance to the scan ports.

Both changes are in the clock stage, and the core width and height are now fixed at the frozen outline in
``flow/harq_rx/setup.tcl``, so that a later synthesis does not size the core again.

Post-freeze RTL through global route
------------------------------------

The two post-freeze RTL changes (the ``feed_no_slot`` fix and the flop naming step of synthesis) and the clock stage
changes were built at c3933cc (``make build/harq_rx/5_global.odb``, 2 threads):

.. code-block:: text

   synthesis: 97,360 cells (a first synthesis of the same inputs gave 97,061)
   place: cells 102192, utilization_pct 55.27, slvt_share_pct 16.81, setup_slack_core_clk_ps -107.4
   scan reorder: 16 chains of 1245 to 1271 flops, SI length 175621 um before and 92809 um after,
                 links with a later clock than their feeder by over 5 ps 2423 before and 147 after
   [INFO RSZ-0046] Found 2537 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4986 hold buffers.
   cts: slow  core_clk  setup        0.0         0.0        0
   cts: fast  core_clk  hold        -0.2        -0.3        2
   cts: cells 109157, utilization_pct 57.16, slvt_share_pct 17.66

The placed worst path runs from ``u_controller.slot_state[2][2]_reg`` to ``refused_base[0][1]_reg``, through the
allocation that the ``feed_no_slot`` fix widened (-107.4 ps against -52.3 ps on the frozen RTL). Repair in the clock
stage met it.

Post-freeze RTL through detailed routing
----------------------------------------

The post-freeze global route then went through the same detailed route alone on the machine (``make route
THREADS=14 ROUTE_END_ITERATION=1``), the ECO stage without timing, the final database and the views:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 111879.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 49007.       (iteration 1)
   [INFO DRT-0267] cpu time = 19:14:34, elapsed time = 01:27:31, memory = 3968.16 (MB), peak = 40380.15 (MB)
   [INFO ANT-0002] Found 0 net violations.
   final: slow  core_clk  setup     -153.6    -16287.7      418
   final: fast  core_clk  hold       -54.6     -7557.5      629
   final: slow  rx_fclk   hold        -2.8        -5.5        2
   final: fast  ctrl_clk  hold        -2.9        -5.2        4
   cells 109125, fill_cells 720252, cell_area_um2 16140.9, utilization_pct 56.76

Against the frozen RTL's route, violations after two iterations fell from 69,989 to 49,007 and wire length from
1,415,646 to 1,321,852 um (M6 217 to 181 mm, M7 67 to 40 mm), and the worst setup from -223.0 to -153.6 ps. Hold at
FF is worse (-54.6 ps at 629 endpoints against -38.5 ps at 218), since the clock stage no longer repairs with a
margin and the ECO stage did not repair timing. The violations keep the same two bands along the parity row's edges
(``runs/harq_rx_route_post_freeze.png``), with up to 2,953 in one 20 um square:

.. code-block:: text

   y \ x     0    20    40    60    80   100   120   140   160   180   200   220   240   260   280
   180       7    33    44    16    26    51    65    52    75    16     2     0     0     0     0
   160      80   204    76    74   102   169   134    83    82    48    45     2     0     0     0
   140      73   160   559  1243   800   408  1477   424   841   675   321   106   234    13     1
   120      47   120   137   199    50    45   279    34   250    72   153    91   183    42     0
   100     127   409    82   355    14    57   289     2   365     4    93    91   111    32     0
    80       0    16    15   191     1    57   190     4   346     5   133   275   141   236    31
    60      60   219    86    89    10    41    97     2   159     3    50   177   348    91     7
    40     173   781   329   101   450   588  1830   690  2448   678   644  1815  2953   124    36
    20      87   598   321   211   233   114   310   291   406    93    61  1231   783   113    11
     0       0    11    28    92    44    35   114    63    49    27     8     0     0     0     0

This layout carries a netlist fault of the chain order. Its sign-off (:doc:`signoff-02`) failed ``equiv`` with
``2 of 20259 registers' next states differ from the synthesised netlist: cfg[203]_reg, nack_data[59]_reg``, and the
gate-level runs sent NACKs with SSRC bit 27 wrong. The chain order moved the scan_out end of a chain by reconnecting
the input of the first buffer after the old last flop. Where repair had put that buffer on the flop's functional
net as well (``wire4470`` after ``cfg[203]_reg``, and the end of the chain after ``nack_data[63]_reg``), the flop's
functional loads were moved with it to the new last flop. ``flow/harq_rx/scan_reorder.tcl`` now moves the
``scan_out`` port itself and leaves every buffer input in place. Run again on the post-freeze placement, the clock
stage with the fix gave 109,108 cells, -0.2 ps setup at SS and -0.2 ps hold at FF, and sign-off's ``equiv`` on its
database, after the ECO stage's removal of the ``scan_out`` tie-offs, passed 6 of 6 items (the same check on the
faulty clock-tree database found the two registers). The routed figures above are those of the faulty netlist, and
the fix has not yet been through routing.

