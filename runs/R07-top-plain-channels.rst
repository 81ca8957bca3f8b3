R07 Top with plain channels
===========================

The top floorplan check (``scripts/check_top_floorplan.tcl``) failed on the
placed top of R03::

   check plain_channels: FAIL (124 cells that a plain channel may not hold
     {_14063_ (AND2x2_ASAP7_75t_R, row)} {_14312_ (NOR2x1_ASAP7_75t_R, row)} ...)

Global placement had spread logic into the row channel, which may hold only
routing, repeaters and clock buffers. The placement script now puts a hard
blockage over the row channel through global placement and legalization and
removes it before repair, so that repeaters and clock buffers can still use it.
The first run with the blockage left the port buffers of the west-edge scan
pins at the row channel's height in the strips, 140 um from their pins, so the
script then moves them back beside their pins before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells in channels
     - Setup WNS, functional mode
     - Setup TNS
     - Hold
   * - R03, no blockage
     - 124
     - +0.1 ps
     - 0
     - 0.0 ps
   * - blockage only
     - 0
     - -148.6 ps
     - -9,561 ps
     - +4.2 ps
   * - blockage and port buffers moved back
     - 0
     - -179.1 ps
     - -1,295 ps
     - +4.6 ps
   * - the same on the committed RTL of ``7967d93`` (this run)
     - 0
     - -183.8 ps
     - -1,002 ps
     - +7.1 ps

The first two rows of the blockage ran on a working tree that held part of the
top's staging-read change. The last row is the same flow on the committed RTL
(14,002 cells, 2,000 um2 after synthesis). In every run with the blockage,
five paths fail, all from the ``scan_out`` pins of the south-row
slices to the top's ``scan_out`` pins on the west edge, which functional mode
holds to the 550 ps output budget::

   u_slice7/scan_out[0] (lag_slice)     165.4
   place9176/Y (BUFx12f_ASAP7_75t_SL)   266.9
   ...
   place5719/Y (BUFx12f_ASAP7_75t_SL)   598.1
   scan_out[28] (out)                   599.1   required 420.0, slack -179.1

(from the second row). In the last row the five misses are -183.8 ps at
``scan_out[28]``, and -128.5, -120.1, -117.4 and -110.1 ps at ``scan_out[29]``,
``[24]``, ``[31]`` and ``[30]``.

The route from slice 7's pins, at the east end of its north edge, to the west
edge is about 330 um, and the slice's own clock-to-pin delay takes 165 ps of
the 420 ps. The fix planned for the next run is to move the slice's scan pins
to the west end of its north edge, which shortens these routes by about 80 um,
and to route them with M7 repeaters in the row channel. It was not made in this
session, because the slice's clock-tree and routing runs were using the placed
slice. The figures rest on placement estimates of the
wires and on the early slice abstract. Every other check of the top floorplan
passed, and the channels are 5.4 um (vertical) and 10.8 um (row).
