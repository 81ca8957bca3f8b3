R19 Testbench: SEC-DED at every bit, every activity bit, ECC counter saturation
===============================================================================

R06 left three gaps in the testbench. Injection flips only stored bits 0 and
12, so a wrong syndrome constant for any other bit survives. The activity
bit of a bucket shows only when that bucket migrates, and the tests migrate
a few hundred buckets. No test drives an ECC counter to its top. The RTL is
unchanged. Three tests were added to ``lag_top_tb``, and only one of them
runs in sign-off and CI.

Tests
-----

``test=saturation`` runs in the sign-off bench, so it runs in CI. Even
slices look up a bucket with one flipped bit and odd slices one with two, in
every cycle, to 65,500 events, then 100 more, and then the other way round.
Every ECC_COUNT register is read against the model at 0xFFDC and after 65
events past the top, where the interface specification (section Core
registers) has each counter saturate at 0xFFFF. A CLEAR_ECC after that
starts the counts from 0 again. The run takes 134,000 cycles.

``test=secded`` places one and two flipped bits at every position of the
64-bit bucket word: the three slots and the four bits above them, in all
128 words of all four banks of every slice. It writes the words through a
backdoor into the bucket bank models, with check bits made by the bench
from the specification's code, and every slice then looks up all 1,024
buckets. Results, ECC_COUNT, ECC_LOG and IRQ_STATUS are held to the model.
Two passes swap the words that hold one flip and pair each bit with another
partner. A last part arms 64 migrations, returns each armed slot to stable
with flipped state or check bits, and expects a stall only where the raw
state of an uncorrectable slot reads as migrating.

``test=activity`` migrates all 1,024 buckets, 55 at a time beside nine
sentinel buckets, with an aging interval of 400 cycles and MAX_ROUNDS 11.
Round 0 has every slice look up every test bucket. In rounds 1 to 8 each
test bucket is looked up by one slice only, a different one each round, and
round 9 has no lookups. Any commit before round 9 fails, and so does a
bucket left in the staging file after it. When every slice looks up a
bucket, the other seven slices hide one slice's missing bit, because the
sequencer commits only when all eight reply idle. Sentinel j commits in
round j, so the fall of the staged count marks the end of each round.

Sign-off's design check refuses a bench that reaches inside the design. A
first run into ``build/h1/slice_after`` (since replaced by the run below),
with the backdoor bound into the macro model from the bench file, gave::

   FAIL  design       13 of 14 items passed, 16 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/lag_top_tb.sv:2525 bind fakeregfile_128x64

The backdoor therefore lives in ``tb/lag_bucket_backdoor.sv``, which only
``make test-secded`` compiles (``flow/tests.mk``). A name such as
``dut.u_slice0.g_bucket_bank[0].u_bucket_bank.u_macro.mem`` would not serve
either, because the mutant and netlist benches flatten the slice into
``\g_bucket_bank[0].u_bucket_bank.u_macro``. Each bound instance reads its
slice and bank from its own path, and the bench fails unless all 32 bucket
banks answer. ``test=activity`` needs no backdoor, but at 440,000 cycles
it would more than double the sign-off bench, so ``make test-activity`` runs
it outside CI too.

.. list-table::
   :header-rows: 1

   * - Test
     - Where it runs
     - Cycles
     - Run time
   * - ``test=saturation``
     - sign-off bench and CI
     - 133,858
     - 7.2 s (``build/h1/slice_after``)
   * - ``test=secded``
     - ``make test-secded``
     - 21,691
     - 1 s
   * - ``test=activity``
     - ``make test-activity``
     - 440,397
     - 28 s with the kit's cell models, 17 s with sign-off's

Figures
-------

Sign-off ran on the slice with ``--only lock,design,bench,mutants`` and
``-j 4``, before and after. The top ran after the change with ``--only
lock,design,bench,coverage,mutants -j 4`` on the routed slice views
(``build/signoff/r19_top``); its figures before are R17's. The slice's coverage was run after
the change alone (``--only lock,design,bench,coverage``). Bench time is
sign-off's ``rtl_simulation_s``, which varies with the load on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Bench time
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - lag_slice before (``build/h1/slice_before``)
     - 9
     - 6.3 s
     - 28 of 30
     - 19 of 20
     - 100%, 100% (``build/signoff/lag_slice``)
   * - lag_slice after (``build/h1/slice_after``,
       ``build/h1/slice_coverage_after``)
     - 10
     - 15.5 s
     - 28 of 30
     - 19 of 20
     - 100% (252 of 252), 100% (89 of 89)
   * - lag_top before (R17, ``build/signoff/r17``)
     - 9
     -
     - 27 of 30 (3 proved equivalent)
     - 18 of 20
     - 98.9% (705 of 713), 98.3% (357 of 363)
   * - lag_top after (``build/signoff/r19_top``)
     - 10
     -
     - 27 of 30 (3 proved equivalent)
     - 18 of 20
     - 98.9% (705 of 713), 98.3% (357 of 363)

The slice's draw holds no ECC counter, since the counters are in the top,
so its figures could not move with ``test=saturation``. Its mutants took
238 s after the change and 138 s before, with other work on the machine.

Checks on broken RTL
--------------------

Each new check was run against a changed copy of the RTL in a scratch
folder, beside the nine earlier runs. All nine passed on every copy, except
``test=migrate`` on the stuck-at-1 bit, which its 64-entry batch includes.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing run and its first error
   * - Data bit 2 corrected at syndrome 2, not 6
     - ``test=secded``: ``dest 45 error 0, allowed (dest/error): 41/0``
   * - Data bit 12 (a state bit) never corrected
     - ``test=secded``: ``after the round 32 staged and 32 stalled, expected
       the 24 slots whose raw state is migrating``
   * - A single flip at position 19 called uncorrectable
     - ``test=secded``: ``dest 0 error 1, allowed (dest/error): 21/0``
   * - Bucket 23's bit inverted in ``bits & ~clear_bits``, every slice
     - ``test=activity``: ``bucket 23 committed by round 1, before every
       slice had held it (slice 0 saw it)``
   * - Bucket 300's bit never set, slice 5 only
     - ``test=activity``: ``bucket 300 committed by round 5, before every
       slice had held it (slice 6 saw it)``
   * - Bucket 600's bit stuck at 1, slice 2 only
     - ``test=activity``: ``round 9 of buckets 550 to 604: 1 staged and 1
       stalled, expected every entry freed``
   * - Corrected counters wrap, every slice
     - ``test=saturation``: ``register 180 reads 00000040, expected 0000ffff``
   * - Uncorrectable counter of slice 5 wraps
     - ``test=saturation``: ``register 194 reads 00400000, expected ffff0000``

Survivors
---------

The slice keeps the three survivors of its earlier runs:

- The member macro's read enable stuck on. It changes ``cpy_port`` only
  while ``cpy_valid`` is low, which the specification leaves undefined.
- Bucket 23's activity bit inverted in ``bits & ~clear_bits``. It is caught
  by ``test=activity`` (table above), which the sign-off bench does not run.
- The slot mask of bank 3 loaded in every cycle. The mask reaches the macro
  and the bypass compare only under the write enable, whose request loads
  the mask at the same edge, so it is equivalent at the ports.

The top's draw after the change (``build/signoff/r19_top``) has five
survivors, as R17's had. One is a SEC-DED constant of slice 2 (bit 2 of a
constant in ``syndrome == POSITIONS[...]``), which R06 traced to the
correction of stored bit 2. That is the change of the first row of the table
above, which ``test=secded`` catches outside the sign-off bench. Three
stand as R06 gives them: the core link's acknowledge with ``~up`` stuck at 1,
in a state in which no command can complete, the group table's read enable stuck on, and AXI read
data while ``s_axi_rvalid`` is low. The fifth inverts ``scan_en`` at the
scan-out gate of chain 12, whose chain output the RTL ties to 0 until scan
insertion, so it is equivalent in the RTL. A wrong decoder constant for a
``next`` bit (data bits 6 to 11) can never be caught at the ports, since
no output carries ``next``.

Not run or not checked
----------------------

- Gate-level simulation. ``test=saturation`` passed once on the routed
  slice netlist from a random start, in 46 s, against 17 s for
  ``test=migrate`` there. It adds eight such runs to sign-off's gatesim
  check.
- ``test=secded`` and ``test=activity`` are outside the sign-off bench, so
  their catches do not count in the mutant figures. CI runs them as its own
  step (``make tests``).
- Both tests lean on timing that the specification does not state.
  ``test=activity`` takes the rounds to sweep the staging entries in order,
  and the state-bit part of ``test=secded`` takes the arming writes to land
  within 400 cycles of START. Either would fail, not pass, if that changed.
- The new tests also passed on a scratch copy of revision B's patched
  sources, and with seeds 2 to 7 (``test=secded``), 2 (``test=saturation``)
  and 2 and 3 (``test=activity``).
