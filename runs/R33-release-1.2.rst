R33 Release 1.2: one clean run of revisions C, D and E
=======================================================

The run
-------

A clone of ``9a4f9d0`` (R32's sign-off rows of revision E on top of
``70f3d4d``), with ``build/`` linked to an empty folder, ran
``make -j3 release`` from 04:15:37 UTC, after revision E had passed
sign-off on this session's build (R32). Each sign-off ran with
``SIGNOFF_JOBS=4`` (the target's default). Beside it ran, on the working
checkout, revision E's own checks and revision D's flat timing of R32,
``make reve-paths``, and CI with an empty HOME on another clone of
``9a4f9d0`` (04:24 to 04:38 UTC, 16 of 16 steps passed).

Databases
---------

From the databases' times in the run's build folder: revision C's slice at
04:45, revision D's slice at 05:00, revision C's top at 05:44, revision D's
top at 06:22 (spare stage 2,113 s) and revision E's top at 06:59 (ECO stage
2,188 s), each with its views one to two minutes later.

The make printed the MD5 sums of revision C's routed netlists and top DEF
at its end::

   817a94c99d118900a2c0a2da38ba23c1  build/revc/lag_slice/6_final.v
   533a74431ce117aec43a2cf1981639a6  build/revc/lag_top/final.v
   6dc5046185c3e756b6885c9c5b092ab8  build/revc/lag_top/final.def
   release: exit status 0 after 14102 s

They are R28's (``817a94c...``, ``533a744...``, ``6dc5046...``). Revision
D's slice and top and revision E's top have the same netlist and DEF sums
as the databases that R31 and R32 signed off on the working build:

.. code-block:: text

   2194fe6ca7abefb5ac27d0a26f696617  revision D's slice netlist
   54d486bc9d9d17c0e6b7a1e0552c2a83  revision D's slice DEF
   43e87d92de293ecf25f11bb04739960b  revision D's top netlist
   e33936731354d39ba8d47e8c0a189ac6  revision D's top DEF
   33c954ef62e7db8bfde27e9033595c6d  revision E's top netlist
   0f38c5ada61e43fb8d33fb58d7b34488  revision E's top DEF

Sign-off at the release bars
----------------------------

.. code-block:: text

   SIGNOFF PASS lag_slice_revd: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_top_revd: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS lag_top_reve: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each figure that ``runs/signoff.csv`` records for the three configurations
(R31 and R32, with ``--record``) equals this run's, as a comparison of the
run's ``report.json`` files with the file showed: setup and hold slack,
cell, core and die area, power, wire length, timed and excepted endpoints,
exceptions, synthesized cells and the bench's rates.

The lock check had nothing to compare in the clone, which holds no copy of
the specification's lock beside it. ``signoff run --only lock`` of the
three configurations from the working checkout, whose locked files equal
``9a4f9d0``'s, passed (``PASS lock 2 of 2 items passed``, each).

Own checks
----------

.. code-block:: text

   scan shift lag_slice: PASS (4 chains, 3818 flops, 26 s)                revision D
   spares: PASS, 20 complete clusters in build/revd/lag_slice/6_final.odb  revision D
   scan shift lag_top: PASS (35 chains, 34276 flops, 1025 s)              revision D
   spares: PASS, 24 complete clusters in build/revd/lag_top/final.odb      revision D
   reset-x: PASS (4 runs, 57 s)                                          revision D
   compare: PASS                                                         revision D, flat timing
   scan shift lag_top: PASS (35 chains, 34276 flops, 1107 s)              revision E
   reset-x: PASS (4 runs, 49 s)                                          revision E
   compare: PASS                                                         revision E, flat timing

Flat timing against revision D's goals and R28's flat clock figures:

.. code-block:: text

   revision D
   compare: func_SS  setup    18.9 ps (goal 10), hold   35.0 ps (goal 5) PASS
   compare: func_FF  setup   187.0 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: func_SS  clk_insertion       424.1 ps against  424.1 ps (+0.0, tolerance 5) PASS
   compare: func_SS  clk_skew             50.7 ps against   50.7 ps (+0.0, tolerance 5) PASS
   revision E
   compare: func_SS  setup    18.5 ps (goal 10), hold   34.5 ps (goal 5) PASS
   compare: func_FF  setup   187.0 ps (goal 10), hold    8.5 ps (goal 5) PASS
   compare: func_SS  clk_insertion       424.7 ps against  424.1 ps (+0.6, tolerance 5) PASS
   compare: func_SS  clk_skew             51.1 ps against   50.7 ps (+0.4, tolerance 5) PASS

The shift mode's and the fast corner's clock lines passed too; the run's
log holds them. The flat check measures no clock slew (README, weak
points).

``make check-spares-faults`` failed the spare check on each of its four
faulty copies, as it should:

.. code-block:: text

   spare faults: cluster_removed failed the check as it should: spares: _20059_ lies 18.1 um from the nearest complete cluster
   spare faults: gate_removed failed the check as it should: spares: cluster c00 is incomplete: 0 of 1 aoi
   spare faults: input_untied failed the check as it should: spares: input spare_c05_nand1/B is not tied low by spare_c05_tie0
   spare faults: spare_in_channel failed the check as it should: spares: spare_n07_xor0 stands in a channel at 165.35, 135.00 um

Hand-off
--------

.. code-block:: text

   handoff: C: wrote 16 files to build/handoff/revc
   handoff: D: wrote 16 files to build/handoff/revd
   handoff: E: wrote 16 files to build/handoff/reve

Revision E's hand-off holds revision D's slice, as the plan gives. The make
ended at 08:10:35 UTC with ``release: exit status 0 after 14102 s``
(3 h 55 min).

Revisions A and B
-----------------

Revisions A and B stand from release 1.1 (``893d6e0``, R28). No file that
their builds read has changed since:

.. code-block:: text

   $ git diff --stat 893d6e0 9a4f9d0 -- rtl tb model murphi constraints designs \
       eco/*.patch flow/*.tcl flow/top flow/revc flow/slice.mk flow/top.mk \
       flow/revb.mk flow/revc.mk flow/checks.mk flow/reports.mk flow/tests.mk \
       scripts/handoff.sh scripts/scan_shift.tcl scripts/reset_x.sh \
       signoff/lag_slice.toml signoff/lag_top.toml signoff/lag_slice_revb.toml \
       signoff/lag_top_revb.toml signoff/*.limits.toml .ci
    designs/lag_top_reve.json | 108 ++++++++++++++++++++++++++++++++++++++++++++++
    1 file changed, 108 insertions(+)

The one file listed is new and names revision E's sources. The Makefile
changed in that span only in its hand-off and release targets
(``handoff-reva`` to ``handoff-reve``, ``release``, ``release-1.1``,
``release-revd``, ``release-revd-slice``, ``release-revd-top``,
``release-reve``) and by including ``flow/revd.mk`` and ``flow/reve.mk``.
Those define only new variables (``REVD_*``, ``REVE_*``, ``SPARE_FAULTS``
and the function ``stage_label``; none is set in another make file) and new
targets, so the rules that build revisions A and B are unchanged. The
other files changed in the span are revision D and E's flow, checks and
configurations, ``scripts/ci.sh``, ``flow/images.mk`` (revision D's
picture), ``signoff/pending`` (two rows of revision C's misses) and the
records and documents.
