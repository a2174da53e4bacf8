Cleobury-LDIM specification
===========================

Cleobury-LDIM is the local-dimming and pixel compensation block of a full-HD TV
timing controller. It sits between the video receiver and the panel formatter.
It measures each of the 32 x 18 LED zones of a 1920 x 1080 panel, computes a
12-bit backlight level for every zone once a frame, sends the levels to the
backlight driver, and scales every pixel by the reciprocal of the backlight
luminance that those levels produce at that pixel.

The block is one flat level named ``ldim`` in sky130 (sky130_fd_sc_hd and the
kit's dual-port SRAM macros). Its main clock is ``pix_clk`` at 75 MHz. The
ports, registers and link protocols are specified in ``interface.rst``. This
document specifies the function bit-exactly, the timing of the frame, start-up
and reset, and the floorplan and clocking. The reference model in ``tb/`` is
written from this document.

Data flow
---------

Video enters at two pixels per clock. The statistics unit accumulates the
maximum and the sum of max(R, G, B) for every zone into the statistics SRAM.
After the vertical sync that ends an error-free frame, the level unit blends
each zone's maximum and mean, filters the result over the 3 x 3 neighbouring
zones and against the previous frame, and writes 576 levels into one of two
level SRAM banks. The level streamer sends each new set of levels to the
backlight driver through an asynchronous FIFO.

The light-spread engine convolves the levels with a point-spread function 13
zones wide and 13 zones high. It produces a luminance grid of 192 x 108 samples
at a 10-pixel pitch, one grid row at a time, passes each sample through a gamma
curve, and writes it into a grid SRAM that holds three rows. The pixel path
interpolates the grid at every pixel, takes the reciprocal of the luminance as
the gain, scales each color, and soft-clips the result above a knee.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Video timing
     - ``ldim_video_timing``
     - pix
     - positions, frame checks, matched delay of DE and syncs
   * - Statistics
     - ``ldim_statistics``
     - pix
     - per-zone maximum and sum, read-modify-write in the statistics SRAM
   * - Sequencer
     - ``ldim_sequencer``
     - pix
     - vertical-blanking sequence, grid-row schedule, level bank ownership
   * - Level unit
     - ``ldim_level_unit``
     - pix (gated)
     - blend, 3 x 3 spatial filter, temporal filter
   * - Light-spread engine
     - ``ldim_spread_engine``
     - pix (gated)
     - six MAC lanes, curve lookup, grid writes
   * - Pixel path
     - ``ldim_pixel_path``
     - pix
     - interpolation, reciprocal, color scaling, soft clip
   * - Level streamer and link
     - ``ldim_level_streamer``, ``ldim_async_fifo``, ``ldim_driver_link``
     - pix, led
     - level stream to the backlight driver
   * - Register file
     - ``ldim_register_file``, ``ldim_config_sync``, ``ldim_status_sync``
     - cfg, pix
     - registers, table windows, interrupt, crossings

Video format and timing
-----------------------

A pixel word is ``{red[9:0], green[9:0], blue[9:0]}``. Each clock carries a pair
of pixels in ``vin_data[59:0]``, the even pixel in bits 29:0 and the odd pixel in
bits 59:30. The clock index within an active line is c (0 to 959), and the pixel
columns are x = 2c and x = 2c + 1. The active line index within the frame is y
(0 to 1079).

``vin_de`` marks active clocks. An active line is a maximal run of clocks with
``vin_de`` high. ``vin_vsync`` and ``vin_hsync`` are active high. The leading
edge of vertical sync is a clock where ``vin_vsync`` is high and was low in the
clock before. Horizontal sync is passed through and not otherwise used.

.. list-table:: Frame timing
   :header-rows: 1

   * - Quantity
     - Nominal
     - Supported
   * - Active clocks per line
     - 960
     - exactly 960
   * - Active lines per frame
     - 1080
     - exactly 1080
   * - Clocks per line
     - 1100
     - at least 1000 (``vin_de`` low for at least 40 clocks between lines)
   * - Lines per frame
     - 1125
     - any, within the longest frame
   * - Last active clock to vertical sync leading edge
     - 4 lines
     - at least 40 clocks
   * - Vertical sync leading edge to first active clock
     - 41 lines (45,100 clocks)
     - at least 24,000 clocks
   * - Longest frame (leading edge to leading edge)
     - 1,237,500 clocks
     - at most 1,500,000 clocks

Blanking shorter than these minimums is not supported. The syncs and DE still
follow at the fixed latency, but the output data is undefined up to the next
correct vertical blanking. The level set of a frame with such blanking is
undefined as well, and the temporal filter carries it into later sets.

The outputs ``vout_de``, ``vout_hsync``, ``vout_vsync`` and ``vout_data`` are the
inputs delayed by exactly 12 clocks. The latency does not depend on data,
registers, errors or the state of the levels. While ``vout_de`` is low,
``vout_data`` is 0.

Statistics
----------

For every active pixel, the statistics value is v = max(R, G, B), 10 bits. Zone
(zr, zc) contains the pixels with y div 60 = zr and c div 30 = zc, that is 60
columns by 60 lines. For each zone the unit accumulates:

- ``max``, the largest v in the zone (10 bits),
- ``sum``, the sum of v over the zone's 3,600 pixels (22 bits),
- ``mean`` = min(1023, (sum x 4661) >> 24), computed when the zone is complete.

Clocks with c >= 960 and lines with y >= 1080 are not counted. Measurement
starts at the first active line after a vertical sync leading edge. Each zone
row is accumulated line by line in 32 accumulator words of the statistics SRAM,
and the finished {max, mean} pairs of each zone row are packed into the same
SRAM (see "Memories"). A zone row's results are complete within 16 clocks after
the end of its last line.

Level unit
----------

The level unit runs once after the vertical sync leading edge that ends an
error-free frame (see "Frame checks"), when the configuration taken at that
edge has ``enable`` set. It reads the statistics of that frame and writes one
complete set of 576 levels. All arithmetic below is on unsigned integers unless
stated, and ``>>`` truncates.

Blend. For each zone, with ``blend`` from the BLEND register::

   b = (max x blend + mean x (256 - blend)) >> 6          (0 to 4092)

Spatial filter. For zone (zr, zc), with the neighbour coordinates clamped into
0..17 and 0..31 (the edge zone is repeated)::

   acc = center x b(zr, zc)
       + edge   x (b(zr-1, zc) + b(zr+1, zc) + b(zr, zc-1) + b(zr, zc+1))
       + corner x (b(zr-1, zc-1) + b(zr-1, zc+1) + b(zr+1, zc-1) + b(zr+1, zc+1))
   s = min(4095, acc >> 8)
   s = max(s, level_min)

Temporal filter. With t = min(temporal, 256) and p the zone's previous level::

   level = s                                  on the first run
   level = p + floor((s - p) x t / 256)       otherwise (signed, rounded down)

A first run is a run that starts while the levels are invalid: after a
pixel-domain reset, or after a vertical sync whose configuration had ``enable``
clear. Every level lies between p and s, so it is 12 bits.

The level unit takes 9 clocks a zone, one for each tap, and finishes within
5,400 clocks of its start.

Level banks and streaming
-------------------------

The levels are held in two SRAM banks, ``u_level_ram0`` and ``u_level_ram1``.
Zone z = 32 x zr + zc is stored in word z div 2, bits 11:0 for even z and bits
27:16 for odd z. The other bits are written as 0.

The newest bank is the one that holds the most recent complete set. The
light-spread engine reads the newest bank. The streamer holds the bank that it
is sending until the last zone of the set has been pushed into the FIFO. The
level unit chooses its target bank at its start:

- If the streamer holds the older bank, the level unit updates the newest bank
  in place. It reads each word's previous level just before it writes it. The
  engine is idle during vertical blanking, so nothing else reads that bank.
- Otherwise it writes the older bank and reads the previous levels from the
  newest bank. When it finishes, the bank it wrote becomes the newest.

A completed set is pending until the streamer starts it. When the streamer is
idle and a set is pending, it starts at zone 0 of the newest bank and sends
zones 0 to 575 in order, one ``{zone, level}`` word each, at the pace that the
FIFO and the driver allow. It never starts a set in the middle. No set starts
while the level unit runs, so after a link release during a level run the set
that the run completes is sent in place of the set that was newest at the
release. When a set completes while another is still pending, the older
pending set is skipped and the skip counter (FRAMES register) is incremented.
Only a set that no stream has started counts, so the newest set that a link
reset has sent again (section "Start-up and reset") is replaced without a
count. The driver therefore never receives a mixed set or sets out of order.

When ``enable`` is clear in the configuration taken at a vertical sync, the
levels are marked invalid, any pending set is dropped without counting it, and
a set already being sent is completed.

Light-spread engine
-------------------

The engine computes one grid row r (0 to 107) at a time, zone column by zone
column. Six MAC lanes compute the six sample phases k = 0 to 5 of zone column
zc together, giving grid samples g = 6 x zc + k.

For each zone column zc = 0 to 31 in order, the engine walks 169 taps, dy from
-6 to 6 (outer loop) and dx from -6 to 6 (inner loop), one tap a clock. For tap
(dy, dx), with zr0 = r div 6::

   zr' = zr0 + dy
   zc' = zc + dx
   level = the level of zone (zr', zc') if 0 <= zr' <= 17 and 0 <= zc' <= 31, else 0
   d = r - 6 x zr'
   v = d - 3          if d >= 3
   v = 2 - d          if d <= 2                          (0 to 38)
   address = 13 x v + dx + 6                             (0 to 506)

Lane k multiplies the 12-bit level by the 16-bit coefficient in bits 15:0
(even k) or 31:16 (odd k) of word ``address`` of coefficient table k div 2, and
adds the product into its 36-bit accumulator. A tap outside the zone grid adds
zero but still takes its clock, so a row takes 32 x 169 = 5,408 tap clocks.

v is the vertical distance in grid rows between sample row r and the centre of
zone row zr', less one half. The point-spread function is taken as symmetric in
the vertical direction, so one table entry serves the rows above and below.
Horizontal asymmetry is held in the six lanes' own columns of the table.

After the 169th tap, each lane's result passes, one lane at a time, through::

   x = min(65535, acc >> spread_shift)
   seg = x[15:8], frac = x[7:0]
   base = curve[seg][15:0], slope = curve[seg][31:16]
   sample = min(65535, base + ((slope x frac) >> 8))

and the sample is written into the grid SRAM. Grid row r lives in slot r mod 3.
Sample g of that row is in word 96 x (r mod 3) + g div 2, bits 15:0 for even g
and bits 31:16 for odd g.

The engine's ``done`` follows the last grid write of the row. The time from
``row_start`` to ``done`` is at most 5,460 clocks. The sequencer measures it and
reports the longest since reset in the ROW_CYCLES register.

Frame sequence and grid schedule
--------------------------------

The configuration is taken at every vertical sync leading edge (see
"Configuration"). Starting in the next clock, the sequencer runs the vertical
blanking sequence:

#. If ``enable`` is clear, the levels and the grid are marked invalid and the
   sequence ends.
#. If the frame that ended is error-free, the level unit runs, the levels are
   marked valid and the new set becomes pending.
#. If the levels are valid, the engine computes grid rows 0, 1 and 2 from the
   newest bank. The grid is then marked valid and the pixel path starts
   fetching line 0. If the levels are invalid, the grid is marked invalid.

The whole sequence ends within 22,000 clocks of the leading edge, inside the
shortest supported vertical blanking. A leading edge while the sequence runs
ends a frame without lines and is an early vertical sync. A level run in
progress completes whole, and the sequence starts again for the new edge. In
revision 0x02, step 2 also needs ``hold`` clear or the levels invalid (section
"Revision 0x02: level hold").

During the frame, grid row r for r = 3 to 107 starts at the first active clock
of line 10r - 15 and must end before the last active clock of line 10r - 6.
Row r overwrites row r - 3, whose last use is line 10r - 16. No row is computed
for lines beyond 1079.

Pixel path
----------

The pixel path uses the grid when the grid is valid, and applies unity gain
otherwise. At unity gain every output pixel equals its input pixel exactly.

Interpolation weights. For a coordinate u (a line y, or a pixel column x) and a
last sample index n (107 for rows, 191 for columns)::

   W = [13, 38, 64, 90, 115, 141, 166, 192, 218, 243]     (indexed by phase)
   u < 5:            a = 0, b = 0, w = 0
   u >= 10n + 5:     a = n, b = n, w = 0
   otherwise:        a = (u - 5) div 10, b = a + 1, w = W[(u - 5) mod 10]

W[p] is round(256 x (2p + 1) / 20), the distance of the pixel centre from
sample a in units of 1/256 of the sample pitch.

Luminance at pixel (x, y), with rows (ra, rb, wv) from y and columns (ga, gb,
wh) from x, and G[r][g] the grid sample::

   V(g) = (G[ra][g] x (256 - wv) + G[rb][g] x wv) >> 8
   lum  = (V(ga) x (256 - wh) + V(gb) x wh) >> 8

Lines beyond 1079 (a late frame) use row 107. Pixel columns beyond 1919 (a long
line) use column 191.

Reciprocal. The gain is 2^24 / lum in 4.12 fixed point, limited to
``gain_max``, computed as follows. T[i] = floor(2^21 / (64 + i)) for i = 0 to
64 (T[0] = 32768, T[64] = 16384)::

   lum = 0:    gain = gain_max
   otherwise:  n = position of the leading one of lum (0 to 15)
               m = lum << (15 - n)                      (bit 15 set)
               i = m[14:9], f = m[8:0]
               r = T[i] - (((T[i] - T[i+1]) x f) >> 9)
               q = r << (9 - n)    if n <= 9
               q = r >> (n - 9)    if n > 9
               gain = min(gain_max, q)

A luminance of 4096 gives a gain of exactly 4096, which is 1.0.

Color scaling and soft clip, for each color c of the pixel::

   e = (c x gain) >> 12                                  (0 to 16367)
   out = e                                               if e <= knee
   out = min(1023, knee + (((e - knee) x slope) >> 8))   otherwise

with ``knee`` and ``slope`` from the CLIP register.

Before the pixel path uses a line, a shared unit computes V(g) for the line's
192 sample columns, two columns at a time, ahead of use. It starts the next line
at the end of the current one, and line 0 when the vertical blanking sequence
ends.

Frame checks
------------

The video timing unit checks the frame from the first vertical sync leading
edge after a pixel-domain reset. ``vin_vsync`` counts as low before the
release, so a release while it is high gives a leading edge (V1). Each error
sets its sticky bit in STATUS (``interface.rst``).

.. list-table:: Frame errors
   :header-rows: 1

   * - Error
     - STATUS bit
     - Raised
   * - early
     - 0
     - at a leading edge that follows fewer than 1080 active lines
   * - late
     - 1
     - at the first clock of the 1081st active line after a leading edge
   * - missing
     - 2
     - when 1,500,000 clocks pass without a leading edge, and again every
       1,500,000 clocks until one arrives
   * - line length
     - 3
     - at the end of an active line that was not exactly 960 clocks long

A frame is error-free when it runs from one leading edge to the next, both after
the reset, and none of these errors was raised in between or at its closing
edge. Only an error-free frame updates the levels.

The output always follows the input at the fixed latency. During a frame with
an error and in the frames after it, the pixels are compensated with the grid
as it stands, as described above, until the grid becomes invalid. An early
vertical sync starts the vertical blanking sequence at once. Because the
frame was not error-free, the levels are not updated, and rows 0 to 2 are
computed again from the newest bank. A late frame uses row 107 for the extra
lines. When the vertical sync is missing, the line counter saturates at 2047
and the grid rows stay as they were.

Configuration
-------------

The pixel domain uses a configuration set that it takes at each vertical sync
leading edge, so that the levels, the grid and the pixels of one frame all use
one set. The registers stay in the ``cfg_clk`` domain. A four-phase request and
acknowledge handshake copies the whole register set to the pixel domain over
and over, whether or not it has changed, so a pixel-domain reset is followed by
a fresh copy within 1 us.

A register write that is acknowledged at least 24 ``cfg_clk`` cycles before a
vertical sync leading edge is in the set taken there. A write acknowledged after
the leading edge is not. A write in between is taken at that edge or the next.
The fields of one write always go together.

Status crosses the other way through a second four-phase handshake. Error
events are gathered in the pixel domain and ORed into the sticky bits in the
``cfg_clk`` domain, so a clear acts at once whether or not frames arrive.
Neither handshake creates an event or an update on a reset of either side.
The receiving side of each handshake keeps no reset on its request synchronizer
and acknowledge, so that a reset there neither disturbs a transfer in flight
nor makes an old copy look new. After a reset of its own side, each sending
side waits 15 of its own cycles before its next request, so that an
acknowledge still in flight drains first. This holds for the clock periods of
this specification.

Start-up and reset
------------------

No SRAM has defined contents after power-up or reset. Each clock domain has its
own active-low reset, asserted asynchronously and released through a
synchronizer.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
     - Recovery
   * - ``pix_rst_n``
     - Levels, grid and statistics invalid, configuration at reset values, FIFO
       cleared, ``vout_*`` low during reset.
     - Frame checks start at the first vertical sync V1. The frame from V1 to
       V2 is measured. If it is error-free and ``enable`` is set, the level
       unit runs at V2 (spatial filter only), the set is sent, and the frame
       after V2 is the first compensated frame.
   * - ``cfg_rst_n``
     - Registers, sticky status and interrupt at reset values. Table contents
       are kept. No transfer is acknowledged until the reset has been released.
     - The reset-value configuration (``enable`` clear) reaches the pixel domain
       and is taken at the next vertical sync. From the frame after it the
       output is at unity gain and no levels are sent, until software sets
       ``enable`` again.
   * - ``led_rst_n``
     - ``led_valid`` low, FIFO cleared, the streamer stopped.
     - After release the streamer sends the newest complete set again from
       zone 0 while the levels are valid. Otherwise nothing is sent, also when
       the reset cut off a set that an ``enable`` clear had left to complete.

Until the first error-free frame with ``enable`` set has been measured, the
pixel path applies unity gain at the same latency and the streamer sends
nothing. ``enable`` is clear after reset, so the tables and weights can be
loaded before any compensation starts.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``pix_clk``
     - 13.333 ns (11.111 ns in the 90 MHz grade)
     - video receiver
     - main clock
   * - ``cfg_clk``
     - 40 ns
     - MCU
     - asynchronous
   * - ``led_clk``
     - 33.333 ns
     - driver link
     - asynchronous
   * - ``scan_clk``
     - 40 ns
     - tester
     - shift mode only

In the functional mode ``func``, ``scan_mode`` and ``scan_en`` are 0. In the
shift mode ``shift`` both are 1. A clock mux at the root of each functional
tree then selects ``scan_clk``, every reset is held inactive, every clock gate
is open and every SRAM chip select is inactive. The level unit and the
light-spread engine run on gated copies of ``pix_clk``, and every SRAM port on
a gated copy of its clock (section "Power recovery").

The insertion delay of a tree is the arrival of its latest sink (register,
latch and SRAM clock pins) from the clock port at ss, with the sign-off's
maximum-RC extraction, taken midway between the early and the late arrival so
that the 5% derate of the constraints is left out. It is held to 3.5 ns in both
modes. The latest sink bounds the latency that the chip must allow for at any
sink, and the slow corner with the largest wire resistance and capacitance
gives the longest tree. The sign-off reports the mean arrival over the
rising-edge registers alone under the same conditions (``clock_latency_ns``,
the largest over clocks and modes), from which it counts the port budgets. That
mean lies between the earliest and the latest sink, and both figures are
given. Release 1.0 measured the latest sink on the flow's own extraction, which
reads the trees about 0.3 ns shorter at ss. On the sign-off's extraction its
latest sink in shift was 3.692 ns and its mean 3.524 ns, both over 3.5 ns.

The block contains eight scan chains, stitched by location after placement.
They are ordered by clock tree, with a lockup latch wherever a chain passes from
one tree to another. Every chain starts and ends on ``pix_clk`` flip-flops near
the south edge. No chain ends on the first stage of a synchronizer.

Memories
--------

.. list-table:: SRAMs
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``u_stats_ram``
     - 2 KB, 32 x 512
     - 32 accumulators, 18 packed zone rows
     - pix
     - pix
   * - ``u_level_ram0``, ``u_level_ram1``
     - 2 KB, 32 x 512
     - 576 levels, two a word (288 words)
     - pix
     - pix
   * - ``u_coef_ram0`` to ``u_coef_ram2``
     - 2 KB, 32 x 512
     - one lane pair's coefficients (507 words)
     - cfg
     - pix
   * - ``u_curve_ram``
     - 1 KB, 32 x 256
     - 256 curve segments {slope, base}
     - cfg
     - pix
   * - ``u_grid_ram``
     - 2 KB, 32 x 512
     - three grid rows, two samples a word (288 words)
     - pix
     - pix

The statistics SRAM holds the accumulators {max[31:22], sum[21:0]} of the
current zone row in words 0 to 31, and the {max, mean} results of zone row zr
from word 32 + 20 x zr. A row's 32 results are packed densely, 20 bits each,
with zone zc at bit 20 x zc of the row's 640 bits (max in the upper 10 bits),
so two results fill exactly five bytes and are written with byte masks.

Every SRAM sits in a wrapper (``ldim_sram_2k``, ``ldim_sram_1k``) whose read
data is captured by a flip-flop at the macro with no logic in front of it,
because the macros deliver read data after the falling edge. A read issued with
its address at clock edge E is available to logic after edge E + 1.

Floorplan
---------

The outline is an L, a rectangle whose north-east corner is a notch for the MCU
subsystem. The macros stand in three rows. Every macro uses both ports, so every
macro row has a logic channel above and below it.

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - Macros (west to east)
     - Orientation
   * - top
     - level 0, level 1
     - mirrored about x (MX)
   * - middle
     - coef 0, coef 1, coef 2
     - R0
   * - bottom
     - statistics, curve, grid
     - R0

Video enters on the west edge into the statistics unit and the pixel bus, which
runs east along the channel between the bottom and middle rows to the pixel path
at its east end, and leaves on the east edge. The register file stands at the
inner corner of the L with its pins on the notch faces. The driver link pins are
on the north edge above the level SRAMs, and the scan and test pins on the south
edge. The MAC lanes sit between the level SRAMs' read ports above and the
coefficient SRAMs' read ports below, so the level broadcast stays in that
channel.

Each macro stands at least 20 um inside the core edge, with its halo covering
that strip, and adjacent macros stand at least 40 um apart, because the macros
have pins on all four faces. The middle row then needs 20 + 3 x 683.1 + 2 x 40
+ 20 = 2,169 um. The starting utilization is 45% of the row area outside the
macro halos, counting standard cells, scan flip-flops and taps. The outline and
its derivation from the first synthesis are given in ``floorplan.rst``.

Signals and supplies use met1 to met4, because met5 belongs to the chip. The
grid is met1 rails and met4 straps. Static IR drop is at most 3% of 1.8 V on
each rail, with 4 mW for each SRAM. The SRAM supply rings are reached with met4
stubs and via3 arrays where the macro leaves met4 free above its met3 rings.

Size
----

The first synthesis of the full RTL at ss gave 21,460 cells, 4,758 of them
flip-flops, against the 37,000 of the first estimate and the requirements'
figure of about 40,000. The count is more than a quarter below 40,000, so the
planned size is corrected to about 21,500 cells before scan. The design is
neither padded nor cut to meet the requirements' figure.

.. list-table:: Cells by unit at the first synthesis (units kept apart)
   :header-rows: 1

   * - Unit
     - Cells
   * - Pixel path
     - 9,036
   * - Light-spread engine
     - 6,289
   * - Level unit
     - 1,887
   * - Statistics
     - 1,322
   * - Register file and crossings
     - 1,386
   * - Level streamer, FIFO and driver link
     - 656
   * - Sequencer
     - 458
   * - Video timing
     - 319

The lane count stays at six although the cells would allow more lanes. Each
coefficient SRAM holds the coefficients of one pair of lanes, so eight lanes
would need a fourth coefficient SRAM and nine SRAMs in all, against the eight
of the requirements. More lanes would also gain nothing that is asked for,
because a grid row already takes 5,428 cycles, about half of its 11,000.

Speed grade: 90 MHz
-------------------

A second speed grade runs ``pix_clk`` at 90 MHz (11.111 ns) for a 1920 x 1080
panel at 72 Hz on the same raster of 1100 x 1125 clocks (89.1 MHz at two pixels
a clock). ``cfg_clk``, ``led_clk`` and ``scan_clk`` keep their periods. The
grade is the same block. Every port behaves the same cycle for cycle, the
latency stays 12 clocks and the register map, frame timing and resets are
unchanged.

One layout serves both grades. It is synthesized, placed and repaired to the
90 MHz constraints (``constraints/ldim_func_90.sdc`` in functional mode,
``constraints/ldim_shift.sdc`` in shift mode, which names ``scan_clk`` alone) and
signed off twice: as the released block with ``signoff/ldim.toml`` (verdict
``ldim``) and as the grade with ``-D grade=90`` (verdict ``ldim-90``, design
description ``design_90.json``, bench at 11.111 ns).

The grade keeps the budgets of the requirements in nanoseconds. Setup
uncertainty stays 0.4 ns and hold uncertainty 50 ps. The port budgets are the
same (pixels 5.3 ns in and 6.0 ns out, register port 14 ns each way, driver link
15 ns in and 16.7 ns out), because the receiver, the MCU, the driver and their
wires do not change. The ``set_max_delay`` bounds of the crossings and of the
reset inputs that follow the ``pix_clk`` period become 11.111 ns. A read from an
SRAM has 5.56 ns at ss after the falling edge instead of 6.67 ns.

The outline is pinned. Channels A and B keep the 62.4 um of release 1.0 instead
of being sized from the cell area, the macros stand where they stood, and every
pin keeps its release 1.0 rectangle (``flow/pin_places.tcl``, written from the
release layout by ``scripts/pin_places.py``). Both grades therefore have the
same abstract. The grade may use at most 3% more standard-cell area than
release 1.0, which is about 46.7% starting utilization in this outline.

Every ``pix_clk`` path loses 2.222 ns. The table gives each class that fails at
11.111 ns with the netlist of release 1.0, timed on that release's placement at
ss. The gain needed is what takes the class to the 0.25 ns that the routed
repair aims at. The measure in every row is synthesis to the grade's period,
which maps the adders of the failing classes to carry-lookahead logic where the
release had ripple chains of full adders, followed by the repair after the
clock trees are built. The cell cost is the area that the grade's synthesis
adds to the unit, with each class's module kept apart. The last two columns are
the trial at 11.111 ns (``make trial-classes``, run ``16_grade_trial``), placed
with ideal clocks and after the repair on the built trees, both with estimated
wires.

.. list-table:: Classes that fail at 11.111 ns, slack at ss in ns
   :header-rows: 1

   * - Class
     - Release 1.0 at 11.111 ns
     - Gain needed
     - Cell cost (um2)
     - Trial placed
     - Trial after the tree's repair
   * - Lane accumulator (six lanes)
     - -1.812
     - 2.06
     - 928
     - -0.343
     - +0.457
   * - Curve lookup
     - -1.798
     - 2.05
     - 191
     - -0.091
     - +0.685
   * - Level broadcast into the lane multipliers
     - -1.764
     - 2.01
     - in the lanes
     - -0.977
     - +0.402
   * - Level unit
     - -1.754
     - 2.00
     - 75
     - -0.337
     - +0.424
   * - Statistics mean product
     - -1.667
     - 1.92
     - 104
     - -0.086
     - +0.395
   * - Vertical interpolation
     - -1.550
     - 1.80
     - 322
     - -0.050
     - +0.573
   * - Grid sample of the engine
     - -1.523
     - 1.77
     - 133
     - +0.652
     - +0.551
   * - Product join of the lanes
     - -1.476
     - 1.73
     - in the lanes
     - +0.036
     - +0.357
   * - Soft clip (six colors)
     - -1.468
     - 1.72
     - 847
     - +0.117
     - +0.477
   * - Horizontal interpolation
     - -1.393
     - 1.64
     - 317
     - -0.374
     - +0.379
   * - Color scale (two pixels)
     - -1.349
     - 1.60
     - 982
     - -0.203
     - +0.474
   * - Reciprocal (two pixels)
     - -1.330
     - 1.58
     - 124
     - +0.548
     - +0.533

The level broadcast has no cost of its own in synthesis. Its 2 ns fan-out from
the engine's ``level`` register to the partial products of all six lanes is
what fails at placement, and the repair after the tree rebuffers it.
Per-lane copies of ``level`` would take that fan-out off the path for 60
flip-flops (about 1,600 um2), and were held back because the trial met the aim
without them and the area budget has little room.

Area is recovered where paths have slack. Synthesis spends area only on
paths that fail its period, and the repair after the tree sized 2,377 of the
7,683 cells that it changed down, which left the area 0.1% below the placed
design's. No class needed an RTL change, so the RTL stays as frozen and no
change of a unit's stages went to review. The trial's standard-cell area is 1.1% above the
release's at the floorplan (45.8% against 45.3% utilization) and 1.5% above it
once placed. On the routed layout it is 2.9% above, most of the rest being hold
buffers. The sign-off figures of both grades are in ``integration.rst``.

Power recovery
--------------

Release 1.1 draws 85.2 mW at 75 MHz and 94.9 mW at 90 MHz on the workload at
tt, as the sign-off counts it. The integration counts 4 mW for each SRAM (32.0
mW) for IR drop, and the block's own power is the rest: 53.2 and 62.9 mW. Of
that, the SRAMs take 26.9 and 31.8 mW by their Liberty, the sequential cells
12.1 and 14.4 mW, the clock network 9.5 and 11.2 mW and the combinational
cells 4.6 and 5.6 mW. This release recovers power without changing what the
block does. Every port behaves the same cycle for cycle in both grades, the
testbench is the released one, and the units, lanes, SRAMs, outline, macro
places, pins, power grid and scan chains stay as released. The goal is the
block's own power at least 35% below release 1.1's at each grade, at most 34.6
mW at 75 MHz and 40.9 mW at 90 MHz, on one layout signed off under both
configurations (the ``own_power_mw`` goal of each grade's configuration). The
standard-cell area may grow by 1% over release 1.1's, to 352,362 um2 by the
sign-off's ``cell_area_um2``.

The SRAMs' typical view charges every edge at a clock pin 13.8 pJ, selected or
not, so a 2 KB port draws 2.07 mW on ``pix_clk`` at 75 MHz and 0.69 mW on
``cfg_clk`` whatever it does. Twelve of the sixteen ports are on ``pix_clk``.
The first table gives, for each port, the share of the workload's cycles in
which it is selected (from the duty of its chip select in the sign-off's
activity), the power of the port by the macro's Liberty, and the saving if the
port saw an edge only when selected. The view's saving on a deselected edge is
what the view charges for it. A real macro spends less on a deselected edge
than on an access, so its saving would be smaller.

.. begin generated ports

Generated by ``scripts/power_table.py`` from the sign-off of ec8e020, workload at tt.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Selected (%)
     - Sinks, 75 MHz (mW)
     - Saving if gated, 75 MHz (mW)
     - Sinks, 90 MHz (mW)
     - Saving if gated, 90 MHz (mW)
     - Gate area (um2)
     - Place in the tree
   * - ``u_coef_ram0`` port 0
     - ``cfg_clk``
     - 0.05
     - 0.690
     - 0.690
     - 0.690
     - 0.690
     - 22.52
     - in place of the pin's own buffer
   * - ``u_coef_ram0`` port 1
     - ``pix_clk``
     - 35.55
     - 2.071
     - 1.335
     - 2.485
     - 1.602
     - 22.52
     - in place of the pin's own buffer
   * - ``u_coef_ram1`` port 0
     - ``cfg_clk``
     - 0.05
     - 0.690
     - 0.690
     - 0.690
     - 0.690
     - 22.52
     - in place of the pin's own buffer
   * - ``u_coef_ram1`` port 1
     - ``pix_clk``
     - 35.55
     - 2.071
     - 1.335
     - 2.485
     - 1.602
     - 22.52
     - in place of the pin's own buffer
   * - ``u_coef_ram2`` port 0
     - ``cfg_clk``
     - 0.05
     - 0.690
     - 0.690
     - 0.690
     - 0.690
     - 22.52
     - in place of the pin's own buffer
   * - ``u_coef_ram2`` port 1
     - ``pix_clk``
     - 35.55
     - 2.071
     - 1.335
     - 2.485
     - 1.602
     - 22.52
     - in place of the pin's own buffer
   * - ``u_curve_ram`` port 0
     - ``cfg_clk``
     - 0.02
     - 0.479
     - 0.479
     - 0.479
     - 0.479
     - 22.52
     - in place of the pin's own buffer
   * - ``u_curve_ram`` port 1
     - ``pix_clk``
     - 1.26
     - 1.438
     - 1.420
     - 1.726
     - 1.704
     - 22.52
     - in place of the pin's own buffer
   * - ``u_grid_ram`` port 0
     - ``pix_clk``
     - 1.26
     - 2.071
     - 2.045
     - 2.485
     - 2.454
     - 22.52
     - in place of the pin's own buffer
   * - ``u_grid_ram`` port 1
     - ``pix_clk``
     - 12.51
     - 2.071
     - 1.812
     - 2.485
     - 2.174
     - 22.52
     - in place of the pin's own buffer
   * - ``u_level_ram0`` port 0
     - ``pix_clk``
     - 0.04
     - 2.071
     - 2.070
     - 2.485
     - 2.484
     - 22.52
     - in place of the pin's own buffer
   * - ``u_level_ram0`` port 1
     - ``pix_clk``
     - 13.24
     - 2.071
     - 1.797
     - 2.485
     - 2.156
     - 22.52
     - in place of the pin's own buffer
   * - ``u_level_ram1`` port 0
     - ``pix_clk``
     - 0.03
     - 2.071
     - 2.071
     - 2.485
     - 2.485
     - 22.52
     - in place of the pin's own buffer
   * - ``u_level_ram1`` port 1
     - ``pix_clk``
     - 12.78
     - 2.071
     - 1.806
     - 2.485
     - 2.168
     - 22.52
     - in place of the pin's own buffer
   * - ``u_stats_ram`` port 0
     - ``pix_clk``
     - 3.57
     - 2.071
     - 1.997
     - 2.485
     - 2.397
     - 22.52
     - in place of the pin's own buffer
   * - ``u_stats_ram`` port 1
     - ``pix_clk``
     - 3.52
     - 2.071
     - 1.998
     - 2.485
     - 2.398
     - 22.52
     - in place of the pin's own buffer
   * - All 16 ports
     - 
     - 
     - 26.772
     - 23.571
     - 31.615
     - 27.775
     - 360.35
     - 

.. end generated ports

Every port is gated by its select. Each SRAM wrapper holds two clock gates
(``u_clock_gate0``, ``u_clock_gate1``, sky130_fd_sc_hd__sdlclkp_4 behind
``ldim_clock_gate``). A gate's enable is the port's select, the same signal
that the macro samples as its chip select at that edge, so the gate opens for
exactly the edges at which the port acts, and the enable comes from the domain
of the clock that it gates. ``scan_en`` opens both gates in scan shift, when the
chip selects are held inactive. A port without an edge keeps its read data. The
capture registers stay on the wrapper's clock and are used only in the cycle
after a selected read, as before, so they capture the held data instead of the
unknown that the macro's model drives after a deselected edge, and nothing
reads it.

The second table gives the register banks that have a hand-written enable and
16 bits or more, grouped by unit. The share is the largest duty of the
register's enable pins in the workload. A gate for each register would also
let its flip-flops drop their enable multiplexers (sky130_fd_sc_hd__sedfxtp to
sdfxtp), so the net area is negative.

.. begin generated banks

Generated by ``scripts/power_table.py`` from the sign-off of ec8e020, workload at tt.

.. list-table::
   :header-rows: 1

   * - Registers with an enable, 16 bits or more
     - Registers
     - Bits
     - Enabled (%)
     - Sinks, 75 MHz (mW)
     - Saving if gated, 75 MHz (mW)
     - Sinks, 90 MHz (mW)
     - Saving if gated, 90 MHz (mW)
     - Gates, net area (um2)
     - Place in the tree
   * - Statistics
     - 6
     - 152
     - 10.5
     - 0.887
     - 0.785
     - 1.059
     - 0.937
     - -1386
     - a branch of its own, in place of its first buffer
   * - Pixel path
     - 9
     - 226
     - 3.6
     - 1.308
     - 1.260
     - 1.561
     - 1.505
     - -2059
     - a branch of its own, in place of its first buffer
   * - Level streamer and FIFO write side
     - 10
     - 224
     - 0.0
     - 1.278
     - 1.278
     - 1.526
     - 1.526
     - -2017
     - a branch of its own, in place of its first buffer
   * - Configuration registers
     - 2
     - 125
     - 12.4
     - 0.409
     - 0.358
     - 0.455
     - 0.399
     - -1206
     - a branch of its own, in place of its first buffer
   * - Other units
     - 4
     - 127
     - 2.4
     - 0.447
     - 0.431
     - 0.532
     - 0.515
     - -1181
     - a branch of its own, in place of its first buffer

.. end generated banks

No register bank is gated in this release. With the port gates alone the
block's own power came to 28.8 mW at 75 MHz and 34.3 mW at 90 MHz on the
first routed trial (run ``19_power_trial``), within the goal. A bank gate
drives its registers in place of a leaf buffer, and the gate takes 0.6 ns at ss
where a leaf takes 0.35 ns, so every gated register would come about 0.25 ns
after its neighbours unless its branch were hung higher in the tree. Each of
the 31 registers would need such a branch, in a release whose insertion delay
had 8 ps of margin to begin with (P1). The rows stand for the next release,
where the level FIFO's write side (1.3 mW at 75 MHz, its enable 0.0% of cycles)
and the pixel path's registers (1.3 mW) come first.

Clock trees
~~~~~~~~~~~

A gate in series with an SRAM pin's present feed would add 0.32 to 0.42 ns at
ss to that pin, past the 3.5 ns limit (P1). Each port gate therefore takes the
place of existing stages. The tree builder runs with the gates' clock inputs
taken off the tree, and the tree script then hangs each gate on a tap of its
tree near its pin. The gate takes 0.6 ns at ss from a leaf's input, where a
leaf buffer takes 0.35 ns, so a tap is either a net that carries the clock
upright and feeds no register, or a net one stage higher that carries it
inverted, through a clkinv_4 of the gate's own at the tap. Taps lie within 150
um of the nearest one (250 um at least). The three whose estimate comes nearest
the aim are timed with the gate on them, and the one that brings the pin
nearest the aim is kept. The aim is the mean arrival of the tree's registers
less 0.1 ns, because the routed pins of the first trial came 0.09 to 0.15 ns
later against the registers than the estimated wires had them. The gate stands
in front of the macro face that holds its clock pin.

Release 1.1's latest sink was 3.492 ns in shift, 8 ps under the limit, and in
shift every sink came 0.251 ns later than in func. The scan clock port drove
the ``pix_clk`` mux beside it and the scan tree's first inverter, a
clkinv_16 with 0.038 pF, whose load slowed the edge into the mux by 0.17 ns
and the mux itself by 0.09 ns. The scan tree now hangs behind a clkbuf_16 at
the port, so the mux sees a light net, and the other two trees are balanced
against ``pix_clk`` as before. The tree builder also sizes each tree's first
inverter before it knows the wire to it, which can be 1 mm from the root mux: a
clkinv_8 there took 1.06 ns with the next stage, and a mux2_4 in front of a
larger inverter 0.9 ns. The tree script now tries the mux at sizes 4 and 8 and
the inverter at 8 and 16 and keeps the pair that brings the edge soonest to
the next stage. These stages are shared by every sink of a tree, so skew does
not change. Every clock net but those at the registers carries the rule of
double width and spacing (``-apply_ndr full``), which took 38 ps off the
latest routed sink.

Gate enables
~~~~~~~~~~~~

Each enable is timed against its gate's own clock pin, which for a port gate
arrives about the stages below its tap earlier than the registers that launch
the enable. The enable of a port gate is the port's select, the net that also
drives the chip select logic of the same macro, and the gate stands at that
macro. The unit gates of the level unit and
the engine take the pixel reset into their enables. In release 1.1 the engine
gate's enable hung on the reset's buffer tree, 22 buffers and inverters
strung along 6 ns of its net by the repairs, and set the 90 MHz grade's worst
path. After global placement, every gate's enable that takes a broadcast net
(more than 16 loads behind its buffers) from a small combinational cell gets
its own copy of that cell, with an inverter where the buffers inverted, so
that the enable has a net of its own.

Spare cells
-----------

Release 1.2 has no spare cells, so a fault found once the base layers are made
would cost a whole mask set. Release 1.3 lays a spare-cell fabric into the base
layers with the function unchanged, so that a later change can be made in
metal alone. Every port behaves the same cycle for cycle in both grades, the
testbench is the released one, and the units, lanes, SRAMs and their port
gates, outline, notch, macro places, pins, power grid and scan chains stay as
released. Both grades are signed off on the one layout, and every requirement
and release 1.2 result still holds. The fabric adds only leakage, since nothing
in it toggles.

Group
~~~~~

A group is a tie cell and 17 cells of the functions that the netlist uses
most, each sized to drive a routed net across a channel. Its instances are
named ``spare_gNN_<cell>`` and its tie nets ``spare_gNN_lo`` and
``spare_gNN_hi``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Instances
     - Why
   * - 4 ``inv_2``
     - ``inv0`` to ``inv3``
     - inversions, and buffering of a lengthened net
   * - 2 ``nand2_2``, 2 ``nor2_2``, 1 ``and2_2``
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``and0``
     - gating terms and enables, the most used two-input functions
   * - 1 ``mux2_2``
     - ``mux0``
     - a select or a hold term in front of a register
   * - 1 ``xor2_2``
     - ``xor0``
     - a flipped bit or a compare
   * - 1 ``a21oi_2``, 1 ``o21ai_2``
     - ``aoi0``, ``oai0``
     - compound terms, the netlist's most used three-input cells
   * - 1 ``buf_4``
     - ``buf0``
     - a repeater on a long new net
   * - 1 ``diode_2``
     - ``diode0``
     - a net that a metal-only change lengthens can break the antenna rule,
       and a new diode would change the base layers
   * - 1 ``sdfrtp_1``, 1 ``sdfxtp_1``
     - ``dfr0``, ``dfx0``
     - a register with asynchronous reset and one without, the kinds of the
       design's registers; scan flip-flops, so that a later all-layer release
       can stitch them
   * - 1 ``conb_1``
     - ``tie``
     - the group's ties

The group's cells come to 60.26 um of row, 163.9 um2, in two rows of about 31
um. Every input is tied to the tie cell's low output, except the reset of
``dfr0``, which must stay inactive and is tied high. No output is connected.
The flip-flops' clock pins are tied low, so the fabric adds no clock load and
no switching power, and no tree reaches them. A change that uses a spare
flip-flop disconnects its clock pin from the tie net and connects it to the
nearest leaf net of its domain's tree, and that change's own run checks skew
and insertion delay. The tie cell stands with a free site on each side,
because ``conb_1`` beside some cells breaks the n-well implant rule npc.2.

The spare gates, the diode and the tie cell are dont_touch, and so are the tie
nets, so that repair, resizing and buffer removal leave them alone and never
buffer a tie net. The spare flip-flops are not, because a dont_touch flip-flop
stops the tree builder (ODB-0370); nothing else touches them, since their
output is open and their clock is a constant. The scan stitcher
(``flow/scan_stitch.tcl``) and the project's scan check leave them out by
name, because a chain cannot shift through a flip-flop whose clock is tied.
Every spare is fixed, so no legalisation, repair or routed repair moves it; the
floorplan check of the final layout compares each spare's master and place
with the placed layout's.

Placement rule
~~~~~~~~~~~~~~

``flow/spare_cells.tcl`` runs after global placement and before legalisation,
and finds the standard-cell area from the rows: rows of the same extent that
follow each other form a stretch, a channel or an edge strip of the L. Along
each stretch it lays a group about every 300 um, and every 150 um in the
denser regions: the weighted length counts 1/300 per um, 1/150 in a denser
region, the stretch takes that many groups (at least one), and each group
covers an equal share of it. A stretch under 25 um across belongs to the
channel beside it and takes no group of its own. The rule and the regions are
in ``flow/spare_rule.tcl``, which the floorplan check reads too.

A denser region is found by query, by the units that late changes most often
touch: the middle half of the units' named cells, along the stretch that holds
most of them. The regions of the base layout (run of the base in
``runs/22_spare_trial.rst``):

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Stretch
     - Along the stretch (um)
   * - Register file
     - ``u_register_file``
     - channel A, 117 of its 183 named cells (66 in channel B)
     - 1,036 to 1,272
   * - Level unit and MAC lanes
     - ``u_level_unit``, ``u_spread_engine``
     - channel B, under the level SRAMs, 641 of 1,396
     - 590 to 1,445
   * - Streamer and driver link
     - ``u_level_streamer``, ``u_driver_link``
     - channel N, above the level SRAMs, 98 of 98
     - 410 to 575
   * - Pixel path
     - ``u_pixel_path``
     - channel S, 912 of 1,417
     - 493 to 1,690

Two regions lie where the layout put their cells rather than where the first
floorplan drew them: the register file's registers sit in channel A beside
the coefficient and curve port-0 pins that its table writes feed, not in the
column at the inner corner, which holds level-unit and engine cells; and the
pixel path's cells sit in channel S along the grid SRAM's read port, not at
the east end of channel A. The rule follows the cells.

Each group stands a quarter of the way across its stretch from the south or
west edge. On the middle line the layout's clock trees took 540 cells where
release 1.2's took 444, and the function's cells came out 1.36% over release
1.2's; a quarter of the way across, the trees took 450 cells and the
function's cells 0.23% (``runs/22_spare_trial.rst``). The groups do not
obstruct the tree builder: on one placement it built the same trees with the
groups fixed, free or taken out. The trees follow the placement round the
groups, and a small change there changes them much; the position a quarter
of the way across is the one of the two tried that met the area goal. None stands
within 10 um of an SRAM pin face, whose buffers need the room; the fabric
script stops on a group nearer than that, and the macro halos already keep
every row 20 um from a face.

.. list-table:: Fabric of the base layout
   :header-rows: 1

   * - Stretch
     - Extent, x and y (um)
     - Groups
   * - Channel S
     - 5.1 to 2,175.3, 5.4 to 65.3
     - 11, denser for the pixel path
   * - West strip beside the curve SRAM
     - 728.6 to 829.8, 65.3 to 505.9
     - 1
   * - East strip beside the curve SRAM
     - 1,350.1 to 1,451.3, 65.3 to 505.9
     - 1
   * - Row strip above the curve SRAM
     - 728.6 to 1,451.3, 505.9 to 525.0
     - none, 19 um across
   * - Channel A
     - 5.1 to 2,175.3, 525.0 to 590.2
     - 8, denser for the register file
   * - Channel B
     - 5.1 to 2,175.3, 1,049.9 to 1,115.2
     - 10, denser for the level unit and MAC lanes
   * - Column at the inner corner
     - 1,451.8 to 1,511.6, 1,115.2 to 1,574.9
     - 2
   * - Channel N
     - 5.1 to 1,511.6, 1,574.9 to 1,634.7
     - 6, denser for the streamer and driver link
   * - Total
     -
     - 39 groups, 702 cells, 6,392 um2

The plan's estimate was about 40 groups, 700 cells and 6,600 um2; the rule
gives 39 groups, 702 cells and 6,392 um2, 1.8% of the standard-cell area.
``runs/spares.png`` shows the groups (generated by ``scripts/spare_image.py``,
``make image-spares``).

Distance and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check (``scripts/check_floorplan.tcl`` with
``scripts/check_spares.tcl``) walks a 5 um grid over the core, round the macros
and out of the notch, from every spare cell, and reports the longest route
from a standard-cell site to the nearest group and to the nearest spare
flip-flop. The plan asked for about 200 um; the base gives 185 um to a group,
at the west end of channel A, and 195 um to a flip-flop, in the west strip
beside the curve SRAM. In each denser region half the pitch along (75 um) and
three quarters of a channel across (about 49 um) give 124 um; the check holds
each region to the dense pitch of 150 um, since one group missing takes the
distance there to 200 um or more. The base gives 95 to 115 um.

The fabric adds one point to the placed utilization: the function's cells
take 53.9% of the rows, as in release 1.2, and 54.9% with the fabric. The
check's bound of 55% (the start of 45% plus 10 points for placement repair)
applies to the function's cells, and the fabric is reported apart, because its
cells are fixed and route only tie stubs, so they take none of the room that
placement, repair and the router need.

Area
~~~~

The standard-cell area goal is release 1.2's 344,513 um2 plus 2.5%: the
fabric's 1.9% and 0.6% for the rest, at most 353,100 um2 by the sign-off's
``cell_area_um2``. The function's own cells, the fabric left out, stay within
0.5% of release 1.2's; the floorplan check of the final layout holds them to
it.

Ready for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, ``rtl/``, the testbench and the layout scripts of the
base stay as released, so that make rebuilds the base byte for byte. The base's
database is its final DEF, ``build/flow/final/ldim.def``, the one that its own
sign-off judged, after the routed repair and fill, since the sign-off cannot
read the layout tool's database. A metal-only change reads that DEF, takes the
chosen spares' inputs off their tie nets (the tie nets are dont_touch in the
flow's database, so the change clears that first), makes its connections,
routes only the touched nets on met1 to met4, checks antennas before it writes
and mends a miss in metal (a spare diode, or another layer), and writes a
database of its own. Its RTL or test change is a patch in ``eco/`` that make
applies to a copy, and its own sign-off configuration has the same limits, a
``[frozen]`` table that names the base DEF as start and keeps ``base_layers``,
``pins`` and ``outline``, with no metal layer held, and its own targets.

Skip count mend
---------------

Revision 0x01 is handed off with one mend, made in metal alone on the
released base: the skip counter (FRAMES[31:16]) counts only a pending set that
no stream has started (section "Level banks and streaming"). Before the mend
it counted on ``set_pending``, which a link reset sets again for the newest
set so that it is sent again, so a link reset across a level run counted the
set that the driver had received whole. The ID stays 0x4C44_4D01, and nothing
else changes at any port.

The mended sequencer keeps a second flag, ``set_unstarted``. It is set at the
end of a level run, and otherwise takes ``set_pending``'s next state ANDed
with itself, so a link reset, which makes the newest set pending again,
leaves it clear for a set that a stream had started. The counter counts at
the end of a level run when ``set_unstarted`` is set. Since ``set_unstarted``
implies ``set_pending``, the counter still counts every set that a newer one
replaces before it starts, with or without a link reset in between.

``eco/skip_count.patch`` carries the change to the sequencer, the model and
the testbench, and make applies it to a copy under ``build/mend/``.
``eco/skip_count.tcl`` makes it on the base's final DEF with two spares of the
group nearest ``set_pending`` (group 23, 77 um away). The group's ``sdfrtp_1``
holds ``set_unstarted``: its scan multiplexer takes the group's high tie when
the level run ends (the net that already feeds the counter's first gate) and
otherwise the ``and2_2``, which ANDs ``set_pending``'s next state with the
flip-flop's output. Its clock is ``set_pending``'s leaf net and its reset the
buffer of ``set_pending``'s reset tree nearest to it. The counter's first gate
takes the flip-flop's output in place of ``set_pending``. Nine nets are routed
again, on met1 to met4, with every other net held (section "Making the
change" below gives the method). The flip-flop is on no scan chain.

The ``ldim`` configurations sign off the mended layout. Their ``[frozen]``
table starts from the base's final DEF and keeps the same items as revision
0x02's (below), with the spare flip-flop excepted from the clock trees, and
their goals hold every cell of the base and at most the nine nets that the
mend names. The reference netlist is the patched RTL synthesized following
the base's record of choices, in which all 112 operators follow the record.

Revision 0x02: level hold
-------------------------

Release 1.4 is revision 0x02 of the block. It adds one function, the level
hold, and is made in metal alone on the base layers of release 1.3, with the
spare cells of the fabric, on top of the skip count mend. ``rtl/``, ``tb/``
and the base's scripts are not edited, and make still builds the base's final
DEF byte for byte. The register
bit and what it does at the ports are specified in *Cleobury-LDIM interface*,
sections "Register map" and "Level hold". Nothing else changes at any port, in
either grade.

Function
~~~~~~~~

The configuration record gains the field ``hold``, written through CTRL bit 1.
It changes only the decision that the sequencer takes at the start of the
vertical blanking sequence (section "Frame sequence and grid schedule"). An
error-free frame starts a level run unless ``hold`` is set and the levels are
valid. In that case the sequencer computes grid rows 0 to 2 from the newest
bank, as it does after a frame with an error.

.. list-table:: Decision at the start of vertical blanking
   :header-rows: 1

   * - ``enable``
     - Frame that ended
     - ``hold``
     - Levels
     - Action
   * - clear
     - any
     - any
     - any
     - levels and grid marked invalid
   * - set
     - error-free
     - clear
     - any
     - level run, then rows 0 to 2
   * - set
     - error-free
     - set
     - invalid
     - level run (a first run), then rows 0 to 2
   * - set
     - error-free
     - set
     - valid
     - rows 0 to 2 from the newest bank, no level run
   * - set
     - with an error
     - any
     - valid
     - rows 0 to 2 from the newest bank
   * - set
     - with an error
     - any
     - invalid
     - grid marked invalid

A held frame leaves the levels, the newest bank and any pending set as they
were, so the streamer has nothing new to start. The statistics unit and the
frame checks work as in revision 0x01. When ``hold`` clears, the next level
run is not a first run, because the levels are still valid, and its previous
levels are the held set. Its target bank follows section "Level banks and
streaming".

Crossing
~~~~~~~~

``hold`` crosses to the pixel domain in the configuration handshake (section
"Configuration") as one more bit of the record. It therefore takes one
flip-flop in each of the handshake's four registers.

.. list-table:: Registers of ``hold``
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loaded
     - Spare
   * - CTRL bit 1
     - ``cfg_clk``
     - ``cfg_rst_n``
     - at a CTRL write
     - ``sdfrtp_1``
   * - Holding copy
     - ``cfg_clk``
     - none
     - where the request rises
     - ``sdfxtp_1``
   * - Pending copy
     - ``pix_clk``
     - ``pix_rst_n``
     - at the synchronized request
     - ``sdfrtp_1``
   * - Active copy
     - ``pix_clk``
     - ``pix_rst_n``
     - at the vertical sync leading edge
     - ``sdfrtp_1``

The holding copy is a qualified word, like the rest of
``u_config_sync.holding``. The pending copy loads it only after the
synchronized request shows it stable. In the change's netlist the pending
copy's enable must still follow from the request synchronizer, so that the
crossings check reads it as the qualifier. Each reset pin is driven by the
synchronized reset of its domain, the net that resets the other bits of the
same register.

Resets
~~~~~~

``cfg_rst_n`` clears CTRL bit 1 together with ``enable``. The holding copy has
no reset and takes the reset value at the first request after the release,
at least 15 ``cfg_clk`` cycles later. The pixel domain then takes it at a
vertical sync, as it takes any write. ``pix_rst_n`` clears the pending and
active copies. The pending copy is refreshed within 1 us, and the active
copy stays 0 until the next vertical sync takes it, so ``hold`` acts again
from that edge. The levels are invalid after a pixel reset, so the first
level run is made whatever ``hold`` says. ``led_rst_n`` reaches none of the
four registers. The streamer restarts at zone 0 of the newest set, which is
the held set while the levels are held. The outcomes at the ports are given in
*Cleobury-LDIM interface*, section "Level hold".

Logic
~~~~~

The change is one bit of state in each of the four registers above, the term
``hold && levels_valid`` in the sequencer's decision, the write enable and
read-back of CTRL bit 1, and the two low bits of the ID in the read path. In
the netlist that is four flip-flops and about ten to twenty gates.

Making the change
~~~~~~~~~~~~~~~~~

``eco/level_hold.patch`` changes the configuration record, the register
file, the configuration crossing, the sequencer and the top level in
``rtl/``, and the model and the testbench in ``tb/``. Make applies it, after
``eco/skip_count.patch``, to a copy of ``rtl/`` and ``tb/`` under
``build/eco/``, so that neither folder is edited. The change's layout starts
from the mended final DEF, ``build/mend/final/ldim.def``. The patched copy is synthesized with the base's synthesis script and
settings, and that netlist is the reference of the change, to which the
final netlist is proved equal.

The base's synthesis writes a record of its choices beside its netlist: the
form in which each operator was built, with the times, prices and loads that
shaped it, and the polarity of each register. The record changes no byte of
the base's netlist. The patched copy is synthesized following that record,
so that its operators are built as the base's were wherever the synthesis
finds the operator unchanged, and the equivalence check meets the same
multiplier structures on both sides. An operator that the change of text
gives another identity is built anew, and the synthesis log counts those
that followed the record.

No tool computes the metal change. It is derived from the difference between
the reference netlist and the base's netlist, mapped by hand onto spare
cells, and written as a readable script that finds every net, pin and spare
in the base's final DEF by query. The spares come from groups within the
fabric's reach of the cut points, which is 195 um to a spare flip-flop
(section "Distance and utilization"). The change uses at most about 30 spare
cells, four of them flip-flops. If the mapping needs more, or a flip-flop
farther away, the trial stops and reports the count and the distances, and
no cell is added.

The mapping uses 15 spare cells of groups 15, 16 and 17, in the channel under
the level SRAMs (``runs/25_eco_trial.rst``):

.. list-table:: Spares of revision 0x02
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_g17_dfr0``, ``spare_g17_inv1``, ``spare_g17_buf0``
     - CTRL bit 1, its write data and the buffer that drives it on
   * - ``spare_g16_dfx0``
     - holding copy
   * - ``spare_g16_dfr0``, ``spare_g16_mux0``, ``spare_g16_buf0``
     - pending copy, its load and the buffer towards the active copy
   * - ``spare_g15_dfr0``
     - active copy
   * - ``spare_g15_aoi0``, ``spare_g15_inv0``
     - the decision in the blanking: the frame counts as good only if not
       held with a valid set, and its inverse for the grid-row branch
   * - ``spare_g17_and0``, ``spare_g17_aoi0``, ``spare_g17_inv0``,
       ``spare_g16_inv0``, ``spare_g16_and0``
     - read data bit 1 of ID and CTRL, joined into the read multiplexer
       beside the decode

Read data bit 0 needs no cell: the ID's term on one input of the read
multiplexer moves to a tie net. Every flip-flop stands within 195 um of its
cut point, and every new wire is driven by a cell that meets the slew limit
at ss, which took the two spare buffers, the inverter pair and the spare
inverter of the table.

Flip-flops. CTRL bit 1 and the pending and active copies use ``sdfrtp_1``
spares (``dfr0``), whose RESET_B moves from the tie net to the synchronized
reset of their domain. The holding copy uses an ``sdfxtp_1`` spare
(``dfx0``). Each clock pin moves from the tie net to an ungated leaf net of
its domain's tree. The leaf is chosen by the arrival at the pin at ff and at
ss in both modes, not by distance alone, because the new paths between the
trees are short. A ``pix_clk`` leaf behind the clock gate of the level unit,
the engine or an SRAM port is not used. Each reset pin takes its domain's
synchronized reset from the buffer of the reset tree nearest its group.

Enables. Each load enable is built from a spare ``mux2_2`` or from the
flip-flop's own scan multiplexer, whichever the equivalence, scan and
crossings checks all accept. CTRL bit 1, the holding copy and the active
copy use the scan multiplexer, with SCE on the functional enable and SCD on
the new value. The pending copy loads through a spare ``mux2_2`` on a
buffered copy of the select that loads the other fields, so that the
crossings check finds the same qualifier.

Hold on the new paths. In shift mode all three trees carry ``scan_clk``, and
the data pin of a flip-flop off the chains is timed there. The path from the
holding copy on a ``cfg_clk`` leaf to the pending copy on a ``pix_clk`` leaf
is one short route, and the two trees can be about 0.25 ns apart at ff. The
clock-to-output of ``sdfxtp_1``, about 0.2 ns, does not cover that
difference and the 50 ps hold uncertainty, so hold can miss by up to about
0.1 ns. Other new short paths, and removal at the new reset pins, can miss in
the same way. The base closed such paths with hold buffers, which a
metal-only change cannot add. The patched netlist is therefore timed at every
corner in both modes on the base's extraction, with estimated wires for the
new connections, before the first route. Spare ``buf_4`` cells and inverter
pairs within the cell budget are kept for delay where a path needs it.

Routing. Only the nets that the change touches are routed, on met1 to met4,
and every other net keeps its wiring. Antennas are checked before the
database is written. A violation is mended in metal, with the spare diode of
a group already in use or by a change of layer, because a diode from an
unused group would reroute one more tie net. The bound on rerouted nets is
the nets that the change names, plus both tie nets (``spare_gNN_lo`` and
``spare_gNN_hi``) of every group that it uses, since freeing a spare input
reroutes its tie net. The bound is written into the change's configuration
before the first route.

The change touches 40 nets: 34 that the script names and the two tie nets
of groups 15, 16 and 17. The bound of 40 stands in the change's
configuration as the goal ``nets_rerouted``.

Scan. The four flip-flops stay off the scan chains, because stitching them
would change the chains, and a chain change is not a metal-only change. The
scan check counts them apart from the unused spare flip-flops by name. The
chains, their lengths and their lockup latches are those of revision 0x01.

The following faults are not covered by scan in this revision:

- the stuck-at faults of the four flip-flops themselves,
- faults on their data, enable and scan inputs, which no chain controls or
  observes,
- faults in the logic of the new spare gates, which is observable only
  through the functional outputs (``cfg_rdata``, the driver link and the
  pixels).

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, named ``ldim-eco`` at 75 MHz
and ``ldim-eco-90`` at 90 MHz. It includes the same locked limits, power
goals and grade settings as the base's. The sign-off's lock check finds the
locked limits by the configuration's file name, so the file is named
``ldim.toml`` and stands in a folder of its own. The design description of
the change names the patched copy of the RTL and its testbench, and its
synthesized netlist (``files.synth``) is the reference netlist. The flip-flop
of the holding copy is listed under its spare name with the other held words
of the qualified crossings.

.. list-table:: ``[frozen]`` of the change
   :header-rows: 1

   * - Key
     - Value
   * - ``start``
     - the mended final DEF, ``build/mend/final/ldim.def``
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and
       ``clock_tree``
   * - ``except``
     - the four used spare flip-flops, which add sinks to the clock trees
   * - ``layers``
     - none, because a metal-only change may rewire any of met1 to met4

.. list-table:: Goals of the change
   :header-rows: 1

   * - Figure
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most the bound above
   * - ``cell_area_um2``
     - at most 353,100 um2
   * - The block's own power (``own_power_mw``)
     - at most 34.6 mW at 75 MHz and 40.9 mW at 90 MHz, as in release 1.2

No cell is added, removed or resized, so the cell area is the base's. Both
grades of the change must pass, and the two sign-offs of the mended revision
0x01 must pass at the same commit. The change's clock report and a layer-by-layer comparison of its
GDS with the base's are made beside the sign-off (*Cleobury-LDIM
verification*, section "Revision 0x02"). Only the interconnect and its vias
may differ, and the integration notes list the masks that do.

RTL freeze
----------

The RTL is frozen at commit d16ccc5, after the first full pass to a routed
layout, and serves both speed grades. Release 1.2 lifted the freeze only for
the clock gates of the SRAM ports and their enables. The last change before the freeze masks the reset synchronizers' own
reset with ``scan_mode``, which the scan shift simulation called for. A later
RTL change needs a reason from a report, a review or a failing test. From
release 1.3 on, the RTL stays as released with the spare-cell base, and a
functional change is a patch in ``eco/`` on a copy (section "Spare cells").
The skip count mend and revision 0x02 are such patches (sections "Skip count
mend" and "Revision 0x02: level hold").

Verification figures
--------------------

The testbench prints, from its sustained full-rate workload run:

- ``FIGURE pixels_per_cycle``, output pixels per clock while DE is high (limit
  at least 2),
- ``FIGURE grid_row_cycles``, the longest grid row from start to last grid
  write, read from the ROW_CYCLES register (limit at most 11,000),
- ``FIGURE latency_cycles``, clocks from an input DE edge to the matching output
  DE edge (limit at most 14).
