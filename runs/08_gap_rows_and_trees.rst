Rows in the macro gaps, capture registers and inverter trunks
=============================================================

The remaining slew faults of the routed layout lay on the table-write nets down
the 40 um gap between coef 1 and coef 2, which was all halo. The halo on a
macro face that looks at another macro is now 10 um, so a row of about 20 um
runs down each gap, while the strips between the macros and the core edge keep
their 20 um halo and no rows, as review finding R2 asks. Row pieces under 15 um
are dropped, since they would get no tap. Channels A and B then stop at their
60 um minimum, so the floorplan starts at 43.9% instead of 45%.

The read-data register of every SRAM output pin is moved after global placement
to the row in front of the pin. The output ``dout0[1]`` of coef 2 had driven a
buffer 108 um away, ahead of its register 240 um west of the pin, and was over
its load limit.

The routed repair read the worst table-write net at 0.688 ns while the
sign-off read 0.939 ns on the same wire (3,228 against 2,361 ohm), because the
sign-off takes the kit's maximum RC rules and via resistances. The repair now
extracts the same way and runs a second pass.

At ss every clock buffer stage takes 0.4 to 0.5 ns, and the tree builder put six
levels below the ``pix_clk`` mux. Of the options tried on one placement, only
inverter trunks (``clkinv_8`` and ``clkinv_16``, leaves ``clkbuf_16``) brought
the estimate well down, from 3.43 to 3.53 ns to 2.80 to 3.00 ns. Placing the
muxes by script, moving the clock pins and a hand-built tree were tried and taken
back. Slow leaves are split in two by location, and the three trees are
balanced in shift mode after the tree is built.

.. list-table:: Insertion delay at ss, latest register (skew), ns
   :header-rows: 1

   * - Layout
     - pix func
     - pix shift
     - cfg shift
     - led shift
     - trees apart in shift
   * - as in ``07_routed_repair``
     - 3.899 (0.457)
     - 4.687
     - 
     - 
     - 0.104
   * - inverter trunks, RTL before the freeze
     - 3.114 (0.371)
     - 3.490
     - 3.781
     - 3.067
     - 0.542
   * - with the shift balance
     - 3.114
     - 3.511
     - 3.417
     - 3.063
     - 0.177
   * - frozen RTL, every step above
     - 3.908 (0.527)
     - 4.215
     - 3.899
     - 3.449
     - 0.431

The reset synchronizer change of the freeze gave another placement, with
global-route congestion of 8.0% above capacity in the coef 0 and coef 1 gap
and a tree of 11 to 12 levels, which took back most of the gain. Three
different attempts on the tree have now missed the 3.5 ns at ss, and the item
stays in ``signoff/pending``.
