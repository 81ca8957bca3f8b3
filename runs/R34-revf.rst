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
