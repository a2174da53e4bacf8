Spare-cell fabric: trial
========================

Release 1.2 (cf1d7c6) has no spare cells. This trial laid the fabric of the
specification, section "Spare cells", into release 1.2's netlist and layout
flow: ``flow/spare_cells.tcl`` after global placement, with the rule in
``flow/spare_rule.tcl``. The netlist, floorplan and the rest of the flow are
release 1.2's, and synthesis and the floorplan were taken from release 1.2's
build unchanged. All runs are at 8 threads unless noted.

Fabric placed
-------------

The stage found eight stretches of row area and four denser regions, and laid
39 groups: 702 cells, 6,392 um2. The regions, the middle half of each unit
set's named cells along the stretch that holds most of them, from the stage's
log of global placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Named cells, by stretch
     - Denser along the stretch (um)
   * - Register file
     - 117 of 183 in channel A, 66 in channel B
     - 1,035.9 to 1,271.5
   * - Level unit and MAC lanes
     - 641 of 1,396 in channel B; 293 in channel N, 203 in the corner column,
       164 in channel A
     - 589.8 to 1,444.5
   * - Streamer and driver link
     - 98 of 98 in channel N
     - 409.5 to 574.6
   * - Pixel path
     - 912 of 1,417 in channel S; 247 in channel A, 136 and 91 in the strips
       beside the curve SRAM
     - 492.7 to 1,690.3

The first floorplan drew the register file in the column at the inner corner
and the pixel path at the east end of channel A; its cells lie elsewhere, and
the rule follows the cells.

Groups by stretch, with the longest route from any site of the stretch to a
group (floorplan check of the placed layout, 5 um grid round the macros):

.. list-table::
   :header-rows: 1

   * - Stretch
     - Extent, x and y (um)
     - Groups
     - Longest route to a group (um)
   * - Channel S
     - 5.1 to 2,175.3, 5.4 to 65.3
     - 11
     - 180, at the west end
   * - West strip beside the curve SRAM
     - 728.6 to 829.8, 65.3 to 505.9
     - 1
     - 180
   * - East strip beside the curve SRAM
     - 1,350.1 to 1,451.3, 65.3 to 505.9
     - 1
     - 175
   * - Row strip above the curve SRAM (19 um across)
     - 728.6 to 1,451.3, 505.9 to 525.0
     - 0
     - 160
   * - Channel A
     - 5.1 to 2,175.3, 525.0 to 590.2
     - 8
     - 185, at the west end
   * - Channel B
     - 5.1 to 2,175.3, 1,049.9 to 1,115.2
     - 10
     - 180, at the west end
   * - Column at the inner corner
     - 1,451.8 to 1,511.6, 1,115.2 to 1,574.9
     - 2
     - 135
   * - Channel N
     - 5.1 to 1,511.6, 1,574.9 to 1,634.7
     - 6
     - 165, at the west end

The longest route from any site is 185 um to a group and 195 um to a spare
flip-flop (plan: about 200 um). In the denser regions it is 100 um (register
file), 115 um (level unit and lanes), 95 um (streamer and driver link) and 105
um (pixel path), against the check's bound of 150 um. The nearest spare cell
stands 20.2 um from an SRAM pin face (the column group, against
``u_level_ram1``'s east face); the rule asks for 10 um.

Placed utilization: 53.9% for the function's cells, as in release 1.2, and
54.9% with the fabric.

.. image:: spares.png
   :width: 640

``runs/spares.png``: rows grey, macros light, spare cells dark red, drawn from
the final DEF of the closure run (``23_spare_closure``) by
``scripts/spare_image.py`` (``make image-spares``).

The groups and the clock trees
------------------------------

The first layout stood each group on the middle line of its stretch. It routed
to GDS, but the function's cells came out 349,185 um2, 1.36% over release
1.2's 344,513, against the 0.5% allowed, and with the fabric over the area
goal of 353,100 um2. Placement was not the cause: after placement repair the
standard-cell area was release 1.2's plus the fabric's 6,392 um2 exactly. The
trees were: the tree stage made 540 cells where release 1.2's made 444, and
its timing repair then had less to recover.

The tree stage was run again on that placed layout in a scratch folder, with
the groups fixed, with them left in but not fixed, and with them taken out.
The tree builder places its new cells clear of fixed cells, so the groups
could have pushed the trunks aside; they did not:

.. list-table:: Tree cells by clock, tree stage
   :header-rows: 1

   * - Layout
     - ``pix_clk``
     - ``cfg_clk``
     - ``led_clk``
     - ``scan_clk``
     - All
     - Function's cells, final (um2)
   * - Release 1.2
     - 366
     - 56
     - 17
     - 5
     - 444
     - 344,513
   * - Groups on the middle line, fixed (the flow's run)
     - 415
     - 65
     - 20
     - 40
     - 540
     - 349,185 (+1.36%)
   * - The same, scratch run
     - 415
     - 65
     - 20
     - 40
     - 540
     - not routed
   * - The same placement, groups not fixed
     - 433
     - 64
     - 20
     - 23
     - 540
     - not routed
   * - The same placement, groups taken out
     - 433
     - 64
     - 20
     - 23
     - 540
     - not routed
   * - Groups a quarter of the way across, fixed
     - 365
     - 59
     - 20
     - 6
     - 450
     - 346,126 (+0.47%); 345,311 (+0.23%) after the closure's edit

The placement round the groups, not the groups, set the trees. The tree
builder's result moves much with small changes of placement: the same
quarter-way placement with the groups left free during the tree stage gave
524 cells. Scratch runs made before these, which left out the tree builder's
skew bound, gave other counts and were discarded. Of the two positions tried,
a quarter of the way across met the area goal and was kept; it was chosen on
that result, not on a mechanism.

The layout with the groups a quarter of the way across routed with no marker.
Its trees at the tree stage:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.2, latency (ps)
     - Trial, latency (ps)
   * - ``pix_clk``
     - 3,096 to 3,258
     - 2,831 to 3,024
   * - ``cfg_clk``
     - 2,306 to 2,366
     - 2,146 to 2,217
   * - ``led_clk``
     - 2,423 to 2,472
     - 2,214 to 2,294

The floorplan check of the final layout passed: every spare kept its master
and place from placement, and the function's cells are 346,126 um2, 0.47%
over release 1.2's, 352,518 um2 with the fabric. The scan check counts the 78
spare flip-flops apart, none on a chain; the chains are 592 to 602 long as in
release 1.2. Hold cells: 461 (0.69% of the cell area).

The whole sign-off of both grades on this layout (``signoff run
signoff/ldim.toml`` and ``-D grade=90``, 7 cores each) passed every check but
``record``, whose cell area and excepted endpoints had moved from release
1.2's figures in ``runs/signoff.csv`` by more than its 2%:

.. code-block:: text

   SIGNOFF FAIL ldim (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ldim-90 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

No check flagged a spare cell. Its figures: ``cell_area_um2`` 352,520 (goal
353,100), setup +2.534 ns at 75 MHz and +0.312 ns at 90 MHz, hold +0.083 ns,
own power 29.03 and 34.52 mW.

The project's clock report on that sign-off's extraction failed in shift at
ss: the latest ``cfg_clk`` sink, ``u_coef_ram0.rdata0[14]``, came at 3.517
ns, 67 ps over the aim of 3.45 ns, and the trees lay 0.538 ns apart (limit
0.5). The closure is in ``23_spare_closure``.
