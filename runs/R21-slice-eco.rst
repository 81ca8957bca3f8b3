R21 Revision B ECO on the routed slice
======================================

``make revb-slice-eco revb-slice-final revb-slice-views`` ran
``flow/slice_eco.tcl`` on revision A's routed slice (R14's database, which
R18 rebuilt exactly) with its extracted parasitics, then the slice's own
finish stage, GDS and views into ``build/revb/lag_slice``. The stage took
three attempts. Each ran on 8 threads, beside other work, in about 20
minutes, most of it in detailed routing.

First attempt: setup missed at the activity decode
--------------------------------------------------

The first build put 66 cells in place, none moved, and routed 130 nets
again with no violations. The stage's own timing, with no wires yet on the
new nets, read +46.7 ps, but the finish stage's extraction read::

   setup WNS -18.7 ps, TNS -19.7 ps at the slow corner
   Startpoint: bc_addr_q[8]_reg
   Endpoint: u_activity.g_group[6].u_gate.g_small.u_icg (clock gating check)
        8   18.51  238.13  155.68  355.73 ^ bc_addr_q[8]_reg/QN (SDFHx1_ASAP7_75t_L)

The three new compares had each put an XOR and its wire on every
``bc_addr_q`` output, and those outputs also drive the activity decode into
the clock gate enables of the activity groups, the slice's paths with least
slack. Its QN slew rose to 238 ps. The compares' own paths, from the bucket
macros through the slot select, the qualification and the write enable into
the bypass select, kept more than 76 ps.

The fix takes the COMMIT's bucket through one BUFx2 per bit, placed beside
its register, so that each register sees one more input pin and no long
wire.

Second attempt: the router's patches lost
-----------------------------------------

The second build also extracted the routed wires inside the stage, to
repair a second time where needed. It read +45.8 ps and +7.6 ps, so no
second repair ran, but the database was written after that extraction.
Sign-off's layout versus schematic then failed::

   FAIL  lvs          6 of 7 items passed, 123 s
         fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 88.137 um, ...

The DEF held 505 ``RECT`` statements, against 39,311 in revision A's:
extraction drops the router's patches, which the slice's finish stage
already allows for by writing first. Which of the six shapes the patches
account for was not traced. The stage now writes ``6_route.odb`` straight
after routing and leaves the extraction to the finish stage, so the
second repair round went.

Third attempt
-------------

::

   eco: bucket write enables share _07691_, driven by _23694_
   eco: new registers on clock leaf clknet_leaf_120_clk_regs (driven by clkbuf_leaf_120_clk_regs),
     in the scan chain ahead of i5_bucket\[9\]_reg
   cells added 77, removed 0, resized 0, moved 0
   nets routed again 141, router violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R14)
     - First attempt
     - Third attempt
   * - Setup WNS at SS
     - +46.7 ps
     - -18.7 ps
     - +45.8 ps
   * - Hold WNS at FF
     - +8.2 ps
     - +7.7 ps
     - +7.6 ps
   * - Cells added
     -
     - 66
     - 77
   * - Nets routed again
     -
     - 130
     - 141
   * - DEF ``RECT`` statements
     - 39,311
     -
     - 39,438

The timing repair of the stage added and resized nothing. The routed
netlist of the third attempt has the same MD5 sum as the second's.

Own check on the new registers
------------------------------

``make check-eco-flops`` compares the revision B slice with revision A's::

   eco flops: pass: 2 new registers, 2 expected: window_next_q_reg window_match_q_reg
   eco flops: pass: 437 cells drive register clock pins, 0 of them new
   eco flops: pass: window_match_q_reg is clocked by clknet_leaf_120_clk_regs, a leaf net of the start's tree driven by clkbuf_leaf_120_clk_regs
   eco flops: pass: window_match_q_reg shifts in from i6_bucket\[5\]_reg
   eco flops: pass: window_next_q_reg shifts in from window_match_q_reg
   eco flops: PASS

Given the revision B database as its own start, it fails as it should::

   eco flops: FAIL: 0 new registers, 2 expected:
   eco flops: FAIL (1 checks failed)

The scan shift of the slice (``make scan-shift-revb``) passes with 3,818
flops: chain 2 holds 956, the other three 954 each.
