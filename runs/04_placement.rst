Placement on the L outline
==========================

Placed timing at ss with 5% derates, 0.4 ns setup uncertainty and ideal clocks
was met in both modes: func WNS +0.762 ns, shift WNS +15.6 ns, TNS 0. The worst
path of each unit in func:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
     - Path
   * - Light-spread engine
     - +0.61 ns
     - level broadcast into the first multiplier stage of all six lanes
   * - Level unit
     - +0.65 ns
     - configuration into the spatial weight product
   * - Pixel path
     - +0.81 ns
     - vertical interpolation step
   * - Statistics
     - +1.04 ns
     - zone sum into the mean product

The two 81 um columns beside the curve SRAM hold the side pins of the bottom
row and were packed to about 94%. A soft blockage at half density there was
tried:

.. list-table::
   :header-rows: 1

   * - 
     - Without
     - With
   * - func WNS at ss
     - +0.762 ns
     - -0.327 ns
   * - func TNS
     - 0
     - -0.551 ns
   * - Die above 100% at global route
     - 2.1%
     - 3.9%
   * - Channel A use
     - 36.5%
     - 67.3%

The blockage pushed the logic into channel A and made timing and congestion
worse, so it was taken out. Utilization after placement is 52.5%, with 887
buffers from placement repair. The placed netlist, with scan flip-flops and
repair buffers, was proved equal to the RTL in the functional mode.
