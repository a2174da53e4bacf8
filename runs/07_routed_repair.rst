Repair of the routed design
===========================

The repair on global routes buffered 1,548 nets against crosstalk, which no
limit asks for, and the incremental route then failed
at 668% near (1518.0, 1117.8). That repair is skipped, and timing, slew and
capacitance are repaired on the routed design in both modes at ss and ff
(``flow/eco.tcl`` through the make include).

Before that repair the routed design had WNS -0.95 ns, TNS -9.92 ns, 480 slew
and 75 capacitance violations. After it the flow's timer read setup +0.022 ns
and hold +0.105 ns, but the sign-off, with its maximum-RC extraction, read setup
0.23 ns worse::

   fail setup/func/ss_100C_1v60: -0.23061 ns, u_sequencer.row_start$_DFF_PP0_/Q to u_engine_clock_gate.u_gate/GATE

The repair now aims 0.25 ns past zero, and the sign-off's slack check passed
45 of 45 items: func ss setup +0.262 ns, ff hold +0.057 ns.

The electrical check then found 247 pins over the 0.75 ns slew limit at ss, the
worst on the ``scan_en`` tree (5.55 ns). ``scan_en`` is held constant in both
modes, so no repair had seen its slew. The repair now leaves it free in the
functional mode.

21 pins over the slew limit (worst 0.96 ns) and one SRAM output over its load
limit (28.67 fF against 27.56 fF) remain. The worst nets are the table writes
from the register file down the 40 um gap between coef 1 and coef 2, which lies
wholly inside the two macros' halos, so no buffer can stand in it.

.. list-table:: Attempts on the remaining slew
   :header-rows: 1

   * - Attempt
     - Slew pins
     - Worst
     - Load pins
     - Slack
   * - repair as kept
     - 21
     - 0.96 ns
     - 1
     - pass
   * - slew limit 0.55 ns in the repair
     - 33
     - 1.33 ns
     - 1
     - pass, one router marker at the notch
   * - slew limit 0.65 ns in the repair
     - 33
     - 1.82 ns
     - 2
     - pass
   * - two rounds on the sign-off's own extraction
     - 16, 10
     - 1.60, 1.35 ns
     - 0
     - recovery -0.29 ns

Each tighter limit ended the repair early, and each round on the sign-off's
extraction mended the listed nets while the reroute lengthened others. The
cause is in the floorplan, a gap with no room for a driver.
