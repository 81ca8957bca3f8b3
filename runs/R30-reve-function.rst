R30 Revision E: the ECC log's function, its test, and the ECO's queries
=======================================================================

Revision E logs the first uncorrectable event in preference (interface
specification, section Revision E ECC log). Its RTL change is
``eco/reve/1_ecc_log_rtl.patch``, one line of ``lag_ecc_status.v`` that adds
``uncorrectable & ~log_uncorrectable`` to the log's load condition. The
model and bench change is ``eco/reve/2_ecc_log_tb.patch``: the reference
model takes the same rule, and ``test=ecc_log`` runs the cases below for
slice 6 alone and then for slices 1 and 4 at once, with events made by the
CMD inject bits, so that it runs in the sign-off bench.

- a corrected event, a second corrected one, then an uncorrectable one, and
  four events back to back;
- an uncorrectable event then corrected ones, spaced and back to back;
- two uncorrectable events, spaced and back to back;
- in the two-slice run, opposite orders in the two slices in the same
  cycles;
- lookups in every cycle across a CLEAR_ECC, with uncorrectable buckets
  alternating, and with both kinds mixed;
- a core reset with a logged event, then a corrected and an uncorrectable
  event.

The ports do not fix the cycle in which a CLEAR_ECC meets a lookup's event,
so the test finds the clear's position from ECC_COUNT and replays the later
lookups in the model.

Results
-------

On revision E's sources all eleven runs printed BENCH PASS. On revision D's
RTL with the bench and model patch, ``test=ecc_log`` failed with 28 errors,
the first::

  slice 6: ECC_LOG reads 80000280 after an uncorrectable event after corrected ones, expected c0000282

and the existing ``ecc`` (5 errors) and ``saturation`` (8 errors) runs
failed too, since each holds a corrected event followed by an uncorrectable
one. The other eight runs passed.

``signoff run signoff/lag_top_reve.toml -D slice_views=build/lag_top/abstract
--only lock,design,bench,coverage,mutants`` passed all five checks: the bench
with its 11 runs in 24.0 s, lines 98.9% (708 of 716), branches 98.3% (357 of
363), and mutants 27 of 30 (90.0%) and 17 of 20 in control (85.0%), no fewer
than revision B's top. The same set on ``lag_top_revc`` (revision D's bench)
gave the same coverage, the same mutant figures and the same six survivors.
Sign-off's draw put no mutant on the new term, so five copies with the term
broken by hand were run with ``test=ecc_log``: ``uncorrectable`` alone,
``event_seen & ~log_uncorrectable``, ``uncorrectable & ~log_valid``,
``uncorrectable & log_uncorrectable``, and the first term without
``clear_ecc``. All five failed it. The second was caught only once the test
gained its check of a second corrected event. An argument of the test was
renamed after these runs, with ``ecc_log`` and ``ecc`` passing again.

Weak points: the bench runs took 24 to 30 s together on an idle machine,
and revision D's ten took 35.2 s under a load average of 14, against
sign-off's 40 s. An RTL that dropped the event in the cycle of a CLEAR_ECC
from both the count and the log would read as a clear one cycle later,
since the specification gives no edge at which an event reaches the
counters.

The ECO's queries
-----------------

``flow/reve/top_eco.tcl`` was run as far as its edits on a scratch copy of
revision C's routed top with revision D's clusters placed and their tie nets
not routed. In every slice it found the log's load select as the one
inverted net shared by the D-pin logic of ``log_uncorrectable`` and the
eleven bucket bits (13 loads), and its complement with two loads (the
inverter and the hold term). Before the change the log registers had 96.4 ps
of setup and 24.5 ps of hold on revision C's extracted wires. It chose::

  slice 0: oai form, cluster n03 at 3.5 um: spare_n03_oai0 and spare_n03_inv0
  slice 1: oai form, cluster n04 at 1.8 um: spare_n04_oai0 and spare_n04_inv0
  slice 2: aoi form, cluster n04 at 3.3 um: spare_n04_aoi0 and spare_n04_inv1
  slice 3: oai form, cluster n05 at 22.5 um: spare_n05_oai0 and spare_n05_inv0
  slice 4: aoi form, cluster n03 at 16.4 um: spare_n03_aoi0 and spare_n03_inv1
  slice 5: aoi form, cluster n05 at 27.8 um: spare_n05_aoi0 and spare_n05_inv1
  slice 6: oai form, cluster n02 at 43.0 um: spare_n02_oai0 and spare_n02_inv0
  slice 7: aoi form, cluster n02 at 40.7 um: spare_n02_aoi0 and spare_n02_inv1

16 spare cells and 44 nets to route. The ECO has not yet run on revision
D's final top, which R29 has not finished; its route, sign-off and own
checks are still to run.
