Clock trees, SRAM clock pins and shift mode
===========================================

The first trees, with the tree builder's default options, had 13 levels and
613 buffers on ``pix_clk`` and an insertion delay of 4.21 to 4.47 ns at ss. With
``clkbuf_8`` and ``clkbuf_16`` only and larger sink clusters the tree has 10
levels and 3.65 to 3.86 ns. Cloning the clock gates gave 3.24 to 3.52 ns but
left 682 gcell edges short at global route, so it was not kept.

The tree builder put the SRAM clock pins on a tree of their own, about 1.3 ns
ahead of the registers::

   FAIL  func  ss  cfg  skew 1.333 ns (limit 0.8)   earliest u_coef_ram0.u_sram/clk0

The 16 SRAM clock pins are now taken off before the trees are built and hung,
each behind its own ``clkbuf_8``, ahead of the nearest leaf of their own tree.
A pin hung directly on a leaf loaded it like a dozen registers.

In shift mode placement repair had buffered ``scan_clk`` to the three clock
muxes as a data net (5.0 ns to the ``pix_clk`` mux), and the shift scenes were
defined after the shift SDC had been read, so the port budgets found no
registers::

   -8.170 ns hold at u_pixel_path.u_horizontal_interp.far_even[14]/SCD (scan_in)

The cells between ``scan_clk`` and the muxes are now removed before the tree,
so the tree builder drives ``scan_clk`` as a clock and balances the three trees
behind the muxes, and the shift scenes are defined first. Hold was then met in
both modes after the tree with 70 to 190 hold buffers.

The clock slew check of the sign-off then found 743 of 4,768 register clock
pins over 150 ps at tt. A slew bound on the tree builder gave 12 levels and
4.70 to 4.96 ns of insertion and overflowed at global route. ``clkbuf_16`` as
the leaf buffer instead gave 10 levels and 3.64 to 3.74 ns, no overflow, and
all 16 clock items passed.

The insertion delay still misses the requirement's 3.5 ns at ss: 3.90 ns on
``pix_clk`` in func and 4.21 to 4.69 ns on all three trees in shift, where
``scan_clk`` takes 1.6 ns to reach the ``pix_clk`` mux 1.1 mm from its pin.
This is listed in ``signoff/pending``.
