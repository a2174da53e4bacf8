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
releases them at different times.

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
     - Figures, "Configuration", "Level banks and streaming", R8, R9, S1
   * - ``frame_errors``
     - A short line (958 clocks) and a long line (964 clocks), an early vertical
       sync after 60 lines, a duplicate vertical sync 23,000 clocks after the one
       before, then a frame of 3,050 lines without vertical sync, which is late
       at its 1,081st line and missing at 1,500,000 and 3,000,000 clocks. The
       link is stalled from before the only level set until the late error.
     - Each STATUS bit as it is raised, ``cfg_irq`` with the bit enabled and
       masked, write-one-to-clear. No level update after any erroneous frame,
       and the pixels during and after the errors compensated from the one set.
       The missing error is raised, cleared and raised again while no frame
       starts.
     - "Frame checks", R6, S3
   * - ``resets``
     - Each reset alone in mid-frame: ``led_rst_n`` with the link stalled and
       the FIFO full, and ``led_ready`` high at the release; ``cfg_rst_n`` with
       a register read held across the release; ``pix_rst_n`` for 37 clocks with
       the video running. Then ``enable`` is set again with other settings and
       the identity curve.
     - The set resent from zone 0 after the link reset. Registers at reset values
       and tables kept after the register reset. Unity gain and a silent link
       until the frame after the first measured frame, FRAMES and ROW_CYCLES 0,
       a first level run without the temporal term, and no STATUS bit from any
       reset.
     - "Start-up and reset", R4, R5, S1, S2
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
- FRAMES counts every error-free frame, whether or not ``enable`` was set.
- After a reset the newest level bank is bank 0, so the first set is written to
  bank 1.
- After a link reset the newest set is sent again only while the levels are
  valid.
- The missing timer runs from the first leading edge after a pixel reset.
- A second leading edge within 22,000 clocks of the one before, while the
  blanking sequence still runs, is not specified. The duplicate vertical sync
  of the ``frame_errors`` run comes 23,000 clocks after the one before.

Run time
--------

A frame takes 1,104,000 clocks, and the kit's SRAM models, which schedule
delayed events at every clock edge, hold the simulation to between 180,000 and
250,000 ``pix_clk`` cycles a second, depending on the load of the machine. The
late frame and the missing vertical sync share one frame, and the link stall
and the capture writes share the workload run, to save frames. The times below
are those of one sign-off run. Three sign-off runs took 54 s, 41 s and 45 s in
all, so the runs are at or over the 40 s that gate-level simulation and mutation
testing allow for.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pix_clk`` cycles
     - Time
   * - ``workload``
     - 3.36 M
     - 15.4 s
   * - ``frame_errors``
     - 4.35 M
     - 19.3 s
   * - ``resets``
     - 2.46 M
     - 10.0 s
   * - ``register_port``
     - 0.06 M
     - 0.3 s
   * - total
     - 10.23 M
     - 45.0 s

Not covered
-----------

- An error event and a write of 1 to its STATUS bit in the same cycle.
- A table write while the engine reads the same word.
- A frame with a late error and no missing error that ends at 1,081 lines.
- Wrapping of the FRAMES counters at 65,535.
- Blanking shorter than the supported minimum.
