Synthesis and placement trial at 11.111 ns
===========================================

The 90 MHz grade needs every ``pix_clk`` path 2.222 ns shorter. Before the
layout was closed, the frozen RTL was synthesized to ``constraints/ldim_func_90.sdc``
and placed in the outline of release 1.0, pinned instead of sized from the
cell area (commit eccf5fa). The die, the eight macros and all 254 signal pins
came out equal to release 1.0's DEF.

The classes were timed at ss in functional mode with ``make trial-classes``,
which runs ``scripts/path_classes.tcl`` with estimated wires and the classes
split by unit, once on the placed design with ideal clocks and once after the
clock trees and the repair on them. The release's placed and tree-stage DEFs
were timed with the same script at both periods.

Release 1.0 at 11.111 ns
------------------------

Timed at the grade's period, the release's placement fails in twelve classes,
by 1.33 to 1.81 ns, and its tree stage by 1.20 to 1.90 ns. The worst lane path
is still the one of ``12_worst_paths``: the tap select's fan-out and a ripple
of five ``fa_2`` carries in the accumulate. The soft clip's comparison is a
ripple of nine ``fa_1``.

Trial
-----

The synthesis to 11.111 ns gave 22,626 cells against 21,502, with the same
4,756 registers. Its own estimate met the period by 0.21 ns. The mapping
changed only where the period asked. On the lane accumulator's worst path the
full adders fell from five to three, with ``a21o``, ``a21oi`` and ``o21ai``
carry-lookahead logic in place of the rest, and on the soft clip's from nine to
three. The cost by module, from a synthesis that keeps each class's module
apart, is in the specification's table. Its total is 3,963 um2.

.. list-table:: Slack at ss in func, ns (classes under 1 ns at 11.111 ns)
   :header-rows: 1

   * - Class
     - Release placed, 13.333
     - Release placed, 11.111
     - Release tree, 11.111
     - Trial placed, 11.111
     - Trial tree, 11.111
   * - Lane accumulator
     - +0.410
     - -1.812
     - -1.715
     - -0.343
     - +0.457
   * - Curve lookup
     - +0.424
     - -1.798
     - -1.408
     - -0.091
     - +0.685
   * - Level broadcast (``partial_high``)
     - +0.458
     - -1.764
     - -1.553
     - -0.949
     - +0.607
   * - Level unit
     - +0.468
     - -1.754
     - -1.542
     - -0.337
     - +0.424
   * - Statistics
     - +0.555
     - -1.667
     - -1.436
     - -0.086
     - +0.395
   * - Level broadcast (``partial_low``)
     - +0.558
     - -1.664
     - -1.626
     - -0.977
     - +0.402
   * - Vertical interpolation
     - +0.672
     - -1.550
     - -1.469
     - -0.050
     - +0.573
   * - Engine grid sample
     - +0.699
     - -1.523
     - -1.197
     - +0.652
     - +0.551
   * - Lane product join
     - +0.746
     - -1.476
     - -1.495
     - +0.036
     - +0.357
   * - Soft clip
     - +0.754
     - -1.468
     - -1.861
     - +0.117
     - +0.477
   * - Horizontal interpolation
     - +0.829
     - -1.393
     - -1.675
     - -0.374
     - +0.379
   * - Color scale
     - +0.873
     - -1.349
     - -1.900
     - -0.203
     - +0.474
   * - Reciprocal
     - +0.892
     - -1.330
     - -1.807
     - +0.548
     - +0.533
   * - Ports
     - +3.264
     - +1.042
     - +0.193
     - +0.587
     - +0.505

The placed trial still fails in eight classes, by up to 0.98 ns, led by the
level broadcast. Its path is the fan-out of the engine's ``level`` register to
the partial products of all six lanes, 2.0 ns of inverters and buffers ahead of
three ``fa_1`` sums. The repair after the tree resized 7,683 cells (2,377 of them down), removed
2,038 buffers and inserted 1,021, for 0.1% less area, and brought every class
to at least +0.357 ns with propagated clocks (its own figure +0.304 ns). No
RTL change was made, and per-lane copies of ``level`` were kept as the next
measure.

.. list-table:: Standard-cell area and utilization against release 1.0
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Trial
     - Change
   * - floorplan, cells and taps
     - 286,836 um2 (45.3%)
     - 290,022 um2 (45.8%)
     - +1.1%
   * - placed, cells and taps
     - 336,429 um2 (53.1%)
     - 341,474 um2 (53.9%)
     - +1.5%

The utilization is of the 633,804 um2 of rows outside the macro halos, from
the floorplan check. Both stages are within the 3% budget of the grade and the
check's limits.

Not run
-------

Hold was not judged at this stage. Setup at tt and ff and the shift mode were
not tabled. The routed layout of the same commit is the subject of
``17_grade_closure``.
