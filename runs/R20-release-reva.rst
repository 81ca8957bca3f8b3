R20 Release bars and outline goals on revision A
================================================

The locked limits now hold the outlines as goals on ``die_area_um2``: at most
10,640 um2 for ``lag_slice`` and 104,330 um2 for ``lag_top``. With those
limits copied in, ``signoff run --release`` ran on both levels of revision A,
each with its own output folder, on the databases that R18 rebuilt (R14's
slice and R17's top, the same routed netlists), on commit ``427bc80`` plus
the limits copy:

- ``signoff run signoff/lag_slice.toml --release -j 5 --out build/signoff/rel_slice_a``
- ``signoff run signoff/lag_top.toml --release -j 9 --out build/signoff/rel_top_a``

They ran side by side, and took about 12 and 16 minutes.

Result
------

::

   SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The outline goals pass at both levels::

   goals die_area_um2 pass 10637 (at most 10640)            lag_slice
   goals die_area_um2 pass 1.0433e+05 (at most 1.0433e+05)  lag_top (363.15 x 287.28 um)

What the release bars added over the ordinary runs (R17 for the top, the
slice run recorded with R17) was found by comparing the two runs' reports
item by item:

- The ``record`` check, which the ordinary runs leave out: every figure of
  the run must stand in ``runs/signoff.csv`` and match it. All 16 figures of
  each level matched (``0 figures are not in runs/signoff.csv``, ``0
  recorded figures were not measured``).
- Nothing may stay open: ``signoff/pending`` was already empty, so no row
  had to go.
- The ``goals`` check now includes ``die_area_um2`` from the new limits. At
  the slice it is the only goal, so the ordinary slice run had no goals to
  judge.

Every other check gave the same items and figures as the ordinary runs:
coverage (top 98.9% of lines, 98.3% of branches), mutants (slice 93.3% and
95.0%, top 90.0% and 90.0%), DRC (258 rules), setup and hold (slice +46.7 ps
and +8.2 ps, top +16.7 ps and +16.1 ps). No failure had to be fixed or listed
as pending.

Not run here: the project's own checks (scan shift, four-state reset, flat
timing), which R18 ran on the same netlists.
