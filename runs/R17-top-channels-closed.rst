R17 Top with its channel wires on M5 and M7, and its buffers beside their nets
=============================================================================

Commit ``fec8926``: R16's second attempt's placement and clock trees (commit
``5b5c408``; the files of those stages did not change after it), then the
balance, global-route, detailed-route and both ECO stages with the channel
obstructions reaching 1.5 um into the slices (``make top-final top-views``,
which restarted at the balance stage). The slice is R14's, unchanged since
R10.

The ECO's additions
-------------------

Three changes of ``5b5c408`` act in the ECO rounds:

- Clock slew. Each clock buffer that leaves a register's clock pin over
  60 ps at the slow corner takes the next size up, at most three times. On
  R14, every clock pin read 7 to 17% more at SS than at TT (sign-off's
  ``sta.tsv``), and its one miss, 60.1 ps at TT, read 70.2 ps at SS. A probe
  on R14's final database with its SPEF gave 60.5 ps at SS for that pin
  with a BUFx12f in place of its BUFx8. In the same probe, one pin stayed
  over 60 ps at SS with its driver at BUFx24, the largest size; R14's
  sign-off had it at 62.1 ps at SS and 57.8 ps at TT.
- Paths into the slices. The slice's views are optimistic there: their
  setup arcs are scalar and carry no on-chip variation inside the slice
  (``write_timing_model`` ignores ``set_timing_derate``). On R14, the path
  from ``bc_data[38]_reg`` into ``u_slice7`` read +30.3 ps on the views and
  -7.6 ps flat; the view's setup arc is -10.9 ps, where flat timing read
  about +22 ps from the pin through the slice's input hold buffers to its
  flop's setup, less the slice's clock. The ECO repairs with 30 ps more
  setup uncertainty at the slice clock pins, ``set_clock_uncertainty
  -setup 60 [get_pins u_slice*/clk]``. Sign-off reads the SDC's 30 ps. Its
  stage summaries below include the extra 30 ps; the finish stage's do not.
- Displaced buffers. The ECO moves its own new buffers into their nets' box
  like the placement and global-route stages (0 moved in either round).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - R14
     - R17
   * - global route, setup after repair (func, SS, estimated)
     - -41.6 ps
     - +46.8 ps; hold +15.0 ps; 25,594 cells, no SLVT cell
   * - global route demand (gcell tracks), overflow
     - not recorded, 0
     - 859,720, 0
   * - detailed route
     - 1,142 s, 0 violations
     - 1,168 s, 0 violations
   * - extracted before the ECO (with the 30 ps allowance in R17)
     - -124.7 ps setup; slice pins at 334.2 ps; 58 lines over a limit
     - -18.0 ps setup, -18.3 ps hold; slice pins at 371.7 ps; 46 pins over
       a limit, up to 355.6 ps of slew: loads of one net of 41 pins and
       176 um, and stages of about 130 um, on M5 now, from input port
       buffers
   * - first ECO round
     - 516 cells changed
     - 927 cells changed, 9 delay buffers moved, 1 clock buffer upsized, 0
       router violations
   * - extracted after the first round (with the allowance in R17)
     - -56.0 ps setup
     - -3.1 ps setup, +13.6 ps hold, 0 pins over a limit; top flops at
       561.8 ps, slice pins at 382.8 ps
   * - second ECO round
     - 762 router violations, routed in a scratch session
     - 1,495 cells changed, 0 router violations in the stage itself
   * - final, flow extraction
     - +1.6 ps setup, +16.0 ps hold, 27,558 cells, SLVT 1.5%
     - +16.7 ps setup, +16.7 ps hold, 27,925 cells, no SLVT cell
   * - longest M3 wire in the routed DEF
     - 253 segments of 100 to 160 um
     - none over 40 um (9_route, written to DEF)

The first round's balance moved 9 delay buffers: the slices' branch reached
the slice pins 20 ps later on the extracted wires than on the global route
(371.7 against 351.6 ps), and the balance delayed the top's flops to match
it. The top's flops moved from 515.6 to 561.8 ps.

Sign-off
--------

``signoff run signoff/lag_top.toml -j 13 --record --out build/signoff/r17``,
with ``signoff/pending`` emptied: ``SIGNOFF PASS lag_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`` (1,101 s for the
longest check, drc).

- slack: setup +16.7 ps (func, SS), hold +16.1 ps (FF); R14: -4.3 ps at the
  output ``cpy_last[3]``.
- electrical: 13 of 13 items pass; R14 had 8, 8 and 5 pins over the slew
  limit at SS, TT and FF.
- clocks: 16 of 16 items; clock slew 53.0 ps at TT at ``entry[3]_reg/CLK``
  (0 of 3,732 pins over 60 ps; R14: 60.1 ps), port-register spread up to
  21.3 ps, skew 64.7 ps; mean arrival at SS 530.1 ps (``clk``) and
  533.7 ps (``axi_clk``).
- ir: 0.568% on VDD, 0.904% on VSS (limit 1.4%), at 294.98 mW.
- drc: 0 violations on 215 of the die's 1,073 windows; gds/wires and
  gds/cells pass. lvs, equiv, rtl, levels, coverage (98.9% of lines, 98.3%
  of branches), mutants (90.0%, 90.0% in control) and the rest pass.
- 27,925 placed cells, 3,764.1 um2 of cell area, 494,486 um of wire, of it
  73,106 um on M3, 65,809 um on M5 and 199,868 um on M7.

A first run of the command on this database, with R14's four pending rows
still in place, was stopped after 20 checks: slack and electrical had failed
only because nothing failed under their pending rows any more.

Own checks on the final database
--------------------------------

- ``make flat-timing FLAT_DIR=build/flat_timing_r17`` (the four runs side by
  side, ``make -j 4``): setup +10.6 ps at SS (``u_slice7/bc_data_q[1]_reg``;
  R14: -7.6 ps), hold +9.1 ps at FF (inside a slice, as in R14); ``clk``
  insertion 564.0 ps from the pin to the latest flop (limit 590; R14:
  514.0), 155.0 ps inside a slice, ``axi_clk`` 535.9 ps, skew 64.7 ps over
  the ``clk`` flops (R14: 80.2) and 4.0 ps over the ``axi_clk`` flops. Every
  item passes.
- ``make reset-x`` on both final netlists: PASS (4 runs, 80 s).
- ``make scan-shift-top`` on both final netlists: PASS (35 chains, 34,260
  flops, 1,465 s).

Stage times: 216 s (balance), 726 s (global route), 1,168 s (detailed
route), 34 s (extraction), 1,024 s (first ECO round), 29 s (extraction),
1,118 s (second ECO round), 164 s (fill and extraction), 22 s (GDS), 20 s
(picture).
