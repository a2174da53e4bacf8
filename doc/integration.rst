Cleobury-LDIM integration notes
===============================

``ldim`` is delivered as a hard block of sky130_fd_sc_hd cells and eight
sky130 SRAM macros, routed on met1 to met4 with one supply pair, ``VDD`` and
``VSS``. Its ports and registers are specified in the Cleobury-LDIM interface
document, and the floorplan, grid and clock trees are described in the
Floorplan and clocking document. These notes give what the chip needs to
place, supply, clock, test and time the block.

The block comes in two speed grades on one layout, the released 75 MHz grade
and a 90 MHz grade, which differ only in the period of ``pix_clk`` (13.333 ns
and 11.111 ns) and in the bounds that follow it. Both share the GDS, abstract,
netlist and parasitics. Each grade has its own constraints and timing models.

.. begin generated run

The figures in the tables of this document come from the whole sign-off of each grade on the layout of commit fded33e (PASS at 75 MHz and PASS at 90 MHz) and, for the timing models, from ``make check-handoff`` on the views of that layout. They were written by ``scripts/integration_tables.py``.

.. end generated run

The tables between the generated markers of this file are rewritten from the
files of a run with::

   python3 scripts/integration_tables.py COMMIT BUILD doc/integration.rst HANDOFF_CHECK

where ``BUILD`` holds the run's ``flow/final`` and ``signoff`` folders and
``HANDOFF_CHECK`` the folder of ``make check-handoff`` on that layout's views.

Hand-off views
--------------

``make handoff`` writes the views from the final layout into ``HANDOFF_DIR``,
and ``make check-handoff`` reads every one of them back.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``ldim.gds``
     - layout, SRAM macros merged, top cell ``ldim``
   * - ``ldim.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on the fed
       met4 strap segments, obstructions over the L
   * - ``ldim.v``
     - routed netlist, fill and tap cells included
   * - ``ldim_ss.lib``, ``ldim_tt.lib``, ``ldim_ff.lib``
     - timing model of each corner, from the functional constraints of the
       75 MHz grade
   * - ``ldim_90_ss.lib``, ``ldim_90_tt.lib``, ``ldim_90_ff.lib``
     - the same for the 90 MHz grade
   * - ``ldim_max.spef``, ``ldim_nom.spef``, ``ldim_min.spef``
     - parasitics for the ss, tt and ff corners
   * - ``ldim_func.sdc``, ``ldim_shift.sdc``
     - constraints of each mode of the 75 MHz grade, the port budgets bound
       to the final trees
   * - ``ldim_90_func.sdc``, ``ldim_90_shift.sdc``
     - the same for the 90 MHz grade. Shift mode is the same in both.
   * - ``ldim_model.sdc``, ``ldim_90_model.sdc``
     - the functional constraints from which each grade's models were
       written, without the driving cells

The check compares the abstract's size, obstructions and pins with the final
DEF, and its supply pins with the feed points of the IR analysis. It compares
the GDS top cell, bounding box and SRAM instances with the DEF. It links the
netlist, reads each mode's constraints of each grade on it and asks every
object query of the constraints again. At each corner and grade it times the layout with that corner's
SPEF and the model in a wrapper, both under the model's constraints with the
port budgets taken against the clock ports, and compares the setup and hold
slack of every data port. The tolerance is 20 ps.

.. begin generated model

.. list-table::
   :header-rows: 1

   * - Grade
     - Model
     - Port slacks compared
     - Largest setup gap (ps)
     - Largest hold gap (ps)
   * - 75 MHz
     - ``ldim_ss.lib``
     - 492
     - 8.0 (vout_data[21])
     - 5.1 (led_zone[8])
   * - 75 MHz
     - ``ldim_tt.lib``
     - 492
     - 4.5 (vout_data[0])
     - 3.5 (led_level[9])
   * - 75 MHz
     - ``ldim_ff.lib``
     - 492
     - 1.4 (vout_data[35])
     - 2.2 (led_zone[1])
   * - 90 MHz
     - ``ldim_90_ss.lib``
     - 492
     - 8.0 (vout_data[21])
     - 5.1 (led_zone[8])
   * - 90 MHz
     - ``ldim_90_tt.lib``
     - 492
     - 4.5 (vout_data[0])
     - 3.5 (led_level[9])
   * - 90 MHz
     - ``ldim_90_ff.lib``
     - 492
     - 1.4 (vout_data[35])
     - 2.2 (led_zone[1])

The reset ports' model slack exceeded the layout's by 0.64 to 2.02 ns.

.. end generated model

The views of the mended layout that revision 0x01 is handed off with
(``make mend-handoff``) gave the same gaps at every grade and corner in
``make mend-check-handoff`` (``runs/29_skip_count_mend.rst``).

The timing models carry no on-chip variation derate. The block was timed with
5% on cell and net delays, and 10% on the SRAM macros, and the models give the
figures above only when the chip applies the same derates to them. In a trial
on the views of 8a53ade, whose layout the release shares, the port slacks of
the ss model without the derates were up to 0.36 ns off the layout's.

The reset ports are not compared. The block times them with
``set_max_delay -ignore_clock_latency``, which a model can't carry, and the
models turn them into recovery arcs that are more optimistic than the layout
(last sentence of the table above). The chip must constrain the resets as
given under Resets.

The netlist contains fill and tap cells, which have no timing view, and a
timer links them as empty boxes.

Outline and keep-outs
---------------------

The block is an L whose north-east corner, the notch, is left for the MCU
subsystem. Coordinates are in the block's own frame, origin at the south-west
corner.

.. begin generated outline

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Coordinates (um)
     - Size (um)
   * - Die bounding box
     - (0.00, 0.00) to (2,180.40, 1,640.16)
     - 2,180.40 x 1,640.16
   * - Notch
     - (1,516.62, 1,119.28) to (2,180.40, 1,640.16)
     - 663.78 x 520.88
   * - Outline vertices
     - (0.00, 0.00), (0.00, 1,640.16), (1,516.62, 1,640.16), (1,516.62, 1,119.28), (2,180.40, 1,119.28), (2,180.40, 0.00)
     - 

.. end generated outline

The abstract obstructs nwell, pwell, li1 and met1 to met4 over the L and
nothing in the notch. Met5 is not obstructed anywhere, because the block uses
none and the chip's supply straps run over it. Chip signals on met5 over the
block were not seen by the block's extraction, so only supply straps should
run there.

The abstract's ``SIZE`` is the bounding box, because the kit's technology LEF
defines no overlap layer. A placer therefore sees a rectangle, and the block
in the notch must be placed as fixed.

The register-port pins stand 0.5 um inside the notch faces, because the
block's router treated the notch as a wide obstruction. The abstract leaves a
channel free of obstruction on the pin's layer from each of these pins straight
to the face, as wide as the pin plus the layer's wide-metal spacing on each side
(0.28 um on met2, 0.4 um on met3), because the technology LEF sets
``USEMINSPACING OBS OFF``.

Pins
----

Every signal pin is a single rectangle on met2 (south and north edges and the
notch's south face) or met3 (west and east edges and the notch's west face).
The centre is the pin's coordinate along its edge.

.. begin generated pins

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 8 36

   * - Edge
     - Layer
     - Ports
     - Pins
     - Centre (um)
   * - west
     - met3
     - ``vin_data[59:0]``
     - 60
     - y = 1.70 to 81.94
   * - west
     - met3
     - ``vin_de``
     - 1
     - y = 457.30
   * - west
     - met3
     - ``vin_vsync``
     - 1
     - y = 492.66
   * - west
     - met3
     - ``vin_hsync``
     - 1
     - y = 496.74
   * - west
     - met3
     - ``pix_rst_n``
     - 1
     - y = 1,096.50
   * - west
     - met3
     - ``pix_clk``
     - 1
     - y = 1,110.10
   * - west
     - met3
     - ``scan_clk``
     - 1
     - y = 1,111.46
   * - south
     - met2
     - ``scan_in[7:0]``
     - 8
     - x = 137.77 to 1,860.93
   * - south
     - met2
     - ``scan_mode``
     - 1
     - x = 709.55
   * - south
     - met2
     - ``scan_en``
     - 1
     - x = 1,013.15
   * - south
     - met2
     - ``scan_out[7:0]``
     - 8
     - x = 1,083.99 to 1,873.35
   * - east
     - met3
     - ``vout_data[59:0]``
     - 60
     - y = 409.70 to 571.54
   * - east
     - met3
     - ``vout_hsync``
     - 1
     - y = 494.02
   * - east
     - met3
     - ``vout_de``
     - 1
     - y = 1,054.34
   * - east
     - met3
     - ``vout_vsync``
     - 1
     - y = 1,055.70
   * - notch, south face
     - met2
     - ``cfg_ack``
     - 1
     - x = 1,544.91
   * - notch, south face
     - met2
     - ``cfg_irq``
     - 1
     - x = 1,563.31
   * - notch, south face
     - met2
     - ``cfg_rdata[31:0]``
     - 32
     - x = 1,581.71 to 2,152.11
   * - notch, west face
     - met3
     - ``cfg_clk``
     - 1
     - y = 1,139.34
   * - notch, west face
     - met3
     - ``cfg_rst_n``
     - 1
     - y = 1,149.54
   * - notch, west face
     - met3
     - ``cfg_req``
     - 1
     - y = 1,159.74
   * - notch, west face
     - met3
     - ``cfg_we``
     - 1
     - y = 1,169.94
   * - notch, west face
     - met3
     - ``cfg_addr[11:0]``
     - 12
     - y = 1,180.14 to 1,293.02
   * - notch, west face
     - met3
     - ``cfg_wdata[31:0]``
     - 32
     - y = 1,303.22 to 1,620.10
   * - north
     - met2
     - ``led_rst_n``
     - 1
     - x = 64.63
   * - north
     - met2
     - ``led_valid``
     - 1
     - x = 83.03
   * - north
     - met2
     - ``led_ready``
     - 1
     - x = 83.95
   * - north
     - met2
     - ``led_zone[9:0]``
     - 10
     - x = 133.63 to 328.67
   * - north
     - met2
     - ``led_level[11:0]``
     - 12
     - x = 371.91 to 646.99
   * - north
     - met2
     - ``led_clk``
     - 1
     - x = 681.95

.. end generated pins

Supply
------

The grid is met1 rails and vertical met4 straps, 1.60 um wide at a pitch of
27.14 um for each net, ``VDD`` and ``VSS`` alternating. Rows and macros cut
the straps into segments, one for each channel that a strap crosses. The
abstract carries every segment that the IR analysis feeds as a ``VDD`` or
``VSS`` port rectangle on met4, and the shorter stubs to the SRAM rings are
left out, since they hang from those segments.

The IR figures assume a feed into every met4 strap segment. The chip must
therefore run one met5 ``VDD`` strap and one met5 ``VSS`` strap along each of
the channels S, A, B and N below, each within the channel's via4 landing
range, and drop a via4 array onto every met4 segment of its own net that it
crosses. The landing range is the part of the channel where a horizontal
strap crosses every segment of that channel.

.. begin generated supply

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 12 12

   * - Channel
     - Strap segments (y, um)
     - Via4 landing (y, um)
     - Extent (x, um)
     - VDD segments
     - VSS segments
   * - S
     - 5.20 to 75.66
     - 5.20 to 75.66
     - 17.83 to 2,163.49
     - 79
     - 80
   * - A
     - 497.76 to 600.06
     - 516.80 to 600.06
     - 17.83 to 2,163.49
     - 79
     - 80
   * - B
     - 1,041.20 to 1,124.46
     - 1,041.20 to 1,118.98
     - 17.83 to 2,163.49
     - 79
     - 80
   * - N
     - 1,565.60 to 1,634.96
     - 1,565.60 to 1,634.96
     - 17.83 to 1,512.13
     - 55
     - 56

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Net
     - Strap centre (x, um)
     - Length (y, um)
   * - VSS
     - 18.63
     - 5.20 to 1,634.96
   * - VDD
     - 710.70
     - 5.20 to 1,634.96
   * - VSS
     - 724.27
     - 5.20 to 1,634.96
   * - VDD
     - 737.84
     - 5.20 to 1,634.96
   * - VSS
     - 751.41
     - 5.20 to 600.06
   * - VDD
     - 764.98
     - 5.20 to 600.06
   * - VSS
     - 778.55
     - 5.20 to 600.06
   * - VDD
     - 792.12
     - 5.20 to 600.06
   * - VSS
     - 805.69
     - 5.20 to 600.06
   * - VDD
     - 819.26
     - 5.20 to 600.06
   * - VSS
     - 832.83
     - 5.20 to 600.06
   * - VDD
     - 846.40
     - 5.20 to 600.06
   * - VDD
     - 1,334.92
     - 5.20 to 600.06
   * - VSS
     - 1,348.49
     - 5.20 to 600.06
   * - VDD
     - 1,362.06
     - 5.20 to 600.06
   * - VSS
     - 1,375.63
     - 5.20 to 600.06
   * - VDD
     - 1,389.20
     - 5.20 to 600.06
   * - VSS
     - 1,402.77
     - 5.20 to 600.06
   * - VDD
     - 1,416.34
     - 5.20 to 600.06
   * - VSS
     - 1,429.91
     - 5.20 to 600.06
   * - VDD
     - 1,443.48
     - 5.20 to 1,634.96
   * - VSS
     - 1,457.05
     - 5.20 to 1,634.96
   * - VDD
     - 1,470.62
     - 1,041.20 to 1,634.96
   * - VSS
     - 1,484.19
     - 1,041.20 to 1,634.96
   * - VDD
     - 1,497.76
     - 1,041.20 to 1,634.96
   * - VSS
     - 1,511.33
     - 1,041.20 to 1,634.96
   * - VSS
     - 2,162.69
     - 5.20 to 1,118.98

In all 273 VDD and 275 VSS strap segments, each 1.60 um wide on met4 and centred on the x given, are fed.

.. end generated supply

The straps above run through the gaps between macros or along the edges and
are fed from every channel that they cross.

Clocks
------

Each functional clock enters through a clock mux, which passes ``scan_clk``
when ``scan_mode`` is 1, and drives a tree of its own. The three muxes stand
in channel B: ``u_pix_clock_mux.u_mux`` at its west end, beside the
``pix_clk`` and ``scan_clk`` pins, ``u_led_clock_mux.u_mux`` at about x = 712
um, and ``u_cfg_clock_mux.u_mux`` at about x = 1,368 um, below the notch. The
scan clock reaches the ``pix_clk`` mux straight from its pin, the ``led_clk``
mux through a clkbuf_16 at the pin and another that the tree builder put at
about x = 1,434 um, and the ``cfg_clk``
mux through a clkinv_4 and a clkinv_16 at the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Mode
   * - ``pix_clk``
     - west edge, met3
     - 75 MHz, or 90 MHz in the faster grade
     - func
   * - ``cfg_clk``
     - notch, west face, met3
     - 25 MHz
     - func
   * - ``led_clk``
     - north edge, met2
     - 30 MHz
     - func
   * - ``scan_clk``
     - west edge, met3
     - 25 MHz
     - shift, drives all three trees

Insertion delay and skew were measured from the clock pin on the routed layout
with the sign-off's extraction of each corner, maximum RC at ss. They do not
depend on the grade. A sink's arrival is the mean of its early and late
arrival, the insertion delay is the latest sink and the skew the spread over
all sinks of the tree, SRAM clock pins included. The mean over all sinks is
given beside them. The sign-off reports a second figure, the mean over the
rising-edge registers alone, from which the port budgets count. On this
layout it is 3.063 ns for ``scan_clk`` in shift at ss and 2.960 ns for
``pix_clk`` in func at ss (run ``23_spare_closure``; release 1.2: 3.240 and
3.196 ns).

.. begin generated clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Tree
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
     - Skew (ns)
   * - func
     - ss
     - ``pix_clk``
     - 4261
     - 2.766
     - 3.140
     - 2.961
     - 0.374
   * - func
     - ss
     - ``cfg_clk``
     - 480
     - 2.297
     - 2.812
     - 2.611
     - 0.514
   * - func
     - ss
     - ``led_clk``
     - 45
     - 2.043
     - 2.140
     - 2.116
     - 0.097
   * - func
     - tt
     - ``pix_clk``
     - 4261
     - 1.552
     - 1.855
     - 1.708
     - 0.303
   * - func
     - tt
     - ``cfg_clk``
     - 480
     - 1.276
     - 1.614
     - 1.474
     - 0.338
   * - func
     - tt
     - ``led_clk``
     - 45
     - 1.165
     - 1.220
     - 1.206
     - 0.055
   * - func
     - ff
     - ``pix_clk``
     - 4261
     - 1.053
     - 1.282
     - 1.169
     - 0.229
   * - func
     - ff
     - ``cfg_clk``
     - 480
     - 0.844
     - 1.076
     - 0.989
     - 0.232
   * - func
     - ff
     - ``led_clk``
     - 45
     - 0.796
     - 0.833
     - 0.824
     - 0.038
   * - shift
     - ss
     - ``pix_clk``
     - 4261
     - 2.864
     - 3.238
     - 3.060
     - 0.374
   * - shift
     - ss
     - ``cfg_clk``
     - 480
     - 2.812
     - 3.326
     - 3.126
     - 0.514
   * - shift
     - ss
     - ``led_clk``
     - 45
     - 2.766
     - 2.862
     - 2.839
     - 0.097
   * - shift
     - tt
     - ``pix_clk``
     - 4261
     - 1.609
     - 1.912
     - 1.765
     - 0.303
   * - shift
     - tt
     - ``cfg_clk``
     - 480
     - 1.602
     - 1.940
     - 1.800
     - 0.338
   * - shift
     - tt
     - ``led_clk``
     - 45
     - 1.586
     - 1.641
     - 1.626
     - 0.055
   * - shift
     - ff
     - ``pix_clk``
     - 4261
     - 1.091
     - 1.320
     - 1.207
     - 0.229
   * - shift
     - ff
     - ``cfg_clk``
     - 480
     - 1.068
     - 1.300
     - 1.213
     - 0.232
   * - shift
     - ff
     - ``led_clk``
     - 45
     - 1.066
     - 1.103
     - 1.094
     - 0.038

In shift the three trees' means lie 0.287 ns apart at ss, 0.174 ns apart at tt, 0.119 ns apart at ff.

.. end generated clocks

Clock gates
~~~~~~~~~~~

Eighteen clock gates (sky130_fd_sc_hd__sdlclkp_4) stand in the trees. Two
gate whole units of ``pix_clk``, as in release 1.1, and sixteen gate one SRAM
port each, inside the SRAM wrappers. A port gate is open exactly in the cycles
where its port is selected, and ``scan_en`` opens every gate in scan shift.
Each enable comes from the domain of the clock that it gates. The table gives
each gate's clock pin at ss in func on the sign-off's extraction and the slack
of its enable against that pin at 90 MHz. A port gate drives one SRAM clock
pin and replaces the stages below its tap, so the SRAM clock pins are included
in the insertion delay and skew above.

.. begin generated gates

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 10 10 10

   * - Gate
     - Clocks
     - Enable
     - Clock pin (ns)
     - Enable setup slack (ns)
     - Enable hold slack (ns)
   * - ``u_coef_ram0.u_clock_gate0.u_gate``
     - ``u_coef_ram0`` port 0
     - the port's select (``en0``)
     - 1.857
     - 36.136
     - 2.810
   * - ``u_coef_ram0.u_clock_gate1.u_gate``
     - ``u_coef_ram0`` port 1
     - the port's select (``en1``)
     - 2.448
     - 8.568
     - 1.342
   * - ``u_coef_ram1.u_clock_gate0.u_gate``
     - ``u_coef_ram1`` port 0
     - the port's select (``en0``)
     - 2.231
     - 36.996
     - 1.979
   * - ``u_coef_ram1.u_clock_gate1.u_gate``
     - ``u_coef_ram1`` port 1
     - the port's select (``en1``)
     - 2.529
     - 7.240
     - 2.705
   * - ``u_coef_ram2.u_clock_gate0.u_gate``
     - ``u_coef_ram2`` port 0
     - the port's select (``en0``)
     - 2.150
     - 37.521
     - 1.514
   * - ``u_coef_ram2.u_clock_gate1.u_gate``
     - ``u_coef_ram2`` port 1
     - the port's select (``en1``)
     - 2.598
     - 6.741
     - 3.078
   * - ``u_curve_ram.u_clock_gate0.u_gate``
     - ``u_curve_ram`` port 0
     - the port's select (``en0``)
     - 2.178
     - 37.668
     - 1.381
   * - ``u_curve_ram.u_clock_gate1.u_gate``
     - ``u_curve_ram`` port 1
     - the port's select (``en1``)
     - 2.620
     - 8.415
     - 1.465
   * - ``u_engine_clock_gate.u_gate``
     - light-spread engine
     - ``row_start``, ``row_busy`` or the pixel reset
     - 1.144
     - 3.460
     - 3.924
   * - ``u_grid_ram.u_clock_gate0.u_gate``
     - ``u_grid_ram`` port 0
     - the port's select (``en0``)
     - 2.630
     - 8.837
     - 1.074
   * - ``u_grid_ram.u_clock_gate1.u_gate``
     - ``u_grid_ram`` port 1
     - the port's select (``en1``)
     - 2.687
     - 9.028
     - 1.112
   * - ``u_level_clock_gate.u_gate``
     - level unit
     - ``level_start``, ``level_busy`` or the pixel reset
     - 1.224
     - 5.969
     - 2.926
   * - ``u_level_ram0.u_clock_gate0.u_gate``
     - ``u_level_ram0`` port 0
     - the port's select (``en0``)
     - 2.584
     - 5.535
     - 2.115
   * - ``u_level_ram0.u_clock_gate1.u_gate``
     - ``u_level_ram0`` port 1
     - the port's select (``en1``)
     - 2.450
     - 7.562
     - 1.634
   * - ``u_level_ram1.u_clock_gate0.u_gate``
     - ``u_level_ram1`` port 0
     - the port's select (``en0``)
     - 2.601
     - 6.707
     - 1.831
   * - ``u_level_ram1.u_clock_gate1.u_gate``
     - ``u_level_ram1`` port 1
     - the port's select (``en1``)
     - 2.529
     - 6.385
     - 2.066
   * - ``u_stats_ram.u_clock_gate0.u_gate``
     - ``u_stats_ram`` port 0
     - the port's select (``en0``)
     - 2.663
     - 2.740
     - 1.985
   * - ``u_stats_ram.u_clock_gate1.u_gate``
     - ``u_stats_ram`` port 1
     - the port's select (``en1``)
     - 2.514
     - 3.025
     - 2.020

.. end generated gates

The port budgets are set against the mean clock arrival of the tree that times
them, so the chip must balance the clock of every register that talks to a
port with that tree's mean insertion delay above, at each corner. In the
timing models the insertion delay appears as the clock pin's
``max_clock_tree_path`` and ``min_clock_tree_path``, which a clock-tree
builder can take as the pin's own latency. In shift the chip's ``scan_clk``
must be balanced likewise against the mean of the three trees.

Resets
------

``pix_rst_n``, ``cfg_rst_n`` and ``led_rst_n`` are active low and asynchronous.
Assertion reaches the registers at once, and release is synchronized in every
domain that the reset clears. ``pix_rst_n`` and ``led_rst_n`` each reach both
the ``pix_clk`` and ``led_clk`` domains. In shift mode ``scan_mode`` alone
keeps every reset off, whatever the reset pins do.

.. list-table:: Reset constraints
   :header-rows: 1

   * - Port
     - Pin
     - Maximum delay in func, 75 MHz
     - Maximum delay in func, 90 MHz
     - Maximum delay in shift
   * - ``pix_rst_n``
     - west edge
     - 13.333 ns
     - 11.111 ns
     - 40 ns
   * - ``led_rst_n``
     - north edge
     - 13.333 ns
     - 11.111 ns
     - 40 ns
   * - ``cfg_rst_n``
     - notch, west face
     - 40 ns
     - 40 ns
     - 40 ns

The delays are set without clock latency and with no hold check, and the chip
must keep the same constraints on the path from its reset source to the pin.

Scan and test pins
------------------

``scan_mode`` and ``scan_en`` are static and 0 in functional operation. For
shift, both are 1, the clock muxes pass ``scan_clk`` to all three trees and
every chain shifts from ``scan_in[n]`` to ``scan_out[n]``. The chains were
signed off at 25 MHz (a 40 ns ``scan_clk`` period). A lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) stands wherever a chain passes from one tree
to another. Every chain starts and ends on a ``pix_clk`` flip-flop near the
south edge, where the scan pins are.

.. begin generated scan

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 600
     - 2
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 594
     - 2
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 592
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 593
     - 0
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 595
     - 2
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 597
     - 4
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 593
     - 2
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 592
     - 2

.. end generated scan

Only the shift is timed. Capture cycles (``scan_mode`` 1 and ``scan_en`` 0)
belong to no signed-off mode, so their timing on ``scan_clk`` rests on the
chip's own analysis.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the base layers carry a spare-cell fabric, so that a late
fault can be mended in metal alone. There are 39 groups, each of 18 cells:
four ``inv_2``, two ``nand2_2``, two ``nor2_2``, one each of ``and2_2``,
``mux2_2``, ``xor2_2``, ``a21oi_2``, ``o21ai_2``, ``buf_4`` and ``diode_2``,
a scan flip-flop with asynchronous reset (``sdfrtp_1``) and one without
(``sdfxtp_1``), and a ``conb_1`` tie cell. The instances are named
``spare_gNN_<cell>``: ``inv0`` to ``inv3``, ``nand0``, ``nand1``, ``nor0``,
``nor1``, ``and0``, ``mux0``, ``xor0``, ``aoi0``, ``oai0``, ``buf0``,
``diode0``, ``dfr0``, ``dfx0`` and ``tie``. Every input is on the group's tie
net ``spare_gNN_lo``, except the reset of ``dfr0``, which is on
``spare_gNN_hi``, and no output is connected. The flip-flops' clock pins are
tied low, so the fabric has no clock load, and the flip-flops are on no scan
chain. The fabric takes 6,392 um2; it draws only leakage.

A metal-only change starts from the base's final DEF, the one that the base's
sign-off judged (``build/flow/final/ldim.def`` of the release's build), not
from the layout tool's database. ``make finish`` at release 1.3's commit
writes it byte for byte; its SHA-256 is
``2c9f493ae7cf46b64f9c359545edfd3043078520e77929bb8ffc325c7fd35a0d``
(``runs/24_release_1_3.rst``). It takes the chosen spares' inputs off the
tie nets, connects them, routes only the touched nets on met1 to met4, and
mends an antenna miss in metal, with the group's diode or another layer. A
spare flip-flop that it uses gets its clock from the nearest leaf net of its
domain's tree, and the change's own run checks skew and insertion delay. The
change keeps every cell, place and fill of the base, the pins and the outline,
and may rewire any of met1 to met4. The groups' boxes in the final layout:

.. begin generated spares

.. list-table::
   :header-rows: 1

   * - Group
     - West (um)
     - South (um)
     - East (um)
     - North (um)
     - Cells
   * - ``spare_g00_``
     - 142.60
     - 19.04
     - 177.56
     - 24.48
     - 18
   * - ``spare_g01_``
     - 448.50
     - 19.04
     - 483.46
     - 24.48
     - 18
   * - ``spare_g02_``
     - 615.48
     - 19.04
     - 649.06
     - 24.48
     - 18
   * - ``spare_g03_``
     - 768.66
     - 19.04
     - 808.22
     - 24.48
     - 18
   * - ``spare_g04_``
     - 922.76
     - 19.04
     - 961.40
     - 24.48
     - 18
   * - ``spare_g05_``
     - 1,075.48
     - 19.04
     - 1,111.82
     - 24.48
     - 18
   * - ``spare_g06_``
     - 1,228.66
     - 19.04
     - 1,270.06
     - 24.48
     - 18
   * - ``spare_g07_``
     - 1,381.84
     - 19.04
     - 1,415.42
     - 24.48
     - 18
   * - ``spare_g08_``
     - 1,534.56
     - 19.04
     - 1,573.66
     - 24.48
     - 18
   * - ``spare_g09_``
     - 1,700.62
     - 19.04
     - 1,739.26
     - 24.48
     - 18
   * - ``spare_g10_``
     - 2,006.52
     - 19.04
     - 2,042.86
     - 24.48
     - 18
   * - ``spare_g11_``
     - 738.30
     - 282.88
     - 772.80
     - 288.32
     - 18
   * - ``spare_g12_``
     - 1,359.76
     - 282.88
     - 1,394.26
     - 288.32
     - 18
   * - ``spare_g13_``
     - 139.84
     - 538.56
     - 179.86
     - 544.00
     - 18
   * - ``spare_g14_``
     - 440.68
     - 538.56
     - 478.40
     - 544.00
     - 18
   * - ``spare_g15_``
     - 741.52
     - 538.56
     - 775.56
     - 544.00
     - 18
   * - ``spare_g16_``
     - 1,031.78
     - 538.56
     - 1,070.42
     - 544.00
     - 18
   * - ``spare_g17_``
     - 1,181.74
     - 538.56
     - 1,217.16
     - 544.00
     - 18
   * - ``spare_g18_``
     - 1,407.60
     - 538.56
     - 1,449.46
     - 544.00
     - 18
   * - ``spare_g19_``
     - 1,708.44
     - 538.56
     - 1,743.86
     - 544.00
     - 18
   * - ``spare_g20_``
     - 2,009.74
     - 538.56
     - 2,045.16
     - 544.00
     - 18
   * - ``spare_g21_``
     - 140.76
     - 1,063.52
     - 174.80
     - 1,068.96
     - 18
   * - ``spare_g22_``
     - 442.52
     - 1,063.52
     - 477.02
     - 1,068.96
     - 18
   * - ``spare_g23_``
     - 659.64
     - 1,063.52
     - 697.82
     - 1,068.96
     - 18
   * - ``spare_g24_``
     - 811.44
     - 1,063.52
     - 846.86
     - 1,068.96
     - 18
   * - ``spare_g25_``
     - 962.78
     - 1,063.52
     - 1,001.42
     - 1,068.96
     - 18
   * - ``spare_g26_``
     - 1,113.66
     - 1,063.52
     - 1,148.16
     - 1,068.96
     - 18
   * - ``spare_g27_``
     - 1,264.54
     - 1,063.52
     - 1,305.02
     - 1,068.96
     - 18
   * - ``spare_g28_``
     - 1,416.80
     - 1,063.52
     - 1,451.76
     - 1,068.96
     - 18
   * - ``spare_g29_``
     - 1,706.60
     - 1,063.52
     - 1,746.62
     - 1,068.96
     - 18
   * - ``spare_g30_``
     - 2,008.82
     - 1,063.52
     - 2,050.22
     - 1,068.96
     - 18
   * - ``spare_g31_``
     - 1,451.76
     - 1,229.44
     - 1,485.34
     - 1,234.88
     - 18
   * - ``spare_g32_``
     - 1,451.76
     - 1,457.92
     - 1,485.34
     - 1,463.36
     - 18
   * - ``spare_g33_``
     - 128.80
     - 1,588.48
     - 163.76
     - 1,593.92
     - 18
   * - ``spare_g34_``
     - 400.66
     - 1,588.48
     - 435.62
     - 1,593.92
     - 18
   * - ``spare_g35_``
     - 539.58
     - 1,588.48
     - 573.62
     - 1,593.92
     - 18
   * - ``spare_g36_``
     - 799.48
     - 1,588.48
     - 837.20
     - 1,593.92
     - 18
   * - ``spare_g37_``
     - 1,077.78
     - 1,588.48
     - 1,118.26
     - 1,593.92
     - 18
   * - ``spare_g38_``
     - 1,356.54
     - 1,588.48
     - 1,394.26
     - 1,593.92
     - 18

.. end generated spares

Skip count mend
---------------

Revision 0x01 is delivered with the skip count mend, made in metal alone on
the base layers of release 1.3: the skip counter, FRAMES[31:16], counts only
a set that no stream has started, so a link reset across a level run no
longer counts the set that the driver received whole (Cleobury-LDIM plan,
section "Skip count mend"). The ID, the pins, the outline, the abstract's
pins and the supply are those of the base, and the timing models have the
same arcs. ``make mend-handoff`` writes the views from the mended layout into
``build/mend/handoff``, and ``make mend-check-handoff`` reads them back as
``make check-handoff`` does.

The mend uses two spare cells of group 23, ``spare_g23_dfr0``, which holds
``set_unstarted`` on ``pix_clk`` and is on no scan chain, and
``spare_g23_and0``, and reroutes 9 nets there. 700 spare cells, 77 of them
flip-flops, remain. A layer-by-layer XOR of the base's GDS and the mended
one (``make mend-xor``) finds only the interconnect and its vias different,
within 500 to 724 um in x and 1,043 to 1,109 um in y:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Layer
     - Area differing (um2)
   * - 67/44
     - mcon
     - 1.0
   * - 68/20
     - met1
     - 40.0
   * - 68/44
     - via
     - 1.8
   * - 69/20
     - met2
     - 47.6
   * - 69/44
     - via2
     - 1.3
   * - 70/20
     - met3
     - 121.1
   * - 70/44
     - via3
     - 0.3
   * - 71/20
     - met4
     - 5.9

The mended final DEF (``build/mend/final/ldim.def``, written byte for byte by
``make mend-finish``) has the SHA-256
``98e65332fe10870e27bd02ff4f77dd084a5869f28ef880743ba8f37b16a7257e``, and its
GDS, written without time stamps,
``c9d26416e2f86fc460ad1449eb8f205f063667b5cffeb5093a9760199a520564``.

Revision 0x02
-------------

Release 1.4 delivers revision 0x02 of the block, made in metal alone on the
base layers of release 1.3, on top of the skip count mend. At the ports it
differs from revision 0x01 in two
registers only: CTRL bit 1 (``hold``) and the ID, which reads 0x4C44_4D02
(*Cleobury-LDIM interface*, sections "Register map" and "Level hold"). The
pins, the outline, the abstract's pins and the supply are those of revision
0x01 in both grades, and the timing models have the same arcs, with values
taken from the change's own layout. ``make eco-handoff`` writes
the same set of views as ``make handoff`` from the change's layout into
``build/eco/handoff``, and ``make eco-check-handoff`` reads them back in the
same way.

The change uses 15 spare cells of groups 15, 16 and 17, in the channel under
the level SRAMs, and reroutes 40 nets there:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function in revision 0x02
   * - ``spare_g17_dfr0``
     - CTRL bit 1, reset by ``cfg_rst_n``
   * - ``spare_g17_inv1``, ``spare_g17_buf0``
     - its write data, and the buffer that drives it to the holding copy and
       the read path
   * - ``spare_g16_dfx0``
     - holding copy of ``hold`` on ``cfg_clk``
   * - ``spare_g16_dfr0``, ``spare_g16_mux0``, ``spare_g16_buf0``
     - pending copy on ``pix_clk``, its load, and the buffer towards the
       active copy
   * - ``spare_g15_dfr0``
     - active copy, taken at the vertical sync
   * - ``spare_g15_aoi0``, ``spare_g15_inv0``
     - the sequencer's decision in the blanking
   * - ``spare_g17_and0``, ``spare_g17_aoi0``, ``spare_g17_inv0``,
       ``spare_g16_inv0``, ``spare_g16_and0``
     - read data bit 1 of ID and CTRL

Read data bit 0 moved one pin (``_20781_/C1``) to the low tie net of group 16.
The four flip-flops are clocked from leaf nets of their domains' trees and are
on no scan chain, so the tester cannot reach their faults (Cleobury-LDIM
plan, section "Revision 0x02: level hold"). Group 16's tie cell now also
ties that pin of the read multiplexer, so the floorplan check counts it as
used: with the mend's two, 684 spare cells, 73 of them flip-flops, remain. In groups 15, 16 and 17 the unused cells stay tied, but
their tie nets were rerouted by this change.

A layer-by-layer XOR of the base's GDS and revision 0x02's (``make
eco-xor``), which holds the mend and the change, finds these layers
different, all between the contact to met1 and met4, so only the
interconnect masks and their vias are new:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Layer
     - Area differing (um2)
   * - 67/44
     - mcon
     - 3.6
   * - 68/20
     - met1
     - 316.7
   * - 68/44
     - via
     - 12.7
   * - 69/20
     - met2
     - 309.5
   * - 69/44
     - via2
     - 8.7
   * - 70/20
     - met3
     - 517.2
   * - 70/44
     - via3
     - 2.0
   * - 71/20
     - met4
     - 106.3

Every other layer (diffusion, wells, implants, poly, li1, licon, via4, met5
and the pin and label layers) is equal, and so are all cells and their places.

A further change in metal starts from revision 0x02's final DEF
(``build/eco/final/ldim.def``, written byte for byte by ``make eco-finish``;
its SHA-256 is
``814b608fefd693e138d52c597724c8d50b63f792138ad73e0241eaa35ea2df7b``, and the
GDS's, written without time stamps,
``32b0818323b64f38f675ad733fc781fdf2a551624185d44cdbeee4977725904c``),
with a patch that applies on top of ``eco/skip_count.patch`` and
``eco/level_hold.patch`` and a script like
``eco/level_hold.tcl`` that finds its spares and nets by query and leaves the
17 used spares alone. ``eco/route_touched.tcl`` routes only the nets that the
script lists, holding every other net, and ``eco/splice_nets.py`` writes them
into the start DEF. The change needs its own sign-off configuration, a
``ldim.toml`` in a folder of its own with the same included limits, a
``[frozen]`` table that starts from revision 0x02's DEF, and its own goals.
Its reference is the RTL with all three patches, synthesized following the base's
record of choices, which every synthesis of the base writes beside its
netlist, as ``make eco-synth`` does for revision 0x02. The record must come
from the same version of the synthesis tool.

Timing
------

Each grade is signed off in two modes, func and shift, at three corners, with
the extracted parasitics of each corner, on the same layout. Slack is in ns, and TNS is the sum of
the negative endpoint slacks.

.. begin generated timing

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Worst setup (ns)
     - Setup TNS (ns)
     - Worst hold (ns)
     - Hold TNS (ns)
   * - 75 MHz
     - func
     - ss_100C_1v60
     - +2.454
     - 0.000
     - +0.432
     - 0.000
   * - 75 MHz
     - func
     - tt_025C_1v80
     - +4.757
     - 0.000
     - +0.228
     - 0.000
   * - 75 MHz
     - func
     - ff_n40C_1v95
     - +5.184
     - 0.000
     - +0.133
     - 0.000
   * - 75 MHz
     - shift
     - ss_100C_1v60
     - +8.944
     - 0.000
     - +0.536
     - 0.000
   * - 75 MHz
     - shift
     - tt_025C_1v80
     - +15.804
     - 0.000
     - +0.246
     - 0.000
   * - 75 MHz
     - shift
     - ff_n40C_1v95
     - +17.367
     - 0.000
     - +0.117
     - 0.000
   * - 90 MHz
     - func
     - ss_100C_1v60
     - +0.232
     - 0.000
     - +0.432
     - 0.000
   * - 90 MHz
     - func
     - tt_025C_1v80
     - +3.045
     - 0.000
     - +0.228
     - 0.000
   * - 90 MHz
     - func
     - ff_n40C_1v95
     - +3.823
     - 0.000
     - +0.133
     - 0.000
   * - 90 MHz
     - shift
     - ss_100C_1v60
     - +8.944
     - 0.000
     - +0.536
     - 0.000
   * - 90 MHz
     - shift
     - tt_025C_1v80
     - +15.804
     - 0.000
     - +0.246
     - 0.000
   * - 90 MHz
     - shift
     - ff_n40C_1v95
     - +17.367
     - 0.000
     - +0.117
     - 0.000

Hold repair left 432 delay cells of 2265 um2, 0.62% of the standard-cell area.

.. end generated timing

The port budgets are the external delays of the constraints, against the mean
clock arrival of the named clock's tree. The chip must meet them with its own
paths to and from the pins.

.. begin generated budgets

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 48 12 12

   * - Mode
     - Port
     - Clock
     - Ports
     - Max (ns)
     - Min (ns)
   * - func
     - input
     - ``pix_clk``
     - ``vin_de``, ``vin_hsync``, ``vin_vsync``, ``vin_data[*]``
     - 5.3
     - 0.0
   * - func
     - output
     - ``pix_clk``
     - ``vout_de``, ``vout_hsync``, ``vout_vsync``, ``vout_data[*]``
     - 6.0
     - 0.0
   * - func
     - input
     - ``cfg_clk``
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[*]``, ``cfg_wdata[*]``
     - 14.0
     - 0.0
   * - func
     - output
     - ``cfg_clk``
     - ``cfg_ack``, ``cfg_rdata[*]``, ``cfg_irq``
     - 14.0
     - 0.0
   * - func
     - input
     - ``led_clk``
     - ``led_ready``
     - 15.0
     - 0.0
   * - func
     - output
     - ``led_clk``
     - ``led_valid``, ``led_zone[*]``, ``led_level[*]``
     - 16.7
     - 0.0
   * - func
     - input
     - ``pix_clk``
     - ``scan_in[*]``
     - 5.3
     - 0.0
   * - func
     - output
     - ``pix_clk``
     - ``scan_out[*]``
     - 6.0
     - 0.0
   * - shift
     - input
     - ``scan_clk``
     - ``scan_in[*]``, ``scan_en``
     - 16.0
     - 0.0
   * - shift
     - output
     - ``scan_clk``
     - ``scan_out[*]``
     - 16.0
     - 0.0
   * - shift
     - input
     - ``scan_clk``
     - ``vin_*``, ``cfg_req``, ``cfg_we``, ``cfg_addr[*]``, ``cfg_wdata[*]``, ``led_ready``
     - 16.0
     - 0.0
   * - shift
     - output
     - ``scan_clk``
     - ``vout_*``, ``cfg_ack``, ``cfg_rdata[*]``, ``cfg_irq``, ``led_valid``, ``led_zone[*]``, ``led_level[*]``
     - 16.0
     - 0.0

.. end generated budgets

SRAM paths
----------

The SRAM macros have a typical view only (``TT_1p8V_25C``), so every path that
starts or ends at an SRAM pin was timed at ss and ff with typical macro
delays. Their own delays were derated by 0.90 early and 1.10 late, twice the
cells' 5%. These paths are estimates, and the chip must keep at least this
derate on them until the macros have corner views.

Power and IR drop
-----------------

Power is taken at tt with the activity of the testbench's workload test, from
a run without cell delays, so glitch power is left out. The SRAM power is only
what their typical Liberty states, and the power and IR figures are estimates
for that reason. Each grade's figures come from the workload run at its own
``pix_clk`` period. The SRAM rows are two things. The Liberty power is what the
macros' typical view gives on the workload. The 4 mW for each SRAM that the
requirements count for the IR drop is added on top of it by the sign-off, and
is part of the total. The IR drop is static, with ideal supplies at the feed
points given under Supply.

Each SRAM port is clocked only in the cycles where it is selected (see Clock
gates), and the tables give this release beside release 1.1, which clocked
every port on every edge. The macros' typical view charges a deselected edge
like an access, so the saving on the SRAMs is what that view gives. A real
macro spends less on a deselected edge than on an access, and its saving would
be smaller. The second table gives the ports' internal power by the view, by
group of gates, with the share of cycles in which the busiest port of the
group is selected.

.. begin generated power

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 75 MHz
     - 75 MHz, release 1.2
     - 90 MHz
     - 90 MHz, release 1.2
   * - Total, tt, workload test
     - 61.0
     - 60.8
     - 66.5
     - 66.2
   * - Counted for IR drop, 4 mW for each SRAM
     - 32.0
     - 32.0
     - 32.0
     - 32.0
   * - The block's own power (total less the 32.0 mW)
     - 29.0
     - 28.8
     - 34.5
     - 34.2
   * - SRAM macros, Liberty power on the workload
     - 3.4
     - 3.4
     - 4.0
     - 4.0
   * - Sequential cells
     - 12.2
     - 12.1
     - 14.5
     - 14.4
   * - Clock network
     - 9.0
     - 8.7
     - 10.6
     - 10.3
   * - Combinational cells
     - 4.5
     - 4.6
     - 5.4
     - 5.5
   * - of which leakage
     - 0.1
     - 0.1
     - 0.1
     - 0.1

.. list-table::
   :header-rows: 1

   * - Gate group (mW)
     - Most selected port (%)
     - 75 MHz
     - 75 MHz, release 1.2
     - 90 MHz
     - 90 MHz, release 1.2
   * - Coefficient reads
     - 35.55
     - 2.21
     - 2.21
     - 2.65
     - 2.65
   * - Level banks
     - 13.24
     - 0.54
     - 0.54
     - 0.65
     - 0.65
   * - Statistics
     - 3.57
     - 0.15
     - 0.15
     - 0.18
     - 0.18
   * - Grid
     - 12.51
     - 0.29
     - 0.28
     - 0.34
     - 0.34
   * - Curve read
     - 1.26
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - Table writes
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Gate cells
     - 
     - 0.04
     - 0.04
     - 0.04
     - 0.04

.. list-table::
   :header-rows: 1

   * - SRAM, Liberty power (mW)
     - 75 MHz
     - 90 MHz
   * - ``u_coef_ram0``
     - 0.76
     - 0.91
   * - ``u_coef_ram1``
     - 0.77
     - 0.92
   * - ``u_coef_ram2``
     - 0.76
     - 0.91
   * - ``u_curve_ram``
     - 0.03
     - 0.03
   * - ``u_grid_ram``
     - 0.31
     - 0.37
   * - ``u_level_ram0``
     - 0.29
     - 0.35
   * - ``u_level_ram1``
     - 0.29
     - 0.34
   * - ``u_stats_ram``
     - 0.17
     - 0.19

.. list-table::
   :header-rows: 1

   * - Grade
     - Rail
     - Worst drop (%)
     - Worst drop (mV)
     - Limit (%)
     - Where (um)
   * - 75 MHz
     - VDD
     - 0.141
     - 2.53
     - 3
     - ``u_coef_ram1.u_sram`` (1089.97, 820.63)
   * - 75 MHz
     - VSS
     - 0.095
     - 1.71
     - 3
     - ``u_coef_ram2.u_sram`` (1813.09, 820.63)
   * - 90 MHz
     - VDD
     - 0.145
     - 2.62
     - 3
     - ``u_coef_ram1.u_sram`` (1089.97, 820.63)
   * - 90 MHz
     - VSS
     - 0.098
     - 1.76
     - 3
     - ``u_coef_ram2.u_sram`` (1813.09, 820.63)

.. end generated power
