R23 Release 1.0: the release bars on all four configurations and make signoff from a clean checkout
====================================================================================================

With both revisions signed off (R20, R22), ``signoff run --release`` ran on
all four configurations in this build, each with its own output folder and
at most four threads, beside the clean run below:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
   * - ``signoff run signoff/lag_slice.toml --release -j 3 --out build/signoff/rel_slice_a2``
     - ``4b9e543``
     - ``SIGNOFF PASS lag_slice: 29 passed``
   * - ``signoff run signoff/lag_top.toml --release -j 4 --out build/signoff/rel_top_a2``
     - ``4b9e543``
     - ``SIGNOFF PASS lag_top: 30 passed``
   * - ``signoff run signoff/lag_slice_revb.toml --release -j 3 --out build/signoff/rel_slice_b``
     - ``4b9e543``
     - ``SIGNOFF PASS lag_slice_revb: 30 passed``
   * - ``signoff run signoff/lag_top_revb.toml --release -j 3 --out build/signoff/rel_top_b``
     - ``4b9e543``
     - ``SIGNOFF PASS lag_top_revb: 31 passed``

Revision A's runs repeat R20's on the bench that now holds
``test=saturation``. At the release bars, the record check compares every
figure with ``runs/signoff.csv`` (16 of 16 at each level), and
``signoff/pending`` is empty. Revision B's slice bench of the COMMIT window
is an extra bench, which does not count at a release; the mutant figures
there are the main bench's (28 of 30 and 19 of 20).

make signoff from a clean checkout
----------------------------------

A fresh clone of ``28b67e6`` with an empty build folder ran ``make
signoff``: revision A's slice and top from synthesis to GDS with their
views and sign-off, then revision B's patched sources, its slice ECO on the
routed revision A slice, its top, and their sign-off, with every own check
of both revisions. It differs from the release commit only by the slice
bench of the COMMIT window, its CI step and documents.

The run took 3 h 42 min (01:11 to 04:53, 13,334 s) and ended with exit
status 0. For its first 90 minutes the release runs above and two CI runs
shared the machine with it.

::

   SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift lag_slice: PASS (4 chains, 3816 flops, 28 s)
   SIGNOFF PASS lag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift lag_top: PASS (35 chains, 34260 flops, 1078 s)
   reset-x: PASS (4 runs, 56 s)
   flat timing func SS: PASS   (and func FF, shift SS, shift FF)
   SIGNOFF PASS lag_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco flops: PASS
   scan shift lag_slice: PASS (4 chains, 3818 flops, 39 s)
   SIGNOFF PASS lag_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   scan shift lag_top: PASS (35 chains, 34276 flops, 1236 s)
   reset-x: PASS (4 runs, 51 s)
   flat timing func SS: PASS   (and func FF, shift SS, shift FF)

The run repeated this build exactly: the routed netlists of revision A's
slice and top, and of revision B's slice, have the same MD5 sums as those of
R14, R17 and R21, the ECO summary reads the same (77 cells added, none
moved, 141 nets routed again), and flat timing reads the same figures (setup
+10.6 ps and +10.9 ps at SS for revisions A and B, insertion 564.0 ps).
Revision B's sign-off counts the record check here, since R22 wrote its
figures to ``runs/signoff.csv``, hence one check more than in R22.

Stage times
-----------

Revision A's slice: 16 s (synthesis), 11 s, 24 s, 86 s (placement), 78 s
(clock tree), 188 s (global route), 983 s (detailed route), 60 s (finish),
about 40 s (GDS and views). Its top: 15 s (synthesis), 65 s (floorplan,
macros, pins, grid), 142 s (placement), 151 s (clock trees), 120 s
(balance), 511 s (global route), 1,045 s (detailed route), 954 s and
1,080 s (ECO rounds), 145 s (finish), about 80 s (GDS and views). Revision
B: 18 s (synthesis of the patched RTL), 920 s (ECO), 71 s (finish), about
50 s (slice GDS and views), about 90 s (top GDS and views). Checks: sign-off
about 9 minutes a slice and 16 a top, scan shift 28 s, 1,078 s, 39 s and
1,236 s, reset 56 s and 51 s, flat timing about 2 minutes a run.

