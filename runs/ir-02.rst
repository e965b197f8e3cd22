Power grid from the bump map
============================

The grid in ``flow/harq_rx/pdn.tcl`` was redesigned against the static IR drop target at SS, 18.9 mV per rail, and
compared with the grid of the post-freeze run on copies of that run's placed database. It has not been through
placement, routing or sign-off, and the figures below are estimates.

Method
------

Each design was built with ``pdngen`` (and, for the new grid, the M8 strips that ``pdn.tcl`` draws after it) on a copy
of the post-freeze ``3_place.odb`` with its grid removed, and checked with ``check_power_grid -floorplanning`` on both
nets. OpenROAD's ``analyze_power_grid`` then solved each net at 0.63 V with sign-off's layer and cut resistances, the
macros at 14.4 and 9.4 mW (sign-off's run folder), and the cells at sign-off's per-instance figures of that run scaled
by 1.65, about 44 mW. The feed points are those of ``scripts/power_sources.tcl`` as committed: one 1.6 um source at
the bump's height on every M9 strap of its net whose middle lies within 8 um of a bump. This is the same solver and
the same source model as sign-off's ``ir`` check, but the layout has no signal wiring, and the cell power is not
SS's.

Causes found on the way
-----------------------

Two behaviours of ``pdngen`` set the shape of the design:

* It drops an M2-to-M9 stack wherever an M8 shape lies over the stack's landing, even one of its own net, and it makes
  no via between parallel shapes. An M8 strap of any width over the rows therefore cuts the rails under it off. The
  new grid draws M8 after ``pdngen``, one narrow strip along each rail on that rail's net, so a strip only ever takes
  in stacks of its own net.
* It drops every stack within about 1 um of a macro grid's halo. With the placement halo (1.08 um) on the macro grid,
  regular M9 straps left the channels between banks without a stack of one net::

     [WARNING PDN-0178] Remaining channel (212.1660, 146.3310) - (220.8060, 189.0090) on M2 for nets: VSS
     [ERROR PDN-0179] Unable to repair all channels.

  and the failed-via report listed 1,579 ``Obstructed - core - M2 -> M9`` stacks, all beside a macro. With no halo on
  the macro grid, the same straps build. 110 ``PDN-0110 No via inserted`` warnings remain, where a strap overlaps the
  last 0.08 um of a rail.

With M8 strips on the row rails and, over each macro, on the macro's own M4 rails (0.384 um pitch), the M8 breaks at
every macro edge and a macro under no bump of a net is reached only around the parity row. That gave 36.4 mV on VDD
(``g_bank[0]``) and 39.9 mV on VSS (``g_bank[1]``). Strips that keep the rows' rail pitch over the macros, and narrow
around the macro stacks of the other net, removed that break.

Designs compared
----------------

Worst drop on each net, with M3, M5 and M7 tracks taken by stacks (a track counts if a stack lies on it anywhere in
the core) and M2-to-M9 stacks per net:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M3, M5, M7 tracks taken
     - Row stacks (VDD, VSS)
   * - Post-freeze grid (1.6 um M9 at 10.8 um, M8 over macros)
     - 300 mV
     - 244 mV
     - 8.7%, 9.2%, 9.8%
     - 6,319, 6,429
   * - 4.0 um M9 at 5 um, M8 strips, stacks of 4 cuts
     - 15.2 mV
     - 21.2 mV
     - 9.1%, 11.5%, 12.1%
     - 7,278, 7,290
   * - 2.572 um M9 at 3.572 um, M8 strips, stacks of 4 cuts
     - 10.4 mV
     - 16.5 mV
     - 11.9%, 14.0%, 14.8%
     - 10,060, 9,693
   * - The same, stacks of 3 cuts (``pdn.tcl``)
     - 10.8 mV
     - 16.9 mV
     - 8.6%, 10.3%, 11.1%
     - 10,060, 9,693
   * - The same, stacks of 2 cuts
     - 12.1 mV
     - 18.0 mV
     - 5.3%, 6.5%, 7.3%
     - 10,060, 9,693

The 5 um pitch puts one strap of a net under each pad, against three at 3.572 um, and that costs 5 mV on VSS. Every
stack has a single V5 cut (the kit's M6-to-M5 rule allows no more), which is 12 ohm of a stack's 35, so the fourth cut
gains only 0.4 mV. Stacks of 3 cuts take about as many tracks as the post-freeze grid. Stacks of 2 cuts take fewer
tracks than that grid and leave 0.9 mV of margin on VSS.

The regular straps place two whole straps of each net over every macro, and a third in part over some, rather than
three. No strap of each net is needed over a macro edge either, because the M8 strips cross the edges. The banks'
drop (7 to 12 mV, against 10.8 and 16.9 mV at the worst points) does not call for more straps over them.

A single global routing pass (no rip-up rounds, the flow's layers M2 to M7 and no reserve) on the same placed
copies, which still hold the placement made for the post-freeze grid, shows the stacks' cost in routing resources:

.. list-table::
   :header-rows: 1

   * - Grid
     - M2 to M7 resources (gcell edges)
     - Usage
     - Overflow after one pass
   * - Post-freeze grid
     - 9,322,204
     - 23.94%
     - 105
   * - ``pdn.tcl``, stacks of 3 cuts
     - 9,200,562
     - 24.26%
     - 159
   * - Stacks of 2 cuts
     - 9,391,959
     - 23.76%
     - 141

The flow's global route runs up to 50 rip-up rounds and stops on any overflow that remains, so these figures compare
the grids' cost and do not predict the flow's result.

The floorplan stage, run directly on the post-freeze netlist, builds the grid in ``pdn.tcl`` (pdngen and the strips
take about 20 s), passes its ``check_power_grid`` on both nets and reports::

   pdn: 697 M8 strips, narrowed at 3727 stacks of the other net and cut at 0, 5130 V8 arrays
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

``scripts/check_floorplan.py`` passes all 59 items on the placed copy with this grid. A check of the M8 and M9
shapes of the two nets found none closer than 0.04 um. On earlier versions of the strip code
the same check found 8,532 and then 144 such pairs, at stacks whose M8 landings were merged wrongly.

Where the drop is
-----------------

Both worst points are at the sequence table: VDD at ``g_bank[2]`` (10.8 mV) and VSS at ``g_bank[3]`` (16.9 mV). VSS has
15 bumps over the block against 24 for VDD, and its top row (y = 150 um) lies 39 um below the table's north edge.
Over the parity row the banks reach 7 to 9 mV on both nets, and the cells reach 10 mV on VDD and 13 mV on VSS.

With the cells' power doubled to 88 mW the grid in ``pdn.tcl`` gives 19.1 mV on VDD, at an output buffer on the north
edge, and 17.3 mV on VSS at ``g_bank[3]``, so the VDD figure depends on the cells' power at SS, which is not yet known.

Not verified
------------

* DRC of the new shapes: the strips' bridges and steps (M8 minimum step and notch rules) and the V8 arrays, which are
  drawn as fixed vias rather than from the kit's ``M9_M8`` rule. Only spacing between the two nets was checked.
* Routing: global routing ran one pass on the old placement, and detailed routing was not run.
* Cell power at SS: about 44 mW is assumed. The macros' 153 mW dominate.
* Sign-off's ``ir`` check, which needs the routed layout. The sources in ``signoff/harq_rx.toml`` were written again
  with ``scripts/power_sources.tcl`` from the floorplan stage's database with the new grid (72 VDD and 45 VSS points).
