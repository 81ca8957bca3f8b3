R36 Revision F: the ECO rounds' route, the finished top and its sign-off
=========================================================================

The machine of this session still held R35's build folder. The new
checkout gave every committed file a new date, so the build's files were
given one new date together, after a check that make would start revision
F's top at its first ECO round (``make -n``): no input of an earlier stage
had changed its content.

Why the first ECO round's route failed
--------------------------------------

A copy of the flow outside the repository, with one ``write_db`` added
after the round's legalization, ran the first round's repair and
legalization again on R35's routed top (2 minutes). Its legalized database
has the same MD5 sum as the one that the committed flow wrote later in this
session (``68458b67...``). Scripts outside the flow then compared it with
R35's routed database and read R35's router reports:

- The round changed 856 cells: 767 new (685 hold cells and 82 slew
  buffers), 89 resized, 34 moved, one removed. 677 of them stand in the
  north strip, against 1,162 in R34's first round, whose route left 0
  violations in one run of the same flow.
- It took the wires off 4,801 nets: 1,687 whose pins changed or that join a
  changed cell, and 3,114 only because they join a cell within 0.1 um of a
  changed one.
- Routes 3 and 4 both kept 587 violations. 109 are the router's recheck
  markers. Of the other 478, 413 lie over cells that the round did not
  change, 16 touch a changed cell, and 49 lie over no cell (31 of them cut
  spacing on V6 of one repeater net over slice 7). Of the 298 that name two
  nets,
  233 pair a net whose wires were taken off with one whose wires were kept,
  35 pair two nets routed again, 29 a net routed again with VDD or VSS, and
  one pairs two kept nets.
- Most of the nets named are the staging file's write data and scan enable
  fanout nets (99 driven by ``fanout*`` buffers, 53 by ``place*``
  buffers), and its entry clocks. DRT-1231 stopped routes 1 and 2 on the
  scan enable pins of two staging-file flops, as it stopped the spare
  stage's routes on revision C's and D's tops (R29, R31).
- Each of the ECO route's first two iterations took 14 and 12 minutes on
  12 threads, since the router works over the whole top in each iteration;
  the route stage's took 18 each.

The router keeps the wires that it finds and fits the nets without wires
between them, as R29 found for the spares. In the staging file, the
densest part of the north strip in pins per um2, the nets taken off did not
fit back between the kept wires, and later iterations did not clear it. The
cell density of the strip does not separate this top from R34's or
revision C's, whose rounds routed (R35).

The mend
--------

``flow/top/eco.tcl`` takes every wire off once a round's cells are legal,
where the settings name the round in ``eco_full_route``, runs
``pin_access`` and a new global route, and routes the whole top as the
route stage does. ``flow/revf/top_settings.tcl`` names both of revision F's
rounds. Revision C's rounds are unchanged. Each round now also writes its
legalized database (``9_eco_placed.odb``, ``9_eco2_placed.odb``).

The first round's run of the committed flow (``8cc7107``'s content; the
comment in ``eco.tcl`` was changed while the round ran, which made the
session stop with ``invalid command name "ns"`` after it had written
``9_eco.odb`` and its summary, so the file was dated and make went on with
the next stage):

.. code-block:: text

   eco: hold repair: 99 cells for shift paths at 6 ps, 586 cells for port paths at 13 ps, 0 cells for register paths at 10 ps, 0 cells for macro paths at 12 ps
   eco: 856 new, moved or resized cells; every wire taken off, 27648 nets to route again
   changed: 856 cells, 27648 nets routed again, 0 router violations after 1 routes

The global route had no overflow (17.64% of the resources used). The
detailed route's iterations left 7,331, 1,062, 755, 15, 1, 1 and 0
violations, in 28 minutes.

The second round (``extract_eco`` 72 s before it):

.. code-block:: text

   eco2: before: func: setup WNS -20.5 ps, TNS -226.3 ps at the slow corner; func: hold WNS 4.8 ps at the fast corner; func: cells 25026 (LVT 2239, RVT 22191, SLVT 596, SLVT share 2.4%); shift and func: hold WNS 4.8 ps at the fast corner; clock: top flops 417.7 ps, axi_clk flops 443.5 ps, slice pins 259.1 ps at the slow corner
   eco2: clock pins over 60.0 ps at the slow corner: 10, then 10 after 0 upsizings
   eco2: area recovery at 100% of the paths: 3547.9 um2 of cells, 3305.8 after it, 3308.7 after the slew repair
   eco2: hold repair: 0 cells for shift paths at 6 ps, 195 cells for port paths at 13 ps, 0 cells for register paths at 10 ps, 0 cells for macro paths at 12 ps
   eco2: 2664 new, moved or resized cells; every wire taken off, 28415 nets to route again
   changed: 2664 cells, 28415 nets routed again, 0 router violations after 1 routes

Its setup figure carries the 30 ps allowance at the slices' clock pins
that the rounds repair to. Its route's iterations left 7,533, 691, 28, 5,
5 and 0 violations, in 39.5 minutes.

Spares, finish, GDS and views
-----------------------------

``make revf-top`` went on from the second round. The spare stage placed
revision D's 24 clusters (288 cells, 25.19 um2) and routed the 24 tie nets
with every other wire held (0 violations). Its second route, with the tie
nets' neighbours as regular wires, stopped on DRT-1231 at the scan enable
pin of ``u_staging.g_entry[53].entry_q[26]_reg``; after the nets of the 187
cells within 2 um of it lost their wires, the route left 1,764, 553 and 0
violations. The stage took 7,731 s, most of it in the two whole-top
iterations of each of those routes, beside revision D's slice sign-off.
Finish 225 s, GDS 21 s, each view about 30 s; the floorplan check of the
placed top (``CHECK_SOUTH_STRIP=1``) passed.

The spare stage's own timing lines read no parasitics and are not used.
The finish stage's, on the extracted final top:

.. code-block:: text

   func: setup WNS -42.8 ps, TNS -626.3 ps at the slow corner
   func: hold WNS 6.4 ps at the fast corner
   func: cells 25611 (LVT 1957, RVT 23052, SLVT 602, SLVT share 2.4%)
   shift and func: hold WNS 6.4 ps at the fast corner
   cells      25611     3348.1 um2

20 of the flow's reported setup paths miss: ``bc_data[41]_reg`` to
``u_slice7`` at -42.8 ps and to ``u_slice6`` at -17.2 ps, ``seq_grant_reg``
to the staging file's entry 27 to 55 at -11 to -24 ps, ``u_command.state[2]``
to entry bit 7 at -12 to -16 ps, and slice 3's and 0's copy outputs at -11
to -22 ps. On the worst path the net over the slices runs through
``wire15141``, a BUFx2 that the second round's slew repair inserted, at a
slew of 323 ps into 38.5 fF, and ``wire9604`` and ``wire9603``, BUFx2 at
171 to 191 ps; ``_13736_`` is an INVx1 and ``place7491`` a BUFx2.

A script outside the flow compared the cells of the two rounds' databases.
The second round resized 2,367 cells and added 297. 1,372 of the resized
cells are repeaters of long wires (``wire*``): 647 from BUFx12f, 348 from
BUFx6f and 298 from BUFx16f to BUFx2, among them ``wire9603`` and
``wire9604`` (BUFx16f after the first round). ``_13736_`` was an INVx4 and
``place7491`` a BUFx3. The area recovery at 100% of the paths took 242 um2
off the cells, mostly from those repeaters, and the round's slew repair
then put new BUFx2 repeaters in. The second round is to leave the repeaters
of long wires out of its recovery. Without any recovery the top would
stand near 3,587 um2 with its spares (3,547.9 um2 before the recovery, the
195 hold cells and the spares' 25.19 um2), over the goal of 3,535 um2.

Sign-off of the finished top
----------------------------

``signoff run signoff/lag_top_revf.toml -j 8 --release`` on this build,
beside the flat timing and the scan shift of the same top:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 159 s
           fail slew/func/SS: 55 pins over; worst place7872/A 0.4653 ns (at most 0.32), place7864/A 0.4249 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst place7872/A 0.4066 ns (at most 0.32), place7864/A 0.3587 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst place7872/A 0.3766 ns (at most 0.32), place7864/A 0.3276 ns (at most 0.32)
           (the same three in shift mode)
   FAIL  slack        28 of 30 items passed, 162 s
           fail setup/func/SS: -0.042795 ns (at least 0), bc_data[41]_reg/QN to u_slice7/bc_data[41]; 53 of 10182 endpoints miss, by 0.4968 ns in all
           fail output_setup/func/SS: -0.002999 ns (at least 0), u_slice3/cpy_dest[0] to cpy_dest[18]; 2 of 1192 endpoints miss, by 0.004746 ns in all

   FAIL  clocks       14 of 16 items passed, 1559 s
           fail slew/func/TT: 64.941 ps (at most 60), u_staging.g_entry[11].entry_q[8]_reg/CLK; 10 of 3739 pins over
           fail slew/shift/TT: 64.941 ps (at most 60), u_staging.g_entry[11].entry_q[8]_reg/CLK; 10 of 3739 pins over

lock, size, structure, equiv, placement, parasitics, grid, crossings,
design, macros, bench, coverage, power, routing, gatesim, lvs, ir,
exceptions, constrained and sdc passed; rebuilt and antenna do not apply.
drc passed (3 of 3 items, 4,244 s; the deck ran on a share of the die's
windows, as at every top). The verdict:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail setup_slack_ns: -0.042795 (at least 0.01)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lag_top_revf: run once with --record, and commit it
   SIGNOFF FAIL lag_top_revf (not signed off): 26 passed; failed: slack, clocks, electrical, goals, record; not applicable: antenna, rebuilt, faults
   figures: ... synth_cells=14086 ... cell_area_um2=3348.1 wire_length_um=4.9452e+05 power_mw=288.47 period_ns=1 setup_slack_ns=-0.042795 hold_slack_ns=0.006356 timed_endpoints=22815 exceptions=1 excepted_endpoints=0

The area (3,348.1 um2) and power (288.47 mW) goals are met; the record
check wants a row that only a passing run with ``--record`` writes.

The ten clock pins over the limit are those of staging-file entry 11's
flops behind ``clkbuf_2_3_0_u_staging.g_entry[11].entry_clk``, a BUFx24,
the largest that the ECO rounds' clock slew repair takes; both rounds read
10 of them over 60 ps at SS and could size it up no further. The round
before them read 14, then 7 after three upsizings.

Own checks on the same top, beside the sign-off:

.. code-block:: text

   scan shift lag_top: PASS (35 chains, 34283 flops, 2145 s)
   flat: setup WNS (ps)                                    -93.7  limit        0  FAIL   (func, SS)
   flat: hold WNS (ps)                                       6.4  limit        0  PASS   (func, FF)
   flat timing func SS: FAIL
   flat timing func FF: PASS
   flat timing shift SS: PASS
   flat timing shift FF: PASS

Flat timing read the clock from the block pin at 436.3 ps, 55.2 ps of skew
over the flops, 159.9 to 161.0 ps inside the slices, and ``axi_clk`` at
422.7 ps with 5.4 ps of skew. The spare check, reset-x and the hand-off
were not run on this top.

Revision D's slice at the release bars
--------------------------------------

``make release-revd-slice RELEASE_JOBS=6``, beside the top's spare stage:

.. code-block:: text

   SIGNOFF PASS lag_slice_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift lag_slice: PASS (4 chains, 3818 flops, 73 s)
   spares: PASS, 20 complete clusters in build/revd/lag_slice/6_final.odb

with the floorplan check of revision C's placed slice; setup +37.0 ps,
hold +9.3 ps.

The second round again, with the long nets' drivers held
--------------------------------------------------------

``a982d57`` keeps the drivers of nets whose pins lie 30 um or more apart
out of the recovery (``eco_recovery_keep_um``). On the first round's
database, 3,535 nets qualify at 30 um and 5,174 at 20 um (pin spread in x
and y together, by a script outside the flow). The first round's outputs
were given a new date, since the change reaches only the second round, and
the second round ran again:

.. code-block:: text

   eco2: 3521 drivers of nets with pins 30 um or more apart kept out of the area recovery
   eco2: area recovery at 100% of the paths: 3547.9 um2 of cells, 3501.0 after it, 3501.0 after the slew repair
   eco2: hold repair: 0 cells for shift paths at 6 ps, 184 cells for port paths at 13 ps, 0 cells for register paths at 10 ps, 0 cells for macro paths at 12 ps
   eco2: 1620 new, moved or resized cells; every wire taken off, 28415 nets to route again

The recovery now takes 46.9 um2. With the 184 hold cells (BUFx2, about
13.4 um2) and the spares' 25.19 um2 the top would hold about 3,540 um2,
4.6 um2 over the goal of 3,535 um2.
Its route left 7,196, 999, 630, 5 and 0 violations. Extracted by the flow's
extraction script into a folder outside the build, and read by a copy of
``eco.tcl`` that stops after its first timing lines (a third round named in
the copy's settings only):

.. code-block:: text

   eco3: before: func: setup WNS -34.3 ps, TNS -285.9 ps at the slow corner; func: hold WNS 2.2 ps at the fast corner; func: cells 25277 (LVT 1912, RVT 22764, SLVT 601, SLVT share 2.4%); shift and func: hold WNS 2.2 ps at the fast corner; clock: top flops 437.7 ps, axi_clk flops 445.2 ps, slice pins 259.1 ps at the slow corner

The worst paths now run from the slices to the copy outputs
(``u_slice2`` to ``cpy_valid[2]`` at -34.3 ps, ``u_slice3`` to
``cpy_dest[18]`` at -32.4 ps), which carry no allowance, so the top still
misses setup after its second round, and its hold margin fell to +2.2 ps.
The spare stage, finish and sign-off were not run on this database; the
build's finished top (``build/revf/lag_top``) is still the one signed off
above, and is out of date against it.

What the next run needs, from these figures: a round that repairs setup
on the routed wires of a whole route without the recovery's losses (the
first round lost 24.7 ps to its own route, the second's rerun left the
copy outputs 34 ps short), a mend for entry 11's clock slew, and the spare
stage's route, which took 7,731 s here.

CI
--

``bash .ci/run`` with an empty HOME in clean clones: ``8cc7107``,
``0c1d8f4`` and ``a982d57``, 18 passed, 0 failed, exit status 0, each.
