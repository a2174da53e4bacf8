Channels, synchronizer pairs and the second whole sign-off
==========================================================

Global route failed
-------------------

``make signoff`` on the frozen RTL and the scripts of commit cbb462d stopped at
global route: 7,202 tracks over capacity on 5,161 gcell edges, 761 of them short
of tracks, 7.8% of the die above capacity, the tightest area at (1407.6, 648.6)
um at 158%, and 842 nets that had to cross into the area from (966.0, 917.7)
to (1987.2, 1531.8) um over 768 tracks. The router's lines stand in
``tools/log_excerpts.rst``.

The overflow lay in the two gaps of the middle macro row, in the register-file
column east of level 1 and along channels A and B in the middle of the die.
The macro placement step, which places nothing here because the floorplan
script has placed the macros, had still laid 17 soft blockages over its 20 um
halos, and warned that the cells would then fill 79.4% of the free rows
instead of 29.8%.

Those blockages took in the whole of channels S, A, B and N beside the west and
east macro columns. The standard-cell area of the placed design by band showed
it: channel A held 53,329 um2, almost all of it between x = 750 and 1,500 um,
and 2,362 um2 or less in each 250 um to the west; the 20 um rows in the gaps
between macros were soft-blocked as well, except where placement spilled.

Trials at global route
----------------------

Each trial took the same netlist from the floorplan to global route with four
threads.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow at global route
     - Utilization at the floorplan
   * - as committed (halo 20 in the macro step, rows in the gaps)
     - 7,202 tracks on 5,161 edges, 761 short
     - 43.7%
   * - no halo in the macro step
     - 5,768 tracks on 4,081 edges, 1,863 short
     - 43.7%
   * - no halo, gap rows soft-blocked for global placement
     - 3,889 tracks on 2,251 edges, 378 short
     - 43.7%
   * - no halo, 20 um halo on every macro face, so no rows in the 40 um gaps
     - 2,313 tracks on 1,378 edges, none short
     - 45.1%
   * - the same with 60 um gaps (a die 40 um wider)
     - 2,478 tracks on 1,561 edges, none short
     - 44.8%

The fourth was taken (commit 7f737a1): global route then finishes, and with the
gap rows gone the floorplan script widens channels A and B to 62.4 um, which
brings the starting utilization to the specification's 45% (45.3% by the
floorplan check, which counts the rows as cut). Detailed routing ended with no
marker after the routed repair.

Synchronizer first stages in the chains
---------------------------------------

On the tree-stage database of that floorplan the crossings check failed two
items::

   fail synchroniser/u_config_sync.request: u_level_fifo.read_pointer[1] to u_level_fifo.u_read_pointer_sync.stage[1]: stage 1 of 2 (u_level_fifo.u_read_pointer_sync.stage[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, u_level_fifo.u_read_pointer_sync.q[1]
   fail reset/pix_rst_n: led_rst_n to u_led_reset_in_pix.stage: stage 1 of 2 (u_led_reset_in_pix.stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_0, u_led_reset_in_pix.synced, ...

The stitch kept first stages off the chain ends, but a first stage inside a
chain still drove the next element's scan input. The stitch now takes each
first stage and its second stage as one step of the tour (commit 39dfa08), and
the check passed 5 of 5 items on the same database, with 17 pairs kept
together.

Whole sign-off of 7f737a1
-------------------------

``make signoff`` rebuilt the layout (about 10 minutes) and ran the whole
sign-off (48 minutes) with the feed points of ``signoff/ldim.power.toml``::

   SIGNOFF FAIL ldim (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, power, ir; open: electrical, record

Each of gatesim, equiv, rtl, crossings, power and ir failed only on its pending
row, under which nothing failed any more::

   fail pending/*: nothing fails under the pending row ldim:equiv: remove the row

The one open item of electrical was a port without a buffer::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: led_rst_n

All slew, capacitance and fanout items passed, including the nets east of coef
2 of the last run. Main figures: setup +0.415 ns (func, ss), +14.923 ns
(shift, ss); hold +0.140 ns (ff, both modes); no DRC, LVS or router marker;
power 85.3 mW at tt with the workload (macros 58.9 mW); IR drop 0.236%
(4.2 mV); 30,039 placed cells, 338,973 um2; coverage 98.6% of lines and 98.7%
of branches; mutants 90% and 80% in control logic; clocks 16 of 16.

The project's own checks on the same layout: scan chains and lockups passed,
hold cells 720 (0.87% of cell area), utilization 45.3% at the floorplan and
53.2% placed, reset simulation passed. The insertion delay passed in func at
every corner (pix 3.155 ns at ss) and failed in shift at ss::

   FAIL  shift ss  pix sinks 4261  insertion 3.291 to 3.638 ns (mean 3.464)  skew 0.346 ns (limit 0.6)
   FAIL  shift ss  cfg sinks  480  insertion 3.343 to 3.524 ns (mean 3.406)  skew 0.181 ns (limit 0.8)

The clock path of the latest shift sink showed the cause: the scan_clk port
stood on the south edge, 1.1 mm from the three root muxes at the west end of
channel B. Its wire and two inverters put the pix mux's output at 0.983 ns in
shift, against 0.477 ns from the pix_clk port in func.

Fixes that followed
-------------------

- ``scan_clk`` moved to the west edge beside ``pix_clk`` (commit 619b8e1). On
  that layout the shift trees come 0.11 ns after the functional ones, and all
  trees are within 3.5 ns at every corner: pix 3.297 ns (func) and 3.409 ns
  (shift) at ss.
- A step after global placement gives every input but the clocks a buffer of
  its own (commit 10507aa), for the port check.
- Three settings of the tree builder were tried on the placement of 7f737a1
  and judged by its estimate of the pix_clk tree, 2.99 to 3.15 ns as built:
  ``-distance_between_buffers 400`` gave 3.94 to 4.14 ns,
  ``-sink_clustering_max_diameter 200`` 3.38 to 3.57 ns, and
  ``-load_ratio 0.9`` 2.82 to 3.03 ns but cfg_clk 3.49 to 3.54 ns (2.93 to 2.99
  before). None was taken.
- The address pins of the SRAMs in the gaps are now 20 um or more from a row,
  and the routed repair leaves 16 of them over the flow's 0.15 ns aim (up to
  0.22 ns at ss). The sign-off holds them to the SDC's 0.75 ns, as their
  ``[[timing.macro_pin]]`` entry says.
