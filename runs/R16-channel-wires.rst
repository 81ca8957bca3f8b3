R16 Long wires in the vertical channels: two attempts, both stopped
===================================================================

R14's eight pins over the slew limit, its output setup miss at
``cpy_last[3]`` and the flat setup miss into ``u_slice7`` all sat on stages
of about 127 um that ran on M3 through the vertical channels between slices,
where no cell can stand. R14's routed DEF held 253 M3 segments of 100 to
160 um, all at the x of a vertical channel or the die's side edges, and a fit
of its extracted SPEF against the DEF's wire lengths gave about 37 ohm/um on
M3, 20 on M5 and 14 on M7 (the platform's ``setRC.tcl`` values, within a few
per cent). Two attempts in this run were each stopped when their reports
showed the next cause.

First attempt: M3 kept out of the channels
------------------------------------------

Commit: the flow of ``d42a299`` with ``flow/top/channels.tcl`` as first
written (routing obstructions on M3 over each vertical gap, from the balance
stage on), from R14's placement and clock trees (``make top-final``, which
restarted at the balance stage).

- Global route: 0 overflow; after repair -43.5 ps setup, TNS -43.5 ps, at
  ``cpy_last[3]`` alone (R14: -41.6 ps).
- The path report showed the reason: ``u_slice3/cpy_last`` drove its first
  repeater, ``wire10329``, in the north strip at (353.5, 265.1) um, 124 um
  above the slice's pin on its south edge, and the net came back down to the
  row channel and on to the south edge. The buffer was there already in
  R14's ``6_place.odb``.
- A script over R14's routed DEF then found 126 buffers more than 20 um
  outside the box of the pins that they join, most by about 125 um: buffers
  of row-channel nets in the south strip. The row channel's hard blockage
  stands through timing-driven global placement, which buffers those nets
  too, and legalization put such buffers into the strips.
- Stopped at the start of detailed routing. Fix: ``flow/top/buffers.tcl``
  moves each buffer more than 5 um outside its nets' box to the box's
  nearest point, after global placement, after each repair in the placement
  and global-route stages, and in the ECO (commit ``5b5c408``).

Second attempt: buffers returned to their nets
----------------------------------------------

Commit ``5b5c408``, from placement on (``make top-final``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R16, second attempt
   * - buffers moved towards their nets in placement
     - none
     - 147 (17,370 um in all) after global placement, 29 (1,019 um) after
       repair_design, 1 after repair_timing
   * - setup after the clock trees (func, SS, estimated)
     - +2.2 ps
     - +40.4 ps
   * - global route: wire demand in gcell tracks, overflow
     - not recorded (926,372 in the first attempt), 0
     - 858,771, 0
   * - global route, setup after repair (estimated)
     - -41.6 ps
     - +40.5 ps, no SLVT cell
   * - detailed route
     - 1,142 s, 0 violations
     - 1,157 s, 0 violations
   * - extracted, before the ECO
     - -124.7 ps; 58 lines over a slew, capacitance or fanout limit
     - -53.6 ps with the ECO's 30 ps allowance at the slice clock pins
       (R17's record gives the reason); 68 lines over a limit, up to
       421.0 ps of slew

The slew lines were again stages of about 130 um on M3. The wires had left
the blocked gaps for the slices' own edges: the slice abstract's
obstructions leave its outer 1.08 um on the west and 0.79 um on the east
free on M1 to M5, and the router ran them there (for example ``net121``, on
M3 at x = 185.157 um, 0.69 um inside ``u_slice6``, from y = 1.7 to 131.8
um). The run was stopped in its first ECO round. Fix: each obstruction now
reaches 1.5 um into the slices beside its gap.

Stage times: 239 s (placement), 224 s (clock trees), 213 s (balance), 638 s
(global route), 1,157 s (detailed route), 37 s (extraction).
