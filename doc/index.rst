Destination-resolution block
============================

The block resolves fabric destinations for the eight pipes of a VOQ chassis
packet processor, with eight lookup slices and the migration control that
they share.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Use it to
   * - Interface specification
     - Connect to the ports, program the registers and verify the block
   * - Design plan
     - See how the block is built and how its sizes and margins follow
   * - Integration notes
     - Place the block in the chip: clocks, resets, edges, power, scan and
       the hand-off views
   * - Design review
     - Find each fault the review found, its fix and the run that covers it

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
