R31 Revision D's top routed with held wires, and revision E's ECO form
======================================================================

The machine was replaced before this session, so its build folder started
empty. The runs below are on commits ``12be043`` and later, on this
session's build.

Revision C rebuilt
------------------

``make -j2 revd-slice revc-top`` rebuilt revision C from the committed flow
(21:51 to 23:31 UTC, 1 h 40 min on an idle machine). Its routed netlists and
top DEF have R28's MD5 sums::

   817a94c99d118900a2c0a2da38ba23c1  build/revc/lag_slice/6_final.v
   533a74431ce117aec43a2cf1981639a6  build/revc/lag_top/final.v
   6dc5046185c3e756b6885c9c5b092ab8  build/revc/lag_top/final.def

Revision D's slice
------------------

The same make rebuilt revision D's slice with R29's stage (spares stage
753 s). ``make signoff-slice-revd SIGNOFF_FLAGS=--record`` with the
committed configuration, which now holds the clock goals, gave
``SIGNOFF PASS lag_slice_revd: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with every figure equal to R29's (setup
+37.0 ps, hold +9.3 ps, cell area 3,361.56 um2, power 35.3352 mW, 240 cells
added, 194 nets rerouted), so the recorded rows of ``runs/signoff.csv`` are
unchanged. Scan shift passed and the spare check passed (17.3 um, 0.63%).

Revision D's top: spare sites and the tie-net route
---------------------------------------------------

R29's tries routed the tie nets among revision C's wires, which the router
keeps but may also move, and left 57 violations at the north strip's
clusters. Two changes were made (``flow/revd/free_sites.tcl``,
``flow/revd/held_route.tcl``).

Held route. Every routed net other than the tie nets becomes, for the
route, a special net whose shapes are its wires' shapes, with its wire
detached and its guides kept aside; afterwards the shapes go and the wire
and guides come back. Tried first on a small ORFS design (``gcd``, 8 nets
routed again), the router stopped with a segmentation fault in
``dbITerm::setAccessPoint`` while writing its results; with the database's
old access points removed before the route, and ``pin_access`` run after
it, the route took 3 s, only the 8 nets changed in the DEF, and a later
route of the whole design read the result without error.

Free sites. With the spares legalized as in R29 but routed held, 6 shorts
on M2 between tie nets and held wires stayed from the 4th iteration (a run
stopped after 3 iterations reported them at clusters n01 to n04 and n08).
A spare pin under a held M2 wire has no way in. Each free site of the
strips that a signal wire on M1 or M2, or a V1 or V2 via, covers within
18 nm then took a fixed one-site filler while the spares were legalized:
in the north strip 162,243 of 311,951 free sites, leaving 149,708; in the
south strip 11,960, leaving 94,471. The 24 tie nets then routed with 41,
2, 2 and 0 violations in four iterations, in a few minutes against R29's
35 to 45 minutes a try. Clusters n03 to n10 spread over 8.9 to 16.4 um
(``reports/spare_clusters_north.rpt``); the others stand in one run of
3.9 um.

That database's finish gave setup +18.5 ps and hold +11.4 ps (revision C
+19.7 and +11.4). ``make check-spares`` passed on it: 24 complete clusters,
the farthest north-strip cell 17.0 um from one, 25.19 um2 or 0.72%.
``make check-spares-faults`` first failed to write its copies (ODB-0362:
a spare is do-not-touch). With that undone, the copy without the middle
cluster c09 passed the check, correctly, since every slice cell still lies
within 18 um of another cluster; the fault now removes the corner cluster
c00, and the check fails on all four copies: cells 18.1 to 29.1 um from a
cluster (869 beyond 18 um), an incomplete cluster, an untied input, and a
spare in the row channel.

``signoff run signoff/lag_top_revd.toml -j 8 --record`` on it gave
``SIGNOFF FAIL lag_top_revd: 28 passed; failed: routing, drc``:

.. code-block:: text

   FAIL  routing  5 of 6 items passed
         fail rules/Corner_Spacing/M3: 5 ... _00867_ and spare_n03_low at
         78.615 276.240 um, _11383_ and spare_n07_low at 174.483 272.760 um,
         clknet_2_3_0_u_staging.g_entry[19].entry_clk and spare_n10_low at
         244.107 275.275 um and 2 more
   FAIL  drc      3 of 4 items passed
         fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two
         M3 : 20nm' at (192.66, 270.76) ...

Every other check passed, among them frozen, equiv, structure, lvs, the
goals and the mutants (90.0% and 85.0%). Its figures: 288 cells added, 0
removed, resized or moved, 24 nets rerouted (the tie nets alone), cell area
3,502.13 um2, power 288.608 mW, setup +18.5 ps, hold +11.4 ps, clock latency
410.0 ps, skew 50.7 ps, clock slew 50.1 ps, IR drop 0.83%. ``--record`` wrote its 14
figures to ``runs/signoff.csv``, which holds no verdict; those rows were
taken out again before the commit, since they are not a sign-off.

The router holds new wires to the spacing of special shapes but not to
their corner spacing. A second route was added: every net is held except
the tie nets and those with a wire within a margin of theirs, so that the
router sees those as regular wires. Three tries of it stopped on DRT-1231,
the scan enable pin of ``u_staging.g_entry[44].entry_q[25]_reg`` without
an access point, as in R29: a route of the whole design after the held
route; the second route with a margin of 0.5 um (4,481 nets) and then
0.2 um (3,537 nets); and again with the pin's net held, and with every net
of that flop held. The error comes in the route's first iteration, not in
its pin access, so holding that flop's nets does not avoid it. The stage
now takes the wires off the nets of the cells within 2 um of that flop
before the second route, as R29 did to go on, so that they are routed
again with it.

With that, the second route (3,561 neighbouring nets regular, 209 nets
around the flop without wires) went from 1,057 violations after its first
iteration to 47, 25 and 0, and the stage wrote ``9_eco2.odb``. Revision
C's finish then gave setup +18.9 ps and hold +11.4 ps.

``make signoff-top-revd SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit
``67856c4`` (02:57 to 03:22 UTC for the sign-off itself):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 232 s
   PASS  frozen ...
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS lag_top_revd: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (``runs/signoff.csv``)
     - Revision D
   * - Cells added, removed, resized, moved
     -
     - 288, 0, 0, 0
   * - Nets rerouted
     -
     - 218 (the 24 tie nets, the nets around the flop without pin access,
       and those the second route moved)
   * - Cell area
     - 3,476.9 um2 (goal 3,500)
     - 3,502.13 um2 (goal 3,535)
   * - Setup WNS at SS, hold WNS at FF
     - +19.7 ps, +11.4 ps
     - +18.9 ps, +11.4 ps
   * - Clock latency, skew, clock slew
     - 410.0 ps, 50.7 ps, 50.1 ps
     - 410.0 ps, 50.7 ps, 50.3 ps
   * - Power
     - 288.605 mW
     - 288.608 mW (goal 292.50023)
   * - IR drop, DRC, router violations
     -
     - 0.83%, 0, 0
   * - Mutants caught
     -
     - 90.0%, 85.0%

``--record`` wrote these 14 figures to ``runs/signoff.csv``. On the same
final database ``scripts/check_spares.tcl`` passed (24 complete clusters,
0 spares outside the strips, the farthest north-strip cell place7907 at
17.0 um, 25.19 um2 or 0.72%), and ``make check-spares-faults`` failed the
check on all four faulty copies, as it should. The same make then ran the
top's own checks: scan shift passed (``scan shift lag_top: PASS (35
chains, 34276 flops, 1109 s)``), the spare check passed again, and reset-x
passed (``reset-x: PASS (4 runs, 48 s)``). Flat timing in both modes at SS
and FF, with the comparison to R28's flat figures, was still running when
this record was written, and has no result here.

Revision E's ECO was started again on this revision D top at 02:57; when
this record was written its held route had routed the changed nets with 0
violations and its second route stood at 1,429 violations after its first
iteration. Its result and revision E's sign-off are not in this record.

Revision E: the form of the ECO
-------------------------------

R30's form, an inverter and a gate of one cluster in series on ``~load``,
each cluster serving two slices, ran on this session's first clean
revision D top. Its route, held, was clean (80, 4, 1 and 0 violations,
44 nets), but the log registers' setup fell from +96.3 ps to -75.4 ps (top
TNS -1,830 ps): slice 7's cells stood 40.5 um away, and the inverter that
makes ``load`` took 140.8 ps behind the spare AOI21.

A second form put one gate (OAI21 or NAND2) on ``~load`` in place of the
load's inverter, and rebuilt the hold select's other input as
``A & ~t`` from ``~A``. With the late gates from the nearest clusters and
their helper gates from any, helpers stood up to 60 um away: -53.5 ps.
With every gate of a slice from one cluster, two slices a cluster, slices
2 and 5 took clusters 44.6 and 40.1 um away: -161.3 ps. Per slice the
setup slack at the log registers was, before and after: 127.4/126.2,
112.4/-23.2, 124.9/-161.3, 96.3/9.2, 137.3/-0.1, 131.0/-57.6, 130.3/84.5,
127.2/27.8 ps. The reports showed why even near slices lost: ``~A`` is the
output of ``clear``'s shared buffer ``place7415``, which also feeds every
slice's load term, and the eight new loads raised it from 23 loads and
31.3 fF (105.0 ps) to 31 loads and 49.2 fF (136.7 ps).

A query of the load term gave the form now in ``flow/reve/top_eco.tcl``:
``~load = AO21(~corrected, ~uncorrectable, NOR2(~log_valid, clear))``, in
every slice, where the AO21's first term already implies ``~t``. Only the
NOR2's ``~log_valid`` input changes, to ``~log_valid | t``; that input has
520.9 to 551.6 ps of slack, and ``clear``'s path keeps its gates and wires.
The design plan, section Revisions D and E, gives the four gate forms. On
the same revision D top it used 16 spare cells in clusters n02 to n05 (an
OAI21 with a spare inverter for ``log_valid``, or an AOI21 and an inverter),
up to 41.5 um from their NOR2s, routed 60 nets held with 0 violations, and
left the log registers at +96.0 ps setup and +24.4 ps hold (before: +96.3
and +24.5), top setup +18.2 ps and hold +11.4 ps. That revision D top is the
one whose sign-off failed on corner spacing, so revision E was not signed
off on it, and revision E has not run on a later one.

Records
-------

The failed top sign-off's report and log, the routing violations and the
ECO logs of the three forms are kept in the build folder's
``records/R31``; the figures above are from them.
