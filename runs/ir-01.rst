Static IR drop of the first routed layout
=========================================

Sign-off's ``ir`` check on the frozen RTL's routed layout (:doc:`signoff-01`) found 267 mV (38.19%) on VDD at
``u_seq_table.g_bank[0]`` and 219 mV (31.28%) on VSS at ``u_seq_table.g_bank[3]``, against 3%. Its own voltage files
show the parity banks at 40 to 220 mV as well, so the miss is not confined to the sequence table. This record gives
the diagnosis, made on copies of the same database and of its floorplan, which have the same grid.

Causes
------

Two properties of ``flow/harq_rx/pdn.tcl`` add up:

* The macro grid's M8 straps obstruct most of the M4-to-M9 via stacks over each macro. pdngen drops each obstructed
  stack, and its failed-via report lists 3,214 of them, 144 to 192 on each ``fakeram_256x64`` and 277 to 370 on each
  ``fakeram_256x128``. Only 7 of the 55 M4 rails of a net on a sequence-table macro, and 17 of about 109 on a parity
  bank, reach the M9 strap above them. The plan counted on about 220 stacks a bank.
* The bumps of the 50 um map (doc/integration.rst) feed only the M9 straps within 8 um of a bump, 9 of about 26 VDD
  straps and 7 of about 26 VSS straps, and no layer ties the straps to each other, since M8 exists only over the
  macros. A macro whose straps of one net are unfed draws its current through 10.8 to 21.6 um of M1 and M2 rails.
  Each of the two worst points lies 21.6 um from a fed strap of its net.

The sequence table is hit hardest because its macros are half as tall (half the stacks) and three of its eight supply
connections lie 21.6 um from a fed strap. Both nets of every macro are connected, the macro grid applies to
``fakeram_256x64``, and the MY orientation changes nothing, since the macro's M4 rails run its full width.

Diagnostic runs
---------------

OpenROAD's ``analyze_power_grid`` was run on the power wiring alone, with the sources of the ``[power]`` table as
voltage sources, the macros at the specification's 12 and 7 mW, and no standard-cell current. It leaves out signal
wiring, bump and package resistance, dynamic drop and the SRAMs' inside, whose model is an abstract, and its M8 and M9
sheet resistances differ a little from sign-off's, so its figures compare grids with each other and are estimates,
not sign-off figures. It puts the worst points on the same two macros as sign-off. Worst drop over all macros, in mV:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points of the bump map
     - Every M9 strap fed (stand-in for a lateral mesh)
   * - As built
     - 205 VDD, 152 VSS
     - 45 VDD, 61 VSS
   * - Without the macro grid's M8 straps
     - 163 VDD, 108 VSS
     - 9.7 VDD, 16.0 VSS

Without the M8 straps over the macros every M4 rail under an M9 strap gets its stack (55 of 55 on a sequence-table
macro, 218 on a parity bank), and the floorplan stage passed ``check_power_grid``. That change alone still leaves the
block far over 3%. A lateral layer across the core is also needed: three M8 grids over the whole core (1.6 um at
8.64 um pitch, 0.48 um at 8.64 um, 1.6 um at 21.6 um) stopped pdngen with ``PDN-0179 Unable to repair all channels``,
which was not resolved. Denser feed points are the other way, and they are a matter for the chip's bump map.

Sign-off's run folder shows macro powers of 14.4 and 9.4 mW, above the limits' 12 and 7 mW. Neither change has been
through placement, routing or sign-off's ``ir`` check, and the stacks added over the macros take M5 to M7 tracks
there, whose cost in routing is unmeasured.
