Cleobury-LDIM verification
==========================

The testbench ``ldim_tb`` holds one instance of ``ldim``, named ``dut``, and a
scalar reference model of the whole block, ``ldim_model_pkg``. The model is
written from ``plan.rst`` and ``interface.rst`` alone. It follows the practice
of the *PPALite Verification and Evidence Ledger* for pixel streams (sections
"Requirement Matrix", case PPL-V05, and "Arithmetic and Application Cases"): an
independent scalar model for every output pixel, exact line and frame counts,
and early, late, duplicate and missing frame markers.

Testbench
---------

The bench drives ``pix_clk`` at the period given by ``+period_ns`` (13.333 ns
unless given), ``cfg_clk`` at 40 ns and ``led_clk`` at 33.333 ns, each with its
own phase. ``scan_clk`` never toggles, and ``scan_mode``, ``scan_en`` and
``scan_in`` are held at 0. Every run starts with all three resets asserted and
releases them at different times. The sign-off passes the period of its
design description, 13.333 ns for the 75 MHz grade (``design.json``) and
11.111 ns for the 90 MHz grade (``design_90.json``), so every run, and the
gate-level and mutant runs built on them, is made at both periods. The
testbench is the same for both.

The inputs change at the falling edge of their clock, so the block samples
them at the next rising edge in any simulator. The outputs are read at the
falling edge.

Video is driven at the shortest supported blanking: 40 clocks between lines,
40 clocks from the last active clock to the vertical sync leading edge, and
24,000 clocks from the leading edge to the first active clock. A frame is then
1,104,000 clocks. The picture has a dark textured background, a bright window
that moves from frame to frame, a grey ramp, small saturated highlights and
colour bars, so the zone levels differ widely. Data is not 0 during blanking,
so the 0 that ``vout_data`` must carry there is checked.

Register transfers are driven by one requester process, which the run's
steps call, and every read that is checked is compared in that process as it
returns.

The SRAMs are simulated with the cycle models of ``tb/models``. ``make
sram-model`` runs these beside the kit's SRAM models on random traffic on both
ports, including same-word writes and reads between ``cfg_clk`` and
``pix_clk`` at the same and nearby edges, and every read matched (run of
627d5e5, 1 M ``pix_clk`` cycles, run record *SRAM cycle models against the
kit's models*). They
differ only for a read on the very falling edge of the write of its word,
where the kit's model returns the old or the new word by the simulator's event
order and the cycle model returns the old word. The testbench never brings a
write and a read of the same word within 40 ns of each other.

The model takes every input clock as the block samples it. It runs the frame
checks, accumulates the statistics, and at each leading edge takes the
configuration, runs the level unit when the frame was error-free, keeps the
level banks, the pending set and the skip count, and computes the whole grid
with the light-spread engine's walk and the curve. From these it computes every
output pixel with the interpolation, the reciprocal table, the colour scaling
and the soft clip, or passes it unchanged at unity gain.

The following are checked in every run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Interface
     - Check
   * - Video
     - ``vout_de``, ``vout_hsync`` and ``vout_vsync`` equal the inputs 12 clocks
       before, and ``vout_data`` equals the model's pixel pair, at every clock.
       The output line and frame counts equal the input counts. All outputs are
       0 while ``pix_rst_n`` is asserted. For 17 clocks after its release they
       are either 0 or the delayed input.
   * - Register port
     - ``cfg_ack`` rises at the first edge after the start for a register and at
       the third for a table word, and lasts one cycle. ``cfg_rdata`` is 0
       outside ``cfg_ack``. The number of ``cfg_ack`` cycles equals the number
       of transfers, so no transfer repeats. Outputs are 0 during ``cfg_rst_n``.
   * - Interrupt
     - ``cfg_irq`` equals the OR of STATUS and IRQ_ENABLE as the model predicts
       them, at every ``cfg_clk`` cycle except within 4 us of a change.
   * - Driver link
     - Every word taken is the next word of the set that the model says is due,
       zones 0 to 575 in order. An offered word holds until it is taken.
       ``led_valid`` is low during either reset.
   * - Registers
     - STATUS, STATE, FRAMES and ROW_CYCLES are read at fixed points and compared
       with the model. ROW_CYCLES must lie between 5,408 and 5,460 once a grid
       row has been computed.

The model also checks itself before any traffic, on hand-computed cases: the
reciprocal of 4096, 8192, 2048, 0 and 1, the ends of the reciprocal table, the
soft clip below and above the knee, unity and half gain on a pixel, and the
interpolation weights at both ends of a line and of a frame.

Runs
----

The runs are listed in ``design.json`` and selected with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Tables, settings and ``enable`` loaded during frame 0, then three full
       frames and 40 lines of a fourth. The link takes 100 words with random
       ``led_ready`` and is then stalled from frame 1 to frame 3. One write is
       acknowledged 31 cycles before the leading edge that ends frame 0, one
       within the last cycle before it, and one within the first cycle after the
       leading edge that ends frame 1.
     - Unity frame 0, frame 1 from the first level run, frames 2 and 3 with the
       temporal filter. Gains above and below 1, at ``gain_max`` and in the soft
       clip all occur. The skip count is 1, and the link receives the rest of
       set 0 and then set 2, the newest. Frame 1 uses one of the two
       configurations throughout, and frame 2 does not use the late write.
     - Figures, "Configuration", "Level banks and streaming", R8, R9, A1
   * - ``frame_errors``
     - A short line (958 clocks) and a long line (1,030 clocks, beyond the
       saturation of the column counter), an early vertical sync after 60
       lines, a duplicate vertical sync 23,000 clocks after the one before, then
       a frame of 3,050 lines without vertical sync, which is late at its
       1,081st line and missing at 1,500,000 and 3,000,000 clocks. In that
       frame every other line from line 1,100 to 1,146 is 958 clocks long, and
       a write of 1 to STATUS bit 3 follows each, acknowledged 5 to 11
       ``cfg_clk`` cycles after the line ends. The link is stalled from before
       the only level set until the late error. The settings saturate the
       arithmetic: SPATIAL 0x0030_60C0, SPREAD 10, GAIN_MAX 0xFFFF, CLIP
       0x00FF_0040 and the split curve.
     - Each STATUS bit as it is raised, ``cfg_irq`` with the bit enabled and
       masked, write-one-to-clear. No level update after any erroneous frame,
       and the pixels during and after the errors compensated from the one set.
       The missing error is raised, cleared and raised again while no frame
       starts. The clamp of the spatial filter, the engine and the curve, and
       soft-clip inputs above 8,192, all seen in the pixels. STATUS after each
       of the 24 clears, and at least one clear in the cycle of its event.
     - "Frame checks", "Where requests meet", R6, A3
   * - ``resets``
     - Each reset alone in mid-frame: ``led_rst_n`` with the link stalled and
       the FIFO full, after which the resent set stalls again after 300 words;
       ``cfg_rst_n`` with a register read held across the release, after which
       ``enable`` is set again with other settings; ``pix_rst_n`` for 37 clocks
       with the video running and a word offered on the stalled link, and again
       for two clocks in mid-line. In the first compensated frame after that,
       39 coefficient words and the whole curve (now the identity curve) are
       written while the engine computes grid row 52, which reads those
       coefficient words. ``led_rst_n`` is held across the end of that frame
       and released in the clock in which the level unit starts. In each of the
       next two frames the newest set has been received whole, and
       ``led_rst_n`` is held across the level run, from 993 clocks before the
       leading edge to 6,362 after it, then from 1,470 before to 3,412 after,
       inside the run. The frame after them is late at its 1,081st line and
       ends there.
     - The set resent from zone 0 after the link reset. The held read
       acknowledged at the fourth rising edge after the release. Registers at
       reset values and tables kept after the register reset. ``led_valid``
       low from the start of the pixel reset. Unity gain and a silent link until
       the frame after the first measured frame, FRAMES and ROW_CYCLES 0, a first
       level run without the temporal term, and no STATUS bit from any reset. No
       pixel from before the short pixel reset appears after it. The frame that
       follows the measured frame is compensated with the settings in the
       registers, not their reset values. The frame after the table writes exact
       with the new tables. The set held at the link release is not counted as
       skipped, because it had been sent whole, and the new set is sent. After
       each link reset across a level run the new set is received whole, and
       FRAMES[31:16], read through the register port 300 clocks later, equals
       its value before the reset. The late bit alone from the late frame, and
       no level update after it.
     - "Start-up and reset", "Where requests meet", R4, R5, A1, A2
   * - ``register_port``
     - Every register and eight unused addresses read at reset, then written
       with four patterns and read back. Every table word written and read back
       with ``cfg_req`` held high between transfers. Two leading edges with no
       line between them.
     - Reset values, read-only and unused addresses, field masks, table
       contents, the early bit with IRQ_ENABLE clear and set, and STATUS kept on
       a write of 0 and cleared by a write of 1.
     - "Register port", "Register map", R7

Table loads and settings are written back to back, with the requester holding
the old request for one edge after ``cfg_ack``, as in finding R7.

The split curve of the ``frame_errors`` run is flat at 440 in the even segments,
where the gain is about 9.3, and starts at 0xFFF0 with slope 0xFFFF in the odd
segments, which therefore clamp at 65,535. Neighbouring grid samples then differ
widely, so the interpolated luminance, and with it the gain, takes almost every
value between the two. The short pixel reset is shorter than the ten stages of
the pixel path, so a stage that kept its data through a reset would show it.

Where requests meet
-------------------

Each case of the section "Where requests meet" of *Cleobury-LDIM interface* is
driven by one run and checked against the model.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Case
     - Run
     - How it is met and checked
   * - A table write and an engine read of the same word
     - ``resets``
     - The writes start at line 505, where grid row 52 starts, and end before
       line 510, while the row is still computed. Row 52 reads coefficient
       words 13 to 25 (v = 1) of each table, and the curve words that its
       samples select. The pixels of that frame are not compared from the first
       write to the next leading edge (1,103,696 pixels in the run of 1932f58),
       and the next frame is compared exactly with a grid from the new tables.
   * - A register write and the configuration capture
     - ``workload``
     - Writes acknowledged 31 cycles before, within the last cycle before, and
       within the first cycle after a leading edge.
   * - An error event and a write of 1 to its STATUS bit in one cycle
     - ``frame_errors``
     - ``cfg_irq`` rises at the edge that sets a STATUS bit, so each clear is
       judged by ``cfg_irq`` at the ``cfg_ack`` cycle and the cycle before it.
       A rise in the ``cfg_ack`` cycle shows that event and clear met, and the
       bit must stay set. In the run of 1932f58, 3 of the 24 clears met their
       event, for example
       ``STATUS clear acknowledged 324.5 ns after a short line ends: event in the same cycle, bit kept``.
   * - A reset of one domain and a handshake in flight
     - ``resets``
     - Each reset alone in mid-traffic, as listed under Runs.
   * - A new level set while the stream is stalled
     - ``workload``
     - Three sets while the link is stalled, one of them skipped.
   * - A link release in the clock in which the level unit starts
     - ``resets``
     - The release goes in one clock after the edge that samples the leading
       edge, and so reaches the sequencer in the clock of the level start. The
       held set is not started again and the new set replaces it. The held set
       had been sent whole before the link reset and is not counted as
       skipped. The case ``tests/cases/bench_meetings_missed.sh`` moves the
       release one clock earlier and the clears after their events, and both
       runs then fail.
   * - A link reset across a level run, after the newest set was received
       whole
     - ``resets``
     - FRAMES[31:16] is unchanged once the new set has been received. The case
       ``tests/cases/bench_resend_counted.sh`` restores the count on
       ``set_pending`` in a copy of the mended RTL, and the run then fails at
       both link resets.

Figures
-------

The ``workload`` run prints these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``pixels_per_cycle``
     - output pixels per clock with ``vout_de`` high, over the compensated frames
     - at least 2
   * - ``grid_row_cycles``
     - ROW_CYCLES read at the end of the run
     - at most 11,000
   * - ``latency_cycles``
     - clocks from the first input DE rise to the matching output DE rise
     - at most 14

Readings of the specification
-----------------------------

Where the specification leaves a point open, the model takes the reading below.

- A transfer starts at the rising edge that samples ``cfg_req`` high, and the
  ``cfg_ack`` cycle of a register starts at the next rising edge.
- The missing timer runs from the first leading edge after a pixel reset.
- The frame in which a table is written while ``enable`` is set may show any
  grid from the write on, and its pixels are not compared from there.

Run time
--------

A frame takes 1,104,000 clocks. The sign-off simulates the SRAMs with the cycle
models of ``tb/models``, and the bench runs at about 215,000 ``pix_clk`` cycles
a second on a quiet machine and 150,000 on a loaded one. The design itself takes
nearly all of that time, and the model and the testbench under a tenth. The late
frame and the missing vertical sync share one frame, the STATUS clears use its
lines before the missing error, the link stall and the capture writes share the
workload run, and the table writes, the link release at the level start and the
late frame of 1,081 lines follow the pixel resets in the resets run, to save
frames. The times below are those of the sign-off run
``--only lock,design,bench,coverage,mutants`` of 1932f58, with the machine
loaded by other runs (load average 20 to 30 on 15 cores). Its
``rtl_simulation_s`` was 81.1 s. Run side by side outside the sign-off, the
four runs took 69 s of CPU time.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pix_clk`` cycles
     - Time
   * - ``workload``
     - 3.38 M
     - 22.8 s
   * - ``frame_errors``
     - 4.35 M
     - 27.6 s
   * - ``resets``
     - 4.67 M
     - 30.7 s
   * - ``register_port``
     - 0.06 M
     - 0.5 s
   * - total
     - 12.44 M
     - 81.6 s

This is over the 40 s that gate-level simulation and mutation testing allow
for. The runs hold no frame that a listed check does not need. The largest
single cost is the second missing error, which takes 1.5 M cycles.

The testbench builds in about a minute. The model's grid walk loops over grid
positions with neighbour loops bounded by the position, and the level run over
zones, because the simulator unrolls loops of up to 64 constant steps. Before
that change the walk became one function of 548,000 lines in a 78 MB C++ file,
and each build of the bench, coverage and mutants took 17 to 18 minutes.
Register transfers run in one requester process and address lists are queues
for the same reason, since the transfer task was otherwise inlined at each of
its calls. The largest C++ file is now 0.9 MB. The run
``--only lock,design,bench,coverage,mutants`` took 11.3 minutes at 006e27b and
15.5 minutes at 1932f58, against 28 to 37 minutes in CI before.

Coverage and mutants
--------------------

The sign-off run ``--only lock,design,bench,coverage,mutants`` of 1932f58 gave
the figures below. No code is excluded from coverage.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 98.6% (1,188 of 1,205)
     - 90%
   * - Branches
     - 98.7% (525 of 532)
     - 90%
   * - Mutants over all modules
     - 28 of 30 caught
     - 26
   * - Mutants in control logic
     - 18 of 20 caught
     - 14

The run of 006e27b, before the directed tests of "Where requests meet", gave
the same coverage and caught 27 of 30 and 16 of 20. The link release at the
level start catches ``level_start`` dropped from the start of a stream
(line 81 of the mended ``ldim_sequencer.sv``), the pixel reset with a word offered on the
stalled link catches ``synced`` of ``u_pix_reset_in_led`` stuck at 1, and the
exact acknowledge of the request held across the ``cfg_rst_n`` release catches
``stage`` of ``u_cfg_reset_sync`` stuck at 1 (both ``ldim_reset_sync.sv`` line
15).

Before the split curve, the saturating settings, the 1,030-clock line and the
short pixel reset were added, the figures were 97.7% of branches, 25 of 30 and
17 of 20. The split curve catches a constant bit inverted in the clamp of the
curve lookup, the low knee with the high gain limit a stuck bit of the
soft-clip product, and the short pixel reset the loss of the reset of the pixel
path's data-enable stages.

The branches not reached are these.

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why no run reaches it
   * - ``ldim_sequencer.sv`` lines 130, 139, 147, 150 and 155
     - a leading edge while the level unit or the blanking rows run
     - the edge would come within 22,000 clocks of the one before, which only
       blanking shorter than the supported minimum gives
   * - ``ldim_statistics.sv`` line 65
     - a line that begins in the clock of a leading edge
     - the supported blanking keeps 24,000 clocks between the two
   * - ``ldim_level_streamer.sv`` line 95
     - a word popped while both queue words are valid and a fetch returns
     - none can, because ``credit`` counts the queued and the fetched words
       and stays at two or less

The mutants that survive in the run of ``runs/29_skip_count_mend.rst`` (a172e1c), on
the mended RTL, are these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ROW_CYCLES bit 3 stuck at 0 in the status copy (``ldim_status_sync.sv``
       line 66)
     - every grid row takes exactly 5,428 clocks, whose bit 3 is 0, and
       ROW_CYCLES holds the longest row
   * - ``~pix_reset_n`` inverted in the enable of the engine's clock gate
       (``ldim.sv`` line 349)
     - the engine then runs on every clock after reset and stops during it,
       and every register that it uses in a row is written in that row before
       it is read, so only the power changes
   * - ``request`` dropped from the raise of the configuration handshake
       (``ldim_config_sync.sv`` line 53)
     - the copy is then refreshed for two or three more ``cfg_clk`` cycles
       of each handshake, while the pixel side may take it. In simulation the
       copy changes at one edge and is taken whole, so the latency of a write
       only shortens within what the specification allows
   * - ``start && !busy`` stuck at 0 in the logic of the level unit's
       ``write_addr`` (``ldim_level_unit.sv`` line 449)
     - ``write_addr`` loads only when ``scaled_ready`` is high, and that is
       low whenever the unit starts idle, because ``busy`` clears only after
       the last level has been written. The mutant changes no output in any
       reachable state

Netlist simulations
-------------------

Two simulations run on the routed netlist that ``make finish`` writes
(``6_final.v``, with ``ldim.def`` beside it), in the four-state simulator with
the kit's cell models (``FUNCTIONAL``, unit delay, no specify blocks). The
written netlist holds no fill, tap or decap instances, so it is simulated as it
stands. Both targets take the files as they are and never start the layout.

``make reset-sim-netlist`` runs the reset testbench, ``tests/reset/ldim_reset_tb.sv``,
on the netlist with the kit's SRAM models, as ``make reset-sim`` does on the
RTL. Every video output, ``cfg_ack``, ``cfg_rdata``, ``cfg_irq`` and
``led_valid`` must be known once the resets have been released. ``scan_out``
is not checked, because in the functional mode it carries the last flip-flop of
a chain, which may be a data register without a reset.

``make scan-sim`` runs ``tests/scan/ldim_scan_tb.sv`` with ``scan_mode`` and
``scan_en`` at 1, the SRAM cycle models of ``tb/models`` and random data on
every functional input, while the three functional clocks keep running, so that
a clock mux that let one through would show. Each chain is first filled with
1,024 unknown bits, so that every flip-flop is unknown when the pattern starts,
and then takes 1,024 alternating bits (with a phase of its own), 1,024 random
bits and 1,024 random bits more, one bit each 40 ns ``scan_clk`` cycle.
``scan_out`` is sampled before each rising edge. The length of a chain is the
shift at which its first known bit leaves it, and from there every bit must
equal the bit that went in that many shifts before. The target counts the
flip-flops of each chain in the routed DEF with ``scripts/check_scan.tcl`` and
passes them to the testbench, which fails on a length that differs, a wrong
bit or an unknown bit. The lockup latches add no shift, so the length is the
number of flip-flops.

The shift runs twice, first with the three reset pins held high, as a tester
holds them, then with them held low, where ``scan_mode`` alone must keep every
reset inactive.

``make scan-sim-case`` runs ``tests/cases/scan_sim_swapped_inputs.sh``, which
swaps the inputs of chains 2 and 5 in a copy of the netlist. The swap keeps
each chain's length, so only the data can show it, and the simulation must
fail on both. On the placed netlist of CI at ba7e776 it gave 1,722 wrong bits
on chain 2 and 1,724 on chain 5, and none on the others.

The routed netlist of commit ba7e776, rebuilt by ``make signoff`` (4,756
scan flip-flops, 14 lockup latches), gave the results below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops in the DEF
     - Length in the simulation
     - Lockup latches
     - Reset pins high
     - Reset pins low
   * - 0
     - 600
     - 600
     - 2
     - pass
     - pass
   * - 1
     - 592
     - 592
     - 0
     - pass
     - pass
   * - 2
     - 596
     - 596
     - 2
     - pass
     - pass
   * - 3
     - 593
     - 593
     - 0
     - pass
     - pass
   * - 4
     - 592
     - 592
     - 2
     - pass
     - pass
   * - 5
     - 593
     - 593
     - 2
     - pass
     - pass
   * - 6
     - 593
     - 593
     - 2
     - pass
     - pass
   * - 7
     - 597
     - 597
     - 4
     - pass
     - pass

Every chain passes with the reset pins high and low, with 2,472 to 2,480 bits
checked on each and none wrong or unknown. The reset simulation passes on the
RTL and on the same netlist.

An earlier netlist (08:30 on 20 December) failed the shift with the reset pins
low on the three chains that held the ten flip-flops of the five reset
synchronizers: ``ldim_reset_sync`` reset ``stage`` and ``synced`` directly from
``rst_in_n``, while ``scan_mode`` forced only its output. The specification
holds every reset inactive in the shift mode, so the RTL was changed (commit
d16ccc5) to mask the synchronizer's own reset with ``scan_mode``. CI runs both
passes on the placed netlist.

The swapped copy of that earlier netlist failed as it should, with 1,722 wrong
bits on each of chains 2 and 5 and none on the others.

Not covered
-----------

- Wrapping of the FRAMES counters at 65,535. The good-frame count needs 65,536
  error-free frames, 72.4 G ``pix_clk`` cycles, about four days at the
  bench's speed, and the skip count as many sets.
- More than 127 skipped sets, which needs 130 measured frames with the link
  stalled, 144 M cycles or about 11 minutes.
- Blanking shorter than the supported minimum.
- Capture in the scan flip-flops (``scan_en`` low with ``scan_mode`` high).
  Only the shift is simulated.
- The testbench's own runs on the synthesized and routed netlists beyond the
  sign-off's gate-level check, which passed on the layout of ba7e776.

Skip count mend
---------------

``rtl/`` and ``tb/`` hold the sources of the released base, from which make
rebuilds the frozen database. Revision 0x01 as it is handed off carries the
skip count mend of ``eco/skip_count.patch``, which changes the sequencer, the
model and the testbench in the copy that make builds under ``build/mend/``.
The model keeps a resend, the newest set made pending again by a link reset
after a stream had started it, apart from a set that no stream has started,
and counts only the latter as skipped. The ``ldim`` configurations of both
grades, CI and the case scripts run the mended bench on the mended RTL. On
the released RTL the mended bench fails in ``resets``, where FRAMES reads
0x0001_0002 for 0x0000_0002 after the link release at the level start.

The two link resets across a level run add two good frames to ``resets``, so
that run takes about 6.9 M cycles for 4.67 M, and its watchdog was raised
from 80 ms to 120 ms, about 1.3 times its end, as the other runs have. The
third window of the report that led to the mend (asserted 2,288 clocks after
the edge and released 5,612 after it) is not simulated, to save a frame.

Revision 0x02
-------------

Revision 0x02 is verified with the testbench and the model as patched by
``eco/skip_count.patch`` and then ``eco/level_hold.patch``, in the copy that
make builds under ``build/eco/``.
The patched model takes ``hold`` with the rest of the configuration at each
leading edge and takes the decision of *Cleobury-LDIM specification*, section
"Revision 0x02: level hold". CI applies the patch and runs the patched bench
on every landing, beside the mended bench on the mended RTL.

Patched testbench
~~~~~~~~~~~~~~~~~

The patched bench keeps every check of the released one except the two that
the change alters.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 0x01
     - Revision 0x02
   * - ID
     - reads 0x4C44_4D01
     - reads 0x4C44_4D02
   * - CTRL field mask
     - bit 1 unused, reads 0 after every write
     - bit 1 reads back as written

The bench keeps its four runs. Two held frames and a run after the hold need
two more frames in ``resets``, so the frame of 1,081 lines and its checks
moved from ``resets`` to ``frame_errors``, unchanged but for the expected
counts. The last four cases of the table below add a good frame and a frame
of 40 lines at the end of ``resets`` and of ``frame_errors``, about 15.6 ms
at 75 MHz in each. The link traffic of the mid-set case adds 300 words to
the count that ``frame_errors`` expects once ``enable`` has been cleared.
``workload`` takes TEMPORAL 0x1FF for its first set and 0x60 again for the
second, so that a filtered run still meets the temporal limit of 256, which
``resets`` no longer does with its 0xC0. Its activity for the power figures
therefore differs slightly from the released run.

.. list-table::
   :header-rows: 1
   :widths: 20 14 34 32

   * - Case
     - Run
     - Drives
     - Checks
   * - CTRL
     - ``register_port``
     - 1, 2, 3 and 0 written, and the four patterns of the register test.
     - CTRL reads ``{30'b0, hold, enable}`` after each write.
   * - ID
     - ``register_port``
     - Read in the register test.
     - 0x4C44_4D02.
   * - Hold before the first valid set
     - ``resets``, ``frame_errors``
     - ``hold`` set with ``enable`` while the levels are invalid, after power
       on and after a pixel-domain reset.
     - The first set is computed and sent.
   * - Hold in mid-traffic
     - ``resets``
     - ``hold`` kept set over two error-free frames with the levels valid and
       the video running.
     - No word is offered on the driver link, the model starts no level run,
       FRAMES counts both frames, and every output pixel matches the model.
   * - ``led_rst_n`` alone with ``hold`` set
     - ``resets``
     - A link reset in the third held frame.
     - The held set is sent again from zone 0, whole.
   * - Hold cleared
     - ``resets``
     - ``hold`` cleared after the held frames, TEMPORAL 0xC0.
     - The next set is filtered against the held one and matches the model.
   * - ``enable`` cleared with ``hold`` set
     - ``frame_errors``
     - ``enable`` cleared while a set is held.
     - CTRL reads 2, the levels and grid are invalid, the output is at unity
       gain and no new set is sent.
   * - ``cfg_rst_n`` alone with ``hold`` set
     - ``resets``
     - The reset in mid-traffic while held, and an access in the first cycle
       after it ends.
     - CTRL reads 0.
   * - ``pix_rst_n`` alone with ``hold`` set
     - ``resets``
     - Each of the two pixel-domain resets while held, with a CTRL read in
       the first ``cfg_clk`` cycle after it ends.
     - CTRL reads both bits set, and the first set after the reset is
       computed.
   * - ``led_rst_n`` with a word in flight while held
     - ``resets``
     - A link reset in the third held frame with the driver stalled, so that
       zone 0 of the held set is offered and the FIFO is full. The link
       reset of the ``led_rst_n`` row follows while the word is offered.
     - The offered word is dropped and never taken, and the held set is sent
       again from zone 0, whole.
   * - ``enable`` cleared in mid-set
     - ``frame_errors``
     - A link reset in frame 5 sends the held set again, and the driver
       stalls after 300 of its words, across the edge that clears
       ``enable`` in the row of ``enable`` cleared with ``hold`` set.
     - STATE shows the streamer busy after that edge. When the driver takes
       words again the set is completed in order, and no word is offered
       after it while ``enable`` is clear.
   * - Hold before the first set after ``enable`` is set again
     - ``frame_errors``
     - ``enable`` and ``hold`` set in one write after the edge that cleared
       ``enable``, then the good frame 7.
     - The first set is computed with the spatial filter only and sent
       whole, and frame 8 is compensated with it.
   * - CTRL write in the capture window
     - ``resets``
     - CTRL cleared (``enable`` and ``hold``) while the set is held, with
       ``cfg_ack`` 4 ``cfg_clk`` cycles before the leading edge that ends
       the good frame 7.
     - The model takes the value that STATE bit 0 shows for that edge, with
       both fields together. No word is offered on the driver link, and
       STATE, FRAMES and the pixels of frame 8 match the model.

The configuration handshake raises its request every 6 ``cfg_clk`` cycles
and copies the registers there, and the pixel domain loads its pending copy
27 to 40 ns later at 75 MHz. A write acknowledged more than 7 cycles (280 ns)
before a leading edge is therefore always taken there, and one acknowledged
less than about 60 ns before it never is. In between, the phase of the
handshake decides. The bench's other writes at an edge are acknowledged 30
cycles before it and within one cycle of it, so only the capture-window case
lies in that span. The edge took neither field at either grade, so the set
stayed held. A write of ``hold`` that changes no other field cannot show the
order of the two fields, which is why the case also clears ``enable``.

The bench fails on the released RTL: ``register_port`` at the first read of
the ID (``register 000 reads 4c444d01, expected 4c444d02``) and ``resets`` on
CTRL and, at 46.69 ms, on a word sent in the first held frame.

In the change's sign-off (run ``26_eco_closure``) the four runs passed at
both grades' periods, in 162 s of simulation at 75 MHz and 149 s at 90 MHz
(released bench on the base: 131 s and 128 s). With the four later cases the
bench passed at both grades (``signoff run signoff/eco/ldim.toml --only
design,bench``) in 168 s of simulation at 75 MHz and 144 s at 90 MHz, with the
two grades run side by side, and in the whole sign-off of run
``28_release_1_4_1`` in 152 s at 75 MHz and 141 s at 90 MHz. ``resets`` had ended at 77 of its 80 ms, so it
and ``frame_errors`` were given 120 ms, about 1.3 times their new end at
75 MHz as for ``workload``.

.. list-table::
   :header-rows: 1

   * - Run
     - Watchdog
     - End at 75 MHz
     - End at 90 MHz
   * - ``workload``
     - 60 ms
     - 45.02 ms
     - 37.52 ms
   * - ``frame_errors``
     - 120 ms
     - 89.15 ms
     - 74.30 ms
   * - ``resets``
     - 120 ms
     - 92.49 ms
     - 77.08 ms
   * - ``register_port``
     - 2 ms
     - 0.80 ms
     - 0.79 ms

``make eco-bench-cases`` runs ``tests/cases/eco_hold_cases_mutants.sh``,
which shows that each of the four later cases fails on a faulty design. It
builds four copies of the patched RTL under ``build/eco-bench-cases/``, each
with one line changed, runs the case's run on each at 75 MHz, and passes only
if every run fails with the case's own message. It passed with these first
messages:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Faulty copy
     - Message
   * - CTRL write in the capture window
     - ``ldim_config_sync``: the active copy takes ``hold`` from CTRL at the
       capture instead of from the pending copy.
     - ``unexpected word zone 0 level 4095, no set due`` (``resets``)
   * - Hold before the first set after ``enable`` is set again
     - ``ldim_sequencer``: ``hold`` acts when the levels are valid or the
       last level run was a first run, so a hold outlasts ``enable``
       cleared.
     - ``after the first set since enable was set again: level set 1 still
       due on the link (0 words of it received)`` (``frame_errors``)
   * - ``enable`` cleared in mid-set
     - ``ldim``: the streamer is also reset while the configuration in force
       has ``enable`` clear.
     - ``register 00c reads 00000008, expected 00000018`` at the edge, then
       ``after enable was cleared in mid-set: level set 0 still due on the
       link (309 words of it received)`` (``frame_errors``)
   * - ``led_rst_n`` with a word in flight while held
     - ``ldim_sequencer``: a link reset marks the newest set pending only
       while ``hold`` is clear.
     - ``no word of the held set in flight before the link reset: valid 0, 0
       words taken`` (``resets``)

The copy of the last row also fails the link reset of frame 1 in
``resets`` (``100 words received, expected 400``), since ``hold`` is set
there too. The other three fail no check before their own case.


Coverage and mutants of revision 0x02 are measured on the patched RTL by the
change's own sign-off, with the bars of the base.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
   * - Lines
     - 90%
   * - Branches
     - 90%
   * - Mutants over all modules
     - 26 of 30 caught
   * - Mutants in control logic
     - 14 of 20 caught

The change's sign-off measured 98.6% of lines and 98.7% of branches, and 28
of 30 mutants caught, 18 of 20 in control logic, at both grades (run
``26_eco_closure``), and the same with the four later hold cases (run
``28_release_1_4_1``, whole sign-off with ``--record``). The survivors are
those of the base in the table above. The drawn mutant of the
new decision, ``!(hold && levels_valid)`` stuck at 1 so that ``hold`` is
ignored, is caught by ``resets``.


Checks of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside its sign-off, the change's layout is held to the checks below. Each is
also run once on a bad copy of its input, given in the last column, and must
fail there.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Holds
     - Bad input
   * - Scan check
     - The chains and their lengths are those of revision 0x01. The four used
       spare flip-flops are counted apart by name, as the unused ones are, and
       no spare flip-flop is on a chain.
     - One used spare flip-flop stitched into a chain.
   * - Floorplan check of the final layout
     - Reports the spares used and left, by cell and in all, and that every
       spare kept its master and its place from the base.
     - One used spare moved by one site.
   * - Clock report of the change
     - Skew within the specification's limits, SRAM clock pins included, and
       the latest sink at least 50 ps under the 3.5 ns limit, in both modes
       at every corner, with the four new sinks.
     - A used flip-flop's clock pin moved to a leaf that arrives late.
   * - Layer comparison of the GDS
     - An XOR of the base's and the change's GDS, layer by layer, lists the
       layers that differ. It fails if any layer other than mcon, met1 to
       met4 and the vias between them differs, so li1 and every layer under
       it must be equal, as must via4 and met5.
     - One poly shape added to a copy of the change's GDS.

Each check passed on the change's layout (run ``26_eco_closure``): the scan
check with the chains of revision 0x01 and the four used flip-flops apart,
the floorplan check with all 90,170 cells of the base kept and 16 spares used
(15 wired in and group 16's tie cell), the clock report at every corner in
both modes with the latest sink at 3.329 ns, and the XOR with eight layers
differing, all between mcon and met4. ``make eco-checks-cases`` runs each on
its bad input, and each failed there: a used flip-flop put on chain 0, a
spare moved by one site and another resized, a leaf buffer weakened (pix skew
0.882 ns at ss), and poly and li1 shapes added; a met2 shape added passed.


The scan shift simulation and the four-state reset simulation run on the
change's routed netlist as on the base's. The faults that scan does not cover
in revision 0x02 are listed in *Cleobury-LDIM specification*, section
"Revision 0x02: level hold", under "Scan".
