First synthesis and the outline
===============================

The first synthesis of the full RTL at ss gave 21,460 cells, 4,758 of them
registers, and about 245,000 um2 of standard cells before scan. The first
estimate was 37,000 cells, and the requirements speak of about 40,000. The
count is 46% below 40,000, so by the specification's rule the planned size is corrected
to about 21,500 cells rather than the design being padded or cut.

.. list-table:: Cells by unit (units kept apart)
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate
   * - Pixel path
     - 9,036
     - 13,000
   * - Light-spread engine
     - 6,289
     - 11,500
   * - Level unit
     - 1,887
     - 4,000
   * - Statistics
     - 1,322
     - 2,500
   * - Register file and crossings
     - 1,386
     - 3,000
   * - Level streamer, FIFO and driver link
     - 656
     - 1,000
   * - Sequencer
     - 458
     - 
   * - Video timing
     - 319
     - 1,500

The first outline used a closed formula for the channels and gave 41.8%
utilization, because the macro rows snap to the 6.9 um grid and the columns
beside the curve SRAM were not counted. The floorplan script now measures the
rows outside the halos after placing the macros and corrects the heights of
channels A and B in two passes::

   outline pass 1: channels A and B 89.1 um, rows 753412 um2 for 634671 um2
   outline pass 2: channels A and B 61.7 um, rows 635349 um2 for 634671 um2

The die is an L of 2,180.40 x 1,640.16 um with a 663.78 x 520.88 um notch
(about 3.23 mm2), at 45.2% utilization at the floorplan.
