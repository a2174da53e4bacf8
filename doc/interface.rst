Cleobury-LDIM interface
=======================

This document specifies what is seen at the ports of ``ldim`` and in its
registers. The function behind them is specified in ``plan.rst``.

Two revisions of the block are in use. Revision 0x01 is the block of releases
1.0 to 1.3. Revision 0x02 is release 1.4, which adds the level hold (CTRL bit
1, section "Level hold") and is made in metal alone on the base layers of
release 1.3. The two revisions behave the same at every port in both speed
grades, except for CTRL bit 1 and the value of the ID register.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - ID
     - Releases
     - Change
   * - 0x01
     - 0x4C44_4D01
     - 1.0 to 1.3
     -
   * - 0x02
     - 0x4C44_4D02
     - 1.4
     - level hold, CTRL bit 1

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     - 
     - west
     - pixel clock, 75 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - west
     - pixel-domain reset, active low
   * - ``vin_de``
     - in
     - 1
     - ``pix_clk``
     - west
     - input data enable
   * - ``vin_hsync``, ``vin_vsync``
     - in
     - 1 each
     - ``pix_clk``
     - west
     - input syncs, active high
   * - ``vin_data``
     - in
     - 60
     - ``pix_clk``
     - west
     - two pixels, even pixel in bits 29:0
   * - ``vout_de``
     - out
     - 1
     - ``pix_clk``
     - east
     - ``vin_de`` delayed by 12 clocks
   * - ``vout_hsync``, ``vout_vsync``
     - out
     - 1 each
     - ``pix_clk``
     - east
     - syncs delayed by 12 clocks
   * - ``vout_data``
     - out
     - 60
     - ``pix_clk``
     - east
     - compensated pixels, 0 while ``vout_de`` is low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - notch
     - register port clock, 25 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - notch
     - register-domain reset, active low
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - notch
     - transfer request, write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - notch
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - notch
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - notch
     - transfer done, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - notch
     - read data, valid with ``cfg_ack``, 0 otherwise
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - notch
     - interrupt, active high
   * - ``led_clk``
     - in
     - 1
     - 
     - north
     - driver link clock, 30 MHz
   * - ``led_rst_n``
     - in
     - 1
     - async
     - north
     - driver-link reset, active low
   * - ``led_valid``
     - out
     - 1
     - ``led_clk``
     - north
     - a zone level is offered
   * - ``led_ready``
     - in
     - 1
     - ``led_clk``
     - north
     - the driver takes it
   * - ``led_zone``
     - out
     - 10
     - ``led_clk``
     - north
     - zone index, row x 32 + column
   * - ``led_level``
     - out
     - 12
     - ``led_clk``
     - north
     - zone level
   * - ``scan_clk``
     - in
     - 1
     - 
     - west
     - test clock, shift mode only; beside ``pix_clk`` and the root clock
       muxes
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - 0 in the functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - south
     - chain inputs and outputs

Video ports
-----------

The video ports have no backpressure. The input timing, the frame checks and
the output are specified in ``plan.rst``. While ``pix_rst_n`` is asserted,
``vout_de``, the syncs and ``vout_data`` are 0. After the release the outputs
carry the inputs sampled from the third rising edge of ``pix_clk`` on, 12
clocks late, and are 0 before.

Register port
-------------

The register port is word addressed. A transfer starts at a rising edge of
``cfg_clk`` where ``cfg_req`` is high and the block did not drive ``cfg_ack``
in the cycle before. The requester holds ``cfg_req``, ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` until it sees ``cfg_ack``. The block drives ``cfg_ack`` high
for exactly one cycle, which starts at the first edge after the start for a
register and at the third edge after the start for a table word. In that
cycle ``cfg_rdata`` carries the read data of a read and is 0 for a write. It
is 0 in every other cycle. A write has taken effect by the edge that raises
``cfg_ack``.

Because the block ignores ``cfg_req`` in the cycle after ``cfg_ack``, a
requester that sees ``cfg_ack`` one edge late never repeats a transfer, and
back-to-back transfers take at least two cycles each.

While ``cfg_rst_n`` is asserted and until its release has been synchronized,
no transfer starts and ``cfg_ack``, ``cfg_rdata`` and ``cfg_irq`` are 0. A
request that is held across the release starts at the third rising edge of
``cfg_clk`` after the release, or at the fourth if the release falls on an
edge.

Register map
------------

Unused bits read as 0 and ignore writes. Addresses that are neither registers
nor table windows read as 0, ignore writes, and are acknowledged as registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C44_4D01 (revision 0x01), 0x4C44_4D02 (revision 0x02)
     - bits 7:0 revision, 31:8 0x4C_444D
   * - 0x001
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 ``enable``, bit 1 ``hold`` (revision 0x02 only)
   * - 0x002
     - STATUS
     - RW1C
     - 0x0000_0000
     - bit 0 early, bit 1 late, bit 2 missing, bit 3 line length
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - bits 3:0, one for each STATUS bit
   * - 0x004
     - BLEND
     - RW
     - 0x0000_0080
     - bits 7:0 ``blend``
   * - 0x005
     - SPATIAL
     - RW
     - 0x0010_2040
     - bits 7:0 ``center``, 15:8 ``edge``, 23:16 ``corner``
   * - 0x006
     - TEMPORAL
     - RW
     - 0x0000_0040
     - bits 8:0 ``temporal``
   * - 0x007
     - LEVEL_MIN
     - RW
     - 0x0000_0000
     - bits 11:0 ``level_min``
   * - 0x008
     - SPREAD
     - RW
     - 0x0000_000C
     - bits 4:0 ``spread_shift``
   * - 0x009
     - GAIN_MAX
     - RW
     - 0x0000_4000
     - bits 15:0 ``gain_max``, 4.12 fixed point
   * - 0x00A
     - CLIP
     - RW
     - 0x0040_0380
     - bits 9:0 ``knee``, 23:16 ``slope``
   * - 0x00B
     - FRAMES
     - RO
     - 0x0000_0000
     - bits 15:0 error-free frames, whether or not ``enable`` is set, 31:16
       skipped level sets
   * - 0x00C
     - STATE
     - RO
     - 0x0000_0000
     - bit 0 ``enable`` taken, 1 levels valid, 2 grid valid, 3 newest bank,
       4 streamer busy (from the start of a set until its last zone has
       entered the FIFO)
   * - 0x00D
     - ROW_CYCLES
     - RO
     - 0x0000_0000
     - bits 13:0 longest grid row in ``pix_clk`` cycles
   * - 0x300 to 0x3FF
     - CURVE
     - RW
     - undefined
     - segment s at 0x300 + s: bits 15:0 ``base``, 31:16 ``slope``
   * - 0x400 to 0x5FF
     - COEF0
     - RW
     - undefined
     - lanes 0 and 1: word a at 0x400 + a, lane 0 in bits 15:0
   * - 0x600 to 0x7FF
     - COEF1
     - RW
     - undefined
     - lanes 2 and 3, likewise
   * - 0x800 to 0x9FF
     - COEF2
     - RW
     - undefined
     - lanes 4 and 5, likewise

CTRL, BLEND, SPATIAL, TEMPORAL, LEVEL_MIN, SPREAD, GAIN_MAX and CLIP form the
configuration that the pixel domain takes at each vertical sync (``plan.rst``,
"Configuration"). Reading them returns the value written, at once. CTRL reads
as ``{30'b0, hold, enable}`` in revision 0x02. In revision 0x01 bit 1 is
unused, so it reads as 0 and ignores writes.

FRAMES, STATE and ROW_CYCLES are copies of pixel-domain state, at most 2 us old.
After a ``cfg_rst_n`` release they read 0 until the next copy, which comes
within 2 us. The FRAMES counters, STATE and ROW_CYCLES return to 0 on a
pixel-domain reset. The newest bank is then bank 0, so the first level run
writes bank 1. The counters wrap at 65,535.

``cfg_irq`` is high while any STATUS bit and its IRQ_ENABLE bit are both set.
Outside resets, a frame error sets its STATUS bit within 2 us.

Coefficient words 507 to 511 of each table are not used by the engine but can
be written and read. Table contents are undefined after power-up and are kept
through every reset.

Driver link
-----------

The link transfers one zone level at each rising edge of ``led_clk`` where
``led_valid`` and ``led_ready`` are both high. While ``led_valid`` is high and
``led_ready`` is low, ``led_zone`` and ``led_level`` hold. A set is sent as
zones 0 to 575 in order. The driver may hold ``led_ready`` low for any time.

``led_valid`` is low while either ``led_rst_n`` or ``pix_rst_n`` is asserted and
until both releases have been synchronized. A reset of either domain drops an
offered word that was not taken.

Level hold
----------

In revision 0x02, CTRL bit 1 (``hold``) keeps the zone levels at the newest
set. ``hold`` is taken by the pixel domain with every other configuration
field at a vertical sync leading edge and acts from the vertical blanking
that starts at that edge. While the configuration in force has ``hold`` set
and a level set is valid:

- no level run starts, so the newest set stays in use and no new set is sent
  on the driver link,
- the grid is computed every frame from the held set, so the pixels stay
  compensated for the levels that were sent to the driver,
- the statistics are measured as before, and FRAMES counts every error-free
  frame.

A set that was already pending or being sent when ``hold`` took effect is
still sent whole. BLEND, SPATIAL, TEMPORAL and LEVEL_MIN act only on a level
run, so they have no effect while held. SPREAD, GAIN_MAX, CLIP and the tables
act on the grid and the pixels, and take effect as in revision 0x01.

When ``hold`` is cleared, the first error-free frame whose configuration has
it clear runs the level unit with the temporal filter against the held set,
which is the previous set for that run, and the new set is sent as usual.

``hold`` has no effect while no level set is valid. The first set after a
pixel-domain reset, or after ``enable`` is set, is therefore always computed
and sent, and it is held from the next vertical sync on. Clearing ``enable``
clears the levels and the grid whatever ``hold`` says.

.. list-table:: Hold with a reset or ``enable`` cleared
   :header-rows: 1

   * - Case
     - Outcome
   * - ``pix_rst_n`` alone with ``hold`` set
     - CTRL keeps both bits. The pixel domain's copy of the configuration is
       at reset values, ``hold`` clear, until the first vertical sync after the
       release (V1) takes the registers again. A V1 less than 1 us after the
       release may take the reset values. The levels are invalid after
       the reset, so ``hold`` has no effect on the first level run. As in
       revision 0x01, the frame from V1 to V2 is measured and, if error-free,
       its set is computed with the spatial filter only and sent. From V3 on,
       while ``hold`` stays set, no level run starts and that set is held.
   * - ``cfg_rst_n`` alone with ``hold`` set
     - CTRL returns to 0, so ``hold`` and ``enable`` both clear. The reset
       values count as a register write acknowledged at the fourth rising
       edge of ``cfg_clk`` after the release, and the pixel domain takes them
       at a vertical sync as it takes such a write. From that sync the levels
       and the grid are invalid, the output is at unity gain from the frame
       after it, and no set is sent. Software
       sets ``enable``, and ``hold`` where wanted, again. The first set is then
       computed before any hold applies.
   * - ``led_rst_n`` alone with ``hold`` set
     - Once both link resets have been synchronized, the stream starts at
       zone 0 of the newest set, which is the held set, so the driver receives
       the held set again, whole. The levels, the grid and the pixels are not
       affected.
   * - ``enable`` cleared with ``hold`` set
     - At the vertical sync that takes it, the levels and the grid are marked
       invalid and a pending set is dropped, as with ``hold`` clear. The output
       is at unity gain from the next frame. When ``enable`` is set again, the
       first error-free frame gives a first run (spatial filter only), whose
       set is sent and then held while ``hold`` stays set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and an engine read of the same SRAM word in one cycle
     - The engine reads the old or the new word, or an undefined value, for
       that read only. Tables are written while ``enable`` is clear, when the
       engine does not run. A write while it runs can disturb the grid of the
       frame in which it is made.
   * - A register write and the configuration capture at a vertical sync
     - A write acknowledged at least 24 ``cfg_clk`` cycles before the leading
       edge is taken there. One acknowledged after it is not. Otherwise the
       order is free, and the write is taken at that edge or the next, with all
       its fields together. An edge that takes a write takes every write
       acknowledged before it.
   * - An error event and a write of 1 to clear its STATUS bit in one cycle
     - The bit stays set.
   * - A reset of one domain and a handshake in flight
     - No event is created and no configuration field is changed by the reset
       itself. An event in flight may be lost.
   * - A new level set while the stream is stalled
     - The stream completes the set it holds. The newest set is then sent from
       zone 0, and every set that was superseded before it started is counted
       in FRAMES as skipped.
   * - A read and a write of one register in one transfer
     - Not possible: a transfer is a read or a write.
   * - A write of ``hold`` and the configuration capture at a vertical sync
       (revision 0x02)
     - As for any register write. The set taken at an edge decides that
       edge's blanking, so a ``hold`` taken at the edge that ends an
       error-free frame stops the level run of that blanking. ``hold`` and
       ``enable`` written in one transfer are always taken together.
   * - ``hold`` set and cleared again between two captures (revision 0x02)
     - Only a value that a capture takes acts. A hold that no capture took
       has no effect.
   * - ``hold`` taking effect while a set is pending or being sent
       (revision 0x02)
     - The set is sent whole. No new set is computed while held.
   * - A ``led_rst_n`` release while a set is held (revision 0x02)
     - The held set is sent again from zone 0, as after any link reset while
       the levels are valid.
