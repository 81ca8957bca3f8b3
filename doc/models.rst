Protocol models
===============

The migration protocol and the slice pipeline that reads and writes its state
are model-checked in Murphi before their RTL is written. Two models are kept in
``murphi/``:

* ``sequencer.m`` checks the messages between the sequencer and the slices.
* ``pipeline.m`` checks one slice cycle by cycle, in revision A or B.

Each model has a few constants that select a revision or a design alternative
that the specification rules out. Every such alternative must give a
counterexample, and each counterexample is kept as a test case in
``tests/cases/``.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run every model with::

    make model

The target calls ``murphi/check.sh``, which builds each verifier in
``build/murphi`` with ``cc -O2 -mcx16``, runs it, and compares the result with
the expected one. You can run single models by name, for example
``murphi/check.sh pipeline-revb``. A run that expects success uses four
threads. A run that expects a counterexample uses one thread, because the
search is then breadth first and the trace is a shortest one and the same on
every run. Every run has a limit of five minutes. The target fails if rumur is
missing, if a verifier does not build, if a run reaches its limit, if a run
that should pass fails, or if a run that should fail finds no counterexample
or a different one. The trace of each run is left in ``build/murphi/NAME.log``.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Expected result
   * - ``sequencer``
     - as specified
     - pass
   * - ``sequencer-cancel-commit``
     - ``CANCEL_AFTER_COMMIT=1``
     - WR_BUCKET moves a destination
   * - ``sequencer-start-no-wait``
     - ``START_SKIPS_WAIT=1``
     - packet order
   * - ``sequencer-resume-round``
     - ``RESUME_JOINS_ROUND=1``
     - packet order
   * - ``pipeline-reva``
     - ``REVISION=1``
     - packet order
   * - ``pipeline-revb``
     - as specified
     - pass
   * - ``pipeline-revb-no-early``
     - ``WINDOW_FIRST=0``
     - packet order
   * - ``pipeline-revb-no-late``
     - ``WINDOW_LAST=0``
     - packet order
   * - ``pipeline-revb-any-state``
     - ``QUALIFY=0``
     - a committed slice replies active
   * - ``pipeline-revb-raw-wen``
     - ``BYPASS_FINAL=0``
     - packet order

Message model
-------------

The model contains two slices and two buckets, each bucket with its own staging
entry, and two destinations. Each slice holds a bucket slot {cur, next, state}
and an activity bit per bucket, an op channel from the broadcast and a reply
channel back. A staging entry holds cur, new, armed, stalled, a round count and
a commit mask, and MAX_ROUNDS is 2. The sequencer arms the entries of a round,
waits, and sends QUERY, then COMMIT or CLEAR, exactly as the specification's
sequencer steps. Software can PUSH, START, RESUME and CANCEL at any time, and
can assert the AXI reset, which stops the sequencer at its next safe point.
Lookups can reach any slice and bucket at any time.

A lookup is one step that returns the slot's cur and sets the activity bit if
the slot is migrating. The cycles between the bucket read and the activity
update are the subject of the pipeline model, and this model assumes the
revision B behaviour that the pipeline model proves. The aging wait is a phase
without a length, during which lookups can happen. Time passes only in a wait,
so the order check asks for a whole aging wait between the last lookup of the
old destination and the first lookup of the new one.

The model checks:

* that every slot holds the old or the new destination of its entry, that a
  committed slice holds the new destination and an uncommitted one the old
  destination, and that a free bucket is stable on one destination in every
  slice, including just after an entry is freed;
* that a WR_BUCKET of the sequencer or of CANCEL never changes a slot's cur;
* the packet order of every bucket in every slice;
* that a slice only sees ops that its state expects (no arming of a migrating
  slot, no COMMIT of an unarmed slot, no reply overrun), and that the
  sequencer only sees replies that it waits for;
* that a committed slice never replies active;
* that from every state every entry can be freed, stalled or cancelled while
  every op and reply is taken, so that no handshake can stick.

Cover points confirm that the reviewed cases are reached: a partly committed
entry that stalls and whose CANCEL is refused, a stop during the aging wait, a
CANCEL of a stalled entry, and a PUSH and a RESUME during a round.

The model leaves out the AXI clock crossing and its resets (a command is one
step), a core reset, direct WR_BUCKET commands, the 64-entry limit, the
interrupts and the ECC reporting. With three slices the model passed more
than 8.5 million states and did not finish within five minutes, so it is kept
at two, the smallest number at which a partial commit can happen.

Pipeline model
--------------

The model contains one slice with two buckets. Bucket 0 migrates from
destination 0 to 1, and bucket 1 stays stable. A lookup of either bucket can be
accepted at every edge, because results have no backpressure. A lookup accepted
at edge a reads its slot at edge a+5, through the collision bypass when the
slot is written at that edge, and sets the activity bit at edge a+7 if it read
the slot as migrating. The broadcast op is registered at edge t, QUERY and
COMMIT sample the activity bit as it is after edge t, CLEAR and a migrating
WR_BUCKET clear the bit at edge t+1, a set at the same edge wins, and the slot
is written and the reply registered at edge t+2. The bypass takes its hit from
the final write enable. There are no other stalls or bypasses.

One staging entry drives the ops: the arming WR_BUCKET, a wait of AGE cycles
(4 in the model), QUERY, then COMMIT or CLEAR at the edge after the reply is
presented, with MAX_ROUNDS 2, RESUME and CANCEL. The other seven slices are
folded into one reply that can be active or idle, and that stays idle once
they have committed. AGE is 4 because the revision A window puts the two
lookups 1 to 3 cycles apart, and every one of those gaps must break the order
check.

The model checks:

* that no lookup returns the new destination within AGE cycles after a lookup
  that returned the old one, and that none returns the old destination after
  one has returned the new;
* that the slot holds only {stable, 0, 0}, {migrating, 0, 1} or
  {stable, 1, 1}, that a committed slice holds the new destination and that a
  cancelled entry leaves the old one;
* that a committed slice never replies active to QUERY or COMMIT;
* that the entry can always be freed, stalled or cancelled.

Cover points confirm that a COMMIT meets a lookup of its bucket reading at the
write edge and one edge later, written and suppressed, that the compare
suppresses a COMMIT, that a lookup of the other bucket in the window does not,
and that a COMMIT reaches a slice that has already committed while the bucket
is in flight.

The model leaves out the ingress stages before the bucket read except as a
delay, the result register (the destination is fixed at the read), SEC-DED,
WR_BUCKET error injection and the egress path.

Revision B compare window
~~~~~~~~~~~~~~~~~~~~~~~~~

For a COMMIT registered at edge t, the compare must cover exactly the lookups
of the COMMIT's bucket whose bucket read falls on edge t-1, t or t+1, which are
the lookups accepted at edges t-6, t-5 and t-4. In the cycle of the activity
check (after edge t) they are in stage I6, at the bucket macro output, and
presenting their read address, in that order. The lookup that reads at t+1 has
its slot state only in cycle t+1, so the final write enable of edge t+2 must be
formed in that cycle from its read data.

.. list-table::
   :header-rows: 1

   * - Lookup accepted
     - Bucket read
     - Activity set
     - Covered by
   * - t-7 or earlier
     - t-2 or earlier
     - t or earlier
     - the activity check
   * - t-6
     - t-1
     - t+1
     - the compare
   * - t-5
     - t
     - t+2
     - the compare
   * - t-4
     - t+1
     - t+3
     - the compare
   * - t-3
     - t+2 (write edge)
     - t+4
     - the bypass of the final write enable
   * - t-2 or later
     - t+3 or later
     - 
     - reads the written slot

Leaving out the read at t-1 or the read at t+1 each gives a counterexample.

Results
-------

Figures are from one run of ``make model`` with rumur 2025.02.02. Times are
those of the verifier alone. Building the ten verifiers and running them took
3.6 minutes in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``sequencer``
     - pass
     - 2,086,179
     - 13,983,908
     - 74
   * - ``sequencer-cancel-commit``
     - counterexample
     - 39,605
     - 218,916
     - 3
   * - ``sequencer-start-no-wait``
     - counterexample
     - 2,090
     - 10,401
     - 0
   * - ``sequencer-resume-round``
     - counterexample
     - 51,337
     - 289,385
     - 3
   * - ``pipeline-reva``
     - counterexample
     - 81,891
     - 404,595
     - 1
   * - ``pipeline-revb``
     - pass
     - 1,105,164
     - 6,763,419
     - 34
   * - ``pipeline-revb-no-early``
     - counterexample
     - 167,913
     - 820,125
     - 3
   * - ``pipeline-revb-no-late``
     - counterexample
     - 156,249
     - 796,797
     - 2
   * - ``pipeline-revb-any-state``
     - counterexample
     - 847,827
     - 4,659,282
     - 17
   * - ``pipeline-revb-raw-wen``
     - counterexample
     - 156,249
     - 796,797
     - 3

Findings
--------

* Revision A fails the packet order as the erratum states. In the shortest
  trace a lookup accepted at t-4 reads the migrating slot at t+1 and returns
  the old destination, and a lookup accepted at t-3 reads the new destination
  through the bypass at the write edge, one cycle later.
* Revision B passes with the window above. Without the read at t-1 the lookup
  accepted at t-6 sets its bit at t+1, after the check, and the order fails.
  Without the read at t+1 the revision A trace comes back.
* Without the migrating qualifier, a lookup of a bucket that a slice has
  already committed suppresses the next COMMIT, and that slice replies active.
* With the bypass fed from the COMMIT's enable before suppression, a lookup at
  the write edge of a suppressed COMMIT returns the new destination while the
  slot keeps the old one, in revision B as well.
* CANCEL accepted after a partial commit moves the committed slices back to
  the old destination at once.
* A START that continues the round cut by an AXI reset, without a new aging
  wait, commits a bucket just after it was armed.
* A RESUME that returns an entry to the round in progress lets it be queried
  again just after the CLEAR that stalled it, so it commits without an aging
  wait.
* No deadlock or stuck handshake was found, and every entry can always be
  freed, stalled or cancelled.

Decisions in the models
-----------------------

These choices were made where the specification was open. The models pass
with them.

* An entry that is pushed or resumed takes part from the next round, which
  begins with a full aging wait.
* The aging wait of a round begins only after the round's arming writes and
  CLEARs have taken effect in every slice.
* The sequencer stops at any point at which no QUERY or COMMIT reply is
  outstanding, so the commit mask is complete before software can CANCEL. A
  round cut by the stop is not counted and gets no CLEAR. Activity set during
  the stop can make the first round after START fail, which costs one round.
* A START issued while a stop is pending takes effect after the stop.
* The sequencer issues an op only after every slice has taken the previous
  one, and the WR_BUCKET of a CANCEL shares the broadcast with the sequencer.
* Software pushes the destination that the bucket holds as cur.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Test case
   * - ``pipeline-reva``, ``pipeline-revb-no-late``, ``pipeline-revb-raw-wen``
     - ``tests/cases/commit_read_after_check.txt``
   * - ``pipeline-revb-no-early``
     - ``tests/cases/commit_set_after_check.txt``
   * - ``pipeline-revb-any-state``
     - ``tests/cases/commit_committed_slice.txt``
   * - ``sequencer-cancel-commit``
     - ``tests/cases/cancel_after_partial_commit.txt``
   * - ``sequencer-start-no-wait``
     - ``tests/cases/axi_reset_in_aging_wait.txt``
   * - ``sequencer-resume-round``
     - ``tests/cases/resume_during_round.txt``
