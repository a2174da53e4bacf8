Run 25: trial of revision 0x02 on the spare cells
==================================================

The level hold was first made as a netlist edit on the base's final DEF and
timed before any routing, to settle the spares, the cut points, the clock
leaves and the rerouted-net bound.

Difference of the netlists
--------------------------

The patched RTL (``eco/level_hold.patch``) went through the base's synthesis
script and settings: 22,813 cells and 4,760 registers against the base's
22,693 and 4,756. ``make eco-difference`` (``eco/netlist_compare.py``)
evaluated every register, clock gate and macro input of both netlists on 4,096
random states at four densities of ones, with the scan enables low::

   added    u_config_sync.config_active[93]$_DFFE_PP0P_
   added    u_config_sync.holding[93]$_DFFE_PP_
   added    u_config_sync.pending[93]$_DFFE_PP0P_
   added    u_register_file.config_registers[93]$_DFFE_PP0P_
   differs  u_register_file.cfg_rdata[0]$_DFF_PP0_: next
   differs  u_register_file.cfg_rdata[1]$_DFF_PP0_: next
   differs  u_sequencer.blank_row[0]$_DFFE_PP0P_: next
   ...
   differs  u_sequencer.state[0]$_DFFE_PP0P_: next
   4 added, 0 removed, 10 differ, of 4782 elements in both

The ten registers are the read data of bits 0 and 1 and the eight sequencer
registers that the decision in the blanking sets. With uniform random states
alone the two read-data bits were missed, since a read of address 0 or 1 is
rare, which is why the densities were added. The same comparison of the base's
final netlist with the base's synthesis gave no difference, so scan, buffers,
repair and the fabric do not disturb it.

The cut points were then found in the base's final netlist by the same
simulation, looking for nets equal to the wanted terms:

.. list-table:: Cut points
   :header-rows: 1

   * - Net
     - Function
   * - ``_20349_``
     - not (register write and address 1), the CTRL write enable inverted
   * - ``_01024_``
     - ``cfg_wdata[1]`` behind its input buffer
   * - ``_00713_``, ``_00714_``
     - address 1, address 0
   * - ``_00677_``, ``net1114``
     - the two inputs of the decode of address 1 (``_00713_`` is their AND)
   * - ``net5753``
     - an inverted term of read data bit 1, on pin A4 of ``_20841_``
   * - ``_02616_``
     - not ``frame_was_good``
   * - ``_28668_`` (nand3), ``_22639_`` (nand3)
     - the decision's two gates: level run, and grid rows after a bad frame
   * - ``_20781_`` (a221oi)
     - read data bit 0, whose input C1 is the ID's term of address 0
   * - ``_20841_`` (a41oi)
     - read data bit 1, where the inverted terms of the registers are joined
       and gated by the read strobe, beside the decode

Spares
------

``eco/level_hold.tcl`` takes, for each new cell, the unused spare of that kind
nearest to the base cell that it stands beside, or to the spare that it
drives. Fifteen cells of three groups are used, against a budget of about 30:

.. list-table:: Spares used (distance between cell origins)
   :header-rows: 1

   * - Spare
     - Does
     - Distance
   * - ``spare_g17_dfr0``
     - CTRL bit 1, the scan multiplexer as the write enable
     - 90.1 um from CTRL bit 0
   * - ``spare_g17_buf0``
     - drives CTRL bit 1 to the holding copy and the read path
     - 32.6 um from the flip-flop
   * - ``spare_g17_inv1``
     - ``cfg_wdata[1]`` from ``_01025_``, which carries it inverted
     - 29.9 um from the flip-flop
   * - ``spare_g16_dfx0``
     - holding copy, the scan multiplexer loaded where the request rises
     - 11.5 um from the pending copy, about 185 um from the enable's
   * - ``spare_g16_dfr0``
     - pending copy
     - 161.6 um from the enable's
   * - ``spare_g16_mux0``
     - pending copy's load, on the select of the other fields
     - 21.2 um from the flip-flop
   * - ``spare_g16_buf0``
     - drives the pending copy to the active copy in group 15
     - 23.0 um from the flip-flop
   * - ``spare_g15_dfr0``
     - active copy, the scan multiplexer taking it at the capture strobe
     - 156.2 um from the enable's
   * - ``spare_g15_aoi0``
     - the frame taken as good only if not held with a valid set
     - 59.3 um from ``_28668_``
   * - ``spare_g15_inv0``
     - its inverse, for the grid-row branch
     - 7.8 um
   * - ``spare_g17_and0``
     - ``hold`` and the decode term ``net1114``
     - 50.4 um from its driver
   * - ``spare_g17_aoi0``
     - read data bit 1's new term inverted: not (address 0, or address 1
       and ``hold``), with ``_00677_`` completing address 1
     - 82.7 um from ``_00677_``'s driver
   * - ``spare_g17_inv0``, ``spare_g16_inv0``
     - an inverter pair carrying that term to group 16
     - 7.8 and 18.8 um
   * - ``spare_g16_and0``
     - the term joined to pin A4 of ``_20841_``
     - 96.5 um from ``_20841_``

Read data bit 0 needed no cell: ``_20781_/C1`` moves from address 0 to the
low tie net of group 16. Every flip-flop lies within the fabric's 195 um of
its cut point.

The enables: the pending copy loads through a spare ``mux2_2`` on the select
that loads the other fields, so that the crossings check finds the same
qualifier. CTRL, the holding copy and the active copy use their own scan
multiplexer, with the scan enable pin on the functional enable. The crossings
check accepted the holding copy as a qualified word (``spare_g16_dfx0``,
listed beside ``u_config_sync.holding``).

Routed trials
-------------

Each mapping was routed and signed off in part (``--only`` the layout,
logic and timing groups the first time, then ``electrical,clocks,frozen,
antenna,routing``). Routing, antennas and ``frozen`` passed every time. The
electrical check found one weak driver on a new wire each time, and each fix
went into the next route:

.. list-table:: Electrical misses of the routed trials (ss)
   :header-rows: 1

   * - Trial
     - Worst pin
     - Cause
     - Fix
   * - 1
     - ``spare_g30_nand0/B`` 5.82 ns, ``spare_g17_oai0/Y`` 335.6 fF (82.4 fF
       limit)
     - read data bit 1's term ORed in beside ``cfg_rdata[1]``, 1,300 um from
       the decode, on an ``o21ai_2``
     - the term ANDed into ``_20841_`` beside the decode instead, whose wire
       to the register the base already buffers (a ``buf_4``, 353 fF at
       most, would not have driven 1,300 um either)
   * - 2
     - ``spare_g15_dfx0/SCD`` 1.85 ns, ``spare_g17_dfr0/Q`` 143.1 fF (115.4
       fF limit)
     - CTRL bit 1's Q to groups 15 and 16
     - group 17's ``buf_4`` drives them
   * - 3
     - ``spare_g16_aoi0/A1`` 1.41 ns, ``_20779_/Y`` 46.5 fF (48.5 fF limit)
     - one more wire on the ``nor2b_1`` that decodes address 1
     - that gate's two inputs, ``_00677_`` and ``net1114``, taken instead,
       with the term built in group 17
   * - 4
     - ``spare_g16_mux0/A0`` 1.41 ns
     - the holding copy's Q across the 290 um from group 15 to 16
     - the holding copy moved into group 16, beside the pending copy, and
       group 16's ``buf_4`` drives the pending copy to group 15
   * - 5
     - ``spare_g16_and0/B`` 1.17 ns
     - the ``a21oi_2`` of group 17 across 150 um to group 16
     - an inverter pair, one in each group
   * - 6
     - ``spare_g16_dfr0/RESET_B`` 0.94 ns
     - a stub of 170 um on the ``buf_2`` that resets the neighbouring bits
     - each reset pin on the reset tree's buffer nearest its group
   * - 7
     - ``spare_g16_mux0/S`` 0.90 ns, ``spare_g17_dfr0/D`` 0.84 ns
     - stubs on the ``inv_1`` cells of the pending select and of
       ``cfg_wdata[1]``
     - the select from an ``inv_2`` of its tree beside group 16; the data
       from the ``inv_2`` beside group 17 that carries it inverted, through
       a spare inverter. A ``buf_4`` of the data's tree 284 um off was tried
       first and left a router short at its own pin

Clock leaves
------------

The arrival of the nearest four leaves of each domain was read at ff and ss
in both modes (``make eco-timing-estimate``). In shift mode the leaves near
the spares lie within about 40 ps of each other at ff. The path from the
holding copy to the pending copy needs the holding copy's leaf no earlier than
the pending copy's, and the nearest leaf of each meets it:

.. list-table:: Leaves taken (arrival at the flip-flop, ns)
   :header-rows: 1

   * - Flip-flop
     - Leaf
     - func ff
     - func ss
     - shift ff
     - shift ss
   * - CTRL
     - ``clknet_leaf_20__00513_``, 29 um
     - 1.055
     - 2.789
     - 1.290
     - 3.330
   * - holding
     - ``clknet_leaf_5__00513_``, 24 um
     - 1.085
     - 2.827
     - 1.320
     - 3.367
   * - pending
     - ``clknet_leaf_192__00522_``, 29 um
     - 1.251
     - 3.159
     - 1.291
     - 3.263
   * - active
     - ``clknet_leaf_133__00522_``, 57 um
     - 1.254
     - 3.139
     - 1.294
     - 3.242

The estimated slew at the four leaves' sinks at tt is 71 to 90 ps with the
new stubs. The first mapping had taken the leaves of the registers that the
new bits stand beside (leaves 18, 11 and 139, up to 190 um from the spares).
Its hold was as good, but the stub of about 190 um on leaf 139 broke the
clock slew limit at tt in the routed trial::

   fail slew/func/tt_025C_1v80: 151 ps (at most 150), spare_g15_dfr0/CLK; 8 of 4774 pins over

Timing before routing
---------------------

The edited netlist of the last mapping was timed with the base sign-off's
extraction of each corner for every net that the change leaves alone and
placement estimates for the touched nets, functional mode at the 90 MHz grade
and shift mode:

.. list-table:: Worst slack through a spare that the change uses (ns)
   :header-rows: 1

   * - Mode
     - Check
     - ss
     - tt
     - ff
   * - func
     - setup
     - 2.555
     - 6.261
     - 7.809
   * - func
     - hold
     - 0.758
     - 0.336
     - 0.186
   * - shift
     - setup
     - 14.140
     - 18.679
     - 20.512
   * - shift
     - hold
     - 0.758
     - 0.336
     - 0.186

The worst setup is the recovery of the pending copy's reset pin at 90 MHz.
The worst hold is the holding copy's own feedback, from Q to D. The crossing
from the holding copy to the pending copy holds by 0.193 ns at ff in shift
mode, with the spare ``mux2_2`` and the flip-flop's clock-to-output covering
the trees' difference, and CTRL bit 1 reaches the holding copy with 0.272 ns.
No delay cell is needed, so no spare ``buf_4`` or inverter pair was kept for
hold. The design's worst hold, at ff in shift mode, is 0.117 ns at a
synchronizer's first stage, on a path that the change does not touch.

Rerouted-net bound
------------------

The edit names 34 nets: the fifteen new nets, the clock leaves, reset nets,
enables and terms that gain a pin, and ``u_sequencer.frame_was_good``,
``net5753`` and ``_00714_``, which lose one. With both tie nets of groups 15,
16 and 17 the bound is 40, written as the ``nets_rerouted`` goal of the
change's configuration before the route that is signed off. An antenna miss
is mended with a spare diode of a group already in use, which reroutes no
further net: one routed trial needed group 15's diode on the pending copy's
wire to group 15, the route that is signed off needed none.

What was not checked here
-------------------------

The routed wires, the antenna rule and the extracted timing were left to the
change's layout and its sign-off. The SRAM paths rest on the typical view, as
in the base.
