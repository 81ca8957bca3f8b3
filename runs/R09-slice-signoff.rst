R09 Full sign-off run of the slice
==================================

The first ``signoff run signoff/lag_slice.toml -j 8`` on the routed slice of
R08 passed every check but one::

   FAIL  record   runs/signoff.csv has no row for lag_slice: run once with --record, and commit it

Every other check passed, or had nothing to judge (frozen, antenna, rebuilt,
levels, goals, faults). The figures behind the verdict:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, gatesim
     - Every run passes on the RTL, and on the synthesized and final netlists
       from three random starts and from all ones
   * - coverage
     - 252 of 252 lines and 89 of 89 branches of the slice
   * - mutants
     - 28 of 30, and 19 of 20 in control logic
   * - equiv, rtl
     - 3,834 registers and 159 outputs proved equal to the synthesized
       netlist, and 3,863 registers and 159 outputs to the RTL, with
       ``scan_en`` at 0
   * - structure, crossings
     - No unlisted latch, loop or constant output; no unlisted crossing
   * - size
     - 21,453 synthesized cells (20,168 logic cells), within 1.5 times the
       planned 44,000
   * - routing, drc, lvs
     - No router violation. The deck ran 258 rules on 36 of the die's 117
       windows and found nothing beyond the 18,364 markers of the 11 rules
       that stock blocks also break. The GDS holds every cell and wire of the
       database, and every n-well reaches a tap
   * - timing
     - As in R08: setup +3.0 ps at SS, hold +5.7 ps at FF, insertion 188 ps,
       skew 26 ps, clock slew 21.9 ps
   * - power
     - 36.07 mW on the workload at TT, of which the macros take 27.93 mW
       (the added macro powers of the limits and the macros' Liberty)
   * - ir
     - 0.221% on VDD and 0.225% on VSS, against the slice's 0.6% share, fed
       over the 31 pin shapes of each net on M5

The fakeregfile macros have no layout and only typical timing and power
views, so their paths, the power and the drop are estimates. The drop is
static with ideal supplies at the slice's M5 pins, so the top's own drop adds to
it.

A second run with ``--record`` on the same database wrote the 14 main figures
to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS lag_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This database was built with the committed settings (a setup repair margin of
10 ps) and the aligned floorplan of R08, with the stages run as R08 describes.
A later trial with a setup repair margin of 40 ps gave +43.3 ps setup and the
same hold. Its sign-off run failed only ``record``, because its setup slack
lies outside 2% of the recorded one. That setting was not committed, so the
recorded figures stand. A rebuild from a clean checkout with ``make
signoff-slice`` was not run in this session, so the slice's pass is not yet
shown to reproduce. The block is not signed off, because the top has no
sign-off run yet.
