First whole sign-off
====================

``make signoff`` rebuilt the level from clean layout folders on the frozen RTL
and ran the whole sign-off in both modes at the three corners in 36 minutes::

   SIGNOFF FAIL ldim (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, power, ir, record; open: electrical

Setup and hold were met everywhere: setup +0.583 ns (func, ss), +7.026 ns
(shift, ss), hold +0.093 ns (func, ff) and +0.082 ns (shift, ff). Clocks passed
16 of 16 items, with 120 ps at the register clock pins at tt. The router's
check, antennas, DRC and LVS passed, and so did the grid, macros, placement,
structure, size, the testbench, coverage and mutants. Capacitance passed at
every corner.

The logic checks failed on one fault of the layout::

   fail macros: 2 of 470 macro inputs differ from the synthesised netlist: u_level_ram1.u_sram/clk0, u_level_ram0.u_sram/clk0

The script that hangs each SRAM clock pin on the nearest leaf of its tree
walked the tree through the clock gates, so the write clocks of the two level
SRAMs landed on a leaf of the level unit's gated clock. Equivalence, the RTL
comparison and the gate-level runs failed from it (levels wrong from the first
frame), and power and IR drop could not run, because they take the activity of
the failing workload. The walk now keeps to buffers and inverters, and in the
tree stage on the same placement both pins hang on an ungated leaf. The layout
has not been rebuilt and signed off again since.

The slew check still fails::

   fail slew/func/ss_100C_1v60: 28 pins over; worst load_slew20061/A 0.9643 ns (at most 0.75)

The 28 pins lie on nets that run about 500 um down the strip between coef 2 and
the east core edge, which has no rows, from channel B under the notch into
channel A, driven by ``buf_2`` cells that the routed repair left there when its
rounds were undone.

346 crossings had no ``[[crossing]]`` entry. The entries (synchronizers,
held words, resets) have been written since and not yet run. The record of
the main figures (``runs/signoff.csv``) waits for a run that passes.
