Runs
====

Each row is a run that decided something. Slack is the worst at ss in func
(setup) and the worst over all corners and modes (hold), in ns. Overflow is the
global router's share of the die above capacity, or the count of gcell edges
short of tracks where given. Area is standard-cell area. The records beside
this file give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - supply trial, stand-in units
     - detailed route
     - 
     - 
     - 
     - 
     - 753, then 0
     - 
     - ``02_sram_supply``
   * - first synthesis of the full RTL
     - placement
     - +0.762
     - 0
     - 
     - 2.1% of the die
     - 
     - 275,175 at floorplan
     - ``03_synthesis_outline``, ``04_placement``
   * - soft blockage beside the curve SRAM
     - placement
     - -0.327
     - -0.551
     - 
     - 3.9% of the die
     - 
     - 
     - ``04_placement``
   * - scan chains in stripes
     - global route (failed)
     - 
     - 
     - 
     - 11,992 edges
     - 
     - 
     - ``05_scan_chains``
   * - scan chains along the channels
     - global route
     - 
     - 
     - 
     - 0 edges
     - 
     - 
     - ``05_scan_chains``
   * - first trees
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - ``06_clock_trees``
   * - routed, before repair
     - detailed route
     - -0.95
     - -9.92
     - 
     - 0 edges
     - 0
     - 
     - ``07_routed_repair``
   * - routed and repaired (commit 71e2a9b)
     - GDS
     - +0.262
     - 0
     - +0.057
     - 0 edges
     - 0
     - 344,552
     - ``07_routed_repair``
   * - rows in the gaps, inverter trunks, RTL before the freeze
     - GDS
     - +0.435
     - 0
     - +0.037
     - 
     - 0
     - 
     - ``08_gap_rows_and_trees``
   * - whole sign-off, frozen RTL
     - GDS, whole sign-off
     - +0.583
     - 0
     - +0.082
     - 8.0% of the die at global route
     - 0
     - 346,097
     - ``09_whole_signoff``
   * - rebuild of cbb462d, frozen RTL
     - global route (failed)
     - 
     - 
     - 
     - 761 edges short (7,202 tracks over)
     - 
     - 
     - ``10_channels_and_scan_pairs``
   * - no halo blockages, no gap rows (7f737a1), whole sign-off
     - GDS, whole sign-off
     - +0.415
     - 0
     - +0.140
     - 0 edges short (2,313 tracks over)
     - 0
     - 338,973
     - ``10_channels_and_scan_pairs``
   * - scan_clk beside the muxes, port buffers (ba7e776), whole sign-off
     - GDS, whole sign-off
     - +0.404
     - 0
     - +0.097
     - 0 edges short
     - 0
     - 338,752
     - ``11_signoff``
   * - slew ECO step (8a53ade), whole sign-off
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.403
     - 0
     - +0.097
     - 0 edges short
     - 0
     - 338,884
     - ``11_signoff``
   * - worst paths by class, layout of 8a53ade, both modes, three corners
     - timing of the signed-off layout
     - +0.402 (lane accumulator; pixel path +0.409)
     - 0
     - +0.097 (reset removal, func ff)
     - 
     - 
     - 
     - ``12_worst_paths``
   * - double-width rule on every clock level but the leaves (not taken)
     - GDS; parasitics, slack, clocks and electrical of the sign-off
     - +0.505
     - 0
     - +0.142
     - 0 edges short
     - 0
     - 
     - ``13_clock_trunk_rules``
   * - SRAM cycle models against the kit's models (627d5e5)
     - simulation of the SRAM models: every read matched
     - 
     - 
     - 
     - 
     - 
     - 
     - ``14_sram_model``
   * - release 1.0 (0ccfd5d), clean checkout, whole sign-off and release run
     - GDS, whole sign-off and ``--release``: SIGNOFF PASS
     - +0.403
     - 0
     - +0.097
     - 0 edges short
     - 0
     - 338,884
     - ``15_release``
   * - 90 MHz trial (eccf5fa): synthesis at 11.111 ns, placed in the pinned outline
     - placement and clock trees, timed by class at 11.111 ns
     - -0.977 placed, +0.357 after the tree's repair (estimates)
     - 
     - 
     - 
     - 
     - 290,022 at floorplan, 341,474 placed (with taps)
     - ``16_grade_trial``
   * - one layout for both grades (eccf5fa), whole sign-off of each
     - GDS, whole sign-off: all passed but record
     - +2.419 (75 MHz), +0.197 (90 MHz)
     - 0
     - +0.117
     - 0 edges short
     - 0
     - 348,873
     - ``17_grade_closure``
   * - release 1.1 (ec8e020), clean checkout, whole sign-off of both grades and release runs
     - GDS, whole sign-off and ``--release`` of both grades: SIGNOFF PASS
     - +2.419 (75 MHz), +0.197 (90 MHz)
     - 0
     - +0.117
     - 0 edges short
     - 0
     - 348,873
     - ``18_release_1_1``
   * - SRAM port gates, trial (9d93eec, fc6c851): both grades routed and signed off
     - GDS, whole sign-off of both grades: all passed but record; insertion margin 41 and 9 ps
     - +2.613 (75 MHz), +0.391 (90 MHz)
     - 0
     - +0.093
     - 0 edges short
     - 0
     - 342,918
     - ``19_power_trial``
   * - SRAM port gates, closure (7914f8f)
     - GDS, whole sign-off of both grades with ``--record``: SIGNOFF PASS
     - +2.645 (75 MHz), +0.423 (90 MHz)
     - 0
     - +0.114
     - 0 edges short
     - 0
     - 344,513
     - ``20_power_closure``
   * - release 1.2 (cf1d7c6), clean checkout, whole sign-off of both grades and release runs
     - GDS, whole sign-off and ``--release`` of both grades: SIGNOFF PASS
     - +2.645 (75 MHz), +0.423 (90 MHz)
     - 0
     - +0.114
     - 0 edges short
     - 0
     - 344,513
     - ``21_release_1_2``
   * - spare-cell fabric, trial (d9e263d): 39 groups a quarter of the way across, both grades routed and signed off
     - GDS, whole sign-off of both grades: all passed but record; clock report: ``cfg_clk`` 67 ps over the insertion aim in shift
     - +2.534 (75 MHz), +0.312 (90 MHz)
     - 0
     - +0.083
     - 0 edges short
     - 0
     - 352,520
     - ``22_spare_trial``
   * - spare-cell fabric, closure (fded33e): scan branch through an inverter pair at the port, repeater on a detoured single-load net; built from an empty folder
     - GDS, whole sign-off of both grades with ``--record``: SIGNOFF PASS; clock report passed, ``cfg_clk`` latest sink 3.326 ns in shift
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - 0
     - +0.117
     - 0 edges short
     - 0
     - 351,704
     - ``23_spare_closure``
   * - release 1.3 (a4c3d73): ``make signoff`` from a clean checkout, both ``--release`` runs, CI
     - GDS, DEF equal byte for byte; SIGNOFF PASS ldim and ldim-90 (30 passed) in all four sign-offs; CI 11 passed in 15 min 12 s
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - 0
     - +0.117
     - 0 edges short
     - 0
     - 351,704
     - ``24_release_1_3``
   * - revision 0x02, trial (1eccf82): the level hold mapped onto spares of groups 15 to 17, the touched nets routed with every other net held, seven routed trials of the electrical check
     - routed change, ``--only`` sign-off groups: every trial's weak driver mended; timing of the edited netlist before routing at every corner in both modes
     - +2.555 through the change (90 MHz, estimate)
     - 0
     - +0.186 through the change (estimate)
     - 
     - 0
     - 351,704
     - ``25_eco_trial``
   * - revision 0x02, closure (1eccf82): 15 spares, 40 nets rerouted, no cell of the base changed
     - GDS, whole sign-off of both grades with ``--record``: SIGNOFF OPEN, 29 passed, ``equiv`` open (``tool:`` row); own checks passed
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - 0
     - +0.118
     - 
     - 0
     - 351,704
     - ``26_eco_closure``
   * - release 1.4 (fccd60e): ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, all four release runs, CI
     - GDS, base DEF and change DEF equal byte for byte; SIGNOFF PASS ldim and ldim-90 (29 passed); SIGNOFF FAIL ldim-eco and ldim-eco-90 (28 passed, ``equiv`` and ``record`` failed); CI 12 passed in 20 min 30 s under load
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - 0
     - +0.118
     - 
     - 0
     - 351,704
     - ``27_release_1_4``
   * - release 1.4.1 (52b928c): the change's reference following the base's record of choices, four more hold cases in the patched bench, record runs of the change at both grades, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, CI
     - GDS, base DEF and change DEF equal byte for byte; SIGNOFF PASS ldim and ldim-90 (29 passed); SIGNOFF FAIL ldim-eco and ldim-eco-90 (29 passed, ``equiv`` failed on 6 points, 18 in release 1.4); CI 13 passed in 17 min 5 s under load
     - +2.454 (75 MHz), +0.232 (90 MHz)
     - 0
     - +0.118
     - 
     - 0
     - 351,704
     - ``28_release_1_4_1``
   * - skip count mend (a172e1c): revision 0x01 mended in metal on the released base (2 spares of group 23, 9 nets), revision 0x02 made on it; whole sign-off of all four configurations with ``--record``, own checks, hand-off views, CI
     - GDS, base DEF equal byte for byte; SIGNOFF PASS ldim and ldim-90 (30 passed); SIGNOFF OPEN ldim-eco and ldim-eco-90 (29 passed, ``equiv`` open on 6 points); CI 15 passed in 9 min 29 s under load
     - +2.452 (75 MHz), +0.230 (90 MHz)
     - 0
     - +0.117
     - 
     - 0
     - 351,704
     - ``29_skip_count_mend``
