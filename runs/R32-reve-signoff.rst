R32 Revision E's sign-off, and revision D's flat timing
========================================================

The build folder of R31 was still on the machine at the start of this
session, so its databases were used as they stood: revision C rebuilt with
R28's MD5 sums, revision D's slice and top as signed off in R31 on
``67856c4``, and revision E's ECO, which R31's session had started again on
that revision D top and which had ended (03:30 UTC) before that session
stopped. The stage's inputs have not changed since: ``flow/reve/top_eco.tcl``
and the files it reads are those of ``67856c4``.

Revision E's ECO on the signed-off revision D top
-------------------------------------------------

From ``build/reve/lag_top/logs/eco.log`` and
``reports/eco_summary.rpt`` (stage time 1,989 s). The held route of the
changed nets ended with 0 violations; the repair route, with 3,062
neighbouring nets as regular wires and the 209 nets around the flop
without pin access routed again, went from 1,429 violations after its first
iteration to 60, 33 and 0::

   eco: the repair route with 3062 neighbouring nets and 209 nets routed
   again around cells without pin access left 0 violations

Spare cells used, each slice's NOR2 input that was rewired, and the
distance from the cluster to that NOR2:

.. list-table::
   :header-rows: 1

   * - Slice
     - Form
     - Spare cells
     - Rewired pin (old net)
     - Distance
   * - 0
     - OAI21 and inverter
     - ``spare_n03_oai0``, ``spare_n03_inv0``
     - ``_20923_/A`` (``_00066_``)
     - 2.2 um
   * - 1
     - AOI21 and inverter
     - ``spare_n04_aoi0``, ``spare_n04_inv1``
     - ``_21112_/A`` (``_00201_``)
     - 1.9 um
   * - 2
     - OAI21 and inverter
     - ``spare_n04_oai0``, ``spare_n04_inv0``
     - ``_21310_/A`` (``_00197_``)
     - 1.4 um
   * - 3
     - OAI21 and inverter
     - ``spare_n05_oai0``, ``spare_n05_inv0``
     - ``_21502_/A`` (``_00190_``)
     - 19.8 um
   * - 4
     - AOI21 and inverter
     - ``spare_n03_aoi0``, ``spare_n03_inv1``
     - ``_21693_/A`` (``_00185_``)
     - 12.9 um
   * - 5
     - OAI21 and inverter
     - ``spare_n02_oai0``, ``spare_n02_inv0``
     - ``_21900_/A`` (``_00165_``)
     - 39.3 um
   * - 6
     - AOI21 and inverter
     - ``spare_n02_aoi0``, ``spare_n02_inv1``
     - ``_22098_/A`` (``_00160_``)
     - 41.5 um
   * - 7
     - AOI21 and inverter
     - ``spare_n05_aoi0``, ``spare_n05_inv1``
     - ``_22302_/A`` (``_00155_``)
     - 24.0 um

Sixteen spare cells of clusters n02 to n05 were used. Every spare pin was
reached with no router violation, so no slice had to move to another
cluster. The stage routed 60 nets again, which the summary lists by name:
the eight rewired inputs' new nets, the nets that the new gates read, and
the four clusters' tie nets (``spare_n02_low`` to ``spare_n05_low``). The
sign-off counts 260 nets rerouted against revision D's top, which takes in
the neighbours that the repair route moved.

Slack of the changed paths
--------------------------

``make reve-paths`` (``scripts/reve_paths.tcl``, added in ``c78d22f``)
reads revision D's top and then revision E's, each with its extracted
parasitics, and reports the worst path through each rewired pin in
functional mode, setup at the slow corner and hold at the fast corner. With
an empty summary it fails (``paths: no rewired pin found``), as it should.

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup before, after (ps)
     - Hold before, after (ps)
   * - 0
     - +579.8, +464.1
     - +59.8, +74.1
   * - 1
     - +526.1, +304.1
     - +56.1, +52.5
   * - 2
     - +520.9, +449.3
     - +63.4, +71.0
   * - 3
     - +527.4, +354.4
     - +58.2, +102.1
   * - 4
     - +551.6, +332.0
     - +59.0, +100.1
   * - 5
     - +529.9, +327.0
     - +62.5, +121.3
   * - 6
     - +538.3, +269.3
     - +59.9, +120.9
   * - 7
     - +533.6, +228.3
     - +59.7, +108.6

At the log registers (every path into them, from the ECO's own reports):
setup +96.3 ps before and +96.4 ps after, hold +24.5 and +24.4 ps.

Sign-off of revision E's top
----------------------------

``make signoff-reve SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on ``70f3d4d``
(03:54 to 04:15 UTC for the sign-off itself):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       6 of 6 items passed, 106 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1318 s
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF PASS lag_top_reve: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (R31)
     - Revision E
   * - Cells added, removed, resized, moved
     - 288, 0, 0, 0
     - 0, 0, 0, 0 (goals 0)
   * - Nets rerouted
     - 218
     - 260
   * - Cell area, power
     - 3,502.13 um2, 288.608 mW
     - 3,502.13 um2, 288.609 mW
   * - Setup WNS at SS, hold WNS at FF
     - +18.9 ps, +11.4 ps
     - +18.5 ps, +10.9 ps (goals +10 and +5)
   * - Clock latency, skew, clock slew
     - 410.0 ps, 50.7 ps, 50.3 ps
     - 410.0 ps, 51.1 ps, 51.7 ps
   * - IR drop, DRC, router violations
     - 0.83%, 0, 0
     - 0.83%, 0, 0
   * - Mutants caught
     - 90.0%, 85.0%
     - 90.0%, 85.0% (bars 90.0% and 85.0%)

``--record`` wrote these 14 figures to ``runs/signoff.csv``, committed in
``9a4f9d0``. The same make then ran revision E's own checks on the same
build: scan shift passed (``scan shift lag_top: PASS (35 chains, 34276
flops, 1130 s)``), reset-x passed (``reset-x: PASS (4 runs, 51 s)``), and
flat timing passed in both modes at SS and FF:

.. code-block:: text

   compare: func_SS  setup    18.5 ps (goal 10), hold   34.5 ps (goal 5) PASS
   compare: func_FF  setup   187.0 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: shift_SS setup  3365.5 ps (goal 10), hold   34.5 ps (goal 5) PASS
   compare: shift_FF setup  3641.9 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: func_SS  clk_insertion       424.7 ps against  424.1 ps (+0.6, tolerance 5) PASS
   compare: func_SS  clk_skew             51.1 ps against   50.7 ps (+0.4, tolerance 5) PASS
   compare: func_FF  clk_insertion       287.1 ps against  287.2 ps (-0.1, tolerance 5) PASS
   compare: func_FF  clk_skew             50.9 ps against   51.1 ps (-0.2, tolerance 5) PASS
   compare: PASS

Revision D's flat timing
------------------------

``make flat-timing-revd`` on the signed-off revision D top, which R31 had
left unfinished, passed (03:54 to 04:01 UTC):

.. code-block:: text

   compare: func_SS  setup    18.9 ps (goal 10), hold   35.0 ps (goal 5) PASS
   compare: func_FF  setup   187.0 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: shift_SS setup  3365.5 ps (goal 10), hold   35.0 ps (goal 5) PASS
   compare: shift_FF setup  3641.9 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: func_SS  clk_insertion       424.1 ps against  424.1 ps (+0.0, tolerance 5) PASS
   compare: func_SS  clk_skew             50.7 ps against   50.7 ps (+0.0, tolerance 5) PASS
   compare: func_FF  clk_insertion       287.3 ps against  287.2 ps (+0.1, tolerance 5) PASS
   compare: func_FF  clk_skew             51.2 ps against   51.1 ps (+0.1, tolerance 5) PASS
   compare: PASS

The flat comparison holds insertion delay and skew of both clocks to R28's
flat figures; it does not measure clock slew. Clock slew is held within
5 ps of revision C's by the goals of each level's sign-off (slice 36.9 ps,
top 50.1 ps in R28), not flat.

CI
--

``bash .ci/run`` with an empty HOME in a clean clone of ``9a4f9d0``
passed 16 of 16 steps (04:24 to 04:38 UTC), among them revision E's bench
step (``reve_top_function``).

Records
-------

The sign-off's report folder and log, the ECO's log and reports, and the
changed paths' reports are kept in the build folder's ``records/R32``; the
figures above are from them. Release 1.2's clean run started at 04:15 UTC
on ``9a4f9d0`` and is recorded in R33.
