The M8 markers of the release run
=================================

Sign-off's ``drc`` of the release run (:doc:`signoff-04`) failed on 26 markers of two M8 spacing rules, all on the
power grid's strips:

.. code-block:: text

   fail rule/M8.S.4: 6 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm'
     at (71.87, 94.91) in harq_rx, (71.87, 89.23) in harq_rx, (71.87, 103.81) in harq_rx and 3 more
   fail rule/M8.S.5: 20 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm'
     at (71.87, 93.02) in harq_rx, (71.87, 91.12) in harq_rx, (71.87, 87.62) in harq_rx and 17 more

A development measurement of the strips before the pass had found no such edge. Each marker is a 40 nm gap between
two strips over 16 or 48 um (x 63.844 to 79.892 um and 2.16 to 50.195 um), and the deck flags such a gap when an M8
edge of 60 to 120 nm touches it.

Sign-off runs the deck on 116 sampled windows of the die, each streamed to a GDS of its own that holds every shape
touching the window, whole. The GDS of window 18 (cells from x 65.4 to 78.4 um) holds the strip piece under the
marker at y 94.885 um and the 73 nm piece that continues it over a stack's notch (x 79.51 to 79.892 um, y 94.812 to
94.885 um), but not the strip piece that abuts that piece from x 79.892 um, which does not touch the window. In the
window's GDS the thin piece therefore ends in a 73 nm edge at the corner of the gap. Where the notch leaves 80 to
120 nm of strip, the same cut gives M8.S.5. In the final GDS the pieces merge into one strip with a notch, whose
shortest edge is 157 nm.

Check
-----

The deck's two lines were run by ``scripts/m8_spacing.py`` (commit 8440391, and the same lines with progress output
later) on the merged M8 of the release run's final GDS and of each of sign-off's five window GDS files that hold a
marker of either rule:

.. code-block:: text

   python3 scripts/m8_spacing.py --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc --self-test --gds 6_final.gds
   m8 spacing: M8.S.4 0 markers
   m8 spacing: M8.S.5 0 markers
   M8 SPACING PASS: 0 markers of M8.S.4, M8.S.5 on 2602 merged M8 polygons of the whole layout

   python3 scripts/m8_spacing.py --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc --gds drc/window18.gds
   m8 spacing: M8.S.4 2 markers (71.868, 94.905) (71.868, 89.235)
   m8 spacing: M8.S.5 4 markers (71.868, 93.015) (71.868, 91.125) (71.868, 96.525)
   M8 SPACING FAIL: 6 markers of M8.S.4, M8.S.5 on 46 merged M8 polygons of the whole layout

.. list-table:: Markers of the deck's two lines
   :header-rows: 1

   * - Layout
     - M8.S.4
     - M8.S.5
   * - final GDS, whole die
     - 0
     - 0
   * - window 18
     - 2
     - 4
   * - windows 25, 26, 87 and 114, each
     - 1
     - 5
   * - sign-off's ``drc`` (windows merged)
     - 6
     - 20

The five windows give 29 distinct markers, and all 26 of sign-off's (``drc/violations.txt``) are among them at the
same coordinates; the other three lie on window edges. The whole layout has none, so the markers come from the
window cut, not from the layout. The ``drc`` item is therefore a tool row in ``signoff/pending``, and ``make
m8-spacing`` (part of ``make own-checks``) stands in for these two rules on every final layout. Its self-test draws
strips whose 73 nm and 100 nm ends stand beside a 40 nm gap, and fails unless M8.S.4 and M8.S.5 find them. The
strips' drawing is unchanged. The other 111 windows and the other rules were not run outside sign-off.
