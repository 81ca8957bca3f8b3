R29 Revision D: spare clusters on revision C's routed databases
================================================================

Revision D adds spare clusters to revision C at both levels (design plan,
section Revisions D and E). The runs below started from revision C's
databases of R28's clean release run of ``893d6e0``, copied into this
session's build folder unchanged. The scripts are those of commits
``660fdda`` to the commit that carries this record.

Slice
-----

``flow/revd/slice_spares.tcl`` placed 20 clusters on a grid of 4 by 5
points, 21.0 by 24.3 um apart, over the core. A first try left the points
that fall in a macro where they were, and the legalizer split cluster c01,
whose point lies in the second group list, to both sides of the macro (a
spread of 12.7 um); it also connected no supply of a spare, because
``global_connect`` skips cells already marked do-not-touch (ODB-0383). The
stage now moves such points 2.5 um beyond the macro's nearest side and
connects the supplies before it fixes the spares. Every cluster then stood
within 4.2 um of one row run (``reports/spare_clusters.rpt``).

The tie nets were routed by ``detailed_route`` on the routed slice. It
takes every gcell again, so each iteration took 4.5 to 7.8 minutes, but it
kept revision C's wires where nothing changed: 164 violations after the
first iteration, then 147, 146, 7 and 0, in about 28 minutes. Sign-off
counts 194 nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (R28)
     - Revision D
   * - Cells added, removed, resized, moved
     - 
     - 240, 0, 0, 0
   * - Cell area
     - 3,340.57 um2 (goal 3,420)
     - 3,361.56 um2 (goal 3,454)
   * - Setup WNS at SS, hold WNS at FF
     - +36.9 ps, +9.4 ps
     - +37.0 ps, +9.3 ps
   * - Clock latency, skew, clock slew
     - 179.0 ps, 30.0 ps, 36.9 ps
     - 179.1 ps, 30.0 ps, 36.9 ps
   * - Power on the workload, of it leakage
     - 35.3348 mW, 1.166940 mW
     - 35.3352 mW, 1.166964 mW
   * - IR drop, DRC, router violations
     - 0.247%, 0, 0
     - 0.247%, 0, 0

The leakage rose by 24 nW, as OpenSTA's 24.5 nW for the 240 spare cells at
TT foretold; the power goal is revision C's 35.8 mW raised by that. The
sign-off run ``signoff run signoff/lag_slice_revd.toml -j 3 --record`` gave
``SIGNOFF PASS lag_slice_revd: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, with ``frozen`` (ports, placement, clock tree,
pins, pin order and outline against revision C's ``6_route.odb``),
``structure`` and ``equiv`` passing with no setting for the spares. That
run's configuration did not yet hold the clock goals, which were added
afterwards: its figures above meet them.

``make check-spares`` on the slice::

  spares: 20 clusters, 21.00 um2 of spares beside 3340.57 um2 of other cells
  spares: 23806 cells judged, the farthest hold4484 at 17.3 um from a complete cluster, 0 beyond 18 um
  spares: area 21.00 um2, 0.63% of 3340.57 um2 of standard cells
  spares: PASS, 20 complete clusters in build/revd/lag_slice/6_final.odb

Scan shift through the four chains passed (3,818 flops). The stage's own log
of the successful run was overwritten when a later edit made make start the
stage again and the run was stopped; its summary report and the figures
above are from the run itself.

Top
---

``flow/revd/top_spares.tcl`` placed 16 clusters on the north strip's middle
row, 22.5 um apart, and 8 on the south strip, 45.1 um apart, 25.19 um2 in
all. Routing the tie nets was harder there.

.. list-table::
   :header-rows: 1

   * - Try
     - What was routed again
     - Result
   * - 1
     - the tie nets alone
     - 57 violations from the 4th iteration to the 64th (27 shorts, 21
       end-of-line keep-outs, 6 spacing, 3 end-of-line spacing), all between
       tie nets and wires around clusters n01 to n09, in 45 minutes
   * - 2
     - the tie nets and the 1,147 nets whose global route crosses a spare
       cell on M1 to M3
     - stopped once on DRT-1231, the scan enable pin of
       ``u_staging.g_entry[44].entry_q[25]_reg`` without an access point,
       no spare within 3 um of it; after the nets within 2 um of that cell
       were routed again too, 2,660 violations across the strip from the
       5th iteration to the 64th; stopped
   * - 3
     - the tie nets, then, twice at most, the nets named in the remaining
       violations and those of every cell within 1 um of them, each route
       stopped at 16 iterations
     - stopped on DRT-1231 at the same pin as try 2, routed again with the
       208 nets within 2 um of that cell, then the same 57 violations as
       try 1; the nets within 1 um of them were 1,026, and the run was
       stopped before routing them, since try 2 had shown where that leads
   * - 4
     - as try 3, but only the nets that the violations name, 38 with the
       tie nets among them
     - stopped on DRT-1231 at the same pin and went on as in try 3; 57
       violations; the 38 nets routed again came back to the same 57, at
       clusters n01 to n10 and naming the same 32 nets besides the tie
       nets; stopped before the second repair, as the session ended

The router keeps the wires that it finds and routes only the nets without
them, which is why try 1 could not move the wires over the spare pins and
stayed at 57 from its 4th iteration. The second try shows that the north
strip has no room to route a thousand of its nets again at once among the
kept wires: revision C's route of them came from the whole flow. The
fourth routed again only the nets whose wires meet the tie nets, and the
router put them and the tie nets back where they conflicted before. Routing
the tie nets cleanly at these ten clusters needs another approach, for
example routing them with every other net held as a fixed special net, or
cluster sites chosen where the north strip's M2 and M3 tracks are free.
Each top route took 35 to 45 minutes with its 15 to 20 minute first
iteration.

Not run yet, since the top has no clean route: the top's finish, views and sign-off, its scan shift, reset-x,
flat timing and the comparison with revision C's flat figures, the spare
cell check of the top and its failure on the faulty copies of
``tests/cases/spare_faults.tcl``, which needs the top's database.
