Spare-cell fabric: closure
==========================

The trial layout (``22_spare_trial``) passed every sign-off check of both
grades but the record, and the project's clock report failed in shift at ss:
the latest ``cfg_clk`` sink came at 3.517 ns against the aim of 3.45 ns, and
the trees lay 0.538 ns apart against 0.5 ns. Every register of the
``cfg_clk`` tree came about 0.7 ns later in shift than in func; the routed tree
spread its registers over 0.50 ns (release 1.2: 0.36 ns), and the latest 21,
on four leaves in channel B driven from channel A, crossed the aim.

Cause
-----

In shift the three root muxes take ``scan_clk``. The port drives the
``pix_clk`` mux, and a clkbuf_16 beside it, ``scan_clock_entry``, drives the
branches to the ``cfg_clk`` mux (1.36 mm away) and the ``led_clk`` mux, each
through a second clkbuf_16 that the tree builder put near the ``cfg_clk``
mux. At ss on the sign-off's extraction:

.. list-table:: Scan branch of the trial layout, shift, ss (ns)
   :header-rows: 1

   * - Pin
     - Arrival
     - Slew
   * - ``scan_clock_entry11094/X``
     - 0.536
     - 0.397
   * - ``clkbuf_leaf_0_scan_clk/A``
     - 0.605
     - 0.415
   * - ``u_cfg_clock_mux.u_mux/A1``
     - 0.971
     - 0.054
   * - ``u_cfg_clock_mux.u_mux/X``
     - 1.287
     - 0.110
   * - ``u_pix_clock_mux.u_mux/X``
     - 0.441
     - 0.148

The branch took 0.9 ns from the port to the mux through two clkbuf_16 stages.
The tree stage's balancing of the trees in shift (``flow/scan_balance.tcl``)
had found only one inverter pair to take off that branch, and its estimate
left the ``cfg_clk`` tree 0.20 ns after ``pix_clk``'s; routed, 0.34 ns.

Attempts
--------

Each attempt was built through routing and judged on the sign-off's
extraction (``signoff run --only parasitics``) with the clock report.

.. list-table:: ``cfg_clk`` in shift at ss (ns)
   :header-rows: 1

   * - Attempt
     - Mux input
     - Mux output
     - Latest sink
     - Trees apart
     - Taken
   * - Trial layout
     - 0.971
     - 1.287
     - 3.517
     - 0.538
     - 
   * - Tree stage: an entry buffer of the branch's own, and the mux fed
       straight from it (estimate: 0.24 ns sooner)
     - 
     - 
     - 3.629 for ``pix_clk``, whose skew rose to 1.26 ns
     - 
     - no
   * - Routed edit: an entry buffer of the branch's own, the mux fed straight
       from it over 1.36 mm of single-width wire
     - 0.793 (slew 0.604)
     - 1.335
     - 3.570
     - 0.553
     - no
   * - Routed edit: an entry buffer of the branch's own on the trunks' rule,
       the buffer at the mux kept
     - 1.050
     - 1.367
     - 3.629
     - 0.582
     - no
   * - Routed edit: each late leaf moved to an earlier net of its tree within
       250 um and clear of the macros
     - 
     - 
     - not routed
     - 
     - no
   * - Routed edit: a clkinv_4 at the port and a clkinv_16 beside it drive
       the mux, the buffer at the mux goes
     - 0.629 (slew 0.357)
     - 1.065
     - 3.314
     - 0.274
     - yes

- The edit at the tree stage changed the repairs and routes after it. A
  ``pix_clk`` net from channel B to channel A, which the trial routed through
  a gap between macros, went round the west end of the core (3.2 mm, 0.63 pF),
  and the latest ``pix_clk`` sink came at 4.03 ns in func. Edits to the clock
  trees are therefore made on the routed design, where only the touched nets
  are routed again.
- A separate entry buffer gave the branch nothing: the two branches had shared
  most of their route, so the first buffer's load hardly fell, and the port
  took a second load. The first of these attempts gave its new net the name
  of its buffer; the sign-off's extraction then read that net as partial and
  its parasitics check failed. The later nets have names of their own.
- The four latest leaves had no net of their tree in channel B within 250 um
  that was 0.12 ns earlier, and the other late leaves would all have hung on
  one net in channel A. The edit was not routed.
- The inverter pair takes the branch in two stages of about 0.2 ns: the
  clkinv_4 loads the port with 10 fF, where the clkbuf_16 it stands beside
  has 7.5 fF, and the clkinv_16 drives the 1.36 mm to the mux. The
  ``pix_clk`` mux's input came 40 ps later (0.064 to 0.104 ns), and the
  ``pix_clk`` tree's latest sink in shift 49 ps later, at 3.225 ns. The edit
  is ``flow/scan_entry.tcl``, run by the routed repair before its timing
  repair.

Slew of a detoured net
----------------------

The first whole sign-off of the edited layout failed ``electrical`` at ss in
both modes on one pin: ``_27402_/A`` at 0.766 ns against 0.75 ns. Its driver,
``load_slew13607``, a buf_12 in channel A at (714.8, 579.4) um, drove one load
in channel B at (693.2, 1,055.4) um over 1.9 mm of route round the congested
gap between the two west coefficient SRAMs. The routed repair had read 0.71 ns
there, found no larger cell than buf_12, and left the net. A single-load net
whose driver has no larger cell now gets a repeater halfway along its route,
as a net whose wire takes the edge over does (``tools/eco_slew.tcl``). The
sign-off's ``electrical`` then passed, and the clock report gave the same
figures within 13 ps.

Result
------

The layout of commit fded33e (the fabric of the trial, the scan branch edit
and the slew repair; its layout scripts last changed in 56930d1) was built
from an empty build folder with ``make finish`` and signed off whole at both
grades with ``--record``, side by side at ``-j 7``:

::

   SIGNOFF PASS ldim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldim-90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures of both grades to ``runs/signoff.csv``; the
release runs compare them (``24_release_1_3``). The project's own checks of
this layout passed: ``make check-layout`` (chains, lockups, the 78 spare
flip-flops counted apart, balance, hold share), ``make check-floorplan`` and
``make check-floorplan-final`` (the fabric, its distances, every spare kept
its master and place, the function's own area), ``make power-sources`` (feed
points unchanged), the reset simulation of the RTL and the routed netlist,
the scan shift of the routed netlist, ``make report-clocks``, ``make
handoff`` and ``make check-handoff``.

.. list-table:: Release 1.3 against release 1.2 (sign-off, ss unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Trial (22)
     - This layout
   * - Setup, func, 75 MHz (ns)
     - +2.645
     - +2.534
     - +2.454
   * - Setup, func, 90 MHz (ns)
     - +0.423
     - +0.312
     - +0.232
   * - Setup, shift (ns)
     - +8.325
     - 
     - +8.944
   * - Hold, worst of all corners and modes (ns)
     - +0.114
     - +0.083
     - +0.117
   * - Hold cells
     - 526 (0.77%)
     - 
     - 432 (0.62%)
   * - Latest sink, func, ``pix_clk`` (ns)
     - 3.364
     - 
     - 3.140
   * - Latest sink, shift (ns)
     - 3.410 (``cfg_clk``)
     - 3.517 (``cfg_clk``)
     - 3.326 (``cfg_clk``), 3.238 (``pix_clk``)
   * - Trees apart in shift (ns)
     - 
     - 0.538
     - 0.287
   * - Skew, pix / cfg / led (ns)
     - 0.385 / 0.359 / 0.090
     - 
     - 0.374 / 0.514 / 0.097
   * - Sign-off's ``clock_latency_ns``
     - 3.240
     - 
     - 3.063
   * - The block's own power, tt, 75 / 90 MHz (mW)
     - 28.80 / 34.24
     - 29.03 / 34.52
     - 29.01 / 34.50
   * - ``cell_area_um2`` (goal at most 353,100)
     - 344,513
     - 352,520
     - 351,704
   * - The function's own cells (um2)
     - 344,513
     - 
     - 345,311 (+0.23%)
   * - IR drop, 75 / 90 MHz
     - 0.141% / 0.145%
     - 
     - 0.141% / 0.145%

The worst path at 90 MHz runs from the coefficient capture register
``u_coef_ram0.rdata1[2]`` into lane 0's partial product
(``partial_low[18]``); the fabric costs it 0.19 ns against release 1.2 and
leaves +0.232 ns. The block's own power rises 0.2 mW at each grade, most of it
in the clock network (8.95 against 8.75 mW at 75 MHz); the spare cells draw
only leakage. Coverage (98.6% of lines, 98.7% of branches) and mutants (28 of
30, 18 of 20 in control logic) are as in release 1.2.

The routed ``cfg_clk`` tree still spreads its registers over 0.514 ns at ss,
against 0.359 ns in release 1.2; it is within the 0.8 ns limit and is listed
among the known weaknesses.
