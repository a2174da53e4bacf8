Floorplan and clocking
======================

The block is an L, a rectangle whose north-east corner is left free for the MCU
subsystem. Video enters on the west edge and leaves on the east edge, the
register port faces the notch, the driver link is on the north edge, and the
test pins are on the south edge except ``scan_clk``, which enters on the west
edge beside ``pix_clk`` and the three root clock muxes. Signals and supplies use met1 to met4, because
met5 belongs to the chip.

In release 1.0 the pin placer placed the edge pins within their edge regions
(``flow/pins.tcl``) and the scan stitch moved each scan pin below its chain's
end. Every pin now keeps the rectangle that release 1.0 gave it
(``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from that
layout), and the scan stitch leaves a fixed pin where it is, so that both
speed grades have the same abstract. The notch pins are placed by rule as
before.

Outline
-------

The outline was derived from the first synthesis's cell area and the macro
sizes, and was frozen with the RTL. ``flow/floorplan.tcl`` now builds that
outline with fixed channels, so that both speed grades, whose netlists differ
in size, share it, and measures the utilization after the macros are placed.

.. list-table:: Main sizes
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die
     - 2,180.40 x 1,640.16 um
     - core plus a margin of 5.06 um (11 sites) and 5.44 um (2 rows)
   * - Notch
     - 663.78 x 520.88 um
     - east of level 1 and the register-file column, above the middle row
   * - Core width
     - 2,170.28 um
     - 2 x 20 um halo + 3 x 683.1 um + 2 x 40 um gaps, on the site grid
   * - Channels S and N
     - 60 um
     - statistics writes, curve lookup and grid writes below; driver link above
   * - Channels A and B
     - 62.4 um
     - the rest of the row area for 45% utilization at the first synthesis,
       split evenly, but at least 60 um, now fixed
   * - Register-file column
     - 60 um
     - at the inner corner of the L, beside the notch faces
   * - Utilization at the floorplan
     - 45.8%
     - cells with scan flip-flops and taps of the 90 MHz synthesis over
       634,347 um2 of rows (45.1% for release 1.0's netlist)

Utilization is standard-cell area, scan flip-flops and taps included, over the
row area outside the macro halos. Channels A and B were first computed from the
target area and then corrected by the rows that the snapped macro rows really
leave, which gave 62.4 um. Each macro row is placed so that its top edge lies 0.8 um above a
multiple of 6.9 um, where the router reaches the macros' top pins.

Macros
------

Each macro stands 20 um inside the core edge with its halo over that strip,
and adjacent macros stand 40 um apart, because the macros have pins on all four
faces. The halo is 20 um on every face, so the 40 um gaps between macros hold
no rows and keep all their tracks for the wires between channels A and B. Row
pieces under 15 um are dropped, because they would get no tap. The macro
placement step of the flow is given no halo: its own halos became soft
blockages that took in whole channels beside the core edge, and placement then
packed the cells into the other rows at 79% and global routing overflowed
(``runs/10_channels_and_scan_pairs.rst``). The curve SRAM, which is narrower,
is centred in the middle column. Each SRAM read-data register is moved to the
row in front of its pin after global placement.

.. list-table::
   :header-rows: 1

   * - Row
     - Bottom edge (core)
     - West to east
     - Orientation
   * - top
     - 1,136.76 um
     - ``u_level_ram0``, ``u_level_ram1``
     - MX
   * - middle
     - 612.36 um
     - ``u_coef_ram0``, ``u_coef_ram1``, ``u_coef_ram2``
     - R0
   * - bottom
     - 87.96 um
     - ``u_stats_ram``, ``u_curve_ram``, ``u_grid_ram``
     - R0, MX, R0

The top row is mirrored so that the level SRAMs' read ports face the lanes in
channel B and their write ports face the driver link in channel N. The curve
SRAM is mirrored so that its read port faces channel S, where the curve lookup
and grid writes sit.

Power grid
----------

The grid is met1 rails and met4 straps. The SRAM views obstruct met3 and met4
all round their supply rings, so the grid reaches each ring with eight VDD and
eight VSS met4 stubs and via3 arrays in the windows where the macro leaves met4
free above its met3 rings, on the south and north faces. A run-time copy of each
macro view opens only those windows, and keeps 0.3 um from the macro's own met4
in its GDS. Met4 blockages in front of each macro face keep the core straps
clear of the macro's side pins while the grid is built. The rows and macros cut the
met4 straps into segments of 60 to 90 um, one for each channel. The chip's met5
straps are taken to run along every channel, so the static IR drop is judged
with one feed point in the middle of each met4 strap segment.
``scripts/power_sources.py`` writes these points from the final DEF into
``signoff/ldim.power.toml`` (``make power-sources``).

Clocks
------

Each functional clock enters through a clock mux that selects ``scan_clk`` in
shift mode, and each has its own tree. Placement puts the three muxes at the
west end of channel B, beside the ``pix_clk`` port, and ``scan_clk`` enters
there too: from the south edge, its wire and two inverters had put 0.48 ns on
every tree in shift and the insertion delay over 3.5 ns at ss. The coefficient and curve SRAMs have
``clk0`` on the ``cfg_clk`` tree and ``clk1`` on the ``pix_clk`` tree. The level
unit and the light-spread engine hang on clock gates of the ``pix_clk`` tree.
Each SRAM clock pin is driven by the clock gate of its port. The trees are
built without the gates, and each gate is then hung on a tap of its own tree
near its pin, chosen by timing (``flow/sram_clocks.tcl``). The trunks are built
from inverters, because at ss every buffer stage takes 0.4 to 0.5 ns, and carry
a rule of double width and spacing on every level but the leaves. Each root mux
and the first inverter after it are sized together by timing, and slow leaves
are split in two by location. The scan clock reaches the ``pix_clk`` mux alone,
the ``led_clk`` mux through a clkbuf_16 at the port, and, since release 1.3, the
``cfg_clk`` mux 1.36 mm away through a clkinv_4 and a clkinv_16 at the port,
which the routed repair puts in (``flow/scan_entry.tcl``). In shift mode the three trees behind the muxes are balanced
to within 0.5 ns, because the scan flip-flops time the functional crossings
between trees on ``scan_clk``.

.. list-table:: Clock targets
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion delay
   * - ``pix_clk``
     - 0.6 ns
     - 3.5 ns at most
   * - ``cfg_clk``, ``led_clk``, ``scan_clk``
     - 0.8 ns
     - 3.5 ns at most

``scripts/clock_report.tcl`` measures both from the clock port, on the routed
layout with the sign-off's extraction of each corner, in each mode. A sink's
arrival is the mean of its early and late arrival, which takes out the 5% OCV
derate of the constraints. The insertion delay is the latest sink's arrival,
as the specification defines it, and the skew the spread over all sinks of the
tree, SRAM clock pins included. The mean and the late arrival with the derate
are printed beside them.

Scan
----

Eight chains are stitched by location after global placement, ordered by clock
tree, with a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) wherever a chain
passes from one tree to another. Every chain starts and ends on ``pix_clk``
flip-flops near the south edge, so the scan ports meet the port-skew check
against that tree, and no chain ends on the first stage of a synchronizer.
