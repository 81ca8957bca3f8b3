R06 Testbench, coverage and mutants
===================================

The testbench ``lag_top_tb`` checks all eight slices against the reference
model in nine runs, which together take about 13 s of simulation. Sign-off's
function checks were run on both levels (``signoff run signoff/lag_top.toml
--only lock,design,bench,coverage,mutants`` and the same for
``signoff/lag_slice.toml``).

The workload run prints::

   FIGURE lookup_rate 1.0000
   FIGURE copy_rate 1.0000

over the 4,000 cycles from edge 3,601 to edge 7,600, with five migration batches
running in that window. The top's coverage is 98.9% of lines and 98.3% of
branches.

The first mutant run missed both bars at both levels. Most survivors sat in
one slice's instance of a bank, an activity group or a table macro that the
tests never reached, or in expander tree nodes that no bitmap exercised. The
tests were widened to every activity group, bank and table macro in every
slice, to dense and sparse bitmaps at every position, to lists that turn empty
at the read edge and to exact values of every core status register.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - lag_top, first run
     - 24 of 30
     - 10 of 20
   * - lag_top, after
     - 28 of 30
     - 18 of 20
   * - lag_slice, first run
     - 22 of 30
     - 15 of 20
   * - lag_slice, after
     - 28 of 30
     - 19 of 20

Survivors that remain, with the reason each is not caught:

* A SEC-DED syndrome constant that only changes the correction of stored bit 2
  or 14. Injection flips only bits 0 and 12, so the ports cannot show it.
* The command handshake's acknowledge cleared while the core end is up and the
  AXI end is seen down. No command can complete in that state, so it is
  equivalent.
* The group-table and member read enables stuck on, and the bank 3 slot mask
  loaded every cycle. They change no output while its valid is high.
* The read data of a core register read while ``s_axi_rvalid`` is low, which
  neither AXI nor the specification defines.
* The activity bit of bucket 23 in one slice. It can be seen, but only by
  migrating every bucket, about 100,000 cycles. This is a listed weakness of
  the bench.

Not covered by the bench: ECC counter saturation at 0xFFFF (65,536 events), and
the revision B behaviour, which is not built.
