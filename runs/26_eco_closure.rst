Run 26: closure of revision 0x02
================================

The layout of revision 0x02 is the one ``make eco-finish`` builds from the
base's final DEF with ``eco/level_hold.tcl`` and ``eco/route_touched.tcl``
(``runs/25_eco_trial.rst``): 15 spare cells of groups 15, 16 and 17 wired in,
40 nets routed on met1 to met4 with every other net held, no antenna miss on
the route. The change's whole sign-off ran at both grades with ``--record``
on that layout, at commit 1eccf82, beside the release runs of ``runs/27_release_1_4.rst``.

Verdicts
--------

::

   SIGNOFF OPEN ldim-eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ldim-eco-90 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

``record`` had no row of the change to compare with; these runs wrote them.

Every check of both grades passed but ``equiv``::

   OPEN  equiv        5 of 6 items passed, 3360 s
           error registers: 44 of 4776 registers' next states are undecided: u_spread_engine.g_lane[2].u_lane.partial_high[10], ...

An ``--only equiv`` run of the same layout beside one other run left 18
undecided, bits 9 to 14 of the 12 x 8 partial product of spread-engine lanes
2, 4 and 5. These runs went beside the four release runs, where the search
ran out of time and left bits 5 to 19 of the same lanes. The check compares the change's final netlist
with the reference, the patched RTL synthesized with the base's script and
settings. That synthesis maps those three lanes' multipliers unlike the
base, whose cells the change keeps, and the check's SAT search stops at
50,000 conflicts on each of their upper bits. The same search run on one
output of the check's miter at a time (from a first routed trial, whose lanes
are the same) proved the largest cone, 2,005 AND nodes, in about two and a half
minutes, and the smallest at once, so the points are a limit of the search. The rtl check,
which compares the same netlist with the patched RTL, passed, and the
equivalence checker proves the change's final netlist equal to the patched
RTL in full (``make eco-equiv``), with the registers free and the scan
enables held low; ``tools/README.rst`` quotes its verdict.

The row ``ldim-eco*:equiv:registers`` in ``signoff/pending`` keeps the check
open with a ``tool:`` reason. The reference must come from the base's
synthesis script and settings, which map the whole flat design at once, so a
small RTL change moves the mapping of unrelated units. A second formulation
of the patch, with ``hold`` kept outside the configuration record, synthesized
to yet another netlist (22,643 cells, against 22,693 for the base and 22,813
for the patch); it was not carried to a layout.

Before and after
----------------

.. list-table:: Release 1.3 (revision 0x01) and release 1.4 (revision 0x02), whole sign-off
   :header-rows: 1

   * - Figure
     - 1.3, 75 MHz
     - 1.4, 75 MHz
     - 1.3, 90 MHz
     - 1.4, 90 MHz
   * - Setup at ss, func
     - +2.454 ns
     - +2.454 ns
     - +0.232 ns
     - +0.232 ns
   * - Setup at ss, shift
     - +8.944 ns
     - +8.945 ns
     - the same
     - the same
   * - Hold, worst corner and mode (shift, ff)
     - +0.117 ns
     - +0.118 ns
     - the same
     - the same
   * - Clock skew at ss, pix / cfg / led (``make eco-report-clocks``)
     - 0.374 / 0.514 / 0.097 ns
     - 0.374 / 0.515 / 0.097 ns
     - the same
     - the same
   * - Latest sink at ss (cfg, shift)
     - 3.326 ns
     - 3.329 ns
     - the same
     - the same
   * - Clock slew, worst sink at tt
     - 99.3 ps
     - 103.2 ps
     - the same
     - the same
   * - Own power, workload, tt
     - 29.01 mW
     - 29.00 mW
     - 34.50 mW
     - 34.49 mW
   * - ``cell_area_um2``
     - 351,704
     - 351,704
     - the same
     - the same
   * - Spares used
     - 0
     - 15, and group 16's tie cell
     - the same
     - the same
   * - ``nets_rerouted`` (bound 40)
     - no goal
     - 40
     - no goal
     - 40
   * - Wire length
     - 2,275,319 um
     - 2,277,922 um
     - the same
     - the same
   * - IR drop
     - 0.141%
     - 0.141%
     - 0.145%
     - 0.145%

The four new sinks arrive within their trees' spread at every corner. At ss
in shift mode CTRL bit 1 is clocked at 3.201 ns and the holding copy at 3.215
ns on the ``cfg_clk`` tree, the pending and active copies at 3.112 and 3.098
ns on the ``pix_clk`` tree, and the trees lie 0.291 ns apart (limit 0.5).
The workload's power moved by less than 0.01 mW, with the patched workload's
other TEMPORAL setting for its first set (*Cleobury-LDIM verification*,
section "Revision 0x02").

Own checks
----------

The project's own checks of the change passed on this layout:

- ``make eco-compare``: 0 added, 0 removed, 0 differ, of 4,786 elements,
  the four spare flip-flops matched to the new registers;
- ``make eco-equiv``: EQUIVALENT, the final netlist against the patched RTL;
- ``make eco-check-scan``: the eight chains of revision 0x01 (592 to 600
  flops), 74 spare flip-flops left and the four used ones counted apart, none
  on a chain;
- ``make eco-check-floorplan``: 90,170 of 90,170 base cells kept master,
  place and orientation, 702 of 702 spares kept master and place, 16 spares
  used and 686 left;
- ``make eco-report-clocks``: every tree in limits at ss, tt and ff in both
  modes;
- ``make eco-xor``: eight layers differ (mcon, met1, via, met2, via2, met3,
  via3, met4), 0 cells changed;
- ``make eco-scan-sim``: every chain of the routed netlist shifts, with the
  resets high and low, 0 wrong and 0 unknown bits;
- ``make eco-reset-sim``: no control output unknown after reset, on the
  patched RTL and on the routed netlist.

``make eco-checks-cases`` ran each check on its bad input, and each failed
there (a used flip-flop on chain 0; a spare moved one site and another
resized; a leaf buffer weakened, pix skew 0.882 ns at ss; poly and li1
shapes added), while a met2 shape added passed the XOR.

What was not checked
--------------------

The SRAM paths rest on the typical view, as in the base. The new flip-flops'
faults are not covered by scan (*Cleobury-LDIM specification*, section
"Revision 0x02: level hold"). The equivalence check of the sign-off stays
open as above.
