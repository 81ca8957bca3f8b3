Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only the faults that they could
show with a failing case. DR-1 to DR-10 are their serious findings and L-1 to
L-8 the lesser ones. SR-1 to SR-3 came from a second reading of the plan. RD-1
to RD-3 came from the review of the plan's revisions D and E, which hunted
faults at limits, errors and mode changes. The plan was corrected for every
finding, and the design plan and the interface specification describe the
corrected design. Later work that changes the architecture gets the same
review.

The last column names the testbench run (``test=NAME``), the Murphi models
that ``make model`` runs (the message model of the migration protocol and the
pipeline model of a slice), or the flow run recorded in runs/ that checks the
case. Where that run does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After an odd number of pushes, an AXI reset alone returns the AXI
       request toggle to 0 while the core's copy stays 1. The core then
       executes a push of the reset values and arms bucket 0 to destination 0
       in every slice. A core reset alone replays the last WR_BUCKET over a
       bucket that has migrated since.
     - Serious
     - Either reset clears both ends of every handshake, each synchronized in
       its own domain. A core-bound access completes with SLVERR while either
       end is in reset.
     - ``test=core_reset`` and ``test=axi_reset``, with each reset alone in
       mid-traffic and mid-migration after odd and even command histories, and
       an access in the first cycle after each reset
   * - DR-2
     - In revision B a COMMIT lands in slices 1 to 7 and is suppressed in
       slice 0. Every later lookup of the now stable bucket in slices 1 to 7
       matches the compare, so every later COMMIT is suppressed and the entry
       stalls with the bucket split.
     - Serious
     - Only a lookup that read the bucket as migrating counts as a match.
     - Pipeline model in ``make model`` (run R05, and again in R22). Revision
       B's ``test=erratum`` resumes a stalled entry with lookups of the bucket
       in every cycle in the seven slices that have committed, and the COMMIT
       completes (R22). That run cannot fail on the unqualified compare,
       because the sequencer keeps each slice's commit bit once set and
       ignores the later active replies of committed slices. The slice bench
       of the COMMIT window checks ``rp_active`` of a committed bucket under
       lookups in every cycle, and fails with the qualifier removed (R22).
   * - DR-3
     - A lookup reads the bucket at the write edge of a COMMIT whose write is
       suppressed, but the bypass forwards the new slot. That lookup takes the
       new destination and the next one the old.
     - Serious
     - The bypass hit comes from the final write enable, and the revision B
       gate sits upstream of that one net.
     - Pipeline model in ``make model`` (run R05). ``test=erratum`` in
       revision A replays a COMMIT against lookups of its bucket at every
       offset around its write edge. In revision B the same test expects the
       lookups at the write edge and one edge later to return the old
       destination when the COMMIT is suppressed, and it fails on a copy
       whose bypass takes its hit from the request instead (R22).
   * - DR-4
     - A bucket is committed in slices 0 to 6 and still migrating in slice 7.
       A new push arms it again everywhere and sends slices 0 to 6 back to the
       old destination without aging, or a direct WR_BUCKET is overwritten by
       the pending COMMIT.
     - Serious
     - One staged entry per bucket. A push or a direct write of a staged
       bucket completes with SLVERR. An entry at MAX_ROUNDS stays armed and is
       resumed or cancelled, never armed again. The interface specification
       states that packet order is not kept across a core reset and how the
       tables are restored.
     - ``test=migrate``, with a push and a direct write to a staged bucket
       and an entry that reaches MAX_ROUNDS and is resumed. Message model in
       ``make model`` (run R05).
   * - DR-5
     - ``ing_ready`` shares its reset with I0, so it is still high in the
       cycle the reset arrives and a descriptor is taken and dropped.
       ``egr_ready``, driven by queue credit, stays high through the reset.
     - Serious
     - Each ready takes the reset one cycle ahead of its logic and stays low
       throughout the reset.
     - ``test=core_reset``, with both ports offering a transfer in every
       cycle and one in the first cycle after the reset ends
   * - DR-6
     - With ``BUCKETS`` at 1,536, base 1,400 and size 200 reach bucket 1,599,
       which indexes a fourth slot and an activity bit that do not exist. At
       768, buckets 768 to 799 have no activity bit.
     - Serious
     - The slice flags a bucket at or above ``BUCKETS``, a hashed group of
       size 0 and a disabled group with ``res_error``, destination 0 and no
       activity. The top refuses pushes and bucket writes at or above
       ``BUCKETS`` and member counts above 10.
     - ``test=edges`` at the range edges, and the four-state reset
       simulation (``make reset-x``)
   * - DR-7
     - The macros alone draw at least 31 mW a slice, about 2 W/mm2 over the
       die before the logic. A point-feed grid figure of 2.7% at 1.6 W/mm2 for
       feeds 50 um apart scales to about 3.3%, against the top's 1.4%.
     - Serious
     - Macro clocks are gated and only the addressed macro is enabled. The top
       is fed under 16 um pads at about 30 um per rail. The first IR run
       confirms the pitch and the straps.
     - The IR check of each level's sign-off. Slice (R09, repeated in R10):
       0.225% against its 0.6% share. Top (R17, repeated in R18): 0.568% on
       VDD and 0.904% on VSS against its 1.4% share, at 294.98 mW, with the
       slice's supply pins cut into pieces (R13). Both rest on the
       typical-only macro views.
   * - DR-8
     - An ICGx1 driving a 25 fF macro clock pin gives about 187 ps of
       transition at typical, against the 60 ps clock-pin limit, and about
       290 ps at SS, against the macro's 227 ps.
     - Serious
     - The memory wrappers use an ICGx8DC, or an ICG followed by a strong
       buffer, and the activity groups are sized for their gate.
     - The slice's clocks and electrical checks in sign-off (R08, R09): clock
       slew 21.9 ps at TT against 60 ps, and no pin over its slew or
       capacitance limit.
   * - DR-9
     - The first plan put the top logic in a column between slice columns 1
       and 2, a gap that is neither plain nor at most 12 um, and mirrored
       columns 0 and 1 so that their pins faced a neighbour.
     - Serious
     - The top logic moves to a north strip, every slice has its control pins
       on its north edge in one orientation, and every gap between slices is a
       plain channel of at most 12 um.
     - ``scripts/check_top_floorplan.tcl`` on the placed top (run R07):
       slices in one orientation, channels of 5.4 and 10.8 um, plain channels
       and pin sides.
   * - DR-10
     - Every macro input needs 50 ps of hold against about 33 ps of
       clock-to-output at FF. Each of about 1,200 inputs a slice then needs
       two to five buffers, 21 to 28% of the cell estimate, in the channels
       that hold the critical read path.
     - Serious
     - Macros are clocked no later than their launching flops, constant masks
       are tied, HB cells are allowed for hold, and the remaining buffers
       (400 um2) are counted in the outline.
     - Runs R02 and R08: hold misses of up to 11 ps at the macros before the
       tree, and +5.7 ps at FF after routing, with 2,469 cells added by the
       tree and hold repair inside the 52% starting utilization. In the
       routed slice of R14 (the same as R10's), hold is +8.2 ps at FF and
       57 of its 3,413 hold buffers serve macro inputs (``make
       cell-count``).
   * - L-1
     - A registered ``scan_en`` at the slice boundary would reach the flops a
       cycle late, and one held constant in the flow would hide the shift
       paths from hold repair.
     - Minor
     - ``scan_en`` goes unregistered into the slice. The flow's constraints
       leave it free, and the sign-off modes hold it by case analysis.
     - The scan shift simulation passes through the four chains of the
       routed slice (R12) and the 35 chains of the routed block (R12, R17,
       and R18 from a clean checkout). The sign-off of each routed level,
       which times both modes, passes (R10 for the slice, R17 for the top,
       both again in R18), and the flat timing of the routed block passes
       in the shift mode at SS and FF (R13, R14, R17).
   * - L-2
     - Activity flops behind closed clock gates miss a synchronous reset. A
       set and a clear at the same edge could lose the set. An uncorrectable
       error on a migrating bucket could skip the set and let the bucket
       commit under traffic.
     - Minor
     - The gates open during reset, a set wins over a clear, and an
       uncorrectable error on a migrating bucket sets the bit.
     - ``test=core_reset``, ``test=migrate`` and ``test=ecc``. The set and
       clear at one edge is not visible at the ports and is checked in the
       pipeline model (run R05).
   * - L-3
     - A bypass that forwarded the clean write data would hide an injected
       error from a lookup at the write edge only.
     - Minor
     - The bypass forwards the word as stored, with any injected error.
     - ``test=ecc``
   * - L-4
     - If the member choice used the same hash bits as the bucket choice, all
       flows of one bucket would take one member port.
     - Minor
     - The egress hash is the low half of the ingress hash
       (``res_hash[15:0]``). This is a rule for the user, with no change in
       the design.
     - ``test=workload`` drives the egress hash this way
   * - L-5
     - Software could count ECC errors but not find the bucket that holds
       one.
     - Minor
     - Each slice reports the bucket of every ECC event, and the top logs the
       first one of each slice.
     - ``test=ecc``
   * - L-6
     - AXI inputs at 0.9 ns and outputs at 1.0 ns of a 2 ns cycle leave
       0.1 ns for any path from an input to an output.
     - Minor
     - Every AXI ready and response is registered.
     - The top's sign-off timing on its routed database (R17, repeated in
       R18) times every port against its budget in both modes, the AXI
       ports' 0.9 ns and 1.0 ns included, and passes with setup +16.7 ps
       and hold +16.1 ps at worst.
   * - L-7
     - An outline sized before ``BUCKETS`` is chosen or before the scan flops
       are swapped in can be too small, and a utilization that leaves out the
       taps reads low.
     - Minor
     - The outline is sized again after ``BUCKETS`` is chosen and after the
       scan swap, and utilization counts taps.
     - Runs R01 and R02, and the floorplan check in CI (run R04), which
       measures the starting utilization with taps after the scan swap.
   * - L-8
     - The farthest slice clock pin is about 470 um from the clock pin, which
       leaves little of the 240 ps that the top's tree may take.
     - Minor
     - The top's tree runs on long M6 and M7 segments with its buffers in the
       north strip and the row channel.
     - The top's tree as built in R11 to R17, with its buffers in the north
       strip and the row channel. Its wires run on M6, with a 130 um drop on
       M5 to the row channel, and it reaches the slice clock pins in 375.5
       to 389.9 ps at SS (R17's final database, ``make clock-stages``), so
       the plan's 240 ps is not met. The limits are
       met: 564.0 ps from the pin to the latest flop against 590 ps, 155.0 ps
       inside a slice against 350 ps and 64.7 ps of skew against 100 ps
       (R17 flat timing, again in R18). The design plan, section Clock
       budget, shows where the delay goes.
   * - SR-1
     - Software cancels an entry that some slices have already committed.
       Writing the old destination back moves those slices without aging,
       and leaving the new one splits the bucket, so no outcome keeps packet
       order.
     - Serious
     - CANCEL is accepted only while no slice has committed the entry, and it
       writes {cur = cur, next = cur, state = stable} first if the entry was
       armed. Otherwise it completes with SLVERR and only RESUME is accepted.
     - ``test=erratum`` and ``test=migrate``, with a CANCEL before and after
       a partial commit. Message model in ``make model`` (run R05).
   * - SR-2
     - A core reset clears the two ends of the command handshake at
       different times. The core end can see a stale request as new and
       execute a command twice, or clear its acknowledge while the AXI end
       still waits and lose the command.
     - Serious
     - The ends are sequenced by up and down flags. The core end clears its
       acknowledge only once the AXI end is down, and comes up only after the
       AXI end has cleared its request. A reset shorter than the other
       domain's cycle is stretched.
     - ``test=core_reset``, with core resets of 1, 2, 3 and 120 cycles after
       odd and even command histories, the long one during a pending table
       write
   * - SR-3
     - An AXI reset during the aging wait returns AGE_INTERVAL to its default
       or lets the wait end early, so a bucket could commit before its traffic
       has aged.
     - Serious
     - START copies AGE_INTERVAL into the core domain. After an AXI reset no
       QUERY or COMMIT is issued until a new START, which begins with a full
       aging wait.
     - ``test=axi_reset``, with an AXI reset during a long aging wait.
       Message model in ``make model`` (run R05).

   * - RD-1
     - A spare DFFHQNx1 with its clock pin on a tie cell is an unclocked
       register, so the sign-off's timing setup is not clean. On a clock leaf
       it adds sinks to the clock tree that revision D must keep. It has no
       scan pins, so a later metal change could not put it on a chain.
     - Serious
     - The clusters hold gates only. A change that needs a new register stays
       a base-layer change, as revision B was.
     - The sign-off of ``lag_slice_revd`` and ``lag_top_revd`` (constrained
       endpoints and the frozen clock tree) and the spare cell check
       (``make check-spares``) of both levels, runs R29, R31 and R33
   * - RD-2
     - Revision C's top is 3,476.9 um2 against its goal of 3,500 um2. A
       first cluster of 1.40 um2 on a 25 um grid over both strips needs 28
       clusters or more, about 39 um2, so the top reaches about 3,516 um2.
     - Serious
     - The spares take at most 1% of each level's standard-cell area. The
       south strip, which holds only port buffers, takes a 50 um pitch.
       Revision D's area goals are revision C's raised by that budget,
       3,535 um2 at the top and 3,454 um2 in the slice.
     - The spare cell check's area share (R29 and R31: 0.63% in the slice,
       0.72% at the top) and the area goals of ``lag_slice_revd``'s sign-off
       and ``lag_top_revd``'s sign-off (R29, R31, R33)
   * - RD-3
     - The first cluster used NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5 and
       XOR2xp5, which the flow keeps out of the design for their difficult
       pin access. Revision E reaches those pins by new routing in the north
       strip, where an earlier top ECO round stopped with 3,996 router
       violations, and it may not resize a cell.
     - Serious
     - The clusters use NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x2.
     - Revision E's routed top and ``lag_top_reve``'s sign-off (R32, R33): the
       changed nets routed with 0 router violations, and the sign-off's
       routing and DRC checks passed with 0 violations

Revision D and E's review left three lesser points to the designers. They
are settled as follows.

- The frozen placement comparison of revision D starts from revision C's
  routed databases before fill (``6_route.odb`` of the slice and
  ``9_eco2.odb`` of the top). Revision C's fill is never part of the
  comparison, so the spares may take sites that its fill held.
- Each cluster's TIELOx1 ties all 20 inputs of its cluster. The SDC sets
  no fanout limit, and the top's repair limit of 24 loads is not reached.
- The equivalence check compares registers and outputs, and the spare
  gates' outputs are open, so the spares take no part in it. Revision D's
  sign-off runs it with no setting for them, and it passed at both levels
  (runs R29 and R31).

Two points were left to the interface specification. An empty bitmap is
dropped with nothing reported at the ports. The window of the revision B
compare is set by the pipeline model to the lookups that read the bucket from
one edge before to one edge after the edge that registers the COMMIT.
