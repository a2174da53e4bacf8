Port clock gates: closure
=========================

The trial (``19_power_trial``) met the power goal of both grades and every
sign-off check but the record, and missed only the insertion margin. Its
latest sinks on the sign-off's extraction in shift at ss were SRAM clock pins:
``u_coef_ram1.u_sram/clk1`` at 3.459 ns on ``pix_clk`` and
``u_coef_ram1.u_sram/clk0`` at 3.491 ns on ``cfg_clk``, against 3.45 ns for the
50 ps kept. The clock path of the second shows the cause::

   0.499   23.163 v clkbuf_4_0__f__00513_/Y (sky130_fd_sc_hd__clkinv_16)
   0.595   23.757 v u_coef_ram1.u_clock_gate0.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The gate takes 0.6 ns from a tap whose edge is 0.33 ns slow, where the leaf
buffers on the same net take 0.35 to 0.42 ns, and the routed pins came 0.09 to
0.15 ns later against the registers than the placed estimate had them. The
``pix_clk`` registers of the vertical interpolation followed at 3.449 ns.

Attempts
--------

Each attempt was built from the trial's netlist through routing, and judged on
the sign-off's extraction (``signoff run --only parasitics``) with the
project's clock report.

.. list-table:: Latest sink in shift at ss, sign-off's extraction (ns)
   :header-rows: 1

   * - Layout
     - ``pix_clk``
     - ``cfg_clk``
     - Trees apart
     - Hold cells
     - Taken
   * - Trial
     - 3.459
     - 3.491
     - 0.396
     - 643
     - 
   * - Gates aimed 0.14 ns ahead, taps at any level
     - 3.606
     - 3.631
     - 0.460
     - 
     - no
   * - Rule of double width and spacing on every level but the leaves
     - 3.421
     - 3.461
     - 0.386
     - 615
     - yes
   * - The rule, with the ``cfg_clk`` and ``led_clk`` trees brought 0.15 ns ahead
       of ``pix_clk`` in shift
     - 3.466
     - 3.466
     - 0.590
     - 628
     - no
   * - The rule, with each gate able to take a tap one stage higher through an
       inverter of its own, aimed 0.1 ns ahead
     - 3.402
     - 3.419
     - 0.375
     - 526
     - yes

Aiming the gates ahead with taps at any level hung some of them on trunk nets
through wires of up to 850 um, which slowed whole subtrees (``cfg_clk`` skew
0.797 ns). Bringing the other trees ahead of ``pix_clk`` in shift made their
paths into ``pix_clk`` registers short of hold, and the repair after the tree
added 12,000 um2 and left setup at -0.45 ns. Hanging the ``cfg_clk`` port gates
on the tree before it was built stopped the tree builder (CTS-0900, the tree
does not reach its root) and was dropped. A gate moved to its tap, driving the
wire to its pin itself, left the router with 874 violations after four passes
of the repair's reroute, and that run was stopped.

The rule of double width and spacing was measured on release 1.0 in
``13_clock_trunk_rules`` and not taken then for the hold cells it brought. Here
it brought fewer hold cells than the trial had. With it and the inverter taps,
three gates took a tap one stage higher (``u_coef_ram1`` port 0,
``u_coef_ram2`` port 1, ``u_stats_ram`` port 0), and the curve SRAM's port 0
gate shares the first of these inverters.

Routed repair
-------------

The sign-off of the taken layout failed only ``electrical``: two inputs at
0.776 and 0.762 ns against 0.75 ns, and ``u_curve_ram.u_sram/dout0[14]`` at
27.97 fF against 27.56 fF. The routed repair had read slew at the drivers
only, and one of the two nets, 800 um round a macro, gave 0.438 ns at its
buf_2 and 0.698 ns at its load. The repair's last step (``tools/eco_slew.tcl``)
now reads slew at the loads too, gives a net to one load whose wire alone takes
the edge over a repeater halfway along its global route, buffers an SRAM output
whose net reads over 85% of its view's load limit, and repeats until a round
finds nothing. A first version placed its repeaters halfway along a straight
line, inside macros, and the legalized repeaters drove 1.04 ns. Along the
route, the three rounds made 86 resizes, 20 repeaters and one output buffer,
and the fourth found nothing.

Result
------

The layout of commit 7914f8f, with the repair in rounds, was signed off at
both grades with ``--record``. Latest sink and skew at ss on the sign-off's
extraction (``make report-clocks``):

.. list-table::
   :header-rows: 1

   * - Tree, mode
     - Release 1.1 (ns)
     - This layout (ns)
   * - ``pix_clk``, func
     - 3.241, skew 0.349
     - 3.364, skew 0.385
   * - ``pix_clk``, shift
     - 3.492
     - 3.407
   * - ``cfg_clk``, shift
     - 3.319
     - 3.410
   * - ``led_clk``, shift
     - 3.140
     - 2.952
   * - Trees apart in shift
     - 0.232
     - 0.374

The latest sinks in shift are ``u_level_ram1.u_sram/clk0`` (``pix_clk``) and
``u_coef_ram2.u_sram/clk0`` (``cfg_clk``), 93 and 90 ps under 3.5 ns. Every
gate enable meets its gate's clock pin at 90 MHz by 3.78 ns or more, the
engine's by 4.76 ns.
