R34 Revision F: the short-reset mends, their test, and a new layout of the top
==============================================================================

The machine of this session started with an empty build folder, so revision
C's slice and top and revision D's slice were rebuilt from ``a9aecee``'s make
rules beside the work (``make -j2 revd-slice``, ``make revc-top``). Revision
C's slice came out with the floorplan and scan-target check passing on its
placed database (51.9% at the start of placement, four chains of 954 and 955
flops, 0 flops off a chain).

Cause of the link hang
----------------------

Revision E's core end raised ``up`` on ``~up & down_sync & ~req_sync & ~ack &
~busy``. After a core reset it could take a ``down_sync`` that still showed a
down from before the reset, so ``up`` was low for one ``clk`` cycle between
two ``axi_clk`` edges, and the AXI end, which leaves down only after it has
seen ``up`` low and then high, never saw the low. A scratch model of the two
link ends and the four reset synchronizers (``iverilog``, no commands) swept
342 pairs of short resets and hung in 6 on revision E's RTL, 0 on the mend.

The mend went through three forms, each judged by the bench test below:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - A token that the core end changes when ``up`` falls, echoed by the AXI
       end while it sees ``up`` low; ``up`` rises only on an echo of the
       current token
     - no hang; an AXI reset and then a one-cycle core reset 8 edges later
       let LINK read 1 at the core reset's edge +8 (3 of 515 pairs)
   * - The token changed at the start of either reset instead
     - wrong: two changes before the AXI end echoed the first brought the
       one-bit token back to the stale echo, ``up`` rose at once and LINK
       read 1 while the link was not up (6 errors, a WR_GROUP answered with
       SLVERR after it)
   * - The token changed when ``up`` falls, the core end taking each reset
       from its first low sample, ``up`` held low in the cycle after a
       reset, and the AXI end forgetting a low seen before a reset while
       ``up`` still reads high
     - every check passes (below)

In the first form the AXI end had seen ``up`` low before the core reset and
left down on a ``up_sync`` that still read high, which is what the last clause
of the third form stops.

Cause of the late response
--------------------------

Revision E's slave took its reset from the two-flop synchronizer alone, so it
ran for two ``axi_clk`` edges after the first low sample and could raise a
response after a one-cycle reset. Reset from the first low sample through the
flop output, the slave still raised BVALID at the edge of the first low
sample, which the master then took at the release edge (a WR_GROUP with the
reset at H+12). Reset from the edge that samples ``axi_rst_n`` low, through
the release of the synchronizer, every case passes.

The first layout of that form (``a9aecee``) reset the whole slave from the
port. Its global route needed far more hold repair than revision C's:

.. code-block:: text

   revision C: grt: hold repair: 24 cells for shift paths at 14 ps, 1768 cells for port paths at 14 ps, ...
   revision F: grt: hold repair: 177 cells for shift paths at 14 ps, 3037 cells for port paths at 14 ps, ...

The port's minimum input delay of 0 ps met some 230 flop inputs of the slave
against the clock's insertion delay, and the extra 1,400 or so buffers would
have taken the top past its cell-area goal of 3,535 um2 (revision D's top
stood at 3,502.13 um2). The run was stopped after the global route, and in
``caebf5e`` only the handshake flops (the state, the three readies and the
two valids) take the early reset. The response data, the command fields and
the AXI registers keep the synchronized reset. Every bench run passed again
on that RTL before the second layout started.

The test
--------

``eco/revf/2_link_reset_tb.patch`` was written from the specification and the
issue by another author than the RTL's, with ``test=reset_pairs`` and
``test=axi_reset_cut`` and a run ``test=short_resets`` of both, which the
sign-off bench runs as its twelfth run.

- ``reset_pairs``: 515 pairs. The first reset is of either domain, one to
  three cycles, at and between ``axi_clk`` edges, after an odd and an even
  number of core-bound accesses; the second is one cycle, 4 edges before to
  36 edges after. Each pair is followed by LINK reads at the later reset's
  start +8 (must read 0, reached in 489 pairs) and up to its release +18
  (must read 1), then a WR_GROUP checked by lookups in all eight slices.
- ``axi_reset_cut``: 36 cases, a one-cycle AXI reset first sampled low at
  H+0 to H+16 of a WR_GROUP write or a SEQ_STATUS read, each with its ready
  high and low. No BVALID or RVALID of the cut access from the release on,
  none withdrawn without its handshake out of reset, readies low at the
  release, and the next accesses complete.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision E's RTL
     - Revision F's RTL
   * - ``short_resets`` (``LAG_BUCKETS`` 1024)
     - BENCH FAIL, 27 of 515 pairs (9 hangs, 18 LINK 1 at the fall bound),
       then the error cap
     - BENCH PASS, 515 pairs, 36 cuts
   * - ``axi_reset_cut`` alone
     - BENCH FAIL, 18 of 36 cases with the cap raised
     - BENCH PASS
   * - ``short_resets`` at ``LAG_BUCKETS`` 1536 and 768
     - not run
     - BENCH PASS
   * - the 11 earlier runs
     - BENCH PASS
     - BENCH PASS

Function sign-off
-----------------

``signoff run signoff/lag_top_revf.toml -D slice_views=build/revd/lag_slice/views
--only lock,design,bench,coverage,mutants -j 4`` on ``caebf5e``'s RTL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 929 s

Lines 98.9%, branches 98.4%, mutants 27 of 30 (90.0%) and 17 of 20 in
control (85.0%), the bars of revision B's top. The six survivors are those
that R19 and R22 describe: the SEC-DED constant of slice 2, the core link's
acknowledge clear with ``~up`` stuck at 1, the scan gate of chain 12, the
group table's read enable of slice 4, the AXI read data while
``s_axi_rvalid`` is low (``lag_axi_slave.v:160``, in the logic of
``rdata`` only), and ``clear_valid`` in ``lag_activity.v:46``. The same run
on ``a9aecee``'s RTL gave the same figures, and its bench runs took 41 s
together under a load average near 20, which sign-off noted as over its
40 s.

Revision D's slice
------------------

``make signoff-slice-revd SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` on this
machine's rebuild:

.. code-block:: text

   SIGNOFF PASS lag_slice_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spares: PASS, 20 complete clusters in build/revd/lag_slice/6_final.odb

with the scan shift of its four chains and the floorplan check of revision
C's placed slice passing. Revision C's rebuilt netlists and top DEF have
R28's MD5 sums (``817a94c...``, ``533a744...``, ``6dc5046...``), and the
floorplan check passed on its placed top too.

The layout of revision F's top
------------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Reached
     - Result
   * - 1, ``a9aecee``
     - global route
     - 3,037 hold cells on port paths (revision C 1,768); stopped, see above
   * - 2, ``caebf5e``
     - placement
     - ``FAILED: scan: g_scan_gate\[9\].u_in.u_and is not gated with scan_en``
   * - 3, ``26032e1``
     - routed, first ECO round
     - 0 router violations; setup -106.0 ps, hold -47.9 ps before the ECO

In try 2 the placement's repair had buffered the ``scan_en`` tree more than
eight levels deep, and the stitch's trace from a scan gate back to the port
stopped at eight. ``26032e1`` lets it follow 32 levels; the limit matters only
when the trace fails, so revisions A to C place as before.

Try 3 at its stages, against revision C's top on the same machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision C
     - Revision F
   * - Placement, func with ``scan_en`` 0
     - 
     - setup +1.0 ps, hold +4.6 ps
   * - Global route, before repair
     - setup -15.6 ps, hold -25.8 ps, 22,046 cells
     - setup -53.4 ps, hold -26.3 ps, 22,716 cells
   * - Global route, hold repair (shift, port paths)
     - 24, 1,768 cells
     - 176, 2,217 cells
   * - Global route, after repair
     - setup +25.3 ps, 23,866 cells, 3,461.4 um2
     - setup +19.1 ps, hold +12.1 ps, 25,147 cells, 3,581.7 um2
   * - Routed and extracted, before the first ECO round
     - setup -17.2 ps, hold +8.2 ps
     - setup -106.0 ps, hold -47.9 ps
   * - First ECO round's repair
     - 137 hold cells, 251 cells changed
     - 925 hold cells, 1,254 cells changed, 1,400 nets routed again

The global route's 1,281 more cells are mostly BUFx2 (7,676 against 6,606,
+78.0 um2) and repeaters (BUFx6f, BUFx8, BUFx12f, +41.4 um2). The worst
routed paths were the broadcast data to slice 7 (``bc_data[13]_reg`` to
``u_slice7``, -106.0 ps) and the reply valid to the staging file's clock
gates (``u_broadcast.rp_valid_q[4]_reg``, -90.5 ps), the paths into the
south row that revision C's global route already underestimated (README,
weak points). The RTL change touches neither, so the new placement alone
moved them. The first ECO round ended with 0 router violations after one
route of its 1,400 nets, and left the top at:

.. code-block:: text

   eco2: before: func: setup WNS -98.0 ps, TNS -16447.7 ps at the slow corner; func: hold WNS 3.8 ps at the fast corner; func: cells 26132 (LVT 2069, RVT 23282, SLVT 781, SLVT share 3.0%); shift and func: hold WNS -12.7 ps at the fast corner

The second round changed 320 cells (98 hold cells on port paths) and routed
with 0 violations; its result was not measured. Its setup repair gained 8 ps
in the first round, so the failing paths are not ones that sizing and
buffering at the ECO can mend: the placement of the south row's broadcast and
reply paths needs the work. The spare stage had started when the session's
time ran out, and revision F's finish, sign-off and own checks were not run.
``signoff/pending`` lists the top as not signed off. A quick timing script
outside the flow, which lacks the flow's slice clock figures, gave numbers
that do not compare with the flow's, and they are not used.

CI
--

``bash .ci/run`` with an empty HOME in a clean clone of ``caebf5e``: all 19
steps passed, and the run failed on the script's count of 16 steps, which
``26032e1`` raised to 19. In a clean clone of ``628e086``: 19 passed, 0
failed, exit status 0.
