Noumea-TBE interface and behaviour
==================================

Noumea-TBE is a thermal background engine. It takes 320 x 256 frames of
16-bit temperatures from a radiometric sensor, keeps a Gaussian background
model for every pixel, and returns a 4-bit label for every pixel, an alarm
bit for every 16 x 16 tile and register read-backs to the host. This page is
what you need to drive the chip and to check it from its pins. The plan
(Noumea-TBE plan) gives the floorplan, the clocking and the derived budgets.

Every number that a test needs is stated here once. Fixed-point rules are
exact: the reference model in ``model/`` implements this page bit for bit.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - south
     - core clock, 90 MHz (``clk_core``); scan clock in shift mode
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     - 1 selects scan; 0 in functional and BIST use
   * - ``scan_en``
     - in
     - south
     - scan shift enable while ``test_mode`` is 1; BIST start while ``test_mode`` is 0
   * - ``pix_clk``
     - in
     - west
     - sensor pixel clock, up to 60 MHz, asynchronous to ``clk``
   * - ``pix_fval``
     - in
     - west
     - frame valid
   * - ``pix_lval``
     - in
     - west
     - line valid
   * - ``pix_data[15:0]``
     - in
     - west
     - pixel temperature, unsigned counts
   * - ``host_clk``
     - in
     - south
     - host link clock, 25 MHz, asynchronous to ``clk``
   * - ``host_valid``
     - in
     - south
     - frames a host packet
   * - ``host_data[3:0]``
     - in
     - south
     - host packet nibble; scan inputs of chains 0 to 3 in shift mode
   * - ``res_clk``
     - out
     - east
     - forwarded result clock, 45 MHz
   * - ``res_valid``
     - out
     - east
     - result byte valid
   * - ``res_data[7:0]``
     - out
     - east
     - result byte; bits 3:0 are the scan outputs of chains 0 to 3 in shift mode
   * - ``bist_done``
     - out
     - north
     - memory test finished (level)
   * - ``bist_fail``
     - out
     - north
     - memory test found a fault in some macro (level, valid with ``bist_done``)
   * - ``alarm``
     - out
     - north
     - some tile raised an alarm in the last complete frame (level)

``bist_done``, ``bist_fail`` and ``alarm`` are levels for slow board logic.
Sample them no sooner than 1 us after the event that changes them.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - frames and host packets; BIST can start from a host packet
   * - bist
     - 0
     - 1
     - memory test started from the pins, at 90 MHz
   * - shift
     - 1
     - any
     - scan shift (``scan_en`` = 1) and capture (``scan_en`` = 0), every domain clocked from ``clk`` at 25 MHz

The flip-flops' scan enable is ``scan_en`` AND ``test_mode``. In shift mode
every macro enable is held low, every clock gate is open, and the resets come
straight from ``rst_n``. Four chains of at most 1,700 flip-flops run from
``host_data[i]`` to ``res_data[i]``.

Sensor input
------------

A pixel is taken on a rising ``pix_clk`` edge at which ``pix_fval`` and
``pix_lval`` are both 1. The first pixel after ``pix_fval`` rises starts the
frame; the first pixel after each rise of ``pix_lval`` starts a line (the
first line too). The frame ends when ``pix_fval`` is sampled 0 after being 1.
A ``pix_fval`` pulse with no pixel starts no frame and gets no packet. Its
end-of-frame entry is taken and dropped.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - active frame
     - 256 lines of 320 pixels
   * - ``pix_lval`` rises after ``pix_fval`` rises, and falls before it falls
     - at least 1 ``pix_clk`` cycle apart
   * - line blanking (``pix_lval`` low)
     - at least 4 ``pix_clk`` cycles
   * - ``pix_fval`` falls after the last line's ``pix_lval`` falls
     - within 16 ``pix_clk`` cycles
   * - frame blanking (``pix_fval`` low)
     - at least 22.3 us, the time of 2,000 ``clk`` cycles (1,334 ``pix_clk`` cycles at 60 MHz)
   * - input delay of ``pix_fval``, ``pix_lval``, ``pix_data`` after the rising ``pix_clk`` edge that launches them
     - 1.0 ns to 7.5 ns

Pixels enter a 32-entry asynchronous FIFO with their start-of-frame and
start-of-line flags. The end of the frame enters the FIFO as an end-of-frame
entry of its own. A pixel that meets a full FIFO is lost, and the next entry
written carries a lost flag. An end-of-frame entry that meets a full FIFO is
not lost. It is written, with the lost flag if pixels were lost, as soon as
there is room. The engine counts the lost flag as one event in
``DROP_PIXELS``, abandons the open frame, and then takes the entry as usual:
a start of frame starts a new frame, and any other entry is dropped until the
next start of frame. Positions therefore never slip after an overflow.

The engine assigns positions from the flags: x counts pixels from the start
of the line, y counts lines from the start of the frame. Pixels with x >= 320
or y >= 256 are dropped and counted in ``DROP_PIXELS``.

A frame is *complete* when it has 256 lines that each reached x = 319, and
ends with its end-of-frame entry. A line with y <= 255 that ends (by a start
of line or the end of frame) before x = 319 is *short*. A short line abandons
its frame: pixels of its last incomplete group of four are dropped and
counted, its remaining labels are sent as code 7, and the engine drops the
rest of the frame, its end-of-frame entry included. Those dropped pixels
count in ``DROP_PIXELS`` as any other. The code-7 fill takes the
result link's time, and dropping the rest of the frame keeps the sensor FIFO
from overflowing meanwhile. A frame whose lines are all whole but which has
fewer than 256 lines is not complete. Its missing lines get no line packet,
and it gets its end-of-frame packet.

A start of frame that reaches the engine while a frame is open (no
end-of-frame entry yet) abandons the open frame: its line in progress is
finished with code 7, it gets no end-of-frame packet, its statistics are not
used, and the new frame starts. Entries that the engine drops are taken at
one a cycle, also while a code-7 fill is being sent, so drops never stall the
FIFO. The pixels of the new frame do wait behind the fill, so the FIFO can
overflow, and the new frame is then abandoned in turn at its lost entry.

Every word whose four pixels were taken is scored and written back, also in
a frame that is abandoned later, unless an engine reset discards it
(Resets).

A start of frame that reaches the engine while the frame-end work of the last
frame is still running means the blanking was too short. That frame is
dropped whole (counted in ``DROP_FRAMES``, its pixels in ``DROP_PIXELS``) and
produces no packets. The next frame is taken normally.

Host link
---------

A nibble is sampled on a rising ``host_clk`` edge at which ``host_valid`` is 1.
Input delay is 2 ns to 18 ns after the launching rising edge. A packet is
exactly 12 nibbles, most significant first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - opcode
   * - 43:36
     - register address
   * - 35:4
     - data
   * - 3:0
     - check: XOR of the 11 nibbles before it

``host_valid`` may stay high after the twelfth nibble, and the next nibble
then starts a new packet. If ``host_valid`` falls after 1 to 11 nibbles the
packet is dropped, counted in ``HOST_ERRORS``, and the next nibble with
``host_valid`` high starts a new packet. This synchronous clear of the framing
state is not a reset. A packet with a wrong check nibble or an unknown opcode
is dropped and counted in ``HOST_ERRORS``.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - action
   * - 0x1
     - write
     - data is written to the register; a write to an unknown or read-only address is ignored
   * - 0x2
     - read
     - a read-back packet of the register is queued on the result link; data is ignored
   * - 0x3
     - command
     - data bit 0: sensor path reset; bit 1: engine reset; bit 2: result link reset; bit 3: start BIST. Bits may be combined; the address is ignored

Packets are acted on in arrival order. A packet's action happens within 12
``clk`` cycles after the ``host_clk`` edge that samples its last nibble. Up to
eight read requests can wait for the result link; a ninth that finds the
queue full is dropped and counted in ``HOST_ERRORS``. Read requests
discarded by a result link reset are not counted.

Registers
---------

All registers are 32 bits. Unused bits read 0. The engine copies every
configuration register (``CONTROL`` aside) at each start of frame, so a write
takes effect from the first frame that starts after it is acted on, and never
in the middle of a frame or of frame-end work. A read returns the value last
written. ``CONTROL.HOLD`` acts at once.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E54_4245
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``HOLD``: the engine takes no entry from the sensor FIFO
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] model valid, [1] thresholds valid, [2] BIST running, [3] BIST done, [4] BIST fail, [5] frame open, [6] frame-end work running, [7] alarm pin
   * - 0x03
     - ``MODEL_CFG``
     - RW
     - 0x0008_8233
     - [2:0] ``K_SIGMA``, [6:4] ``ALPHA`` (0 acts as 1), [11:8] ``VAR_MIN``, [15:12] ``VAR_INIT``, [23:16] ``RATE_LIMIT``
   * - 0x04
     - ``DRIFT_CFG``
     - RW
     - 0x6400_5000
     - [16:0] ``MIN_BACKGROUND``, [27:20] ``STEP_LIMIT``, [31:28] ``RECOVER_WINDOW`` (release 1.2; 0 turns the recovery rule off)
   * - 0x05
     - ``REGION_CFG``
     - RW
     - 0x0004_1010
     - [11:0] ``THR_BASE``, [13:12] ``THR_GAIN``, [23:16] ``ALARM_MIN``
   * - 0x06
     - ``GLINT_CFG``
     - RW
     - 0x0002_F000
     - [15:0] ``GLINT_LEVEL``, [19:16] ``GLINT_MARGIN``
   * - 0x10 to 0x23
     - ``HORIZON[c]``
     - RW
     - 0
     - [8:0] first line below the sky in tile column c (0: no sky, 256: all sky)
   * - 0x40
     - ``FRAME_COUNT``
     - RO
     - 0
     - end-of-frame packets sent whole; a packet cut by a result link reset is not counted
   * - 0x41
     - ``DRIFT_OFFSET``
     - RO
     - 0
     - drift offset in counts, sign-extended
   * - 0x42
     - ``PIXELS_TAKEN``
     - RO
     - 0
     - sensor FIFO entries taken by the engine
   * - 0x43
     - ``WAIT_CYCLES``
     - RO
     - 0
     - ``clk`` cycles in which the sensor FIFO output held an entry
   * - 0x44
     - ``DROP_PIXELS``
     - RO
     - 0
     - pixels dropped by the engine, and overflow events; the incomplete
       group of four of a line closed by a short line, a start of frame, a
       lost entry, a sensor path reset or a memory test request counts too,
       and no pixel that an engine reset discards counts
   * - 0x45
     - ``DROP_FRAMES``
     - RO
     - 0
     - frames dropped for short blanking
   * - 0x46
     - ``HOST_ERRORS``
     - RO
     - 0
     - dropped host packets and read requests
   * - 0x47
     - ``BIST_RESULT``
     - RO
     - 0
     - [11:0] fail per macro (bits 9:0 model banks 0 to 9, 10 and 11 tile macros 0 and 1), [16] done, [17] running
   * - 0x48
     - ``GLINT_STATUS``
     - RO
     - 0
     - [7:0] blobs recorded in the last frame, [31:16] hot pixels that found no free tracker (saturating)
   * - 0x49
     - ``BACKGROUND_COUNT``
     - RO
     - 0
     - background pixels counted by the drift tracker in the last complete frame

Counters are 32 bits and wrap, ``GLINT_STATUS`` aside. They and every
register are cleared by ``rst_n`` only, except ``DRIFT_OFFSET``, which shows
the offset itself and so also reads 0 after an engine reset or a BIST run.

Result link
-----------

The result link sends bytes on ``res_data`` with ``res_valid``. Its registers
run on ``clk_res``, the core clock divided by two (45 MHz), and change a
quarter period (5.56 ns) after each rising ``res_clk`` edge, as seen at the
chip's side of the pads. Sample ``res_valid`` and ``res_data`` on the rising
edge of ``res_clk``. Output delay is -2 ns to 10 ns, into 10 pF. A byte is
sent in each ``res_clk`` cycle in which ``res_valid`` is 1. A packet's bytes
may have gaps with ``res_valid`` low, and packets never interleave.

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - layout
   * - line
     - 162
     - 0x4C, line number y, then 160 label bytes; byte k holds the label of pixel 2k in bits 3:0 and of pixel 2k+1 in bits 7:4
   * - end of frame
     - 45
     - 0x45, frame number (``FRAME_COUNT`` before this packet, low 8 bits), status, drift offset bits 15:8, bits 7:0, then 40 alarm bytes; tile t is bit t mod 8 of alarm byte t div 8
   * - read-back
     - 6
     - 0x52, register address, data bits 31:24, 23:16, 15:8, 7:0; the data is the register's value when the packet's first byte is sent; an unknown address reads 0

End-of-frame status byte: [0] frame complete, [1] model valid, [2]
thresholds valid, [3] some tile alarm, [4] drift offset held. Bits 3 and 4
are 0 when bit 0 is 0. Every field
is the value after the frame's own end-of-frame work: the drift offset is the
one that the next frame will use.

Every line of 0 <= y <= 255 that the engine takes gets a line packet, in
order. Every frame that reaches its end-of-frame entry gets an end-of-frame
packet after its last line packet, complete or not, unless an engine reset
ends its frame-end work; the alarm bits and the
offset of a frame that is not complete are 0 and the current offset. At a
packet boundary a waiting read-back goes first, then the line and
end-of-frame stream. Between two line packets at most one read-back is sent
while line labels are waiting.

Labels
------

.. list-table::
   :header-rows: 1

   * - code bits 2:0
     - class
   * - 0
     - background: contrast at most one sigma
   * - 1
     - uncertain: contrast above one sigma, at most ``K_SIGMA`` sigma
   * - 2
     - clutter: foreground, at or below the tile threshold, or thresholds not valid
   * - 3
     - intruder: foreground above the tile threshold
   * - 4
     - sky
   * - 5
     - glint
   * - 6
     - model initializing
   * - 7
     - no pixel (short line, abandoned line)

Bit 3 is 1 when the pixel is warmer than its model mean (d > 0), for codes 0
to 5. It is 0 for codes 6 and 7. Precedence is 7, 6, 5, 4, then the score
(0 to 3).

Engine behaviour
----------------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - pixel p
     - unsigned 16 bits, counts
   * - drift offset
     - signed 16 bits, counts
   * - corrected pixel pc
     - unsigned 16 bits: pc = clamp(p - offset, 0, 65535)
   * - model level q
     - unsigned 12 bits: q = pc >> 4 (16 counts per step)
   * - mean m
     - unsigned 12 bits, same unit as q
   * - variance code v
     - unsigned 4 bits; sigma = SIGMA[v]
   * - deviation d
     - signed 13 bits: d = q - m
   * - contrast c
     - unsigned 12 bits: c = abs(d)
   * - tile threshold T
     - unsigned 12 bits, same unit as c

SIGMA[0..15] = 1, 1, 2, 3, 4, 6, 8, 11, 16, 23, 32, 45, 64, 91, 128, 181.

Model memory
~~~~~~~~~~~~

Pixel (x, y) is in word w = 80 y + x div 4, lane x mod 4, bits 16 lane + 15
down to 16 lane. Bits 11:0 of a lane hold m and bits 15:12 hold v. Word w is
in model bank w div 2048 at row w mod 2048. A word is processed once its four
pixels have been taken: one read, then one write-back seven cycles after the
read address is issued.

Model state
~~~~~~~~~~~

The model is *initializing* after ``rst_n``, after an engine reset and after
every BIST run. The drift offset, its last change and the window centre are
then 0 and the tile thresholds are not valid. In an initializing frame every
word written gets
m = q and v = ``VAR_INIT`` in each lane, every label is code 6, and no
statistics, residuals or glint blobs are gathered. The model becomes valid
when a complete frame ends while it is initializing, which means that all
20,480 words have been written in that frame. A frame that is not complete
leaves it initializing, and the next frame initializes again.

Scoring and update (model valid)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pixel, with K = ``K_SIGMA`` and sigma = SIGMA[v]:

- score 0 if c <= sigma; 1 if c <= K sigma; otherwise foreground, which is 3
  when the thresholds are valid and c > T of the pixel's tile, else 2.
- Background pixels (score 0 or 1) update the model:

  - step = (d + 2^(a-1)) >> a with an arithmetic shift, where a = ``ALPHA``,
    or 1 when ``ALPHA`` is 0;
  - L = min(4095, ``RATE_LIMIT`` + (abs(last offset change) >> 4));
  - m' = clamp(m + clamp(step, -L, L), 0, 4095);
  - v' = min(v + 1, 15) if c > sigma; max(v - 1, ``VAR_MIN``) if c < sigma;
    v if c = sigma. When v < ``VAR_MIN``, c < sigma leaves v'= ``VAR_MIN``.

- Foreground pixels leave m and v unchanged.
- The label is the score, replaced by 4 if y < ``HORIZON[x div 16]``, and by 5
  if the pixel lies in a glint blob of the last frame.

Drift tracker
~~~~~~~~~~~~~

In a frame with a valid model, the residual of a pixel is
r = clamp(pc - 16 m, -2048, 2047) in counts. Three signed 32-bit sums of r
and four counts are gathered over the frame:

.. list-table::
   :header-rows: 1

   * - sum and count
     - pixels
   * - background
     - score 0 or 1, not in a last-frame glint blob
   * - total
     - not sky (y < ``HORIZON[x div 16]``) and not in a last-frame glint blob
   * - window
     - the total's pixels with abs(r - C) <= 16 W, where W =
       ``RECOVER_WINDOW`` and C is the window centre
   * - scene (count only)
     - not sky, glint blobs included

Every sum and count starts from 0 at each start of frame. When a complete
frame ends, the offset moves by the first rule that applies:

1. Background rule: the background count is at least ``MIN_BACKGROUND`` and
   not 0. The mean is the background sum divided by the background count,
   and the step limit is L = ``STEP_LIMIT``.
2. Recovery rule: W is not 0, and the window count is not 0, is at least
   ``MIN_BACKGROUND``, and is at least N - floor(N / 16), where N is the
   scene count. The mean is the window sum divided by the window count, and
   the step limit is L = min(``STEP_LIMIT``, 16 W).
3. Otherwise the offset is held: the last offset change becomes 0 and the
   end-of-frame status bit 4 is set. Bit 4 is clear when either rule
   applied, even where the offset could not move (L of 0, or the offset at
   its clamp). An initializing frame gathers no counts, so it is held: bit 4
   is set.

Under the first two rules, with the mean truncated toward zero:

- delta = clamp(mean, -L, L),
- offset' = clamp(offset + delta, -32768, 32767), and the last offset change
  is delta.

After every complete frame, whichever rule applied, the window centre for
the next frame becomes C' = M - (offset' - offset), where M is the total sum
divided by the total count, truncated toward zero, or 0 when the total
count is 0. The offset is unchanged by a held frame, so there C' = M. C is
signed and lies within -2303 to 2302. A frame that is not complete changes
neither the offset, its last change nor C. The engine reset, ``rst_n`` and
every BIST run set the offset, its last change and C to 0, and
``DRIFT_OFFSET`` reads the offset as it stands. ``BACKGROUND_COUNT`` takes
the background count of each complete frame, and W is copied at each start
of frame with the other fields.

The background rule follows the scene as long as a quarter of the frame
(with the reset ``MIN_BACKGROUND`` of 20,480) still scores as background.
The recovery rule covers a change that moves every pixel out of its
background band at once, such as a sensor step. Such a change leaves the
residuals bunched around their own mean, which the next frame takes as C,
so the next frame's residuals fall in the window and the offset follows
them. A large intruder in front of an unchanged remainder splits the
residuals into two groups, their mean lies between the groups, and the
window around it holds too few pixels. Sky is left out of the recovery
rule, because moving cloud spreads its residuals, and glint blobs count
against it as pixels outside the window.

Recovery from a uniform step. Take a settled scene (unchanged for at least
8 frames since the model became valid, the residuals' mean near 0, variance
codes at ``VAR_MIN``, pixel noise within plus or minus
8 K SIGMA[``VAR_MIN``] - 8 counts, with K = ``K_SIGMA``, no sky and no
glint), W of at least K SIGMA[``VAR_MIN``], and a step of S counts on every
pixel in every complete frame from frame 1 on. Each frame then moves the
offset by L toward the step, or by the rest of it, until the residuals are
back within the background band, and at least 99% of the pixels are
labelled 0 or 1 again by frame

    F = 2 + ceil(max(0, abs(S) + 8 - 8 K SIGMA[``VAR_MIN``]) / L),

with L = min(``STEP_LIMIT``, 16 W). The 8 counts allow for the model mean's
16-count steps. The 8 frames let the means shed the first frame's noise.
With fewer, the share at frame F can be near 98%. With the reset configuration (K 3, ``VAR_MIN`` 2,
``STEP_LIMIT`` 64, W 6) a step of -200 counts gives
F = 2 + ceil(160 / 64) = 5, and the noise bound is 40 counts. A step that
starts in mid-frame adds one frame. With ``STEP_LIMIT`` 0 the offset never
moves, so the step is never recovered. The offset follows a slow drift by
the background rule at up to L counts a frame; a faster drift that takes
most pixels out of their band is caught by the recovery rule.

Large intruders. The recovery rule needs 15/16 of the scene in a window
32 W + 1 counts wide. An intruder that covers a fraction f of the scene,
with f below 15/16, and whose pixels all lie more than 32 W counts from
every pixel of the rest therefore never moves the offset through that rule.
With f above 1 - ``MIN_BACKGROUND`` / N and variance codes settled at
``VAR_MIN``, its pixels score as foreground and the background rule holds
the offset too. With the reset configuration that covers an intruder over
more than 75% and less than 93.75% of the frame whose pixels lie more than
192 counts from the rest, such as +800 counts with the noise bound above.
The offset then stays where it was for as long as the intruder stays, and
when it leaves, the scene scores as background in the next frame, provided
that the sensor did not drift meanwhile. A change that covers more than
15/16 of the scene uniformly cannot be told from drift and is followed as
drift.

Two cases are not recovered by either rule, and need an engine reset,
which initializes the model again in one frame:

- Drift under a held intruder. The unhidden remainder's model follows the
  drift while the intruder's pixels keep their old means, so when the
  intruder leaves, its pixels are out of their band and the residuals are
  split again. Status bit 4 then stays set in every frame.
- An intruder in the first frames after the model initializes, while the
  variance codes still stand near ``VAR_INIT``. The wide background band
  lets the background rule take the intruder for drift, as in releases
  1.0 and 1.1. Setting ``VAR_INIT`` near ``VAR_MIN`` shortens those frames.

Releases 1.0 and 1.1 have the background rule alone. They ignore bits 31:28
of ``DRIFT_CFG`` and read them as 0, so the reset value of ``DRIFT_CFG``
(0x0400_5000 there, 0x6400_5000 here) tells the releases apart. They hold
the offset whenever the background count is below ``MIN_BACKGROUND``, so a
uniform step larger than the background band is never recovered without an
engine reset. A host that wants that hold in every case sets W to 0.

Clutter classifier
~~~~~~~~~~~~~~~~~~

A pixel is hot when pc >= ``GLINT_LEVEL``. The classifier has
``GLINT_CANDIDATES`` trackers (8 in this chip), each a box x0, x1, y0, y1
and a valid bit. In raster order, a hot pixel matches tracker i when it is
valid, x + M >= x0, x <= x1 + M and y <= y1 + M, with M = ``GLINT_MARGIN``.
The lowest matching tracker takes x0 = min(x0, x), x1 = max(x1, x), y1 = y.
With no match the lowest invalid tracker starts a box (x, x, y, y); with none
free, the miss is counted in ``GLINT_STATUS``. Trackers gather in every frame
with a valid model. When any frame ends (its end-of-frame entry), the boxes
become the last frame's blobs and the trackers are cleared. A frame abandoned
before its end-of-frame entry leaves the last frame's blobs as they are. Its
trackers are cleared at the next start of frame. A pixel is in a
glint blob when x0 <= x <= x1 and y0 <= y <= y1 of some last-frame blob. Last
frame's blobs are cleared when the model becomes initializing.

Region thresholding
~~~~~~~~~~~~~~~~~~~

Tile t = 20 (y div 16) + x div 16. In a frame with a valid model, each tile
gathers S = the sum of min(c, 255) over its 256 pixels (16 bits) and N = the
number of its pixels labelled 3 (9 bits). At the end of a complete frame, for
each tile:

- T = min(4095, ``THR_BASE`` + (S >> 8) (``THR_GAIN`` + 1)), used in the next frame;
- the tile alarms when thresholds were valid during the frame and N >= max(``ALARM_MIN``, 1).

The thresholds become valid at the end of the first complete frame that was
scored with a valid model. After an initialization the first frame
initializes, the second is scored with no intruders and no alarms, and the
third is the first that can raise them. A frame that is not complete changes
neither the thresholds nor their valid bit, and its alarm bits are 0.

The ``alarm`` pin follows the end-of-frame packet of each complete frame: 1
if some tile alarmed, else 0. It is 0 after ``rst_n``, an engine reset and a
BIST run.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The engine takes one FIFO entry in every ``clk`` cycle in which the FIFO
output holds one, ``HOLD``, a full label queue and an active result link
reset aside. The last byte of a
frame's end-of-frame packet leaves the pins at most 2,000 ``clk`` cycles after
the frame's last pixel is sampled at the pins.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
     - ready for traffic
   * - chip
     - ``rst_n`` low
     - everything
     - 400 ns with ``clk``, ``host_clk`` and ``pix_clk`` running
     - each domain from the third rising edge of its clock after ``rst_n`` rises; the sensor input samples ``pix_fval`` from the third edge, and a frame is taken when ``pix_fval`` is sampled 0 on that edge or later and then 1
   * - sensor path
     - command bit 0
     - pixel capture, sensor FIFO (both ends), engine input position
     - 16 ``clk`` cycles, made by the chip
     - a frame whose ``pix_fval`` rises 48 ``clk`` cycles plus 4 ``pix_clk`` cycles or more after the ``host_clk`` edge that samples the command's last nibble
   * - engine
     - command bit 1
     - engine pipeline, drift offset and window centre, glint trackers and blobs, frame state; model and thresholds become initializing
     - 16 ``clk`` cycles, made by the chip
     - the first start of frame taken from the FIFO after the reset; a frame whose ``pix_fval`` rises 48 ``clk`` cycles or more after the command's last nibble is taken
   * - result link
     - command bit 2
     - label queue, read-back queue, packet state, ``clk_res`` output registers
     - 16 ``clk`` cycles, made by the chip
     - labels of lines that start 48 ``clk`` cycles or more after the command's last nibble are sent

While a reset is active its ports accept nothing: the sensor input takes no
pixel, the result link holds ``res_valid`` low, and the host receiver samples
no nibble. A frame starts only at a rise of ``pix_fval`` sampled after the
pixel domain leaves reset, so a ``pix_fval`` that is already high then is
ignored until it falls and rises again. The clock divider of ``clk_res`` and
the ``res_clk`` flop are reset by ``rst_n`` only, so ``res_clk`` keeps running
through a result link reset. A packet whose first nibble is sampled on the third rising
``host_clk`` edge after ``rst_n`` rises is taken. The host receiver and both
ends of its crossing into ``clk`` are reset by ``rst_n`` only. Registers and
counters survive the command resets.

A sensor path or engine reset abandons the open frame at once, and the engine
then drops entries until a start of frame. The pixels of a frame cut by the
reset produce no further line packet except the code-7 fill of the line in
progress, which is sent right after the reset. An engine reset discards the
words in the engine's pipeline. Their labels are sent as code 7 in the fill. A result link reset cuts a packet in progress; the line in
progress is not sent, and its labels are discarded until the next line
starts.

Memory test
-----------

A run is requested by a command packet with bit 3, or by a rise of
``scan_en`` AND NOT ``test_mode``, whose value before and during ``rst_n`` counts
as 0. So ``scan_en`` held high through ``rst_n`` starts one run after the
reset, and ``test_mode`` falling while ``scan_en`` is high starts one run. A
request during a run is ignored.

1. The request sets ``BIST running`` and clears ``bist_done``, ``bist_fail``
   and the fail bits. From the request until the first start of frame after
   the run, the engine drops sensor entries; an open frame is abandoned.
2. The run waits until the pipeline is empty: frame-end work finished and
   the last model write-back done.
3. All macro enables stay low for 4 cycles, ``*_BIST_EN`` rises, 4 idle
   cycles follow.
4. March C- runs on all twelve macros at once: up (w0); up (r0, w1); up (r1,
   w0); down (r0, w1); down (r1, w0); up (r0), one operation per cycle, all
   64 or 32 bits written with the element's background (0x00... or
   0xFF...). The ten model macros take 20,480 cycles. Each tile macro's
   collar has its own 9-bit address and element counter and runs port A
   (5,120 cycles), then port B.
5. After the last compare, 4 idle cycles, ``*_BIST_EN`` falls, 4 idle cycles.
6. ``bist_done`` rises, with ``bist_fail`` the OR of the twelve fail bits,
   and the model becomes initializing.

``bist_done`` stays 1 until the next request or ``rst_n``. The run takes at
most 25,000 ``clk`` cycles from the request to ``bist_done`` at the pin,
including the wait of step 2 when no frame-end work is running. Its outcome
is the same for a request from the pins and from a packet.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - model read and write-back on one bank
     - reads are issued on even cycles and write-backs land on odd cycles, so the bank never sees both in one cycle; the write carries its own row
   * - model read of a word whose write-back is in flight
     - cannot happen: each word is read once a frame, and the frame blanking is far longer than the 7-cycle write-back
   * - two tile updates of one tile
     - one read-modify-write per 16-pixel segment; the same tile recurs one line later
   * - register write during a frame, frame-end work or the buffer swap
     - acted on at once in the register; the engine uses it from the next start of frame
   * - register read and write to one address in consecutive packets
     - arrival order: the read-back shows the write when the write came first
   * - read-back while labels are being sent
     - waits for the packet in progress, then goes before the next line packet
   * - BIST request during a frame
     - the frame is abandoned at once; the run starts when the pipeline is empty
   * - BIST request during frame-end work
     - frame-end work finishes and its end-of-frame packet is sent, then the run starts
   * - command with several reset bits
     - all act in the same cycle
   * - engine reset during a BIST run
     - the run completes; the model stays initializing
   * - engine reset during frame-end work
     - the frame-end work ends without its end-of-frame packet; ``BACKGROUND_COUNT`` and the ``alarm`` pin may already show the frame
   * - ``HOLD`` set during a frame
     - entries queue in the FIFO; overflow loses pixels and the frame is then not complete
   * - start of frame during frame-end work
     - that frame is dropped whole and counted
   * - sensor reset during a frame
     - the frame is abandoned at once and the rest of it is lost
