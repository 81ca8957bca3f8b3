R01 Slice sizing
================

The requirements plan 22,000 cells a slice and accept 768 to 1,536 buckets.
The slice was synthesized and placed at three values of ``LAG_BUCKETS`` with
``make slice-place``, the two outer ones from a copy of the configuration
include in a build folder. Cells are counted after placement, with scan flops
and port buffers.

.. list-table::
   :header-rows: 1

   * - Buckets
     - Cells
     - Cell area (um2)
     - Core (um)
     - Setup WNS (ps)
   * - 768
     - 20,127
     - 2,886
     - 82.08 x 119.07
     - +46.5
   * - 1,024
     - 21,931
     - 3,140
     - 83.86 x 121.50
     - +51.9
   * - 1,536
     - 25,033
     - 3,565
     - 87.48 x 126.63
     - +43.7

Each bucket costs about 6.3 cells (its activity flop, its set and clear decode
and its share of the read multiplexer). The synthesized count at 1,024 buckets
is 21,453 cells, and 21,931 after placement, the nearest of the three to
22,000. ``LAG_BUCKETS`` stays at 1,024.
