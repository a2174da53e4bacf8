Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second reading of the
plan against the requirements added cases A1 to A3, and the plan of the 90 MHz
speed grade was read the same way before its trial (G1 to G3), as were the plan
of the power recovery (P1 to P3) and that of the spare-cell fabric and later
metal-only changes (S1 to S7). Findings S1 to S3 and S7 bear on a metal-only
change, and are covered by the runs of release 1.4, which makes one. The
level hold of release 1.4 has findings of its own (E1 to E7, section "Level
hold"), and the record of release 1.4 was read for faults in what it claims
(R1 to R4, section "Release 1.4"). Each accepted finding changed the specification, and each is covered
by a bench run, an assertion, a script or a sign-off check, named in the last
column. The run names are those of ``design.json`` and
``doc/verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The SRAM LEFs obstruct met3 and met4 all round the supply rings, so a
       grid on met1 to met4 leaves all eight SRAMs unpowered.
     - serious
     - Met4 stubs and via3 arrays onto the met3 rings where the macro leaves
       met4 free, from a run-time LEF copy that opens only those windows.
     - Macro trial through detailed routing, then ``signoff`` groups macros,
       grid, routing, ir, drc and lvs on the routed layout.
   * - R2
     - Macro pins sit on all four faces. A macro flush with the core edge or a
       neighbour leaves its side pins unroutable.
     - serious
     - Every macro at least 20 um inside the core edge with its halo over the
       strip, at least 40 um between macros, side-gap tracks counted.
     - ``scripts/check_floorplan.tcl`` in CI, global route with no overflow.
   * - R3
     - The SRAM address and mask pins have a 40 ps slew limit that no sky130
       cell meets at ss, so about 22 pins a macro fail the electrical check.
     - serious
     - The SDC's maximum transition of 0.75 ns on every pin, those pins
       included, and the pins listed under ``[[timing.macro_pin]]`` with the
       reason. The flow's run-time SRAM view limits them to 0.15 ns so that the
       repairs buffer them; on the layout of 8a53ade 20 pins facing the
       macro gaps, 20 um or more from a row, stay over that aim at up to
       0.31 ns at ss by the flow's timer, and pass the sign-off's 0.75 ns.
     - ``signoff`` electrical and sdc on the routed layout.
   * - R4
     - No SRAM has defined contents after reset. The temporal filter and the
       engine read levels that were never written, so unknown or random
       levels reach the grid, the gains and the driver.
     - serious
     - Levels invalid after a pixel reset, unity gain and a silent link until
       the first error-free frame with ``enable`` set, a first level run
       without the temporal term, frame checks from the first vertical sync.
     - Bench runs of each reset alone, gate-level runs from random and
       all-ones starts, the four-state reset simulation.
   * - R5
     - A reset of one side of the level FIFO alone leaves the other pointer,
       so the reader sees stale words again and the writer overwrites unread
       ones.
     - serious
     - Each domain's reset is synchronized into the other, either reset clears
       both pointers, ``led_valid`` stays low until both sides are out of
       reset, and the stream restarts at zone 0 of the newest set.
     - Bench runs of ``pix_rst_n`` alone and ``led_rst_n`` alone with the link
       stalled and the FIFO full.
   * - R6
     - Sticky bits in the pixel domain, cleared through frame-start shadows,
       cannot be cleared while vertical sync is missing, so ``cfg_irq`` stays
       high.
     - serious
     - Error events cross as handshaken events; the sticky bits, their
       write-one-to-clear and ``cfg_irq`` live in the ``cfg_clk`` domain.
     - Bench run with a missing vertical sync: the interrupt is raised,
       cleared and raised again while no frame starts.
   * - R7
     - A requester that sees ``cfg_ack`` one edge late keeps ``cfg_req`` high,
       so the block repeats the old transfer and loses the next write.
     - serious
     - A transfer starts only where ``cfg_req`` is high and ``cfg_ack`` was not
       driven in the cycle before.
     - Bench run of back-to-back transfers with every register and table word
       read back.
   * - R8
     - With the link stalled for over a frame, strict bank alternation
       overwrites the bank being streamed, so the driver gets a mixed frame and
       then frames out of order.
     - serious
     - Bank ownership. The level unit never writes a bank that the streamer
       holds and updates the newest bank in place instead. The streamer always
       starts at zone 0 of the newest complete bank. Skipped sets are counted.
     - Bench run with ``led_ready`` low for more than two frames, checking every
       zone and level word and the skip count.
   * - R9
     - Shadows taken at frame start split one frame's levels, because a weight
       written between the last active line and the next frame start applies
       to only part of the zones.
     - minor
     - The configuration is taken at the vertical sync leading edge, and the
       level unit and grid rows 0 to 2 start after it (see also S3).
     - Bench run with a register write one clock before and one clock after
       the capture point.
   * - R10
     - In shift mode the scan flip-flops time every functional crossing
       between trees on ``scan_clk``, so tree insertion differences become
       hold violations at ff.
     - minor
     - Tree insertion delays behind the clock muxes kept within about 0.5 ns
       in shift, and the repair counted in the hold-buffer budget.
     - Hold-buffer share script, ``signoff`` slack in shift at ff.
   * - R11
     - A chain that starts or ends on a ``led_clk`` flip-flop is about 1.5 ns
       from the mean scan arrival, against 0.8 ns.
     - minor
     - Every chain starts and ends on ``pix_clk`` flip-flops near the south
       edge, with lockup latches at each tree crossing.
     - Scan check script and ``signoff`` clocks in shift.
   * - A1
     - Compensation starts before the tables are loaded. With video running
       while the MCU boots, the first error-free frame is measured and
       compensated with random coefficients and a random curve.
     - serious
     - CTRL.``enable``, 0 after reset. Until the pixel domain has taken it,
       unity gain and no levels sent. Software sets it after loading the
       tables.
     - Bench workload run (unity frames before ``enable``), ``cfg_rst_n`` run.
   * - A2
     - Toggle crossings lose settings or create false errors when one domain
       is reset alone. After an even number of updates a pixel reset leaves
       the toggle at its reset value, so the new settings are never taken, and
       a reset of either side of an error toggle raises a false error.
     - serious
     - Four-phase handshakes that idle at 0, and a configuration copy that
       repeats whether or not it changed.
     - Bench runs of ``pix_rst_n`` alone and ``cfg_rst_n`` alone (no false
       STATUS bit, configuration in force after the reset).
   * - A3
     - Late and missing vertical syncs are found only after the level unit has
       overwritten levels, so an in-place update mixes two frames.
     - serious
     - The level unit starts only at the vertical sync that ends an error-free
       frame, and the configuration is taken there. The shortest vertical
       blanking is specified from that edge.
     - Bench frame-error run with the link stalled (late frame, then the
       levels and link words checked).
   * - G1
     - At 11.111 ns every ``pix_clk`` path loses 2.222 ns. From the released
       worst paths, the lane accumulator goes to about -1.8 ns, the soft clip,
       the level unit and the curve lookup to about -1.6 to -1.8 ns, and the
       statistics mean product, the vertical interpolation and the level
       broadcast also fail. No class can take another stage, because the
       accumulator closes in one cycle and the latency is fixed at 12 cycles.
     - serious
     - A table in the specification with one row for each failing class, the
       gain needed for the routed repair's 0.25 ns aim, the measure and its
       cell cost, proved by a synthesis and placement trial at 11.111 ns. The
       trial found twelve classes. Synthesis to the grade's period, which maps
       their adders to carry-lookahead logic, and the repair on the built
       trees closed every one, for 1.1% more cell area and no RTL change.
     - ``make trial-classes`` (run ``16_grade_trial``), then ``signoff``
       slack of ``ldim-90`` on the routed layout.
   * - G2
     - The floorplan script sizes the die from the cell area at 45%, so any
       growth grows the die past the locked 3,577,000 um2. With the die pinned,
       the released layout is at 53.1% placed against the floorplan check's
       55%, and carry-save accumulation alone would add 216 flip-flops.
     - serious
     - Die, notch, macros and pins pinned to release 1.0 for both grades, not
       derived. The grade's standard-cell area stays within 3% of the
       release's, with delay mapping only where the period asks for it.
     - Trial utilization and cell area against the release's (45.8% against
       45.3% at the floorplan, 53.9% against 53.1% placed), ``goals`` on die
       area, the floorplan check.
   * - G3
     - The reset inputs' bound keeps 13.333 ns, although ``pix_rst_n`` and
       ``led_rst_n`` reach synchronizers on the ``pix_clk`` tree, whose period
       is now 11.111 ns, and the integration notes hand that bound to the chip.
     - minor
     - The reset and crossing bounds that follow the ``pix_clk`` period are
       11.111 ns in the grade's constraints and integration notes.
     - ``signoff`` exceptions and constrained of ``ldim-90``, the integration
       notes' table.
   * - P1
     - A clock gate added in series with an SRAM pin's feed breaks insertion
       delay and skew. The gate with test enable delays 0.32 to 0.42 ns at ss
       into one SRAM pin and 0.49 to 0.66 ns into a bank branch of 0.06 pF. In
       shift at ss, release 1.1's sinks arrive at 3.143 to 3.492 ns, so a pin
       at the mean would end at 3.67 to 3.77 ns and skew would grow to 0.52 to
       0.63 ns. The release is already 42 ps short of a 50 ps margin.
     - serious
     - Each port gate takes the place of existing stages from a tap of its
       tree near the pin, chosen by timing so that the pin lands nearest the
       registers' mean arrival. The missing margin was found at the
       ``scan_clk`` entry, where the scan tree's first inverter loaded the port
       beside the ``pix_clk`` mux, and at the root muxes and first inverters,
       which are now sized by timing. Each enable is timed against its gate's
       own clock pin.
     - The placed tree's clock report in both modes at ss
       (``make report-clocks-placed``, run ``19_power_trial``),
       ``make report-clocks`` on the sign-off's extraction, and the sign-off's
       ``clock_latency_ns`` and slack.
   * - P2
     - The SRAM saving was underestimated and the port schedule misread. At
       27.6 pJ a cycle a 2 KB port draws 2.07 mW at 75 MHz whether selected or
       not. Coefficient reads and the newer level bank's read are selected
       about 47% of cycles, the older bank's read about 0%, statistics about
       3%, curve reads 1.7%, grid reads about 17%, grid writes 1.7% and the
       ``cfg_clk`` writes about 0%. Gating every port brings the block's own
       power to about 30.9 and 36.6 mW with no register-bank gate.
     - minor
     - The specification measures each port's share from the workload's chip
       selects and each register bank's from its enable pins, and gives the
       saving of each. The goal is 35% below release 1.1 (at most 34.6 mW at
       75 MHz and 40.9 mW at 90 MHz). A register bank gets a gate only where
       its row shows a saving worth its area and its place in the tree.
     - ``scripts/power_table.py`` on the sign-off's per-instance power of
       release 1.1 and of this release, and the ``power`` goal of both
       grades in ``signoff/ldim.toml``.
   * - P3
     - Two area caps conflict. The speed grade allowed 3% over release 1.0,
       which leaves about 350 um2 after release 1.1, while the plan allowed 1%
       over release 1.1. Sixteen port gates and their enable logic take about
       740 um2.
     - minor
     - The cap for this release is release 1.1's standard-cell area plus 1%,
       at most 352,362 um2 by the sign-off's ``cell_area_um2``, counted net.
       The die stays frozen.
     - The sign-off's ``cell_area_um2`` goal and ``die_area_um2``, the
       floorplan check's utilization.
   * - S1
     - A ``[frozen]`` table that holds the metal and via layers fails every
       metal-only change: the change must add the spare's input and output
       wires and take off its tie stubs on those layers, and the router also
       moves neighbouring wires and clock trunks.
     - serious
     - The change's ``[frozen]`` keeps ``base_layers``, ``pins`` and
       ``outline`` and holds no metal layer, because a metal-only change may
       rewire any of met1 to met4 (specification, "Spare cells", "Ready for a
       metal-only change").
     - The ``frozen`` check of release 1.4's change at both grades
       (``ldim-eco`` and ``ldim-eco-90``), with ``cells_moved`` and
       ``cells_removed`` 0 and no metal layer held.

       In run ``26_eco_closure`` every ``frozen`` item passed at both grades:
       0 cells added, removed, moved or resized, and 40 nets rerouted
       against the bound of 40.
   * - S2
     - A start named as the base's routed database cannot be read by the
       sign-off, which cannot read the layout tool's database, and the
       database before the routed repair differs from the base by its repair
       cells.
     - serious
     - The start is the base's final DEF, the one its own sign-off judged,
       after the routed repair and fill, kept apart from the change's output.
       The integration notes and ``tools/README.rst`` name it.
     - The ``frozen`` check of release 1.4's change at both grades, started
       from the base's final DEF, which ``make signoff`` rebuilds byte for
       byte from a clean checkout (run ``24_release_1_3``, and again in
       release 1.4).

       The clean-checkout rebuild of release 1.4 gave the base's final DEF
       the SHA-256 of release 1.3 (run ``27_release_1_4``).
   * - S3
     - A spare buffer driving a side-face SRAM address pin in a 40 um gap needs
       161 to 205 um of wire up the gap; on met4 that is a gate-area ratio of
       4,290 to 5,470 against about 2,956 for the pin's 0.06 um2, so
       ``antenna`` fails, and the flow's diode repair adds cells that break
       ``base_layers``.
     - serious
     - Each group holds a ``diode_2``. The metal-only stage checks antennas
       before it writes and mends a miss in metal (a spare diode, or another
       layer). The trial on the SRAM address pins is dropped, since a spare
       far from the pin cannot improve its slew.
     - The base's ``placement`` and the floorplan check's ``spare_groups``
       (every group holds its diode). The ``antenna`` and ``frozen`` checks
       of release 1.4's change at both grades.

       The change's route needed no diode in the end; one routed trial had
       an antenna miss on a wire to group 15 and mended it with group 15's
       own diode (run ``25_eco_trial``). ``antenna`` passed at both grades
       (run ``26_eco_closure``).
   * - S4
     - Marking every spare dont_touch stops the tree builder at the spare
       flip-flops (ODB-0370).
     - serious
     - Spare gates, diodes, tie cells and tie nets are dont_touch; the spare
       flip-flops are not, and the scan stitcher and the scan check leave
       them out by name with that reason. They are fixed, with their clock
       pins tied low.
     - The base's tree stage (run ``22_spare_trial``) and its whole sign-off
       at both grades (run ``23_spare_closure``); the scan check's
       ``spares`` line, which counts the 78 spare flip-flops apart and fails
       on one put on a chain (``tests/cases/scan_spare_on_chain.sh``); the
       floorplan check's ``spare_unchanged``.
   * - S5
     - The fabric takes placed utilization to about 54.9% against the
       floorplan check's bound of 55% (release 1.2: 53.9%), and the spacing
       rule gives about 40 groups (about 6,500 um2, 1.9%), not 36. The
       streamer was placed in the wrong channel.
     - minor
     - The group count follows from the rule. The floorplan check bounds the
       function's cells and reports the fabric apart, with its reason, and
       reports the longest route from a site to a group. The area cap is
       release 1.2's plus 2.5% (at most 353,100 um2) with the function's own
       cells within 0.5% of release 1.2's. The streamer and driver link are
       in the channel above the level SRAMs. The rule gave 39 groups, 6,392
       um2; placed utilization is 53.9% for the function and 54.9% with the
       fabric.
     - The floorplan check on the placed and final layouts, with a case that
       takes a group out of a denser region
       (``tests/cases/floorplan_spare_missing.sh``); the sign-off's
       ``cell_area_um2`` against the goal.
   * - S6
     - A placed trial cannot judge the fabric with the sign-off's early run,
       which reads only the constraints and taps, and ``--only`` timing on a
       placed layout fails for reasons that have nothing to do with spares.
     - minor
     - The fabric is judged by the whole sign-off of the routed base at both
       grades; a flag is answered by the entry that the sign-off documents
       for it, with a reason.
     - The base's whole sign-off at both grades (runs ``23_spare_closure``
       and ``24_release_1_3``).
   * - S7
     - A change that edits ``rtl/`` makes make resynthesize the base, so the
       base that is rebuilt is not the one whose masks were made.
     - minor
     - From release 1.3 on, ``rtl/``, the testbench and the base's layout
       scripts stay as released; a later functional change is a patch in
       ``eco/`` with its own sign-off configuration.
     - Release 1.4's rebuild of the base byte for byte from a clean
       checkout, with the base's two sign-offs run again at the same commit.
       Release 1.3's own rebuild is in run ``24_release_1_3``.

       Release 1.4 changes neither ``rtl/`` nor ``tb/``; its clean-checkout
       run rebuilt the base byte for byte and signed the base off again, and
       the change's ``equiv`` stays open (run ``27_release_1_4``).

Level hold
----------

Revision 0x02, the level hold made in metal alone on the release 1.3 base
(specification, "Revision 0x02: level hold"), was read the same way against
the requirements and the whole specification, for faults at limits, on errors
and at mode changes. The rule of ``hold`` held in every reset and frame-error
case worked through, and the fabric's figures were found correct. Each finding
below changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - In shift mode all three trees carry ``scan_clk``, and the data pin of
       a flip-flop off the chains is timed there. The new holding copy on a
       ``cfg_clk`` leaf feeds the new pending copy on a ``pix_clk`` leaf over
       one short route. With the trees about 0.25 ns apart at ff, the
       clock-to-output of ``sdfxtp_1`` (about 0.2 ns) leaves hold up to about
       0.1 ns short with the 50 ps uncertainty, and a metal-only change cannot
       add the hold buffers that the base used. Other new short paths and
       removal at the new reset pins are exposed in the same way.
     - serious
     - Clock leaves chosen by arrival at ff and ss in both modes, not by
       distance. The patched netlist is timed at every corner in both modes
       on the base's extraction before the first route, and spare ``buf_4``
       cells and inverter pairs are kept for delay.
     - The change's timing before the first route, and the ``slack`` check
       (hold and removal) of ``ldim-eco`` and ``ldim-eco-90``.

       Before routing, the worst hold through a new cell was 0.186 ns at ff
       and the crossing from the holding copy to the pending copy held by
       0.193 ns in shift mode, with no delay cell (run ``25_eco_trial``).
       ``slack`` passed at both grades (run ``26_eco_closure``).
   * - E2
     - The sign-off finds the locked limits by the configuration's file or
       run name. A configuration ``ldim-eco`` in a file ``ldim_eco.toml``
       shows two lock items only, so nothing checks that it includes the
       locked limits, and its own goals could be set after the fact.
     - serious
     - The configuration is a file named ``ldim.toml`` in a folder of its
       own. Its goals (no cell added, removed, moved or resized, and the
       bound on rerouted nets) are fixed in the specification and written
       before the first route.
     - ``signoff run --only lock -v`` on the change's configuration, which
       shows the limits item among three, and its ``frozen`` and ``goals``
       checks.
   * - E3
     - Freeing a spare input reroutes its group's tie net, and a diode taken
       from an unused group to mend an antenna after the bound is set
       reroutes one more, so ``nets_rerouted`` exceeds the bound.
     - serious
     - The bound counts the nets that the change names and both tie nets of
       every group that it uses. An antenna violation is mended with the
       diode of a group already in use, or by a change of layer.
     - The change's ``frozen`` figure ``nets_rerouted`` against its goal, and
       its ``antenna`` check.
   * - E4
     - A ``led_clk`` reset alone while held was not tested. A streamer that
       restarted only after a completed level run would leave the driver with
       part of a set while the pixels are compensated for the held set.
     - minor
     - A link reset restarts the stream at zone 0 of the newest set, which is
       the held set while held. The patched bench tests it.
     - Patched bench, ``resets`` run, ``led_rst_n`` with ``hold`` set.
   * - E5
     - ``hold`` was specified to act from a frame start, and within about
       2 us of a pixel reset, while the configuration is taken at each
       vertical sync. A model and RTL written from different sentences could
       differ by a frame.
     - minor
     - ``hold`` is taken with every other field at the vertical sync leading
       edge. After a pixel reset the active copy is 0 until the next vertical
       sync takes it.
     - Patched bench, ``resets`` run, the hold cases and ``pix_rst_n`` with
       ``hold`` set, against the patched model.
   * - E6
     - An enable built from a spare flip-flop's scan multiplexer can pass
       equivalence and the scan check and still hide the pending copy's
       qualifier from the crossings check.
     - minor
     - Each enable is chosen so that the equivalence, scan and crossings
       checks all accept it, and the choice is recorded.
     - The change's ``crossings`` and ``equiv`` checks and the scan check.
   * - E7
     - The released bench checks CTRL bit 1 as an unused bit that reads 0,
       so a patched bench that keeps every released check fails on revision
       0x02.
     - minor
     - The patched bench lists the checks that the change alters (the ID and
       CTRL bit 1) and keeps every other one.
     - The test part of ``eco/level_hold.patch``, ``register_port`` run.

Release 1.4
-----------

The record of release 1.4 (README, the closure and release records, the
pending list, the change's sign-off configuration, the Makefile and CI) was
read for claims that its runs do not carry.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The ``tool:`` row of the change's ``equiv`` blames the check, but the
       reference was synthesized without the base's record of choices, the
       synthesis tool's own means of building a small change of the text as
       the earlier run built it. The row does not show that the project's
       tools and settings cannot serve the design.
     - serious
     - The base's synthesis writes its record of choices, and the patched RTL
       is synthesized following it. Where points stay undecided, at most two
       further attempts are made, each read from the check's list of points,
       and the row gives the new count and what was tried.
     - The change's ``equiv`` at both grades, the reference trials and the
       whole sign-off with ``--record`` (run ``28_release_1_4_1``), and the
       base's final DEF rebuilt byte for byte with the record written.
   * - R2
     - The release runs of release 1.4 ran on a commit that lacked the
       change's record rows, so ``record`` failed there for a reason that
       the release could not show.
     - minor
     - The record rows of all four configurations are committed before the
       release commit, and the release run goes on that commit.
     - Run ``28_release_1_4_1``.
   * - R3
     - Beside three other runs the change's ``equiv`` ran out of time (44
       points against 18), so its verdict depended on the load.
     - minor
     - The change's configuration takes a patience of 8, twice the earlier
       one.
     - The change's ``equiv`` in the record runs and release runs of run
       ``28_release_1_4_1``, beside other runs.
   * - R4
     - Four hold cases were listed as untested, and ``resets`` ended at 77 of
       its 80 ms watchdog, so a slower simulator could fail it.
     - minor
     - The patched bench adds the four cases, each seen to fail on a faulty
       copy of the patched RTL, and gives ``resets`` and ``frame_errors``
       the margin of ``workload``.
     - Patched bench, ``resets`` and ``frame_errors`` runs, and ``make
       eco-bench-cases``.
