R28 Release 1.1: the top bench's LINK wait, and one clean run of every revision
===============================================================================

The top bench's wait for LINK
-----------------------------

R27's second sign-off run of ``lag_top_revc`` failed its coverage check on
``test=core_reset``: the bench's ``do_wait_link`` polled LINK as soon as a
one-cycle core reset ended, read the 1 from before the reset, and went on to
read SEQ_STATUS with the link down. Commit ``3a15e4c`` changes the task in
``tb/lag_top_tb.sv``, which the lock no longer holds; ``tb/lag_top_tests.svh``,
the bucket bank backdoor, the reset-x benches, the macro models, the
reference model and both patches in ``eco/`` are unchanged, and the lock
check passes (``signoff run --only lock``, all six configurations, below).

The interface specification, section Access timing, bounds LINK from the
edge at which each reset is first sampled low and high again: 0 within 8
``clk`` edges of either reset, 1 within 18 ``clk`` edges after the later
reset is released. The mended wait:

- takes the resets first sampled low since LINK last read 1, the earliest
  low edge L and the latest release R, from the bench's own reset monitor;
- reads LINK at the first ``axi_clk`` edge at or after L + 8 and fails on a
  1 there when that read samples at or before the later of L + 8 and R
  (``LINK still 1 at edge ...``);
- polls while a read can still end before R + 18, then reads at the first
  ``axi_clk`` edge at or after it, and fails on a 0 read at or after the
  bound (``LINK still 0 at edge ...``);
- prints one line a wait with both reads and both bounds.

A LINK read returns the value at its address handshake, which falls on an
``axi_clk`` edge, every second ``clk`` edge; an idle slave takes the
address at the second ``axi_clk`` edge after it is presented, and a read
takes at least four ``clk`` edges. Each bound is therefore held to the edge
when it falls on an ``axi_clk`` edge, one ``clk`` edge late when it does
not, and later only while the slave holds its ready low. The comment in the
task says so.

What the reads could judge
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ten tests at seed 1 the wait ran 174 times (78 on revision A's
sources, 96 on revision B's). Its read at the fall bound read 0 in 142 of
them. It sampled at or before the later of the fall bound and the release,
where a 1 is judged, in 4 of them (two a revision: the one-cycle core resets
with the handshake idle). In the others it sampled later: during an AXI
reset the slave has its readies low, after a reset that met an access the
slave takes no read until that access has ended, and after a long core
reset or the power-on reset the test calls the wait only after the release.
Such a read reads 0 (the fall seen) or 1, which the specification allows
once the bound and the release have passed, so the wait cannot tell a stale
1 from the rise there. This is a weakness of the check, which the README
lists: with the temporary change below, one stale 1 read two edges after its
bound (edge 13,108, the slave still finishing an access) passed the wait,
and the test failed on the SEQ_STATUS read that followed instead.

The check seen to fail
~~~~~~~~~~~~~~~~~~~~~~

A temporary change to a copy of revision A's ``rtl/lag_link_axi.v`` (not
committed) sets ``down`` three ``axi_clk`` cycles late after a core reset or
a dropped ``up``::

   +  reg [2:0] down_late;
   +  always @(posedge clk) down_late <= {down_late[1:0], down_set & ~rst};
      always @(posedge clk) begin
   -    if (down_set) begin
   +    if (rst | (down_late[2] & down_set)) begin

The bench built from it, seed 1: nine tests pass, ``test=core_reset`` fails::

   ERROR edge 12595 (12594.0 ns): LINK still 0 at edge 12592: the release at edge 12572 bounds it at 12590
   ERROR edge 13121 (13120.0 ns): SEQ_STATUS read response 2
   ERROR edge 13613 (13612.0 ns): LINK still 1 at edge 13608: the reset at edge 13599 (released at 13600) bounds it at 13608
   ERROR edge 13621 (13620.0 ns): SEQ_STATUS read response 2
   ERROR edge 14171 (14170.0 ns): LINK still 1 at edge 14168: the reset at edge 14160 (released at 14161) bounds it at 14168
   ERROR edge 14179 (14178.0 ns): SEQ_STATUS read response 2

Bench runs
~~~~~~~~~~

The bench was built as sign-off builds it (Verilator, ``--x-initial
unique``), from the files that ``designs/lag_top.json`` names.

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - Result
   * - Revision A's sources
     - ten tests, seeds 1 to 8
     - 80 of 80 pass
   * - Revision B's patched sources (``eco/revb_tb.patch`` applies to the
       mended bench, its third hunk 97 lines lower)
     - ten tests, seeds 1 to 8
     - 80 of 80 pass
   * - Revision B's patched sources with toggle coverage, R27's failing
       build
     - ``test=core_reset`` at seeds 1 to 3; the ten tests at seed 1
     - all pass
   * - The same toggle build with the bench of ``6edc2a0``
     - ``test=core_reset``, seed 1
     - fails as in R27: ``ERROR edge 14531 (14530.0 ns): SEQ_STATUS read
       response 2``
   * - Revision A's sources with the temporary change above
     - ten tests, seed 1
     - ``test=core_reset`` fails, nine pass

``signoff run --only lock,design,bench,coverage,mutants`` on each
configuration, each with its own output folder (revision C's top with
revision B's slice views named by ``-D slice_views``, as CI does). Five ran
with ``-j 3``, two at a time, on commit ``3a15e4c`` in the session before
the clean run; that machine was then replaced, and their figures below are
as read from their logs then. ``lag_slice_revb`` ran with ``-j 2`` beside
the clean run, on ``893d6e0``, which changes only the README:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Mutants caught (all, control)
     - R22 or R24
   * - ``lag_top``
     - 5 passed
     - 90.0%, 90.0%
     - 90%, 90%
   * - ``lag_top_revb``
     - 5 passed
     - 90.0%, 85.0%
     - 90%, 85%
   * - ``lag_top_revc``
     - 5 passed
     - 90.0%, 85.0%
     - 90%, 85% (R27)
   * - ``lag_slice``
     - 5 passed
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - ``lag_slice_revb``
     - 5 passed
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - ``lag_slice_revc``
     - 5 passed
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The top's surviving mutants are those of R27: the SEC-DED decoder's
constant (12), ``~up`` stuck at 1 in the link's acknowledge (15), a scan
gate's enable (21), a slice's ``ingress_accepted`` (92), the AXI slave's
``read_core & ~link_down`` stuck at 0 (102) and, in revision B,
``clear_valid`` in the activity unit (108). Mutants 15 and 102 sit on the
link, and survived before the change too; the change lets no mutant
survive that was caught before.

One clean run of every revision
-------------------------------

A clone of ``893d6e0`` (``3a15e4c`` with only the README changed), with
``build/`` linked to an empty folder on a machine that started this session
with an empty cache, ran ``make -j3 release`` from 06:37:17 UTC. Each
sign-off ran with ``SIGNOFF_JOBS=4``. Beside it ran, on other clones, the
``--only`` run of ``lag_slice_revb`` above (06:37 to 06:50, ``-j 2``) and
CI with an empty HOME, under ``nice -n 19`` (09:46 to 10:47: 14 steps
passed, 0 failed).

Databases
~~~~~~~~~

Every database and view was written by 10:33 (3 h 56 min): revision A's
slice at 07:43, revision C's slice at 07:49, revision B's slice at 08:19,
revision C's top at 10:16, revision A's top at 10:29 and revision B's top
at 10:31, with their views two to four minutes later. Both tops routed and
ran their ECO rounds side by side, and the machine's load stood at 20 to
31 from 08:40 to 10:10 (CI included), which is why the tops took longer
than in R26.

The routed netlists' MD5 sums::

   823fe56f89aef14710e7e6c1df3fae43  build/lag_slice/6_final.v
   8944202ad6df99c91038e8cac37eccf3  build/lag_top/final.v
   07dca14f412a9cb857bbbc6a24f346e8  build/revb/lag_slice/6_final.v
   8944202ad6df99c91038e8cac37eccf3  build/revb/lag_top/final.v
   817a94c99d118900a2c0a2da38ba23c1  build/revc/lag_slice/6_final.v
   533a74431ce117aec43a2cf1981639a6  build/revc/lag_top/final.v
   6dc5046185c3e756b6885c9c5b092ab8  build/revc/lag_top/final.def

Revisions A and B have R26's sums (``823fe56...``, ``8944202...``,
``07dca14...``; revision B's top netlist is revision A's). R27's build is no
longer on the machine, which was replaced since; its sums, as read in an
earlier session, were ``817a94c...`` for revision C's slice netlist,
``533a744...`` for its top netlist and ``6dc5046...`` for its top DEF, so
revision C's netlists and top DEF repeat R27's. The top's SPEF differs
(``7c5f017...`` against ``9b1c6fd...``), as it carries the time of its
writing in its ``*DATE`` line.

Sign-off at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three sign-offs started when the last database was done, at 10:33::

   SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_slice_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lag_top_revc: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lag_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``release: true``. The slices' reports were written at
11:07, the tops' at 12:28 to 12:31. In each of the six, the record check
passed every item, and all 14 recorded figures of each configuration, 84 in
all, equal the rows of ``runs/signoff.csv`` to the six digits it keeps
(read from each ``report.json``). The figures the README gives:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, hold (ps)
     - Lines, branches
     - Mutants (all, control)
   * - ``lag_slice``
     - +46.7, +8.2
     - 100%, 100%
     - 93.3%, 95.0%
   * - ``lag_slice_revb``
     - +45.8, +7.6
     - 100%, 100%
     - 93.3%, 95.0%
   * - ``lag_slice_revc``
     - +36.9, +9.4
     - 100%, 100%
     - 93.3%, 95.0%
   * - ``lag_top``
     - +16.7, +16.1
     - 98.88%, 98.35%
     - 90.0%, 90.0%
   * - ``lag_top_revb``
     - +16.7, +15.5
     - 98.88%, 98.35%
     - 90.0%, 85.0%
   * - ``lag_top_revc``
     - +19.7, +11.4
     - 98.88%, 98.35%
     - 90.0%, 85.0%

Own checks
~~~~~~~~~~

::

   scan shift lag_slice: PASS (4 chains, 3816 flops, 52 s)       revision A
   scan shift lag_slice: PASS (4 chains, 3818 flops, 51 s)       revisions B and C
   scan shift lag_slice: PASS (4 chains, 3818 flops, 50 s)
   eco flops: PASS                                               revision B
   scan shift lag_top: PASS (35 chains, 34260 flops, 1571 s)     revision A
   scan shift lag_top: PASS (35 chains, 34276 flops, 1549 s)     revision B
   scan shift lag_top: PASS (35 chains, 34276 flops, 1484 s)     revision C
   reset-x: PASS (4 runs, 99 to 104 s), each revision
   flat timing func SS, func FF, shift SS, shift FF: PASS, each revision

The ECO flop check found the two new registers on leaf net
``clknet_leaf_120_clk_regs`` of revision A's tree, with their scan enable
from an existing net and both on the chains. Flat timing, from each
revision's ``flat_timing/*/summary.rpt``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS, hold at FF (ps)
     - ``clk`` insertion, inside a slice, skew (ps)
     - ``axi_clk`` insertion, skew (ps)
   * - A
     - +10.6, +9.1
     - 564.0, 155.0, 64.7
     - 535.9, 4.0
   * - B
     - +10.9, +7.9
     - 564.0, 162.1, 64.7
     - 535.9, 4.0
   * - C
     - +19.7, +8.5
     - 424.1, 159.9 to 160.6, 50.7
     - 413.0, 6.5

Each equals the README's figure from R17, R22 and R27.

Hand-off and time
~~~~~~~~~~~~~~~~~

``make handoff`` wrote 16 files and a manifest for each revision to
``build/handoff/reva``, ``revb`` and ``revc`` at 13:17:52. The make
printed ``release: exit status 0 after 24034 s`` and ended at 13:17:52:
6 h 40 min from the start time above, of which 3 h 56 min built the databases, 34 min signed
off the slices (three side by side), 1 h 23 min signed off the tops (three
side by side, the DRC windows most of it) and 47 min ran the tops' own
checks and the hand-off.

The issue asked the run to end within six hours of the session's start; it
ended 6 h 41 min after it, 41 minutes over. Two choices cost the time: both
tops routed and ran their ECO rounds side by side with CI beside them, and
``make release`` signs off a revision's slice only in the same target as
its top, after both are built, so the slices, built with their views from 07:45 to 08:22, were
signed off only from 10:33.
