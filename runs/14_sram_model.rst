SRAM cycle models against the kit's models
==========================================

The sign-off simulates the eight SRAM macros with the cycle models of
``tb/models`` in its RTL, gate-level and testbench runs. ``make sram-model``
checks them against the kit's own Verilog models of
``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``,
which are read from the installed PDK at run time. The kit's modules are
renamed in a copy in the build folder, because both sets define the same
module names. Their ``VERBOSE`` parameter is set to 0 at the instance, and
their delays (``DELAY`` of 3 and ``T_HOLD`` of 1) are kept, in units of 1 ns.

Set-up
------

The testbench ``sram_compare_tb`` holds four pairs, each of one cycle model
and one kit model on the same inputs. Each size runs once with port 0 on
``cfg_clk`` (40 ns) and port 1 on ``pix_clk`` (13.333 ns), as the coefficient
and curve tables are clocked, and once with both ports on ``pix_clk``, as the
statistics, level and grid memories are. ``pix_clk`` drifts 1 ps a ``cfg_clk``
cycle against ``cfg_clk``. Every 500 ``pix_clk`` cycles its high phase is
stretched to place the next falling edge exactly on a falling edge of
``cfg_clk``, 1 to 150 ps after one (which the drift then closes), within 3 ns
of one, or anywhere.

After one pass that writes every word, port 0 is idle in 12% of its cycles,
writes in 43% (two thirds of them with a random byte mask) and reads in 45%.
Port 1 reads in 80% of its cycles. Its address is the word that port 0 takes at
the same edge, the word on port 0 now, the word it last wrote, one of four hot
words, or any word. Both outputs of both models are compared at every rising
edge of their clock, where the SRAM wrappers of the design capture them, and
every read is also checked against the words written. A collision is a port 0
write and a port 1 read of one word, timed at the falling edges where both
models write and read the array.

Results
-------

The run of 627d5e5 (seed 1, 1,000,000 ``pix_clk`` cycles, 4 s) passed::

   SRAM MODEL PASS 1000000 pix_clk cycles

.. list-table::
   :header-rows: 1

   * - Pair
     - Port 0 reads
     - Writes (masked)
     - Read after write
     - Port 1 reads
     - Same edge
     - Within 3 ns
     - Within 13.333 ns
     - Mismatches
   * - 1k, ``cfg_clk`` and ``pix_clk``
     - 150,472
     - 144,942 (90,277)
     - 4,212
     - 799,959
     - 62
     - 16,251
     - 24,149
     - 0
   * - 1k, ``pix_clk``
     - 450,164
     - 429,861 (268,411)
     - 12,696
     - 800,584
     - 101,154
     - 0
     - 84,547
     - 0
   * - 2k, ``cfg_clk`` and ``pix_clk``
     - 150,731
     - 144,482 (90,062)
     - 4,173
     - 799,618
     - 71
     - 16,069
     - 23,988
     - 0
   * - 2k, ``pix_clk``
     - 449,341
     - 430,949 (269,402)
     - 12,459
     - 800,071
     - 100,067
     - 0
     - 83,993
     - 0

Read after write counts port 0 reads of the word written in the cycle before.
Every port 0 write cycle was also compared (unknown output in both models).
The collision columns exclude one another. Seeds 2 and 3 passed as well, with
47 to 64 same-edge collisions in each crossing pair. The kit's models printed
359,957 warnings of a write and a read of one word, which the target counts.

The comparison fails, as it must, on a copy of the cycle models whose port 1
takes the word at the rising edge (``make sram-model-case``). Only the crossing
pairs see it, at reads whose word is written inside the ``pix_clk`` high phase::

   pair 1k cfg/pix: mismatches 0 on port 0 and 1148 on port 1, wrong reads 0 on port 0 and 1148 on port 1
   pair 2k cfg/pix: mismatches 0 on port 0 and 1182 on port 1, wrong reads 0 on port 0 and 1182 on port 1

The difference
--------------

The models differ at one point. A port 1 read on the very falling edge at which
port 0 writes its word gets the old word from the cycle model, which writes the
array with a nonblocking assignment. The kit's model writes with a blocking
assignment in one block and reads in another, so it gives the old or the new
word by the order in which the simulator runs the two blocks. An example from
the run::

   TIE 1k cfg/pix port 1 at 917766.667 ns: read of word 164 at the falling edge of its write, old cd471a9a, new cdc1ed85, project cd471a9a, kit cdc1ed85

.. list-table:: Reads at the falling edge of a write of their word, seed 1
   :header-rows: 1

   * - Pair
     - Cycle model, old word
     - Kit model, old word
     - Kit model, new word
   * - 1k, ``cfg_clk`` and ``pix_clk``
     - 60
     - 37
     - 23
   * - 2k, ``cfg_clk`` and ``pix_clk``
     - 70
     - 36
     - 34
   * - 1k, ``pix_clk``
     - 96,991
     - 96,991
     - 0
   * - 2k, ``pix_clk``
     - 95,735
     - 95,735
     - 0

With one clock on both ports the kit's model gave the old word every time in
the project's simulator. Between the two clocks its word followed the edge that
was scheduled first. In a run instrumented for it, all 73 reads whose
``pix_clk`` edge ended a stretched high phase got the old word, and all 57
whose edge ended a normal 6.666 ns phase, scheduled after the ``cfg_clk`` edge,
got the new one. For a table write and an engine read of one word in one
cycle, Cleobury-LDIM interface (Where requests meet) allows the old word, the
new word or an undefined value. The testbench therefore passes either word
at that edge and counts a split between the models.

The timing within a cycle differs too, without changing what the design
captures. The kit's read data appears 3 ns after the falling edge and turns
unknown 1 ns after the next rising edge. The cycle model's appears at the
falling edge and turns unknown at the rising edge. Both hold the read word at
the rising edge of their clock.

Effect on the sign-off's runs
-----------------------------

The four runs of the design's testbench (``workload``, ``frame_errors``,
``resets``, ``register_port``) were run once on the RTL of 1778e38, with the
kit's cell models as the reset simulation reads them and with
``tests/sram/sram_collision_monitor.sv`` bound to both SRAM wrappers. All four
passed. No SRAM saw a port 0 write and a port 1 read of one word on the same
edge, or within 13.333 ns. The closest approaches over the four runs were these.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clocks
     - Closest same-word write and read
   * - ``u_stats_ram``
     - ``pix_clk``
     - 40.002 ns
   * - ``u_level_ram0``
     - ``pix_clk``
     - 53.336 ns
   * - ``u_level_ram1``
     - ``pix_clk``
     - 47.43 us
   * - ``u_grid_ram``
     - ``pix_clk``
     - 8.68 us
   * - ``u_coef_ram0`` to ``u_coef_ram2``
     - ``cfg_clk`` and ``pix_clk``
     - 1.39 ms
   * - ``u_curve_ram``
     - ``cfg_clk`` and ``pix_clk``
     - 1.71 ms

The netlist runs take the same traffic, and their clock trees delay an edge by
a few nanoseconds, against a smallest gap of three ``pix_clk`` cycles. The
difference at a shared edge therefore cannot arise in the sign-off's
gate-level or testbench runs, and the cycle models give them the same reads as
the kit's models would. The timing within a cycle matters only where a capture
flip-flop is clocked apart from its macro. Clocked later, it sees the cycle
model's data turn unknown 1 ns before the kit's, so the cycle model is the
stricter of the two. It is the more lenient one only for a flip-flop clocked
more than 3.667 ns (half the ``pix_clk`` period less 3 ns) before its macro.
The routed netlist of 8a53ade passed the sign-off's gate-level runs with the
cycle models.

Not run
-------

The comparison ran in the project's simulator only, not in Verilator, in
which the sign-off runs the testbench. The kit's outcome at a shared edge may
differ there, while the cycle model's does not. The monitor ran on the RTL and
not on a routed netlist. ``sram-model`` and ``sram-model-case`` take 4 s and
1.3 s but are not yet steps of CI.
