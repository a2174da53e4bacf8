Release 1.1: the 90 MHz grade beside the 75 MHz block
====================================================

Commit ec8e020 is the release commit. It holds the frozen RTL and testbench of
release 1.0, the 90 MHz constraints and sign-off variant, the layout scripts
with the outline and pins pinned to release 1.0, the record of both grades in
``runs/signoff.csv``, and the hand-off of both grades. Two runs were made on
it, in a fresh clone with an empty build folder, placed where the locked
limits can be compared.

Whole run from a clean checkout
-------------------------------

``make signoff`` at 8 threads rebuilt the layout from synthesis to GDS in
about 4 minutes. Its DEF equals that of ``17_grade_closure`` byte for byte.
It then ran the project's own checks, both sign-offs side by side at 7 cores
each, the clock report on the sign-off's extraction, and wrote and read back
the hand-off views of both grades. The whole target took 47
minutes::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed in both: the clone stood beside the locked limits, and
the figures of both grades lay within 2% of ``runs/signoff.csv``.

Every own check passed:

- scan chains 592 to 602 long with 14 lockup latches, and the shift through all
  eight chains of the routed netlist with the reset pins released and asserted,
- the reset simulation on the RTL and on the routed netlist,
- the hold-buffer share, 724 cells of 3,261 um2, 0.91% of the standard-cell
  area,
- the floorplan check, 45.8% at the floorplan and 53.9% placed,
- the clock report at every corner in both modes on the sign-off's
  extraction, with the latest sink in shift at ss at 3.492 ns,
- the IR feed points, unchanged,
- the read-back of the hand-off views: abstract, GDS, netlist with the four
  SDC files, and the six timing models against the layout on 492 port slacks
  each.

Release runs
------------

``signoff run signoff/ldim.toml --release`` and the same with
``-D grade=90`` ran side by side on the same build, at 7 cores each, in 39
minutes::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

The figures equal those of ``17_grade_closure`` and ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Setup at ss, func
     - +2.419 ns
     - +0.197 ns
   * - Hold, worst
     - +0.117 ns
     - +0.117 ns
   * - Latest clock sink at ss (shift), sign-off's extraction
     - 3.492 ns
     - 3.492 ns
   * - Sign-off's mean clock arrival
     - 3.325 ns
     - 3.325 ns
   * - SRAMs, Liberty power on the workload
     - 26.9 mW
     - 31.8 mW
   * - SRAMs, counted for IR drop
     - 32.0 mW
     - 32.0 mW
   * - Total power, tt
     - 85.2 mW
     - 94.9 mW
   * - IR drop, VDD
     - 0.236%
     - 0.260%

CI
--

CI of commit 3977cff, which adds only documents to the release commit, ran
on a clean clone with an empty HOME in 11 minutes 2 seconds and ended with
``11 passed, 0 failed``, both grades' early sign-offs of the placed layout
among them. An earlier run on 41e7fef had failed its flow step at the tail of
the two early sign-off logs, after both had passed, and ec8e020 mended that.

Not run
-------

Capture mode in the scan flip-flops, the FRAMES counter wrap, more than 127
skipped sets and blanking below the minimum are not simulated, as in release
1.0. The SRAM paths remain estimates on typical views.
