Run 29: skip count mend
=======================

The skip counter, FRAMES[31:16], counted a set that the LED driver had
received whole when a link reset spanned a level run. While ``led_rst_n`` was
low the sequencer set ``set_pending`` again for the newest set, so that the
streamer would send it again after the release, and the end of the next
level run counted that pending set as skipped. A link reset that spanned
several level runs therefore reported one skipped set more than the driver
missed. Revisions 0x01 and 0x02 both had the fault, in the process of
``set_pending`` and ``skipped_sets`` in ``rtl/ldim_sequencer.sv``, which
revision 0x02's patch leaves as it is. The verification document's reading
and the testbench's case of a link release at the level start followed the
fault.

Choice of layout
----------------

The mend is made in metal on the released database, not in a new run of all
layers. A new run rebuilt from mended RTL renames the synthesis's gates
throughout the netlist, and revision 0x02's metal change names 20 of them and
eleven nets of the layout's trees, each chosen for slew at ss in its trial
(``runs/25_eco_trial.rst``). A new run would have meant deriving and proving
that change again on a new base. Made in metal, the mend leaves every cell of
the base as it was, and revision 0x02's change applies unaltered on top of
it: its script picked the same 15 spares and touched the same 40 nets.

The mended sequencer keeps ``set_unstarted``, set at the end of a level run
and otherwise loaded with ``set_pending``'s next state ANDed with itself, and
the counter counts on it. The RTL writes that next state literally, so that
the netlist's next-state function equals the RTL's in every state, not only
in the reachable ones. In the base's netlist the end of the level run reaches
the counter's first gate (a ``nand2_1`` with ``set_pending``) on a buffered
net beside the register. ``eco/skip_count.tcl`` takes the nearest spare
group, 23, 77 um from ``set_pending``: its ``sdfrtp_1`` loads the group's
high tie through the scan multiplexer when that net is high, and otherwise
the ``and2_2`` of ``set_pending``'s next state and its own output. The
flip-flop hangs on ``set_pending``'s leaf net and on the nearest buffer of
its reset tree (181 um away, the net of ``set_pending`` itself). Nine nets
were routed, with 33,912 held, and the router and antenna check found
nothing.

The first comparison of the mended netlist with the reference (``make
mend-compare``) reported ``set_unstarted`` different. The comparison script
gave a tie cell's high output the value 1 in the first of its 4,096 patterns
only, and 0 in the rest; it now gives 1 in every pattern, and the comparison
found no element different. The script had not met a high tie before,
because revision 0x02 uses only the low ones. The reference names
``set_pending`` as a flip-flop without an enable, since the patched RTL loads
it in every cycle, so the mend's map names it beside the new register.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` ran on the work tree of a172e1c, with
the four sign-offs one after the other at 12 threads. It rebuilt the base's
final DEF byte for byte (``2c9f493a...``), built the mend on it and revision
0x02 on the mend, ran every own check of the three layouts, then the four
sign-offs, the clock reports and the hand-off views of both handed-off
revisions.

::

   SIGNOFF PASS ldim: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ldim-90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ldim-eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ldim-eco-90 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision 0x01 before and after the mend
   :header-rows: 1

   * - Figure
     - Release 1.3 (base)
     - Mended, 75 MHz
     - Mended, 90 MHz
   * - Setup at ss, func (ns)
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - +2.452
     - +0.230
   * - Hold, worst corner and mode (ns)
     - +0.117
     - +0.117
     - +0.117
   * - Own power (mW)
     - 29.0 (75 MHz), 34.5 (90 MHz)
     - 29.0
     - 34.5
   * - Cells of the base added, removed, moved, resized
     - 
     - 0
     - 0
   * - Nets rerouted (goal at most 9)
     - 
     - 9
     - 9
   * - Reference cells (``synth_cells``)
     - 22,685
     - 22,606
     - 22,606
   * - Operators following the base's record
     - 
     - 112 of 112
     - 112 of 112
   * - ``equiv``
     - passed
     - passed
     - passed
   * - Coverage, lines and branches
     - 98.6%, 98.7%
     - 98.6%, 98.7%
     - 98.6%, 98.7%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mend's own checks passed: ``make mend-compare`` (0 of 4,783 elements
differ), ``mend-check-scan`` (4,756 scan flip-flops on the eight chains,
``spare_g23_dfr0`` counted apart and on none), ``mend-check-hold`` (432 hold
cells, 0.62%), ``mend-check-floorplan`` (every cell of the base kept, 700
spares left), ``mend-xor`` (8 of 48 layers differ, between mcon and met4),
the scan shift and reset simulations of the mended netlist, and
``bench-resend-case``, in which the mended bench fails at both link resets
across a level run on a copy of the mended RTL that counts on
``set_pending``::

   ERROR FRAMES[31:16] went from 1 to 2 over a link reset from -993 to 6362 clocks about the edge that ends frame 4
   ERROR FRAMES[31:16] went from 2 to 3 over a link reset from -1470 to 3412 clocks about the edge that ends frame 5
   PASS the resets run fails at both link resets across a level run

On the mended RTL the released bench fails in ``resets``, where FRAMES reads
0x0001_0002 for 0x0000_0002 after the link release at the level start, and
the mended bench passes all four runs at both grades.

Revision 0x02 on the mended base kept its figures: setup +2.452 ns at 75 MHz
and +0.230 ns at 90 MHz at ss, hold +0.118 ns, own power 29.0 and 34.5 mW,
40 nets rerouted, no cell of the mended base changed, coverage 98.6% and
98.7%, 28 of 30 and 18 of 20 mutants. Its reference follows the base's record
for 111 of 112 operators, as before, and ``equiv`` leaves the same 6 bits of
lane 2's high-byte product undecided (6 of 4,777), which the ``tool:`` row of
``signoff/pending`` holds open; every other check passed. ``make
eco-compare`` found no element different of 4,787, and its own scan,
floorplan, XOR and hold-case checks passed. The clock reports of both
revisions passed at every corner in both modes: skew 0.374 (pix), 0.514
(cfg) and 0.097 (led) ns at ss on the mended layout, latest sink 3.326 ns
(cfg, shift), as on the base; 0.515 ns and 3.329 ns for cfg on revision
0x02. The hand-off views of both were written and read back, every port
slack of each model within 20 ps of the layout's.

A clean clone of fe0d141, with an empty build folder, then ran ``make
signoff`` (the four sign-offs side by side at 4 threads each) in 85 minutes.
It rebuilt the base's final DEF, the mended DEF and GDS and revision 0x02's
DEF and GDS byte for byte (the SHA-256 of ``doc/integration.rst``), every own
check and hand-off read-back passed, and ``record`` passed against the rows
of that commit::

   SIGNOFF PASS ldim: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN ldim-eco (not signed off): 29 passed; open: equiv; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN ldim-eco-90 (not signed off): 29 passed; open: equiv; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone.

The record run took 94 minutes. A clean clone of a172e1c ran ``.ci/run`` beside it
and ended with ``15 passed, 0 failed`` in 9 minutes 29 seconds.

Not run or open
---------------

- The third window of the report (``led_rst_n`` asserted 2,288 clocks after
  the edge and released 5,612 after it) is not simulated; the other two are.
- ``set_unstarted`` is a spare flip-flop on no scan chain, as revision
  0x02's four are, so the tester reaches its faults only through FRAMES.
- The model starts a stream when a set completes, where the RTL waits for the
  level run to end. A link reset inside a level run that is held until the
  next set completes would be judged a resend by the model and counted by the
  RTL; no run makes one.
- No ``--release`` run was made of the mended layouts.
