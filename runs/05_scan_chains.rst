Scan stitching and routing congestion
=====================================

The first stitch ran right after the first global placement, before placement
had spread the flip-flops, and the chains then pulled the timing-driven
placement after it: at global route the tightest area, at (745.2, 621.0) um,
asked for 230% of what detailed routing can fill, 11.1% of the die was above
capacity, and the wire came to 3,030 mm (the router's lines stand in
``tools/log_excerpts.rst``).

Stitching was moved after the full global placement, and each chain's scan
ports were moved onto the south edge below its two end flip-flops.

The next version cut the flip-flops into stripes of equal count and walked them
in columns. Each chain then crossed every macro row about 150 times through the
40 um gaps between macros, and global routing failed with 14% of the die over
capacity. The chains now follow one tour through the channels
between the macro rows, walked in 20 um lanes west to east and back, cut into
eight equal pieces. Each piece takes the pair of ``pix_clk`` flip-flops nearest
the south edge and its middle as its ends.

.. list-table::
   :header-rows: 1

   * - 
     - Stripes
     - Channel tour
   * - Lockup latches
     - 16
     - 12
   * - Global-route wirelength
     - 3,045,953 um
     - 2,582,659 um
   * - Gcell edges short of tracks
     - 11,992
     - 0

The chains hold 594 to 597 flip-flops each, 4,756 in all, with a lockup latch
only where a chain changes tree. The detailed router then found 41 markers, all
on the moved scan pins, whose centred 0.485 um shape fell 2.5 nm outside the
die. The pin height is now rounded up to the 10 nm grid, and the router reports
no marker.
