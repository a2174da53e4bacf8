Worst paths by class on the signed-off layout
=============================================

The sign-off of 8a53ade (``11_signoff``) gives the worst slack of each mode and
corner but not the paths behind it. ``make path-classes`` times the final
layout of that commit again, with the sign-off's own parasitics at each corner
and the committed SDC of each mode, in one timer session for each mode and
corner. Every endpoint's worst path is taken, and then the paths from the input
ports, the SRAMs, the lockup latches and each clock to each other clock, which a
worse path of another class could hide at the same endpoint. A path goes to the
first class that fits it, in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
   * - scan through lockup latches
     - starts or ends at a ``scan_lockup_*`` latch
   * - reset inputs
     - starts at ``pix_rst_n``, ``cfg_rst_n`` or ``led_rst_n``
   * - ports
     - starts at another input port or ends at an output port
   * - crossings
     - launched and captured by different clocks (the ``set_max_delay`` paths)
   * - SRAM read data
     - starts at an SRAM output and ends at its capture register
   * - SRAM address, data and mask
     - ends at an SRAM input
   * - reset release
     - ends at a ``RESET_B`` or ``SET_B`` pin (recovery, removal)
   * - scan chain within a tree
     - ends at an ``SCD`` pin
   * - clock gate enables
     - ends at the ``GATE`` pin of a clock gate
   * - lane accumulator
     - ends in ``u_spread_engine.g_lane[*].u_lane``
   * - pixel path
     - ends in ``u_pixel_path``
   * - other logic
     - any other endpoint, named by its unit

Slack is in ns. Near counts the endpoints of a class with a path of that class
under 0.5 ns of slack. The SRAM views are typical only and are derated by 10%
in the SDC, so both SRAM classes are estimates at every corner. The figures
below are of the layout of 8a53ade, timed by ``make path-classes`` with the
script of fbe1d0c.

.. list-table:: Functional mode
   :header-rows: 1

   * - Class
     - Setup ss
     - Near
     - Hold ss
     - Hold tt
     - Hold ff
     - Near ss/tt/ff
   * - SRAM read data (estimate)
     - +4.112
     - 0
     - +6.924
     - +6.905
     - +6.910
     - 0/0/0
   * - lane accumulator
     - +0.402
     - 2
     - +0.696
     - +0.299
     - +0.159
     - 0/161/590
   * - pixel path
     - +0.409
     - 3
     - +0.612
     - +0.271
     - +0.138
     - 0/468/988
   * - crossings
     - +10.306
     - 0
     - 
     - 
     - 
     - 
   * - ports
     - +2.670
     - 0
     - +0.595
     - +0.238
     - +0.108
     - 0/149/290
   * - scan through lockup latches
     - +5.212
     - 0
     - +0.814
     - +0.371
     - +0.217
     - 0/9/14
   * - scan chain within a tree
     - +8.783
     - 0
     - +0.492
     - +0.201
     - +0.099
     - 1/3637/4691
   * - reset release
     - +4.322
     - 0
     - +0.275
     - +0.160
     - +0.097
     - 40/112/169
   * - reset inputs
     - +12.687
     - 0
     - 
     - 
     - 
     - 
   * - SRAM address, data and mask (estimate)
     - +6.698
     - 0
     - +0.637
     - +0.300
     - +0.199
     - 0/16/154
   * - clock gate enables
     - +5.071
     - 0
     - +2.534
     - +1.357
     - +0.850
     - 0/0/0
   * - other logic
     - +0.574 (``u_level_unit``)
     - 0
     - +0.498 (``u_spread_engine``)
     - +0.229 (``u_spread_engine``)
     - +0.115 (``u_spread_engine``)
     - 1/273/1602

.. list-table:: Shift mode
   :header-rows: 1

   * - Class
     - Setup ss
     - Near
     - Hold ss
     - Hold tt
     - Hold ff
     - Near ss/tt/ff
   * - SRAM read data (estimate)
     - +15.847
     - 0
     - +20.196
     - +20.198
     - +20.219
     - 0/0/0
   * - lane accumulator
     - +27.069
     - 0
     - +0.696
     - +0.299
     - +0.159
     - 0/161/590
   * - pixel path
     - +27.076
     - 0
     - +0.612
     - +0.271
     - +0.138
     - 0/468/988
   * - ports
     - +9.532
     - 0
     - +0.487
     - +0.149
     - +0.058
     - 1/176/264
   * - scan through lockup latches
     - +16.302
     - 0
     - +0.814
     - +0.371
     - +0.217
     - 0/9/14
   * - scan chain within a tree
     - +35.450
     - 0
     - +0.492
     - +0.201
     - +0.099
     - 1/3637/4691
   * - reset inputs
     - +39.447
     - 0
     - 
     - 
     - 
     - 
   * - SRAM address, data and mask (estimate)
     - +32.385
     - 0
     - +0.637
     - +0.300
     - +0.199
     - 0/13/146
   * - clock gate enables
     - +33.892
     - 0
     - +2.534
     - +1.357
     - +0.850
     - 0/0/0
   * - other logic
     - +27.017 (``u_register_file``)
     - 0
     - +0.498 (``u_spread_engine``)
     - +0.229 (``u_spread_engine``)
     - +0.103 (``u_config_sync``)
     - 1/446/1618

In shift mode all three trees run on ``scan_clk``, so there are no crossings,
and the resets are held off, so no reset release is timed. The paths between
the former clock domains are then timed for hold as ordinary paths, which is why
``u_config_sync`` leads the other logic at ff.

Leading setup paths
-------------------

In functional mode the lane accumulator leads at ss, with the pixel path 7 ps
behind it and the level unit and the curve lookup of the spread engine 0.17 ns
further. The worst lane path runs from the tap select to bit 34 of the
accumulator of lane 5::

   Startpoint: u_spread_engine.first_tap[6]$_DFF_PP0_
   Endpoint: u_spread_engine.g_lane[5].u_lane.accumulator[34]$_DFF_P_
                      0.122    0.003    3.709 ^ u_spread_engine.first_tap[6]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
        2    0.012    0.131    0.764    4.473 ^ u_spread_engine.first_tap[6]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
       29    0.092    0.110    0.134    5.859 v rebuffer7437/Y (sky130_fd_sc_hd__inv_8)
        2    0.007    0.134    0.773    7.098 v _24245_/COUT (sky130_fd_sc_hd__fa_2)
        2    0.008    0.138    0.775   14.558 v _24378_/COUT (sky130_fd_sc_hd__fa_2)
                      0.079    0.000   15.610 v u_spread_engine.g_lane[5].u_lane.accumulator[34]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                      0.125    0.001   16.610 ^ u_spread_engine.g_lane[5].u_lane.accumulator[34]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                              -0.400   16.210   clock uncertainty
                               0.241   16.452   clock reconvergence pessimism
                              -0.440   16.012   library setup time
                                        0.402   slack (MET)

The path is limited by its cells. Of its 11.90 ns from clock to data pin, wires
take 0.125 ns. The clock-to-output of the select register takes 0.764 ns and its
spread to all six lanes through eight inverters and buffers (fanouts of 29 and
15 among them) takes 1.386 ns. The remaining 9.75 ns are 28 cells of the
accumulate, five of them ``fa_2`` carry-outs of 0.75 to 0.79 ns. Both registers
hang on the engine's gated tree. The capture clock arrives 0.432 ns ahead of the
launch clock, of which the reconvergence credit returns 0.241 ns. The remaining
0.191 ns is about 0.08 ns of built skew and 0.11 ns of the 5% derate on the 1.0
to 1.2 ns of tree that the two leaves do not share. No SRAM is on the path.

The pixel path is of the same kind. It is the comparison of the soft clip,
a ripple through nine full adders, eight of them ``fa_1`` at 0.85 to 0.93 ns
each, and it ends in two ``inv_2`` that drive 0.05 to 0.06 pF each. Their slow
edge (0.247 ns) raises the setup time of the capture register to 0.731 ns::

        1    0.006    0.166    0.910    6.614 v _27810_/COUT (sky130_fd_sc_hd__fa_1)
        1    0.058    0.424    0.376   14.761 ^ rebuffer6844/Y (sky130_fd_sc_hd__inv_2)
                      0.247    0.004   15.153 v u_pixel_path.g_pixel[1].g_color[1].u_soft_clip.color[5]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                              -0.731   15.562   library setup time
                                        0.409   slack (MET)

If the margin had to grow, both classes would need work, because they are 7 ps
apart. The routed repair would first be run with a setup margin (for example
0.3 ns), which can size the ``fa_1`` chain of the soft clip up to ``fa_2`` (about
0.15 ns a stage) and the two end inverters up. The lane would then gain most
from a copy of ``first_tap`` for each lane, made in synthesis and checked for
equivalence because the RTL is frozen, which takes most of the 1.4 ns spread
off the path. A faster carry structure for the accumulate, from synthesis, comes
after that. Useful skew on the lane leaves is worth little, because the hold
margin of the lanes at ff is only +0.159 ns with 590 endpoints within 0.5 ns.

In shift mode the ports lead at ss with +9.532 ns (``cfg_addr[11]`` to
``u_register_file.cfg_rdata[9]``), against the tester's 16 ns input budget on
the 40 ns ``scan_clk``.

Leading hold paths
------------------

At ff in functional mode the release of the pixel reset leads, at the engine's
registers that hang behind the clock gate::

   Startpoint: u_pix_reset_sync.synced$_DFF_PP0_
   Endpoint: u_spread_engine.coef_addr[0]$_DFF_PP0_
             (removal check against rising-edge clock pix_clk)
        6    0.060    0.127    0.132    1.720 ^ rebuffer7355/X (sky130_fd_sc_hd__buf_4)
                      0.061    0.003    1.433 ^ u_spread_engine.coef_addr[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                               0.210    1.625   library removal time
                                        0.097   slack (MET)

The scan chain within a tree follows 3 ps behind. Its worst path is a direct
link from a read capture register of the level SRAM, on the ungated
``pix_clk`` tree, into lane 1, whose clock comes 0.18 ns later through the
engine's clock gate::

   Startpoint: u_level_ram1.rdata0[22]$_DFF_P_
   Endpoint: u_spread_engine.g_lane[1].u_lane.product[7]$_DFF_P_
        2    0.006    0.048    0.193    1.472 ^ u_level_ram1.rdata0[22]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.048    0.000    1.472 ^ u_spread_engine.g_lane[1].u_lane.product[7]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                      0.052    0.001    1.456 ^ u_spread_engine.g_lane[1].u_lane.product[7]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                              -0.062    1.372   library hold time
                                        0.099   slack (MET)

The same path is timed in functional mode, where ``scan_en`` is low, so the
chain classes hold the same figures in both modes.

SRAM paths
----------

Read data leaves the SRAM after the falling edge. The worst read at ss
(``u_level_ram1`` port 1) has 0.469 ns of clock to output, the typical figure
with its 10% derate, and still passes by 4.1 ns, so even twice the typical
delay would leave over 3.5 ns. The SRAM inputs are the tighter estimate. The
worst, ``din0[13]`` of ``u_level_ram0`` at ff, holds by +0.199 ns against the
typical view's hold time of -0.056 ns, with 154 endpoints within 0.5 ns, and the
real hold time of the SRAMs at ff is unknown.

Ports and the sign-off's timer
------------------------------

Every class but the ports agrees with the sign-off's timer to within 13 ps
(recovery and clock gates), and the worst of each mode and corner agrees with
the sign-off's figure to within 1.4 ps, except where a port leads. The port
budgets count from a reference register's clock pin. The timer of
``make path-classes`` takes the late arrival at that pin for an output's hold
check and the early one for its setup check, and then credits the shared part
of the tree, where the sign-off's timer takes the early arrival for hold and
the late one for setup, with no credit. The make target's port figures are
therefore 40 to 170 ps more pessimistic. The same script run by the sign-off's
timer (OpenROAD, through ``PATHS_RUN``) matches every sign-off figure to within
0.1 ps:

.. list-table:: Port class, ns
   :header-rows: 1

   * - Mode
     - Timer
     - Setup ss
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - ``make path-classes``
     - +2.670
     - +0.595
     - +0.238
     - +0.108
   * - func
     - sign-off's
     - +2.709
     - +0.629
     - +0.243
     - +0.108
   * - shift
     - ``make path-classes``
     - +9.532
     - +0.487
     - +0.149
     - +0.058
   * - shift
     - sign-off's
     - +9.531
     - +0.603
     - +0.272
     - +0.136

With the sign-off's timer the worst port hold at ff in shift is +0.136 ns
(the sign-off's output hold is +0.193 ns at ``led_level[7]``), so no port
sets the worst hold of a mode.

Not classified or not run
-------------------------

Every timed path fell into one of the classes. Crossings and reset inputs carry
no hold check, because the SDC drops it. In shift mode the reset inputs end at
the gate where ``scan_mode`` holds the reset off. Unconstrained paths, pulse
width and minimum period were not reported. Setup at tt and ff is in the
reports of each run but not in the tables. No SRAM timing at ss or ff exists,
so the SRAM classes were not timed with the real corners.
