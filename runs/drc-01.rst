The M8 markers of the release run
=================================

Sign-off's ``drc`` of the release run (:doc:`signoff-04`) failed on 26 markers of two M8 spacing rules, all on the
power grid's strips, which the floorplan's own measurement of the strips had not found:

.. code-block:: text

   fail rule/M8.S.4: 6 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm'
     at (71.87, 94.91) in harq_rx, (71.87, 89.23) in harq_rx, (71.87, 103.81) in harq_rx and 3 more
   fail rule/M8.S.5: 20 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm'
     at (71.87, 93.02) in harq_rx, (71.87, 91.12) in harq_rx, (71.87, 87.62) in harq_rx and 3 more

Each marker is the 40 nm gap between two strips over 16 or 48 um (x 63.844 to 79.892 um and 2.16 to 50.195 um). The
deck flags such a gap when an M8 edge of 60 to 120 nm touches it. Sign-off runs the deck on 116 sampled windows of
the die, each streamed to a GDS of its own. The GDS of window 18 (cells from x 65.4 to 78.4 um) holds the strip piece
under the marker at y 94.885 um, and the 73 nm piece that continues it over a stack's notch (x 79.51 to 79.892 um,
y 94.812 to 94.885 um), but not the strip piece that abuts that piece from x 79.892 um, since that piece does not
touch the window. In the window's GDS the thin piece therefore ends in a 73 nm edge at the corner of the gap, which is
M8.S.4. In the final GDS the three pieces merge into one strip with a notch and no edge under 157 nm.

The deck's two lines, run on the merged M8 of a whole layout by ``scripts/m8_spacing.py``, give:

.. code-block:: text

   release run's 6_final.gds:   M8.S.4 0, M8.S.5 0 on 2602 merged M8 polygons       M8 SPACING PASS
   sign-off's window18.gds:     M8.S.4 2, M8.S.5 4, at (71.868, 94.905), (71.868, 89.235), (71.868, 93.015) ...
                                                                                    M8 SPACING FAIL

The window reproduces six of the check's markers at the same places, and the whole layout has none. The markers
come from the windows, not from the layout, so the ``drc`` item is listed in ``signoff/pending`` as a tool item, and
``make m8-spacing`` (part of ``make own-checks``) stands in for these two rules on every final layout. Its self-test
draws a strip with a real 73 nm end beside a 40 nm gap and fails unless M8.S.4 finds it. The strips' drawing is
unchanged.
