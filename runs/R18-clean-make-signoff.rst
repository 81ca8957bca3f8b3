R18 make signoff from a clean checkout
======================================

A fresh clone of commit ``04652ce`` with an empty build folder ran ``make
signoff``: both levels from synthesis to GDS and their views, ``signoff
run`` on each level (``-j 12``, the Makefile's setting), the scan shift of
both levels, the four-state reset simulation and the flat timing. In its
first 35 minutes, two CI runs, a slice sign-off (``-j 6``) and ``make
handoff`` ran beside it on the same machine.

Result
------

The run took 2 h 25 min (20:05 to 22:31) and ended with exit status 0.

- ``SIGNOFF PASS lag_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults``
- ``scan shift lag_slice: PASS (4 chains, 3816 flops, 26 s)``
- ``SIGNOFF PASS lag_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``
- ``scan shift lag_top: PASS (35 chains, 34260 flops, 1035 s)``
- ``reset-x: PASS (4 runs, 50 s)``
- ``flat timing func SS: PASS``, ``func FF``, ``shift SS`` and ``shift FF``
  likewise: setup +10.6 ps at SS, hold +9.1 ps at FF, as in R17.

Both sign-off runs count the record check as passed here, since the figures
equal those of ``runs/signoff.csv``.

The run reproduced R14's slice and R17's top exactly. The routed netlists
(``6_final.v`` of the slice, ``final.v`` of the top) have the same MD5 sums
as those of R14 and R17, the slice's SS timing view is byte for byte the
same, and every stage summary of the top (global route, detailed route,
first ECO round, final) reads the same figures. The thread counts pinned in
the flow make the runs repeat.

Stage times
-----------

Slice: 27 s (synthesis), 20 s (floorplan), 39 s (grid), 170 s (placement),
138 s (clock tree), 326 s (global route), 1,548 s (detailed route), 80 s
(fill and extraction), 8 s (GDS), 54 s (views). Top: 14 s (synthesis), 11,
11 and 11 s (floorplan, slices, pins), 46 s (grid), 144 s (placement),
155 s (clock trees), 120 s (balance), 459 s (global route), 732 s (detailed
route), 721 s and 807 s (ECO rounds), 128 s (fill and extraction), 15 s
(GDS), 59 s (views). Checks: scan shift 26 s and 1,035 s, reset 50 s, flat
timing about 2 minutes a run.
