R03 Top through global placement on the slice abstract
======================================================

``make top-place`` took about 17 minutes on four threads. The slice abstract
(LEF and one Liberty view per corner, each written in its own session) comes
from the placed slice of R02.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Top synthesis
     - 13,949 cells, 2,060 um2
   * - Die
     - 362.448 x 287.280 um
   * - Vertical channels, row channel
     - 5.4 um, 10.8 um
   * - North strip, south strip
     - 21.6 um, 5.4 um
   * - Utilization (cells, taps and slices over the core)
     - 85.3%
   * - Setup WNS in functional mode
     - -242 ps before repair, +0.1 ps after
   * - Hold (ideal clocks)
     - 0.0 ps

The worst path before repair was the staging file's read-modify-write from the
sequencer grant to the 64 entries, and ``repair_timing`` closed it.

With ``scan_en`` left free, the flow's own view reports -629 ps, because the
slice's placed view carries about 774 ps of setup on its ``scan_en`` pin, whose
fanout is not buffered before the clock tree. This does not affect functional
mode, where ``scan_en`` is held at 0.

Fences around the AXI slave and the sequencer made the detailed placer crash
where rows are cut around the slices. Fencing only their flops pulled them
away from their logic, and WNS fell to -1.8 ns, so the fences were removed.
Without them the AXI slave lands at x = 6 to 43 um (west end) and the sequencer
and staging file at x = 58 to 210 um, near the strip's middle at 181 um.
