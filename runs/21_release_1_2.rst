Release 1.2: power recovery by SRAM port clock gates
====================================================

Commit cf1d7c6 is the release commit. It holds the SRAM wrappers with a clock
gate on each port, the tree scripts that hang the gates on taps of their trees,
the rule of double width and spacing on the trunks, the routed repair in
rounds, the power goal of each grade in the sign-off configuration, and the
record of both grades in ``runs/signoff.csv``. The testbench, units, SRAMs,
outline, macro places, pins, power grid and scan chains are release 1.1's.

Whole run from a clean checkout
-------------------------------

``make signoff`` ran in a fresh clone of cf1d7c6 with an empty build folder,
placed where the locked limits can be compared, at 8 threads. It rebuilt the
layout from synthesis to GDS, and its DEF equals that of ``20_power_closure``
byte for byte. It then ran the project's own checks, both sign-offs side by
side at 7 cores each, the clock report on the sign-off's extraction, and wrote
and read back the hand-off views of both grades. It shared the machine with the
release runs below and a CI run, and took 94 minutes::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed in both: the figures of both grades lay within 2% of
``runs/signoff.csv``.

Every own check passed:

- scan chains 592 to 602 long, and the shift through all eight chains of the
  routed netlist with the reset pins released and asserted,
- the reset simulation on the RTL and on the routed netlist,
- the hold-buffer share, 526 cells of 2,741 um2, 0.77% of the standard-cell
  area,
- the floorplan check, 45.9% at the floorplan and 53.9% placed,
- the clock report at every corner in both modes on the sign-off's
  extraction, with the latest sink in shift at ss at 3.410 ns,
- the IR feed points, unchanged,
- the read-back of the hand-off views: abstract, GDS, netlist with the four
  SDC files, and the six timing models against the layout on 492 port slacks
  each.

Release runs
------------

``signoff run signoff/ldim.toml --release`` and the same with ``-D grade=90``
ran side by side at 7 cores each on the layout of ``20_power_closure``, built
from the same sources in the working checkout beside the locked limits, while
the whole run above and a CI run shared the machine (a load of about 30 on 15
cores). They took 79 minutes::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed in both.

Before and after
----------------

All figures are from the whole sign-off of each grade on the workload at tt
(power) or at the corner named, release 1.1 from ``18_release_1_1``.

.. list-table:: Power by part (mW)
   :header-rows: 1

   * - Part
     - 75 MHz, 1.1
     - 75 MHz, 1.2
     - 90 MHz, 1.1
     - 90 MHz, 1.2
   * - Total (``power_mw``)
     - 85.15
     - 60.80
     - 94.95
     - 66.24
   * - Counted for IR drop
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - The block's own (goal: at most 34.6 and 40.9)
     - 53.15
     - 28.80
     - 62.95
     - 34.24
   * - SRAMs, Liberty power
     - 26.95
     - 3.38
     - 31.80
     - 4.03
   * - Sequential cells
     - 12.12
     - 12.12
     - 14.42
     - 14.42
   * - Clock network
     - 9.46
     - 8.75
     - 11.18
     - 10.34
   * - Combinational cells
     - 4.63
     - 4.56
     - 5.55
     - 5.46
   * - of which leakage
     - 0.13
     - 0.13
     - 0.13
     - 0.13

The block's own power fell 45.8% at 75 MHz and 45.6% at 90 MHz. The macros'
typical view charges a deselected edge like an access, so the saving on the
SRAMs is what that view gives, and a real macro would save less.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Latest sink in shift at ss, sign-off's extraction
     - 3.492 ns (8 ps kept)
     - 3.407 ns ``pix_clk``, 3.410 ns ``cfg_clk`` (90 ps kept)
   * - Latest sink in func at ss
     - 3.241 ns
     - 3.364 ns
   * - Sign-off's ``clock_latency_ns``
     - 3.325 ns
     - 3.240 ns
   * - Skew at ss, ``pix_clk`` and ``cfg_clk``
     - 0.349 and 0.240 ns
     - 0.385 and 0.359 ns
   * - Setup at ss, func, 75 and 90 MHz
     - +2.419 and +0.197 ns
     - +2.645 and +0.423 ns
   * - Setup at ss, shift
     - +10.560 ns
     - +8.325 ns
   * - Hold, worst corner and mode
     - +0.117 ns
     - +0.114 ns
   * - Hold cells
     - 724 (0.91%)
     - 526 (0.77%)
   * - Standard-cell area (``cell_area_um2``)
     - 348,873 um2
     - 344,513 um2 (cap 352,362)
   * - IR drop, VDD, 75 and 90 MHz
     - 0.236% and 0.260%
     - 0.141% and 0.145%
   * - Cells at synthesis
     - 22,618
     - 22,685
