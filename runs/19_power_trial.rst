Port clock gates: trial
=======================

Release 1.1 clocks every SRAM port on every edge. The SRAMs' typical view
charges 13.8 pJ an edge whether a port is selected or not, so the eight macros
took 26.9 mW of the block's own 53.2 mW at 75 MHz. The trial put a clock gate
on each of the sixteen ports (commit 9d93eec), enabled by the port's select,
and changed the tree script so that each gate takes the place of existing
stages instead of adding one (commit fc6c851). The measurements of release 1.1
that the gates are chosen from are in the specification, section "Power
recovery".

Synthesis and placement
-----------------------

Synthesis to 11.111 ns gave 22,693 cells against 22,618 for release 1.1, with
its own estimate meeting the period by 0.16 ns. The outline, macros and pins
are release 1.1's. Placement reached 53.9% utilization, as in release 1.1.
After global placement each port gate was moved in front of the macro face
that holds its clock pin, and the engine gate's enable took its own copy of the
reset term's NOR gate (62 loads hung behind the one it had used).

Placed trees
------------

Latest sink and skew at ss on the placed trees, estimated wires, from
``make report-clocks-placed``. Release 1.1's placed trees were read with the
same script.

.. list-table::
   :header-rows: 1

   * - Tree, mode
     - Release 1.1 (ns)
     - Trial (ns)
   * - ``pix_clk``, func
     - 3.061 to 3.360, skew 0.299
     - 3.182 to 3.463, skew 0.281
   * - ``pix_clk``, shift
     - 3.339 to 3.638
     - 3.229 to 3.510
   * - ``cfg_clk``, shift
     - 3.162 to 3.380
     - 3.226 to 3.505
   * - Trees apart in shift
     - 0.264
     - 0.271

The first tree of the trial had its latest sink at 3.632 ns in func. Three
causes were read from its paths and mended in the tree script before this
placement was taken further:

- In shift every sink came about 0.25 ns later than in func. The scan clock
  port drove the ``pix_clk`` mux and the scan tree's first inverter, a
  clkinv_16, whose load slowed the port's edge by 0.17 ns and the mux by a
  further 0.09 ns. The scan tree now hangs behind a clkbuf_16 at the port.
  Shift now trails func by 0.04 to 0.05 ns.
- The tree builder sized the first inverter after the mux before knowing its
  wire. A clkinv_8 with 0.33 pF took 1.06 ns with the next stage, and the
  ``cfg_clk`` mux (mux2_4) took 0.9 ns into a larger inverter. The mux and the
  first inverter are now sized together by timing (``flow/clock_trunk.tcl``).
  Two clkbuf_16 repeaters on the 1 mm trunk were tried and brought the edge
  to the first inverter 0.46 ns later.
- A gate hung at the nearest leaf input could come 0.1 ns after the registers.
  Each gate is now hung on the tap, of three timed, that brings its pin
  nearest the registers' mean arrival.

Moving the unit gates of the engine and the level unit to the middle of their
registers shortened the engine's subtree by 0.44 ns but moved the tree
builder's root 1 mm from the mux, and every sink came 0.3 ns later. That move
was not kept.

Setup at ss
-----------

``make trial-classes`` at both periods, estimated wires. The worst class is
the statistics unit at +0.288 ns at 11.111 ns after the repair on the built
trees (release 1.1's trial: +0.357 ns, the lane products). The engine gate's
enable, release 1.1's worst path at 90 MHz, is now in the clock-gate class at
+4.78 ns.

Routed and signed off
---------------------

The trial's placement was routed and both sign-offs were run on it. Every
check passed but the record, whose figures were still release 1.1's
(``SIGNOFF FAIL ldim`` and ``ldim-90``, 29 passed, failed: record). The gates
meet the power goal of both grades on their own.

.. list-table:: Power on the workload at tt (mW)
   :header-rows: 1

   * - Part
     - 75 MHz, 1.1
     - 75 MHz, trial
     - 90 MHz, 1.1
     - 90 MHz, trial
   * - Total (``power_mw``)
     - 85.15
     - 60.85
     - 94.95
     - 66.30
   * - The block's own (total less 32.0)
     - 53.15
     - 28.85
     - 62.95
     - 34.30
   * - SRAMs, Liberty power
     - 26.95
     - 3.38
     - 31.80
     - 4.03
   * - Sequential cells
     - 12.12
     - 12.11
     - 14.42
     - 14.41
   * - Clock network
     - 9.46
     - 8.83
     - 11.18
     - 10.44
   * - Combinational cells
     - 4.63
     - 4.53
     - 5.55
     - 5.42

.. list-table:: SRAM ports by gate group, internal power by the view (mW)
   :header-rows: 1

   * - Group
     - Most selected port
     - 75 MHz, 1.1
     - 75 MHz, trial
     - 90 MHz, 1.1
     - 90 MHz, trial
   * - Coefficient reads (3)
     - 35.55%
     - 6.21
     - 2.21
     - 7.46
     - 2.65
   * - Level banks (4)
     - 13.24%
     - 8.29
     - 0.54
     - 9.94
     - 0.65
   * - Statistics (2)
     - 3.57%
     - 4.14
     - 0.15
     - 4.97
     - 0.18
   * - Grid (2)
     - 12.51%
     - 4.14
     - 0.29
     - 4.97
     - 0.34
   * - Curve read
     - 1.26%
     - 1.44
     - 0.02
     - 1.73
     - 0.02
   * - Table writes on ``cfg_clk`` (4)
     - 0.05%
     - 2.55
     - 0.00
     - 2.55
     - 0.00
   * - The sixteen gate cells
     -
     - 0
     - 0.04
     - 0
     - 0.05

The view charges a deselected edge like an access, so the saving is what the
view gives. A real macro spends less on a deselected edge.

Other figures of the trial: setup +2.613 ns (75 MHz) and +0.391 ns (90 MHz)
at ss in func, +11.885 ns in shift, hold +0.093 ns (shift, ff), 643 hold
cells (0.86%), standard-cell area 342,918 um2 by the sign-off (1.7% below
release 1.1), IR drop 0.141% and 0.145%, coverage 98.6% and 98.7%, mutants 28
of 30 and 18 of 20.

The insertion delay missed its margin. On the sign-off's extraction in shift
at ss, the latest ``pix_clk`` sink was ``u_coef_ram1.u_sram/clk1`` at 3.459 ns,
with registers of the vertical interpolation at 3.449 ns, and the latest
``cfg_clk`` sink ``u_coef_ram1.u_sram/clk0`` at 3.491 ns, 41 and 9 ps under
3.5 ns against the 50 ps asked for. The ``cfg_clk`` tree trailed ``pix_clk`` by
0.046 ns in shift where the placed estimate had it 0.061 ns ahead, and its
SRAM pins, fed from taps 76 to 883 um away, came 0.05 to 0.09 ns after its
latest register. ``20_power_closure`` takes it from here.
