Release 1.3: spare-cell fabric in the base layers
=================================================

Commit a4c3d73 is the release commit. It holds the fabric stage
(``flow/spare_cells.tcl`` and the rule in ``flow/spare_rule.tcl``), the scan
branch edit and the slew repair of ``23_spare_closure``, the floorplan and scan
checks with their failing cases, the standard-cell area goal of 353,100 um2 in
the sign-off configuration, and the record of both grades in
``runs/signoff.csv``. The RTL, testbench, SRAMs, outline, macro places, pins,
power grid and scan chains are release 1.2's.

Whole run from a clean checkout
-------------------------------

``make signoff`` ran in a fresh clone of a4c3d73 with an empty build folder,
placed where the locked limits can be compared, at 8 threads. It rebuilt the
layout from synthesis to GDS, and its DEF equals that of ``23_spare_closure``
byte for byte (SHA-256 ``2c9f493a...fd35a0d``, given in full in
``doc/integration.rst``). It then ran the project's own checks, both sign-offs
side by side at 7 cores each, the clock report on the sign-off's extraction,
and wrote and read back the hand-off views of both grades. It shared the
machine with the release runs below and an earlier CI run (a load of about
25 on 15 cores), and took 117 minutes, 21 of them to GDS::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed in both: every recorded figure of both grades equalled
its value in ``runs/signoff.csv`` as the record prints it, but the 90 MHz
grade's own power, 34.501 against 34.502 mW (tolerance 0.69 mW).

Every own check passed:

- the scan chains, 592 to 602 long with their lockups, the 78 spare
  flip-flops counted apart and none on a chain, and the shift through all
  eight chains of the routed netlist with the reset pins released and
  asserted,
- the reset simulation on the RTL and on the routed netlist,
- the hold-buffer share, 432 cells of 2,265 um2, 0.62% of the standard-cell
  area,
- the floorplan check of the floorplan, the placed and the final layout:
  45.9% at the floorplan and 53.9% placed (54.9% with the fabric), the
  fabric's groups, distances and denser regions, all 702 spares with their
  master and place of the placed layout, and the function's own cells at
  345,311 um2, +0.23% against release 1.2,
- the clock report at every corner in both modes on the sign-off's
  extraction, with the latest sink in shift at ss at 3.326 ns and the trees
  0.287 ns apart,
- the IR feed points, unchanged,
- the read-back of the hand-off views of both grades: abstract, GDS, netlist
  with the four SDC files, and the six timing models against the layout on
  492 port slacks each.

Release runs
------------

``signoff run signoff/ldim.toml --release`` and the same with ``-D grade=90``
ran side by side at 5 cores each on the layout of ``23_spare_closure``, in the
working checkout at a4c3d73 beside the locked limits, while the whole run above
shared the machine. They took two hours::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed in both, with the same figures as the whole run.

CI
--

``.ci/run`` on a fresh clone of a4c3d73 with an empty HOME and an empty build
folder, on a quiet machine, ended with ``11 passed, 0 failed`` in 15 minutes
12 seconds. The sign-off groups of the sources (lock, design rules, testbench,
coverage and mutants) set its length at 912 s; the placed flow with both early
sign-offs took 153 s beside them. An earlier run of the same commit beside the
runs above, at a load of about 25, passed the same 11 in 28 minutes 24
seconds.

Release 1.2
-----------

``make finish`` ran in a fresh clone of release 1.2's commit cf1d7c6 with an
empty build folder at 8 threads, on a quiet machine, and built its layout to
GDS in 642 s without an error. Its final DEF holds no spare cell. No
sign-off of that layout was run here; release 1.2's record is
``21_release_1_2``.

Before and after
----------------

All figures are from the whole sign-off of each grade, release 1.2 from
``21_release_1_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 75 MHz
     - Release 1.3, 75 MHz
     - Release 1.2, 90 MHz
     - Release 1.3, 90 MHz
   * - Setup at ss, func (ns)
     - +2.645
     - +2.454
     - +0.423
     - +0.232
   * - Setup at ss, shift (ns)
     - +8.325
     - +8.944
     - +8.325
     - +8.944
   * - Hold, worst corner and mode (ns)
     - +0.114
     - +0.117
     - +0.114
     - +0.117
   * - Latest sink at ss, sign-off's extraction, func / shift (ns)
     - 3.364 / 3.410
     - 3.140 / 3.326
     - the same
     - the same
   * - The block's own power, tt, workload (mW; goals 34.6 and 40.9)
     - 28.80
     - 29.01
     - 34.24
     - 34.50
   * - ``cell_area_um2`` (goal at most 353,100)
     - 344,513
     - 351,704
     - 344,513
     - 351,704
   * - The function's own cells (um2), within 0.5% of release 1.2's
     - 344,513
     - 345,311 (+0.23%)
     - the same
     - the same
   * - Hold cells
     - 526 (0.77%)
     - 432 (0.62%)
     - the same
     - the same
   * - Skew at ss, pix / cfg / led (ns)
     - 0.385 / 0.359 / 0.090
     - 0.374 / 0.514 / 0.097
     - the same
     - the same
   * - IR drop, VDD
     - 0.141%
     - 0.141%
     - 0.145%
     - 0.145%

The fabric: 39 groups of 18 cells, 702 cells, 6,392 um2 (1.8% of the
standard-cell area), 78 spare flip-flops off the chains; the longest route
from a site to a group 185 um, to a spare flip-flop 195 um, 95 to 115 um in
the four denser regions, and the nearest spare cell 20.2 um from an SRAM pin
face.
