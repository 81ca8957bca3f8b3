R05 Protocol models
===================

``make model`` ran the two Murphi models of the migration protocol in
3 min 33 s on at most four threads. Each run gave its expected result.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time
   * - sequencer (two slices, two buckets)
     - pass
     - pass
     - 2,086,179
     - 74 s
   * - pipeline, revision B
     - pass
     - pass
     - 1,105,164
     - 34 s
   * - pipeline, revision A
     - counterexample
     - packet order broken
     - 81,891
     - 1 s
   * - pipeline, revision B without the migrating qualifier
     - counterexample
     - a committed slice replies active
     - 847,827
     - 17 s
   * - six designs that the specification rules out
     - counterexample
     - one each
     - 2,090 to 167,913
     - 0 to 3 s

With three slices the message model had passed 8.5 million states without
finishing after five minutes, so it stays at two, the smallest size at which a
partial commit can happen. The shortest revision A trace has a lookup accepted
at t-4 return the old destination, and one accepted at t-3 return the new one
through the bypass one cycle later, as the erratum states. The revision B
compare must cover the reads at t-1, t and t+1 of a COMMIT registered at t.
Dropping either end of that window gives a counterexample. Each counterexample
is kept as a case in ``tests/cases``.

The models leave out the AXI crossing, the core reset, direct WR_BUCKET
commands, the 64-entry limit, interrupts, ECC, the result register and egress.
The protocol models document lists what each model contains.
