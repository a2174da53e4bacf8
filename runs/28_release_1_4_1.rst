Run 28: release 1.4.1
=====================

Release 1.4.1 signs off revision 0x02 again, on the same base and the same
metal change as release 1.4, with a reference synthesized following the
base's record of choices and four more hold cases in the patched bench. The
base's RTL, bench and layout scripts and the change's layout scripts are as
in release 1.4.

Reference of the change
-----------------------

From commit f6d51bd the base's synthesis writes its record of choices
(``choices.txt``) beside its netlist. The base's netlist came out byte for
byte with and without the record. A fresh work tree of commit 59bec61, with
an empty build folder, ran ``make finish eco-finish`` with 4 threads in 11
min 47 s and rebuilt both final DEFs and the change's GDS byte for byte::

   2c9f493ae7cf46b64f9c359545edfd3043078520e77929bb8ffc325c7fd35a0d  build/flow/final/ldim.def
   611bc0e23f4d9849d60489e486606996b551cc27c838e983c821be807e6500c0  build/eco/final/ldim.def
   fb75df66629b928c7409f4b9ab1747dda7a0aebf00205bda881e0829e01214b1  build/eco/final/ldim.gds

``make eco-synth`` now synthesizes the patched RTL with the base's script
and settings, following that record. The synthesis built 111 of its 112
operators as the base did. The one left is the 12 x 8 product of lane 2's
high coefficient byte, which the base built in radix-4 digits and the
patched run in AND rows (``make eco-cones``; the lines are quoted in
``tools/README.rst``). The patch's RTL hunks applied in parts showed that the
record is followed in full until CTRL bit 1 is both written and read back in
the register file.

.. list-table:: Synthesis of the base and of the two references
   :header-rows: 1

   * - Netlist
     - Cells
     - The three products that the base built in radix-4 digits
     - Sign-off ``equiv``, undecided next states
   * - Base (revision 0x01)
     - 22,693
     - radix-4 digits, 2,008.9 um2 each
     - no check
   * - Reference of release 1.4, a fresh synthesis
     - 22,813
     - two in radix-4 digits at 1,953.1 um2, one in AND rows
     - 18, lanes 2, 4 and 5, bits 9 to 14 (44 on a loaded machine)
   * - Reference of release 1.4.1, following the record
     - 22,781
     - two as the base's (lanes 4 and 5), lane 2 in AND rows
     - 6, lane 2, bits 9 to 14
   * - Trial: the record with that operator's line re-keyed
     - 22,813
     - two as the base's, lane 2 in radix-4 digits at 2,082.0 um2
     - 7, lane 2, bits 9 to 15

The cell counts are the synthesis's own (FLOW-040). The sign-off counts the
reference at 22,773 cells (``synth_cells``), against 22,805 in release 1.4.
The forms and areas are those that the synthesis logs for each product; the
fresh synthesis was run again with the present script to read them, and gave
release 1.4's reference byte for byte.

All 240 partial-product registers of the six lanes keep the base's cell
(``sky130_fd_sc_hd__dfxtp_1``) in both references. The logic in front of them
matches the base's gate for gate in none of them, and in 1 to 9 of each lane's
40 but for drive strengths, in the old reference as in the new one, so what the
record changes is the form of each product, not its last gates. Where the
form is the base's (lanes 4 and 5 now) the check proves every bit.

Attempts on the undecided points
--------------------------------

Each attempt was judged by ``signoff run signoff/eco/ldim.toml --only
equiv`` at both grades, each with its own ``--out``, and read from the
check's ``points.txt``.

1. The reference following the base's record (commit 59bec61). At both
   grades, side by side, 6 of 4,776 next states stayed undecided, in 768 s
   and 786 s::

      undecided registers u_spread_engine.g_lane[2].u_lane.partial_high[10]
      ...
      undecided registers u_spread_engine.g_lane[2].u_lane.partial_high[9]

   The ``rtl`` check passed beside it (670 s and 706 s).

2. The record re-keyed (``make eco-rekey-trial``). Each line of the record
   begins with two key words, and the patched run gave lane 2's product new
   ones. A
   copy of the base's record with that one line given the new key was
   followed in full (112 of 112), and lane 2's product came out in radix-4
   digits, but at 2,082.0 um2 for inputs at 1.225 ns where the base's has
   2,008.9 um2 for inputs at 2.658 ns: the form came from the record and the
   shape from the new run's times. With that netlist in place of the
   reference for one ``--only equiv`` run at each grade (895 s and 913 s), 7
   next states stayed undecided, lane 2's bits 9 to 15. The trial's netlist
   is not used.

No third attempt was made. The shape of lane 2's product follows the time at
which its coefficient byte arrives, which the base's synthesis estimated at
2.658 ns and the patched run at 1.225 ns, and neither the record nor any
setting of the base's script carries that time into a run of changed text.
The ``tool:`` row in ``signoff/pending`` stands with the new count, 6, and
what was tried. The stand-in proofs were run again on this reference:
``make eco-equiv`` (EQUIVALENT, the final netlist against the patched RTL, 3
min 22 s) and ``make eco-compare`` (0 added, 0 removed, 0 differ, of 4,786
elements).

Patched bench
-------------

The patched bench takes four more cases, each seen to fail on a faulty copy
of the patched RTL (``make eco-bench-cases``, now in CI and in ``make
signoff``): a CTRL write inside the capture window of a leading edge,
``hold`` set before the first set after ``enable`` is set again, ``enable``
cleared while the link streams a set, and a link reset with a word in flight.
None fails on the patched RTL. ``resets`` and ``frame_errors`` each gained a
good frame and end near 92 ms and 89 ms at 75 MHz, so their watchdogs went
from 80 ms to 120 ms, about the 1.3 times of ``workload``. The cases, the
faulty copies and their messages are in *Cleobury-LDIM verification*,
section "Revision 0x02".

Whole sign-off with ``--record``
--------------------------------

The change's whole sign-off ran at both grades with ``--record`` at commit
8b98ef6 (layout files byte for byte those of release 1.4), side by side and
beside a CI run for the first quarter hour::

   SIGNOFF OPEN ldim-eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ldim-eco-90 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

   OPEN  equiv        5 of 6 items passed, 2870 s
           error registers: 6 of 4776 registers' next states are undecided: u_spread_engine.g_lane[2].u_lane.partial_high[10], ...

With the patience of 8 the loaded machine left the same 6 points as the
runs alone. Every other check passed at both grades.

.. list-table:: Revision 0x02, whole sign-off with ``--record`` (ss unless noted)
   :header-rows: 1

   * - Figure
     - 1.4, 75 MHz
     - 1.4.1, 75 MHz
     - 1.4, 90 MHz
     - 1.4.1, 90 MHz
   * - ``equiv``, undecided next states
     - 44 (18 alone)
     - 6
     - 44 (18 alone)
     - 6
   * - ``synth_cells`` (reference)
     - 22,805
     - 22,773
     - 22,805
     - 22,773
   * - Setup, func
     - +2.454 ns
     - +2.454 ns
     - +0.232 ns
     - +0.232 ns
   * - Hold, worst corner and mode
     - +0.118 ns
     - +0.118 ns
     - the same
     - the same
   * - Own power, workload, tt
     - 29.00 mW
     - 29.00 mW
     - 34.49 mW
     - 34.49 mW
   * - Coverage, lines / branches
     - 98.6% / 98.7%
     - 98.6% / 98.7%
     - the same
     - the same
   * - Mutants, all / control logic
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - the same
     - the same
   * - Bench simulation
     - 162 s
     - 152 s
     - 149 s
     - 141 s

The layout, its timing, power and area are those of release 1.4, so only
``synth_cells`` moved in ``runs/signoff.csv`` (commit 52b928c). The base's
rows stand as release 1.3 recorded them.

Release runs
------------

The release commit is 52b928c, whose record rows are those above. A clean
checkout of it, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` once, on 15 cores, beside the work folder's
equivalence run in its first 20 minutes and a CI run in its last half hour. It took 9,594 s (2 h 40 min). It rebuilt both final DEFs and
the change's GDS byte for byte::

   2c9f493ae7cf46b64f9c359545edfd3043078520e77929bb8ffc325c7fd35a0d  build/flow/final/ldim.def
   611bc0e23f4d9849d60489e486606996b551cc27c838e983c821be807e6500c0  build/eco/final/ldim.def
   fb75df66629b928c7409f4b9ab1747dda7a0aebf00205bda881e0829e01214b1  build/eco/final/ldim.gds

and the change's synthesis followed the base's record as in the work folder::

   Note: [FLOW-063] 111 of 112 operators are built as the file of -like tells

Every own check passed: the base's scan chains and hold-buffer share, the
reset simulation on the RTL and the routed netlist, the scan shift of all
eight chains, the floorplan check of the placed and final layouts, the IR
feed points, and for the change ``make eco-compare`` (0 differ of 4,786),
``eco-check-scan``, ``eco-check-floorplan`` (90,170 of 90,170 base cells
kept), ``eco-xor`` (8 of 48 layers differ, all between mcon and met4) and
``eco-bench-cases`` (each of the four cases failed on its faulty copy). The
release runs of the four configurations ended::

   SIGNOFF PASS ldim: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL ldim-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL ldim-eco-90 (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults

   ERROR equiv        5 of 6 items passed, 2982 s
           error registers: 6 of 4776 registers' next states are undecided: u_spread_engine.g_lane[2].u_lane.partial_high[10], ...

``record`` passed in all four, 19 of 19 items each. The change fails only on
``equiv``, at the same 6 points as the record runs: a release run takes no
pending row, so the ``tool:`` row does not hold the check open there.
Release 1.4.1's target of four SIGNOFF PASS lines is therefore missed for
``ldim-eco`` and ``ldim-eco-90``. Coverage (98.6% and 98.7%) and mutants (28
of 30, 18 of 20) of the patched RTL passed at both grades. After the
sign-offs the clock reports of both revisions on their sign-offs' extraction
passed at every corner in both modes, and the hand-off views of both
revisions were written and read back with every part passing. ``lock`` is
not applicable in a checkout that stands alone.

CI
--

A clean clone of commit 8b98ef6 ran ``.ci/run`` with an empty HOME, beside
the work folder's rebuild and then the two record runs, at a load of about
30, and ended with ``12 passed, 0 failed`` in 911 s. Commit dbc2f7d added
``make eco-bench-cases`` as a thirteenth step, in the group that runs beside
the mutants. A clean clone of commit 856bda2, which holds every file that CI
reads at the release, ran it beside the change's release runs at a load of
about 12 and ended with ``13 passed, 0 failed`` in 1,025 s (17 min 5 s);
``eco-bench-cases`` took 370 s.
