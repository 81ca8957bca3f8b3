R22 Revision B bench and sign-off
=================================

Revision B's bench is revision A's with ``eco/revb_tb.patch`` applied by
``make revb-sources``. It ran on the patched RTL, then both levels of
revision B went through ``signoff run`` and the project's own checks, on
R21's slice and revision A's top (R17) with the revision B slices.

Bench
-----

The patch takes the erratum window out of the reference model's packet-order
check, so any lookup that returns the new destination within the aging
interval after one that returned the old fails. ``test=erratum`` then
expects, in the trial slice:

- every COMMIT registered at t = a+4, a+5 and a+6 against a lookup accepted
  at edge a, in every bank, suppressed and replied active, the entry
  retried after a full aging wait and then committed (the Murphi
  counterexamples in ``tests/cases`` are among these offsets);
- lookups at the write edge and one edge later returning the old
  destination when the COMMIT is suppressed, so nothing is forwarded;
- the first COMMIT outside the window (edge -3) committing, with its first
  lookup taking the new destination through the bypass;
- a COMMIT meeting lookups of a neighbouring bucket, one address bit away,
  committing in every slice in one round;
- a stalled entry resumed with lookups in every cycle in the seven slices
  that have committed, and committing.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Revision B bench, slice (``build/h3/slice``, ``-j 4``)
     - 10 runs pass; mutants 28 of 30 and 19 of 20
   * - Revision B bench, top (``build/h3/top``, ``-j 4``)
     - 10 runs pass; ``FIGURE lookup_rate 1.0000``, ``FIGURE copy_rate
       1.0000``; lines 98.9% (708 of 716), branches 98.3% (357 of 363);
       mutants 27 of 30 and 17 of 20
   * - Revision A bench on revision A (``build/h3/top_reva``, ``--only bench``)
     - passes, and ``test=erratum`` prints ``revision A erratum shown``
   * - Revision B bench on revision A's RTL (scratch build)
     - ``test=erratum`` fails with 34 packet-order errors, such as ``old dest
       14 at edges 5670 to 5672, new dest 13 at edge 5673``; the other runs
       pass
   * - Revision B bench on a copy whose bypass takes its hit from the request
     - fails: ``packet order: ... new dest 13 at edge 3837``
   * - ``make model``
     - ``model: all runs met their expectation``; ``pipeline-revb-no-early``
       and ``pipeline-revb-no-late`` still end in ``packet order: new
       destination within the aging interval``

No mutant of sign-off's draw fell in the new logic at either level, so 23
copies of the revision B RTL with the new logic broken by hand ran against
the whole bench. Eleven were caught: dropping the compare of the lookup at
t-6, t-5 or t+1, dropping the activity bit, dropping the address compare of
any one stage, ignoring bit 0, 3 or 9 in one compare, and returning the reply
or the write enable to revision A. Six survived as logically equivalent: the
valid and error terms of the compares, since a lookup that is not valid or
has an error carries a zero slot and the t+1 term is always combined with
the I5 state. Six survived because nothing at the ports shows them:

- The migrating qualifier (design review DR-2). With it removed, the
  committed slices reply active 44 times instead of 40, but the sequencer
  keeps each slice's commit bit once set and ignores those replies, so the
  entry still commits. The slice bench below catches it.
- The raw state bits: no command leaves a stable slot with one flipped
  state bit under a COMMIT, so the rule that such a slot counts as migrating
  is not tested. The bucket bank backdoor of ``make test-secded`` could
  reach it.
- A QUERY seeing the I5 and I6 compares: the specification does not fix the
  spacing from QUERY to COMMIT (five edges in this RTL).

Bit 10 of the compares is not tested either: with 1,024 buckets, a lookup of
a bucket that high is an error and takes no part in the compare.

Slice bench of the COMMIT window
--------------------------------

Because the block's ports cannot show the migrating qualifier, a second
bench (``eco/revb_slice_tb.patch``, ``tb/lag_slice_window_tb.sv`` in the
revision B sources) drives one slice alone through its ports and predicts
every edge from the interface specification: a migrating bucket against one
lookup at COMMIT offsets a+3 to a+7, a committed bucket looked up in every
cycle under QUERY and COMMIT, lookups at the write edge and one edge later,
QUERY in the window, and lookups of a neighbouring bucket one address bit
away. It is an ``[[extra_bench]]`` of ``signoff/lag_slice_revb.toml``, so
sign-off runs it in its coverage and mutant checks, not in the bench check
and not at a release.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Revision B
     - ``BENCH PASS`` (Icarus and Verilator, and both unmutated runs of
       ``signoff run signoff/lag_slice_revb.toml -j 4 --only
       lock,design,bench,mutants --out build/h4/slice``, whose mutants stay
       at 28 of 30 and 19 of 20)
   * - Revision B without the migrating qualifier
     - ``BENCH FAIL: 18 errors``, such as ``COMMIT of bucket 677 at edge
       259: rp_active 1, expected 0``
   * - Revision A
     - ``BENCH FAIL: 15 errors``, at offsets a+4 to a+6 only, such as
       ``COMMIT of bucket 677 at edge 81: rp_active 0, expected 1``
   * - Eight more copies with the new logic broken by hand: each compare
       dropped, one bit ignored in each compare, QUERY seeing the compares,
       the activity bit dropped from the block
     - every one fails

The bench does not reach bit 10 of the compares, the raw-state-bit rule or
lookups that end in an error, and sign-off's design check does not judge an
extra bench.

Sign-off of the slice
---------------------

``signoff run signoff/lag_slice_revb.toml -j 12 --record`` on commit
``57e7a18``::

   SIGNOFF PASS lag_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals cells_added pass 77 (at most 150)
   goals cells_moved pass 0 (at most 400)
   frozen clock_tree pass 0 changes
   frozen placement pass 0 changes
   frozen listed pass 0 frozen.except names that match no change

The record check was not applicable because this run wrote the figures. An
earlier full run without ``--record`` had passed every other check and
failed only there (``runs/signoff.csv has no row for lag_slice_revb``).
Sign-off counts 358 nets rerouted, where the stage counted 141 whose pins
changed: the router also moved wires of neighbouring nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R14, R20)
     - Revision B
   * - Setup WNS at SS, hold WNS at FF
     - +46.7 ps, +8.2 ps
     - +45.8 ps, +7.6 ps
   * - Cell area
     - 3,499.6 um2
     - 3,510.1 um2
   * - Scan flops
     - 3,816
     - 3,818
   * - Clock slew at registers (TT)
     - 23.8 ps
     - 23.7 ps
   * - Power on the workload (TT)
     - 36.13 mW
     - 36.14 mW
   * - IR drop
     - 0.225%
     - 0.225%
   * - Lines and branches covered
     - 100%, 100%
     - 100% (255 of 255), 100% (89 of 89)
   * - Mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Sign-off of the top
-------------------

Revision B's top is revision A's routed top, file for file, with the
revision B slices' views and their GDS merged into its own. Its ``[frozen]``
table starts from revision A's DEF, since sign-off refuses a start that is
the final database itself (``frozen.start is the final layout itself``), and
keeps ports, netlist, clock tree, placement, base layers, pins and outline.
A first run failed LVS (``lag_slice is not drawn as in its library``): its
GDS had been streamed from the second ECO attempt's slice, before R21's
third. ``make revb-top-final`` streamed it again.

``signoff run signoff/lag_top_revb.toml -j 12 --record`` on commit
``57e7a18``::

   SIGNOFF PASS lag_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   levels lag_slice pass build/signoff/lag_slice_revb/report.json says PASS
   frozen netlist pass 0 changes
   goals cells_added pass 0 (at most 150)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R17, R20)
     - Revision B
   * - Setup WNS at SS, hold WNS at FF
     - +16.7 ps, +16.1 ps
     - +16.7 ps, +15.5 ps
   * - Clock slew at registers (TT)
     - 53.0 ps
     - 53.0 ps
   * - Power with the eight slices, IR drop
     - 294.98 mW; 0.568% (VDD), 0.904% (VSS)
     - 295.11 mW; 0.568% (VDD), 0.904% (VSS)
   * - Lines and branches covered
     - 98.9% (705 of 713), 98.3% (357 of 363)
     - 98.9% (708 of 716), 98.3% (357 of 363)
   * - Mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20

The top's hold reads 0.6 ps less because the revision B slice view's hold
arcs at its inputs moved. The top's mutant draw differs with the RTL, and
its control figure is 85% against a bar of 70%. Its six survivors lie
outside the changed logic: the SEC-DED constant, the core link's
acknowledge, the scan-out gate of chain 12, the group table's read enable
and the AXI read data, as in R19, and ``clear_valid`` stuck at 1 in
``lag_activity.v:46``, which lets every op on a bucket clear its activity
bit. The last is new to this draw and was not given a test. By reasoning,
not by a run, it is invisible at the ports: every op that then clears the
bit has read it first or is followed by a CLEAR anyway (a QUERY or COMMIT
that finds it set, a WR_BUCKET that arms the bucket), and a lookup's set
still wins over the clear.

Own checks
----------

- ``make check-eco-flops``: PASS (R21).
- ``make scan-shift-revb``: ``scan shift lag_slice: PASS (4 chains, 3818
  flops, 38 s)`` and ``scan shift lag_top: PASS (35 chains, 34276 flops,
  1156 s)``. Chain 2 of each slice and block chains 2, 6, 10, 14, 18, 22, 26
  and 30 hold 956 flops, two more than in revision A.
- ``make reset-x-revb``: ``reset-x: PASS (4 runs, 65 s)``, on the patched
  RTL and the revision B netlists of both levels.
- ``make flat-timing-revb``: all four runs pass. Setup +10.9 ps at SS (+10.6
  in R17), hold +7.9 ps at FF (+9.1), clock insertion 564.0 ps from the pin,
  skew 64.7 ps, ``axi_clk`` 535.9 ps. Insertion inside a slice reads
  162.1 ps against R17's 155.0: the latest register moved 1.1 ps later and
  the earliest load of the slice's clock pin net 6 ps earlier, with the
  slice extracted again.
