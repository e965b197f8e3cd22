Sixth full pass: the RTL of the second round of repairs
=======================================================

The layout of the RTL repaired in two rounds after release 1.1 (RTL of commit 295b0d7, :doc:`function-11`). A clean
clone with an empty ``HOME`` and without ``CI`` in the environment placed, clocked and globally routed it at commit
295b0d7 at ten threads (figures in :doc:`function-11`). The clone was then brought to the later commits, which change
no input of those stages, so they were kept by their input hashes, and ``make route THREADS=12`` ran the detailed
route. Twelve threads left three cores for bench work beside it.

Detailed route
--------------

.. code-block:: text

   route: reading the global route                     03:19
   iteration 0: 57,216 violations, 92.4 min, 40.1 GB peak
   iteration 1: 12,418 violations, 114.6 min, 41.5 GB peak
   iteration 2: 10,417 violations, 97.7 min
   iteration 3: 899 violations, 63.9 min
   iterations 4 to 7: 105, 34, 15 and 15 violations, about 10 to 25 min each

The first three iterations took 304.7 minutes, against 180.3 minutes for the whole detailed route of the first
round's RTL at fourteen threads (:doc:`backend-06`: 52,100, 11,458, 9,464 and 602 violations after its first four
iterations). The route ended at 0 violations and 0 antenna violations at 10:36 after 437.3 minutes (40.5 GB peak), with 115,763
cells and 19,408 flops, and wrote its database. The ECO, the threshold-voltage stage, the final stage, the views and
the sign-off have not run, so no timing of the routed layout of this RTL exists yet.
