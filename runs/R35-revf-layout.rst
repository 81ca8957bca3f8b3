R35 Revision F: the top's placement mended, its layout, sign-off and hand-off
=============================================================================

The machine of this session still held R34's build folder, with every file's
date newer than the new checkout's, so make was told by hand which stages
were current: their inputs' content had not changed. Revision F's stages
from placement on were moved to ``/var/cache/lag_records/R34`` and run
again.

Cause of the routed top's setup loss
------------------------------------

A timing script outside the flow (the flow's settings, the routed database
and its SPEF, ``scan_en`` at 0) listed the nets of R34's worst paths with
their wire length on each layer, and counted the cells below the south row
in R34's and revision C's placed databases.

- The broadcast data to the south row: ``bc_data[13]_reg`` stands in the
  north strip. Its net ran down the vertical channel to the row channel on
  M5 (125 um), on to a buffer in the south strip (126 um), back up to the
  row channel (126 um), along the south strip on M4 (83 um), and up again
  on M7 (125 um) before it reached slices 5 to 7, whose pins stand at the
  bottom of the row channel.
- The reply valid: ``u_broadcast.rp_valid_q[4]_reg`` and the two gates
  after it stood in the south strip, so its path to the staging file's
  clock gates in the north strip climbed 255 um through six wire
  buffers.
- R34's placed top held 35 logic cells and 6 flops in the south strip
  (``u_broadcast.rp_valid_q[4]``, ``rp_valid_q[6]``, ``rp_active_q[4]``
  and three ``u_ecc_status.bucket_q`` flops, and the AND gates before
  them) besides its 1,344 port buffers and the repeaters. Revision C's
  placed top held none.

The slices' pins face north, so the south row's pins stand at the bottom of
the row channel, and the hard blockage over the channel during global
placement leaves the south strip as near to them as the north strip. The
global route estimated those wires well enough to read +19.1 ps; extracted,
they cost about 125 ps more.

The mend (``flow/revf/top_settings.tcl``, ``south_strip_logic 0``): a hard
blockage over the south strip as well during global placement, then the
south edge's port buffers put back beside their pins before the buffers are
settled. The floorplan check of revision F's placed top
(``CHECK_SOUTH_STRIP=1``) now fails a placed top with logic or flops below
the south row: on R34's placement it failed with 40 such cells, and it
passes on this run's and on revision C's.

Two placements were run side by side from R34's power grid:

.. list-table::
   :header-rows: 1

   * - Stage
     - V1: the south strip blocked, and global placement keeps none of its
       timing-driven buffers (``-keep_resize_below_overflow 0``)
     - V2: the south strip blocked (taken)
   * - Placement, func with ``scan_en`` 0
     - setup +3.8 ps, hold +3.4 ps; 652 slice outputs repeated in the row
       channel
     - setup +1.3 ps, hold +5.3 ps; 336 repeated
   * - Clock tree
     - setup +41.2 ps, 21,915 cells
     - setup +40.7 ps, 21,796 cells
   * - Global route's clock balance
     - slices' flops 445.1 to 589.4 ps, clock pins 250.1 to 354.7 ps
       after it; stopped
     - slices' flops 435.4 to 453.9 ps

V2's placed database, run again from the committed flow (``591700c``), has
the same MD5 sum (``3036cad4...``).

Revision F's top at its stages
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision C (R34's rebuild)
     - R34, try 3
     - R35
   * - Global route, before repair
     - setup -15.6 ps, hold -25.8 ps, 22,046 cells
     - setup -53.4 ps, hold -26.3 ps, 22,716 cells
     - setup -27.8 ps, hold -15.3 ps, 21,794 cells
   * - Global route, hold repair (first and second pass)
     - 24, 1,768 cells
     - 176, 2,217 cells
     - 1,183, 1,268 cells
   * - Global route, after repair
     - setup +25.3 ps, 23,866 cells, 3,461.4 um2
     - setup +19.1 ps, 25,147 cells, 3,581.7 um2
     - setup +38.4 ps, hold +13.5 ps, 24,260 cells, 3,479.9 um2
   * - Routed and extracted, before the first ECO round
     - setup -17.2 ps, hold +8.2 ps
     - setup -106.0 ps, hold -47.9 ps
     - setup +4.2 ps, hold +2.0 ps
   * - First ECO round's repair
     - 137 hold cells, 251 cells changed
     - 925 hold cells, 1,254 cells changed
     - 685 hold cells, 856 cells changed

The routed top at SS and FF before the first round, as ``eco.log`` gives
it:

.. code-block:: text

   eco: before: func: setup WNS 4.2 ps, TNS 0.0 ps at the slow corner; func: hold WNS 2.0 ps at the fast corner; func: cells 24260 (LVT 2163, RVT 21510, SLVT 587, SLVT share 2.4%); shift and func: hold WNS 2.0 ps at the fast corner
   eco: still over the clock slew limit: 7 pins driven by clkbuf_2_3_0_u_staging.g_entry[11].entry_clk (BUFx24_ASAP7_75t_SL), such as u_staging.g_entry[11].entry_q[11]_reg/CLK
   eco: hold repair: 99 cells for shift paths at 6 ps, 586 cells for port paths at 13 ps, 0 cells for register paths at 10 ps, 0 cells for macro paths at 12 ps

The route left 0 router violations (``route_summary.rpt``) in 2,678 s.

The first ECO round's route
---------------------------

.. code-block:: text

   eco: route 1 stopped on 1 pins without access; 130 nets around them to route again
   eco: route 2 stopped on 1 pins without access; 147 nets around them to route again
   eco: route 3 left 587 violations; 6426 nets at and around them to route again
   eco: route 4 left 587 violations; 6426 nets at and around them to route again

Routes 1 and 2 stopped with DRT-1231 on the scan enable pins of
``u_staging.g_entry[37].entry_q[3]_reg`` and ``g_entry[3].entry_q[16]_reg``.
Routes 3 and 4 ran their 64 iterations and left the same 587 violations
(181 end-of-line keep-out, 109 metal spacing, 97 shorts, 62 cut spacing
and others), all in the north strip, most between x = 140 and 260 um and
y = 268 and 284 um (``eco_drc_3.rpt``). The round was stopped in its fifth
route, about 2 h 10 min after it started, before it wrote its database. By
columns of 20 um, the north strip's rows hold 61 to 69% of cells between
x = 140 and 240 um on this global route and 62 to 69% on revision C's, so
the density there alone does not tell the two apart. The cause was not
found.

Two changes for the next run, committed but not yet run in the flow:

- ``eco_route_attempts`` lets a round route six times where routes stop on
  pins without access, instead of three.
- Revision F's second round sizes down the cells of every path that keeps
  its setup margin (``eco_area_recovery {eco2 100}``) and always runs. With
  the first round's 685 hold cells (BUFx2, 0.073 um2 each) the top would
  hold about 3,530 um2, and the spares add 25.19 um2 against the goal of
  3,535 um2. On the routed database before the first round, in a script
  outside the flow (``repair_timing -recover_power`` with a setup margin of
  40 ps): 100% of the paths took 208 um2 off 2,092 cells, 50% took 41 um2
  off 578 and left 63 more pins over a slew or capacitance limit, and 20%
  resized one cell. That script read setup -126 ps on ``u_slice7/bc_op[0]``
  where the flow read +4.2 ps, since it lacks the flow's slice clock
  figures, so only its area figures are used.

An experiment at the end of the session ran the first round with the
recovery in it instead (a copy of the flow outside the repository, in
``/var/cache/lag_exp``):

.. code-block:: text

   eco: area recovery at 100% of the paths: 3490.2 um2 of cells, 3249.6 after it, 3252.9 after the slew repair
   eco: hold repair: 99 cells for shift paths at 6 ps, 597 cells for port paths at 13 ps, 0 cells for register paths at 10 ps, 0 cells for macro paths at 12 ps
   eco: 3120 new, moved or resized cells, 5044 nets to route again, and 6175 beside them
   eco: route 1 stopped on 1 pins without access; 120 nets around them to route again

Its first route stopped on the same pin as the round above,
``u_staging.g_entry[37].entry_q[3]_reg/SE``, after 658 violations at its
first iteration, and it was still routing when the session ended.

Revision D's slice at the release bars
--------------------------------------

``make release-revd-slice RELEASE_JOBS=6``, beside the top's route:

.. code-block:: text

   SIGNOFF PASS lag_slice_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift lag_slice: PASS (4 chains, 3818 flops, 63 s)
   spares: PASS, 20 complete clusters in build/revd/lag_slice/6_final.odb

with the floorplan check of revision C's placed slice, exit status 0.

Revision E's ECO out of the build
---------------------------------

``flow/reve.mk`` keeps only ``reve-sources``, which revision F's sources
start from. ``reve-top``, ``signoff-reve``, ``release-reve``,
``handoff-reve`` and ``reve-paths`` left the Makefile, and CI's step
``reve_top_function`` left CI: revision F's bench holds revision E's test
(``+test=ecc_log``). ``make release`` now names revisions C, D and F, and
was not run.

CI
--

``bash .ci/run`` with an empty HOME in clean clones of ``591700c``,
``9490ee3`` and ``2dcec91``: 18 passed, 0 failed, exit status 0, each.
