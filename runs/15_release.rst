Closure under the frozen outline, and release 1.0
=================================================

Commit 0ccfd5d is the release commit. It holds the frozen RTL, the layout
scripts of the signed-off layout of 8a53ade, the locked limits with 40,000
cells and the die area goal of 3,577,000 um2, the testbench with the tests of
where requests meet, and the hand-off read-back. Two runs were made on it.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 0ccfd5d with an
empty build folder, at 8 threads, and took 40 minutes. It rebuilt the layout
from synthesis to GDS, ran the project's own checks, the whole sign-off, and
wrote and read back the hand-off views::

   SIGNOFF PASS ldim: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the folder that holds the locked limits, so lock had
nothing to compare there. It passed in the release run below. The rebuilt DEF
equals that of 8a53ade line for line, and ``runs/signoff.csv`` came out
unchanged, so the figures of ``11_signoff`` and ``12_worst_paths`` stand for
this layout. ``make path-classes`` on it gave the same worst slack for every
class.

Every own check of the run passed:

- scan chains 592 to 602 long, 14 lockup latches, and the shift through all
  eight chains of the routed netlist with the reset pins released and asserted
  (2,472 to 2,480 bits a chain, none wrong or unknown),
- the reset simulation on the RTL and on the routed netlist,
- every clock tree within its skew and 3.5 ns of insertion at every corner in
  both modes (latest sink at ss 3.296 ns in func and 3.407 ns in shift),
- hold cells 146, 0.20% of cell area,
- the floorplan check, 45.3% at the floorplan and 53.1% placed,
- the feed points of the IR analysis, unchanged from ``signoff/ldim.power.toml``,
- the hand-off read-back (abstract, GDS, netlist with both SDC files, and the
  timing model of each corner within 20 ps of the layout on all 492 port
  slacks).

.. list-table:: Figures that moved since 8a53ade
   :header-rows: 1

   * - Figure
     - 8a53ade
     - 0ccfd5d
   * - Mutants caught, all modules
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 16 of 20 (80%)
     - 18 of 20 (90%)
   * - Lines covered
     - 98.6%
     - 98.6% (1,188 of 1,205)
   * - Branches covered
     - 98.7%
     - 98.7% (525 of 532)
   * - RTL simulation, all runs (sign-off's figure)
     - 75 s
     - 111 s

The gate-level runs of the sign-off passed on the synthesized and the routed
netlist with the new tests, from three random start states and from all ones.

Release run
-----------

``signoff run signoff/ldim.toml --release`` then ran on the same build, from a
checkout of 0ccfd5d where the locked limits can be compared, and took 28
minutes::

   SIGNOFF PASS ldim: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check ran, including lock and record, whose 18 figures all lay within
2% of ``runs/signoff.csv``. The figures equal those of the run above: setup
+0.403 ns (func, ss), hold +0.097 ns (func, ff), power 84.8 mW at tt with the
SRAMs at 59.0 mW, IR drop 0.236%, 338,884 um2 of cells, 2,110 mm of wire, no
DRC, LVS or router marker, and 28 of 30 and 18 of 20 mutants caught. The RTL
simulation took 106 s in all.

The four checks that have nothing to judge are frozen (the configuration
freezes no part of the design), rebuilt (no committed view is rebuilt),
levels (the block holds no hardened block) and faults (no project fault is
listed). The tables of ``doc/integration.rst`` were written from this run's
files, and the hand-off views from this layout passed their read-back.
