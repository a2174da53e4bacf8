One layout for both grades
==========================

The layout of commit eccf5fa was built to the 90 MHz constraints from the
trial's synthesis and placement (``16_grade_trial``) through the clock trees,
routing and the routed repair, unchanged in every script but the outline and
the pins, and took 3.5 minutes at 8 threads. It was signed off twice on the
same build, side by side at 7 cores each, in about 38 minutes::

   SIGNOFF FAIL ldim (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ldim-90 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Record failed because ``runs/signoff.csv`` still held release 1.0's figures and
no row of ``ldim-90``. Every other check passed in both. The project's own
checks on the layout passed: the scan chains, the shift through all eight
chains with the resets high and low, the reset simulation on the routed
netlist, the hold-buffer share, the floorplan check, the clock report on the
sign-off's extraction and the read-back of both grades' hand-off views.

.. list-table:: Sign-off figures against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (75 MHz)
     - This layout at 75 MHz
     - This layout at 90 MHz
   * - Setup at ss, func
     - +0.403 ns
     - +2.419 ns
     - +0.197 ns
   * - Setup at ss, shift
     - +9.531 ns
     - +10.560 ns
     - +10.560 ns
   * - Hold, worst of all corners
     - +0.097 ns
     - +0.117 ns
     - +0.117 ns
   * - Clock skew
     - 0.360 ns
     - 0.432 ns
     - 0.432 ns
   * - Sign-off's mean clock arrival (``clock_latency_ns``)
     - 3.524 ns
     - 3.325 ns
     - 3.325 ns
   * - Latest sink at ss, sign-off's extraction
     - 3.692 ns
     - 3.492 ns
     - 3.492 ns
   * - Hold cells
     - 146 (0.20%)
     - 724 (0.91%)
     - 724 (0.91%)
   * - Cell area (sign-off)
     - 338,884 um2
     - 348,873 um2
     - 348,873 um2
   * - Cells at synthesis
     - 21,494
     - 22,618
     - 22,618
   * - Wire length
     - 2,110 mm
     - 2,176 mm
     - 2,176 mm
   * - Power, tt, workload
     - 84.8 mW
     - 85.2 mW
     - 94.9 mW
   * - IR drop, VDD
     - 0.236%
     - 0.236%
     - 0.260%

Timing of the grade
-------------------

``make path-classes PATHS_GRADE=90`` on the final layout, with the sign-off's
parasitics, matches the sign-off's worst slack of every mode and corner to
within 2 ps, except setup at ff (48 ps, a port path, as in ``12_worst_paths``).
The worst setup path at ss is no longer arithmetic. It is the enable of the
engine's clock gate (+0.197 ns). It starts at the pixel reset synchronizer,
passes a NOR gate, and then runs through a chain of 22 buffers and inverters
that the repairs strung along the NOR gate's output net, 6.0 ns in all, before
the enable logic of the gate. The statistics unit follows at
+0.354 ns, the ports at +0.393 ns, the lane accumulator at +0.419 ns and the
pixel path at +0.467 ns. A new buffer tree on that one net is the first measure if
the grade needs more margin.

Insertion delay
---------------

Release 1.0 quoted 3.407 ns for the latest sink in shift at ss, and its
sign-off gave ``clock_latency_ns`` 3.524 ns. The two differ in what they
count. The sign-off's figure is the mean arrival over the rising-edge
registers, midway between early and late, on its own extraction with maximum
RC at ss. The project's figure was the latest sink on the flow's extraction,
whose RC is nominal. The clock report run on release 1.0's layout with the
sign-off's parasitics shows that the extraction explains the whole gap::

   FAIL  shift ss  pix sinks 4261  insertion 3.392 to 3.692 ns (mean 3.541)  skew 0.299 ns (limit 0.6)
   PASS  shift ss  pix sinks 4261  insertion 3.088 to 3.407 ns (mean 3.246)  skew 0.319 ns (limit 0.6)

The first line is on the sign-off's extraction and the second on the flow's.
With the same extraction the mean over all sinks (3.541 ns, SRAM clock pins
and latches included) lies within 17 ps of the sign-off's 3.524 ns, so the
sign-off counts nothing beyond the tree. The specification now measures the
latest sink on the sign-off's extraction, and ``make report-clocks`` reads the
sign-off's parasitics. By that measure release 1.0 was over 3.5 ns.

The new layout's trees came out shorter: the latest sink in shift at ss is
3.492 ns and the sign-off's mean 3.325 ns, both within 3.5 ns for both grades.
The tree builder made 5 buffers on ``scan_clk`` ahead of the three clock muxes
where release 1.0 had 11, and 409 on ``pix_clk`` against 395. No setting of
the tree changed. The margin at the latest sink is 8 ps.

Power
-----

The sign-off's ``macro_power_mw`` adds two things: the SRAMs' Liberty power on
the workload and the 4 mW for each SRAM that the requirements count for the IR
drop (``[power] macro_mw`` of the limits). The integration notes now give them
as separate rows.

.. list-table:: SRAM power on the workload at tt, mW
   :header-rows: 1

   * - Part
     - 75 MHz
     - 90 MHz
   * - Liberty power of the eight SRAMs
     - 26.9
     - 31.8
   * - Counted for IR drop, 4 mW each
     - 32.0
     - 32.0
   * - Sign-off's ``macro_power_mw``
     - 58.9
     - 63.8
   * - 2 KB macro with both ports on ``pix_clk``
     - 4.16
     - 4.99
   * - Coefficient macro
     - 2.79
     - 3.20
   * - Curve macro
     - 1.93
     - 2.22

Area and hold
-------------

The routed repair inserted 665 hold cells where release 1.0's inserted 39. It
found 68 endpoints under its 0.1 ns hold margin, with the worst at +0.044 ns,
so every cell was added for margin rather than for a violation. The hold
cells are 0.91% of the standard-cell area, against 8%. With them the routed
standard-cell area is 2.9% over release 1.0's by the hold-buffer script
(360,077 against 350,087 um2) and 2.95% by the sign-off's figure, under the
grade's 3%.

Not checked
-----------

Capture mode, the FRAMES counter wrap and blanking below the minimum are still
not simulated. The SRAM paths remain estimates on typical views.
