Scan clock pin, port buffers, last slew misses and the final whole run
======================================================================

Whole run of ba7e776
--------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout with the scan clock
beside the root muxes (619b8e1), a buffer on every input port (10507aa) and the
feed points of ``signoff/ldim.power.toml``, ran the project's own checks and
the whole sign-off (53 minutes), and wrote ``runs/signoff.csv``::

   SIGNOFF FAIL ldim (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check but one passed, including crossings, equivalence, the RTL
comparison, the gate-level runs, power and IR drop. Electrical failed on two
pins of one net::

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew10077/A 0.7779 ns (at most 0.75), load_slew13081/X 0.7775 ns (at most 0.75)

Main figures of that run: setup +0.404 ns (func, ss), hold +0.097 ns (ff),
power 84.8 mW, IR drop 0.236%, 29,822 placed cells and 338,752 um2, wire
2,111 mm, no DRC, LVS or router marker. The project's own checks all passed:
scan chains 592 to 602 long with 14 lockup latches, the scan shift through
all eight chains with the reset pins high and low, the reset simulation on the
RTL and the routed netlist, hold cells 146 (0.20% of cell area), utilization
45.3% at the floorplan and 53.1% placed, and every clock tree within its skew
and 3.5 ns of insertion at every corner in both modes (latest sink at ss:
3.297 ns func, 3.409 ns shift; trees 0.125 ns apart in shift).

The slew miss
-------------

The net ran 450 um along channel B from a ``buf_2`` to a ``buf_16``. The
routed repair had not touched it: its own extraction, with the same maximum-RC
rules and via resistances, read 0.075 pF on the net where the sign-off's read
0.087 pF, and 0.677 ns where the sign-off read 0.773 ns. Two more settings of
the repair were tried on the same routed database: its extra rounds with every
gain kept, which undid every round and left the net as it was, and exact
extraction of every net, after which the sign-off read 0.773 ns on the same
net again.

A last ECO step (e69f245) now gives every driver that the repair's extraction
reads over 0.62 ns, a sixth under the limit, the smallest cell of its kind with
at least twice its drive, legalizes, destroys the wires of every net on a
touched cell, and routes them again. On the routed database of ba7e776 it
resized 54 drivers, touched 64 cells and routed 147 nets again; detailed
routing ended with no marker, and ``signoff run --only electrical,slack,antenna``
passed all 19, 42 and 1 items.

Whole run of 8a53ade
--------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout with that step
(again 54 drivers resized, 147 nets routed again), ran the project's own
checks and the whole sign-off (61 minutes, beside a CI run), and wrote
``runs/signoff.csv``::

   SIGNOFF PASS ldim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures: setup +0.403 ns (func, ss) and +9.531 ns (shift, ss); hold
+0.097 ns (func, ff) and +0.099 ns (shift, ff); every slew, capacitance and
fanout within its limit; power 84.8 mW at tt with the workload, 59.0 mW of it
in the SRAMs; IR drop 0.236% (4.2 mV); 29,822 placed cells and 338,884 um2;
wire 2,110 mm; no DRC, LVS or router marker; coverage 98.6% of lines and 98.7%
of branches; mutants 90%, and 80% in control logic.

The project's own checks of the same run all passed: scan chains 592 to 602
long with 14 lockup latches; the scan shift of all eight chains with the reset
pins high and low; the reset simulation on the RTL and the routed netlist; hold
cells 146 (0.20% of cell area); utilization 45.3% at the floorplan, 53.1%
placed and 55.2% routed; skew and insertion delay at every corner in both
modes, the latest sinks at ss 3.296 ns (pix, func) and 3.407 ns (pix, shift),
the trees 0.125 ns apart in shift.

The layout picture ``runs/layout.png`` is of this run.
