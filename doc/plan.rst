Noumea-TBE plan
===============

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It takes
320 x 256 frames of 16-bit temperatures from a radiometric sensor, keeps a
Gaussian background model for every pixel in ten single-port SRAMs, and returns
a 4-bit label for every pixel, tile alarms and register read-backs to the
camera's host. The core runs at 90 MHz. What you see at the pins, packets and
registers is specified in Noumea-TBE interface and behaviour. This plan gives
the structure behind it, the clocking, the first floorplan and the budgets that
follow from them.

Design
------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_sensor``
     - ``sensor_input``
     - Captures ``pix_*`` on ``clk_pix`` at the west pads and writes pixels,
       start-of-frame and start-of-line flags and the end-of-frame entry into
       a 32-entry asynchronous FIFO with Gray pointers, read in ``clk_core``.
   * - ``u_drift``
     - ``drift_tracker``
     - Subtracts the drift offset from every pixel, sums background residuals
       over the frame and updates the offset at the end of a complete frame.
   * - ``u_update``
     - ``model_update``
     - Gathers four pixels into a word, reads the word from its bank, scores
       the four lanes, updates mean and variance and writes the word back.
   * - ``u_clutter``
     - ``clutter_classifier``
     - Holds the horizon table, marks sky, runs ``GLINT_CANDIDATES`` blob
       trackers and marks pixels inside last frame's blobs.
   * - ``u_region``
     - ``region_threshold``
     - Accumulates tile statistics in two 512 x 32 two-port macros, turns them
       into thresholds and alarm bits at frame end, and answers threshold
       lookups.
   * - ``u_host``
     - ``host_link``
     - Deserializes host packets on ``clk_host``, passes whole packets into
       ``clk_core``, and owns the register file, the counters and the read-back
       queue.
   * - ``u_result``
     - ``result_link``
     - Packs labels two to a byte, queues line, end-of-frame and read-back
       packets, and sends bytes on ``clk_res`` with the forwarded ``res_clk``.
   * - ``u_bist``
     - ``memory_test``
     - Runs March C- on all twelve macros through their BIST pins and collects
       a fail bit per macro.
   * - ``u_clocks``
     - ``clocks_resets``
     - Clock muxes for test, the result-link divider, the ``res_clk`` flop, the
       BIST clock gate, the scan enable and the reset synchronizers.
   * - ``u_bank0`` to ``u_bank9``
     - ``model_bank``
     - One 2048 x 64 SRAM each, with registered ports and a BIST collar.

Pixel pipeline
~~~~~~~~~~~~~~

The engine takes one FIFO entry in every ``clk`` cycle in which one is waiting.
A pixel leaves the FIFO, has the drift offset subtracted, and joins the word
being gathered. Every fourth pixel completes a word, which is read from its bank,
scored and written back. The classifier and the threshold lookup run beside the
word on the same pixel positions, and the final labels go to the label packer
and the result queue in ``u_result``. At 60 Mpixel/s from the sensor the engine
is idle a third of the time, so the FIFO drains after each ``HOLD`` or burst.

The clutter classifier matches a hot pixel against every tracker and updates
the matching tracker in the same cycle, because the next pixel must see the
updated box. Its outputs are registered and come exactly two cycles after the
pixel. The threshold of a word's tile is looked up early enough to arrive,
three cycles after the lookup, in the stage that scores the word.

Model memory
~~~~~~~~~~~~

Pixel (x, y) lives in word w = 80 y + x div 4, lane x mod 4, and word w is in
bank w div 2048 at row w mod 2048. A line is 80 consecutive words, so only one
bank is busy at a time except across a bank boundary. Each word is read and
written once per frame.

The read-modify-write of a word takes seven cycles from the read address to the
write, with the SRAM read and both port registers counted. It is the same for
every bank wherever the bank sits.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - step
   * - U0
     - ``u_update``
     - The issue register launches the bank enable and the row.
   * - U1
     - bank
     - The input port register captures row and read enable.
   * - U2
     - bank SRAM
     - Read. Data is valid about 9.0 ns later at the slow corner.
   * - U3
     - bank
     - The output port register ``bank_rdata`` captures ``A_DOUT``.
   * - U4
     - ``u_update``
     - Transport across the die, OR of the ten banks and the contrast score of
       the four lanes.
   * - U5
     - ``u_update``
     - New mean and variance. Write data, row and write enable are registered.
   * - U6
     - bank
     - The input port register captures write data, row and write enable.
   * - U7
     - bank SRAM
     - Write.

Reads are issued only on even cycles, so write-backs, seven cycles later, land
on odd cycles and a single-port macro never sees a read and a write on one edge.
The write carries its own row, because at one pixel per clock the next word's
read row is already in the bank's input register when the write arrives. A word
that completes on an odd cycle waits one cycle in the gather while the next
word keeps gathering, so the FIFO is never stalled by the even-cycle rule.

Row, write data and write enable are broadcast to all banks with one enable per
bank. Each bank drives ``bank_rdata`` to zero in every cycle after which it did
not read, and ``u_update`` takes the OR of the ten buses in channel A.

Tile statistics
~~~~~~~~~~~~~~~

Tile t = 20 (y div 16) + x div 16 has one 32-bit word in each of the two 512 x
32 two-port macros (``u_tile0`` and ``u_tile1`` in ``u_region``). Port A reads
and port B writes. In each frame one macro accumulates statistics (S in 16 bits
and N in 9 bits) and the other supplies thresholds.

A tile segment is the 16 pixels of one line inside one tile. Its contrast sum
and intruder count are summed in registers and added to the tile's word in one
read-modify-write. The first line of a tile row (y mod 16 = 0) writes the
segment sums instead of adding them, so no clearing pass is needed and a frame
starts on stale words safely. The same tile recurs one line (320 pixels) later,
long after the write has landed, and a read never meets a write to the same
address.

At the end of a complete frame scored with a valid model, a pass over the 320
tiles reads each tile's statistics from the accumulating macro, computes its
threshold and alarm bit, and writes the threshold into the same word. The roles
then swap. A frame that is not complete keeps the roles, and the next frame
overwrites its partial statistics with first-line writes.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - top module
     - sign-off configuration
     - contents
   * - chip
     - ``noumea``
     - ``signoff/noumea.toml``
     - Pad ring and ``u_core`` (``noumea_core``) with every unit, both tile
       macros and ten bank instances.
   * - partition
     - ``model_bank``
     - ``signoff/model_bank.toml``
     - One ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, its port registers, hold
       buffers and BIST collar.

``model_bank`` is hardened once and placed ten times as
``u_core.u_bank0`` to ``u_core.u_bank9``, mirrored where its pins face up. It
has no parameters. Every port is registered inside the partition, so the chip
sees a flop at every bank pin and no SRAM arc. Scan enters and leaves each bank
through its own ``scan_in`` and ``scan_out`` ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period (ns)
     - modes
     - notes
   * - ``clk_core``
     - port ``clk``
     - 11.111
     - func, bist
     - Core, banks, tile macros, BIST.
   * - ``clk_pix``
     - port ``pix_clk`` through ``u_pix_mux``
     - 16.667
     - func, bist
     - Asynchronous to ``clk_core``.
   * - ``clk_host``
     - port ``host_clk`` through ``u_host_mux``
     - 40
     - func, bist
     - Asynchronous to ``clk_core``.
   * - ``clk_res``
     - ``u_res_mux`` output, divide by 2 of ``clk``
     - 22.222
     - func, bist
     - Result link registers. Rises with the ``clk`` edges on which
       ``res_divider`` rises.
   * - ``clk_res_pin``
     - port ``res_clk``, generated from ``clk`` with ``-edges {4 6 8}``
     - 22.222
     - func, bist
     - Forwarded clock. Rises 16.67 ns after the ``clk_res`` edge that launches
       the data.
   * - ``clk_scan``
     - port ``clk``
     - 40
     - shift
     - Every domain through the clock muxes.

Setup uncertainty is 300 ps and hold uncertainty 50 ps on every clock, with
derates of 5% early and late on cells and nets.

``res_clk`` comes from ``res_clk_flop``, which is clocked on the falling edge of
``clk`` and samples the inverted ``res_divider``. The divider falls 11.11 ns
after the launching edge, and the next falling ``clk`` edge, 16.67 ns after the
launch, makes ``res_clk`` rise. It falls 11.11 ns later. The phase is fixed by
construction, whatever state the divider starts in. Master edges 4, 6 and 8 of
``clk`` are exactly these instants, so ``clk_res_pin`` is defined with them.
A clock duty cycle of 45% or 55% moves the ``res_clk`` edge by 0.56 ns and takes
that much from one of the two margins below.

``res_divider`` and ``res_clk_flop`` are cleared by ``core_rst_n`` only. If the
result link reset cleared the divider, ``clk_res`` would stop and the
``clk_res`` reset synchronizer could never release, so ``res_clk`` keeps
running through a result link reset.

``clk_res`` is created on the output of ``u_res_mux`` (a gate after the
register), never on the divider's own output. The output delays of
``res_data*`` and ``res_valid`` count from ``clk_res_pin``. ``res_clk`` has no
output delay in func and bist, because it is the others' reference.

Clock tree
~~~~~~~~~~

``clk`` enters at the south pad under the spine (x 3,101 um). The clock-tree
stage lays ``clk_core``'s structure from the floorplan first and lets the
tree builder grow only the local subtrees below it. Each part is found by
query: the pad by name, the banks by their master, the channels and the
spine from the banks' rows and columns, the sinks from the pad's net.

- Trunk. A 16x buffer beside the pad, then 16x repeaters at most 1,000 um
  apart up the middle of the spine (x 3,044 um, between bank 2's column and
  bank 6) to a hub at channel A's height. A 16x buffer takes about 0.17 ns
  at slow whatever it drives, so long hops make fast lines, and no wire of
  the structure runs unrepeated over more than 1,000 um.
- Roots. The sinks of each channel are split into regions: binned on a
  150 um grid, neighbouring bins joined, a region of fewer than 16 sinks
  joined to the nearest larger one. Each region gets a 16x root buffer at
  the centre of its sinks, reached from the hub by a line of its own: a tap
  buffer beside the hub, then 16x repeaters down the spine and along the
  channel. All roots so share the trunk, and only their lines and subtrees
  see OCV apart. Channel A has two: the bulk of the core
  (``u_update``, classifier, drift, result; 3,138 sinks) and the sensor's
  read side at its west end (33). Channel B has one over the SRAM tiles and
  their port registers (333, with the tiles' eight clock pins), and
  channel C one over ``u_bist``'s ungated state registers beside the spine
  (22). The tiles' port registers and ``u_bist`` thus have roots in their own
  channels. The single tree of release 1.0 hung them on 1.2 mm wires from
  its last level in channel C.
- BIST gate. The BIST clock gate stands beside the spine at the height of
  its 31 gated registers, at the end of its own line from the hub and the
  head of their subtree.
- Subtrees. The tree builder grows a subtree below each root, below the BIST
  gate, and behind each clock mux (``clk_pix``, ``clk_host``, ``clk_res``)
  as before: leaf clusters of eight within 60 um, buffers up to 400 um
  apart. The trunk and the lines are left as laid.
- Balance. Delay stages (2x buffers beside the root buffer) bring every
  subtree's register median to the same arrival at slow, which is the
  latest subtree's median, or later where the slowest bank line needs it
  (below). The stage sets them once the subtrees stand, and again in a
  session of its own once the stage's repairs are in (below).
- Banks. Every bank's clock pin has an 8x buffer of its own at the pin, fed
  by a line of its own: a tap buffer beside a trunk or line repeater in the
  pin's channel, then 16x repeaters at most 1,000 um apart, so that no line
  crosses a bank row. The repeater is the one with the least wire from the
  pad, counted along the structure and on to the pin. Banks 0 to 2 branch
  off the lines to channel A's roots, banks 3 to 6 off the trunk where it
  climbs beside row 2, and banks 7 to 9 off the trunk where it passes
  channel C. Delay stages ahead of the pin's buffer bring the pin to its
  aim, the registers' median less 0.64 ns at slow. The bulk root gets
  stages only where the latest bank line needs them, since every stage
  there is insertion delay that the whole core carries.
- Modes. In bist mode the clocks are those of func mode with the BIST gate
  open. In shift and capture, ``test_mode`` selects ``clk`` in the three
  clock muxes, whose inputs hang on channel A's roots, so the ``clk_pix``,
  ``clk_host`` and ``clk_res`` trees run from ``clk_core``'s structure. The
  chains cross between those trees and the roots through lockup latches,
  and shift hold is repaired after the tree at fast and at slow (0.2 and
  0.4 ns margins) and checked by sign-off in shift mode.
- Corners. The stages are 2x buffers and the lines 16x repeaters, so every
  branch is mostly cell delay and scales alike between corners. The balance
  is set at slow, and the own clock-tree check reads the spreads at slow,
  typical and fast.
- Lockup latches are taken off the clock while the subtrees are built, so
  that they widen none, and then hung on the nearest leaf.

The balance reads the chip's global routes. The stage routes the design
globally with the routing stage's layer adjustments, and each round of new
stages is legalized and rerouted incrementally before it is measured again.
Placement estimates are not good enough for it, since they take a long line as
slower than its route on Metal4 and Metal5 and a stack of stages at one point
as faster than once legalized. A structure balanced on them showed 1.27 ns of
register skew on its global routes. The stage's repairs, the lockup latches
and their legalization then move the arrivals again, and a second global_route
in one session leaves nets unrouted, so a session of its own
(``cts_balance.tcl``) routes the repaired design afresh and sets the stages
again. Each fresh global route still puts the banks' long lines on other
layers. Between that session and the routing stage the banks' pins spread from
0.057 to 0.391 ns at slow, while the registers' skew stayed at 0.45 and 0.41
ns (trial t12 of the record "Clock structure: trials on global routes"). The
ECO stage therefore sets the banks' stages once more in each of its two func
rounds, on the extracted wires, with the lines and the rest of the structure
as routed. The subtrees are built on placement estimates with clock wires at
the layer mix of release 1.0's routed clock nets (29% Metal2, 43% Metal3, 16%
Metal4, 13% Metal5, which averages 1.57 ohm/um and 0.164 fF/um, where the
platform estimates every clock wire at Metal2's 2.49 ohm/um). After routing,
the ECO stage reads the extracted slews at slow in each of its two func
rounds. A bank whose clock pin sees more than 0.3 ns gets a 16x buffer at the
pin, and a register or tile macro over 0.16 ns a 4x buffer. One register at
0.177 ns at slow reached 150.3 ps at typical once rerouted, so the limit keeps
that margin. The stage does not balance the leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - derivation
   * - core clock registers
     - 0.5 ns from earliest to latest
     - Hold repair costs a delay cell for every 0.1 ns that a launching
       register leads its capture, and the worst register-to-register paths
       of the classifier and the update datapath kept about 0.5 ns at global
       route on release 1.0. The budget bounds the structure only. Each
       path's setup and hold, with its own skew and 5% OCV on the clock
       branches that launch and capture do not share, is sign-off's check
       in every mode at slow and fast.
   * - banks' clock pins
     - within 0.25 ns of each other, aimed 0.64 ns before the registers'
       median at slow (the median over ``clk_core``'s register clock pins,
       lockup latches and the ``res_clk`` flop apart, as the own check
       reads them)
     - A bank's registers follow its clock pin by 0.64 ns at slow (0.26 ns
       at fast), so a pin that far ahead clocks them with the chip's
       registers. The read path (bank output to ``u_update``) then keeps its
       whole budget, and each 0.1 ns a bank is late costs its read path as
       much. The write side into the bank has over 8 ns to spare at slow.
       The bulk root holds 88% of the registers, ``u_update`` among them,
       and every root is balanced to the same median, so the median is
       ``u_update``'s within the balance tolerance (0.05 ns).
   * - clock-pin slew
     - 150 ps at typical
     - Sign-off's clocks check, at every register and macro clock pin. The
       SDC sets no clock-path limit, so the own clock-tree check holds every
       pin of the tree (buffers, gates, muxes and clock pins) to Liberty's
       limit at every corner and mode. Leaves of eight within 60 um keep
       clock pins near 50 ps at slow.

The own clock-tree check measures both spreads at every corner and mode on
the final layout, after the ECO's pin buffers, and fails where one is over.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - margin
     - derivation
   * - Result link setup at the pins
     - 6.67 ns before pad and skew
     - ``res_clk`` rises 16.67 ns after the launching ``clk_res`` edge, less
       the 10 ns output delay.
   * - Result link hold at the pins
     - 3.56 ns before pad and skew
     - The next launch is at 22.22 ns, less the ``res_clk`` edge at 16.67 ns
       and the 2 ns hold that the -2 ns minimum output delay asks for.
   * - Model SRAM read, U2 to U3
     - 1.36 ns for setup, wire and skew
     - 11.111 ns less 0.3 ns of uncertainty gives 10.81 ns, against 9.0 ns of
       clock-to-data, 9.45 ns with the 5% late derate.
   * - BIST compare in the bank
     - one full cycle
     - The collar compares the registered ``bank_rdata`` one cycle after the
       read. Straight from ``A_DOUT`` it would have 0.26 ns left after 9.45 ns
       and about 1.1 ns of compare and setup.
   * - Tile SRAM read
     - 3.88 ns
     - 10.81 ns against 6.6 ns of clock-to-data, 6.93 ns derated.
   * - Transport and score, U3 to U4
     - about 10.3 ns for route, OR and score
     - 10.81 ns less about 0.5 ns of clock-to-output and setup. The longest
       routes, from the west end of bank 7 along channel C and up a corridor,
       or from the west end of bank 0 along channel A, are about 1.5 mm, or
       about 0.6 ns buffered at the slow corner (estimate). That leaves about
       9 ns for the OR and the score.
   * - Sensor input capture
     - 9.17 ns setup, 1.0 ns hold, before pad and clock latency
     - 16.667 ns less the 7.5 ns maximum input delay. ``u_pix_mux`` is placed
       beside the ``pix_clk`` pad, so the capture clock's latency stays near
       the 1.0 ns minimum input delay and hold needs few buffers.
   * - Host input capture
     - 22 ns setup, 2 ns hold
     - 40 ns less the 18 ns maximum input delay.
   * - Crossings and status outputs
     - 11.111 ns
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
       ``bist_done``, ``bist_fail`` and ``alarm`` are asynchronous outputs
       bounded the same way.

Both result link pads are ``sg13g2_IOPadOut30mA`` into 10 pF, so their delays
largely cancel. What remains is the difference between the data registers'
clock path (``res_divider``, ``u_res_mux`` and the ``clk_res`` tree) and the
clock path to ``res_clk_flop``, plus the spread between pads.

The bank output register sits beside the SRAM pins on the same clock branch as
the macro. Hold at the macro inputs is 0.85 to 1.05 ns at slow with sharp clocks
and up to 1.4 ns with real clock slews, so it is repaired inside the bank next
to the pins.

Modes and scan
--------------

The three modes and their pin settings are defined in Noumea-TBE interface and
behaviour, section Modes. Each is an SDC mode with case analysis on
``test_mode`` and ``scan_en``. In ``shift`` every domain runs on ``clk_scan``
through ``u_pix_mux``, ``u_host_mux`` and ``u_res_mux``, clock gates are held
open and resets come straight from ``rst_n``. The flops' scan enable is
``scan_en`` AND ``test_mode``, made once in ``u_clocks``, so in ``bist`` the
March sequencer counts normally and its paths are timed at 11.111 ns.

Four chains run from ``host_data[i]`` to ``res_data[i]`` at 25 MHz, each with at
most 1,700 flops, so the whole chip holds at most 6,800 flops. The stitch
script orders chains by location and splits the ten bank segments three, three,
two and two. ``res_clk_flop`` is the only falling-edge flop and goes first on
its chain. A lockup latch (``sg13g2_dllrq_1``) is placed where a chain passes
from one clock tree to another, and no chain ends on a synchronizer's first
stage. Scan flops are swapped in before the power grid is built.

.. list-table::
   :header-rows: 1

   * - flops
     - count (estimate)
   * - Ten banks: 77 input, 64 output, 17 BIST, about 6 collar
     - about 1,640
   * - Sensor FIFO, 32 entries of 20 bits
     - 640
   * - Glint trackers and last frame's blobs, 69 per candidate at 16
     - 1,104
   * - Registers, counters, frame copies and horizon table
     - about 1,000
   * - Update pipeline, drift, tile pass, alarms, result queue, BIST, clocks
     - about 1,770
   * - Total against 6,800
     - about 6,150

Each glint candidate costs 69 flops, so 32 candidates would add 1,104 flops and
pass 6,800. ``GLINT_CANDIDATES`` is therefore the value from 8 to 32 that brings
all levels nearest 30,000 cells while the chip stays at or below 6,800 flops.

Resets
------

The source, reach, minimum length and readiness of each reset are given in
Noumea-TBE interface and behaviour, section Resets. Every reset is released by a
``reset_sync`` in its own domain (``core_rst_n``, ``engine_rst_n``,
``sensor_core_rst_n`` and ``result_core_rst_n`` in ``clk_core``, ``pix_rst_n``
in ``clk_pix``, ``host_rst_n`` in ``clk_host``, ``res_rst_n`` in ``clk_res``).
Command resets are 16 ``clk`` cycles long and made in ``u_clocks``. In
``test_mode`` every reset output is ``rst_n`` itself.

Memory test
-----------

All twelve macros run March C- together at 90 MHz. The model macros take 10N =
20,480 operations. Each tile macro's collar has its own 9-bit address and
element counter and runs port A, then port B, for 2 x 5,120 cycles, which ends
inside the model macros' run.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` cycles
   * - Pin request through the two-flop synchronizer and edge detect
     - 3
   * - Pipeline empty, last write-back landed (no frame-end work running)
     - at most 8
   * - Enables low, ``*_BIST_EN`` rises, enables low
     - 4 + 1 + 4
   * - March C- on the model macros
     - 20,480
   * - Drain of the last compare (read, ``bank_rdata``, compare)
     - 3
   * - Enables low, ``*_BIST_EN`` falls, enables low
     - 4 + 1 + 4
   * - ``bist_done`` register and pad
     - 2
   * - Total against 25,000
     - 20,514

That leaves 4,486 cycles (18%) of margin. BIST uses the macros' own
``*_BIST_*`` pins, so the functional read path keeps its latency. While
``test_mode`` is high the macro enables are held low.

Pads and pinout
---------------

Pads are ``sg13g2_IOPad*`` cells of 80 x 180 um with 70 um bond pads. Inputs are
``sg13g2_IOPadIn``, the result link outputs ``sg13g2_IOPadOut30mA`` into 10 pF,
and the status outputs ``sg13g2_IOPadOut16mA``. Core supplies use
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and I/O supplies
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. An I/O filler separates
abutting supply pads.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - signal
     - core pairs
     - I/O pairs
     - pads
   * - west
     - ``pix_clk``, ``pix_fval``, ``pix_lval``, ``pix_data[15:0]``
     - 19
     - 2
     - 2
     - 27
   * - east
     - ``res_clk``, ``res_valid``, ``res_data[7:0]``, south of the keep-out
     - 10
     - 2
     - 2
     - 18
   * - south
     - ``host_clk``, ``host_valid``, ``host_data[3:0]``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``
     - 10
     - 2
     - 2
     - 18
   * - north
     - ``bist_done``, ``bist_fail``, ``alarm``
     - 3
     - 2
     - 1
     - 9
   * - total
     -
     - 42
     - 8
     - 7
     - 72

The sensor pads are centred on channel A with ``pix_clk`` in the middle of its
group. The result pads lie between channel A and the keep-out, with ``res_clk``
in the middle and an I/O supply pair at each end. ``clk`` sits under the spine.
The remaining supply pads are spread along each edge. The longest edge (west,
27 pads) needs 2,160 um of the 3,207 um between its corner cells.

``bist_done``, ``bist_fail`` and ``alarm`` are levels for slow board logic. The
10 pF board load is above the output pads' Liberty capacitance limits but inside
their delay tables, so those pad pins are listed under ``[[timing.macro_pin]]``
with that reason. Port registers of the sensor link sit at the west end of
channel A, nearest its pads, and the result link's at the east pads below the
keep-out. The host receiver stands in channel A with the host's core side
(Host receiver, below).

Floorplan
---------

.. code-block:: text

                               north pads
    +-----------------------------------------+-------+------------------+
    | bank0    | | bank1    | | bank2    |     |       | logic  keep-out  |  row 1, pins down
    +----------+ +----------+ +----------+     |       +------------------+
    | channel A: sensor input (W), host receiver, update, drift,          |
    |            classifier, result (E)                                   |
    +----------+ +----------+ +----------+     |       +------------------+
    | bank3    | | bank4    | | bank5    |     | spine | bank6            |  row 2, pins up
    +----------+ +----------+ +----------+     |       +------------------+
    | channel C: pins of banks 7 to 9, bank buses, repeaters               |
    +----------+ +----------+ +----------+     |       +------------------+
    | bank7    | | bank8    | | bank9    |     |       | tile1 / tile0    |  row 3, pins up
    +----------+ +----------+ +----------+     |       +------------------+
    | channel B: clock and reset pad logic; tile ports (E)                 |
    +----------------------------------------------------------------------+
                               south pads
            (| | = 60 um corridors with cell rows between the bank columns)

Every bank pin edge faces a channel. Row 1 is placed unmirrored with its pins
down, and rows 2 and 3 are mirrored with their pins up. Banks 0 to 6 therefore
face channel A, where ``u_update`` sits, and banks 7 to 9 face channel C. The
SRAMs block Metal1 to Metal4 and the banks' own grid takes Metal5 over them, so
no wire crosses a bank. A net from channel C to channel A crosses row 2 in one
of the two corridors between bank columns or in the spine, all of them run
north to south on Metal2 and Metal4.

Why row 3 faces up
~~~~~~~~~~~~~~~~~~

In the frozen first floorplan row 3 was unmirrored, its pins faced channel B,
and rows 2 and 3 abutted. The read data of banks 7 to 9 then had to leave
channel B, run east to the spine, north past two bank rows and back west in
channel A. The first full sign-off missed setup by 0.548 ns at slow on those
nets alone. The worst net (bank 9's ``bank_rdata[4]`` behind a 16x buffer)
was read from that run's slow parasitics:

.. list-table::
   :header-rows: 1

   * - part of the 1.48 ns stage
     - ns
     - what sets it
   * - wire delay to the receiver (Elmore)
     - 1.24
     - 3.9 mm of Metal2 to Metal5 (0.95 mm east in channel B, 1.68 mm up the
       spine lane, 0.93 mm west in channel A), 2.71 kohm and 0.86 pF with 20 ohm
       vias and the slow corner's 12% more capacitance
   * - receiving 8x buffer
     - 0.24
     - its own delay after a 0.9 ns input slew
   * - driving 16x buffer (separate stage)
     - 0.17
     - 0.86 pF of load

The straight distance between the two ends is 1.41 mm. The detour made the
wire 2.8 times longer than that, and a single unbuffered RC line grows with the
square of its length, so about 1.07 ns of the 1.24 ns came from the detour. The
distributed RC of 1.4 mm of Metal5 alone would be about 0.16 ns at these
figures. The cause was therefore the route and the missing repeater sites, not
the driver, and the revision shortens the route and gives it repeater rows.

Channel C and the corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With row 3 mirrored, the read data of banks 7 to 9 runs along channel C to the
nearest corridor, up through row 2 (680 um) and into channel A. The worst case
is bank 7's ``bank_rdata[0]`` at its west end: about 0.79 mm along channel C and
0.68 mm up a corridor, 1.5 mm in all, the same reach as bank 0's pin at the
west end of channel A to ``u_update``. Both are buffered in cell rows every
400 um or so.

Each corridor is 60 um wide. Its 40 um of cell rows between the two 10 um halos
hold repeaters, and Metal2 and Metal4 give 125 tracks a layer across it. The
nets that cross row 2 west of the spine are these:

.. list-table::
   :header-rows: 1

   * - nets across row 2
     - count
   * - Read data of banks 7 to 9, ORed in channel A
     - 192
   * - Row, write data and write enable, broadcast once to channel C
     - 76
   * - Enables of banks 7 to 9, BIST broadcast and fail bits
     - 23
   * - Clock, resets, scan and mode
     - about 8
   * - Total against 500 tracks in two corridors
     - about 300

The OR of banks 7 to 9 stays in channel A with the other seven buses, inside
``u_update``. Taken in channel C it would save 128 crossing nets but add a gate
level and a fanout point in the middle of the worst path, while the corridors
have the tracks for all 192. The spine keeps its own 942 free tracks for the
buses between channels B, C and A on the east side, among them the host link's
six nets (``host_clk``, ``host_valid``, ``host_data[3:0]``) from the south pads
to the host receiver in channel A.

Channel C is 140 um tall: the 120 um of rows between the halos take row 3's
pin access, the horizontal runs of its read data on Metal3 and Metal5 (about
570 tracks) and the bank output buffers. Channel B holds the south pad
logic (clocks and resets; the host receiver stands in channel A, see Host
receiver) and is 175 um. East of the spine, the tiles' port registers sit in
the 100 um channel between the two tile macros, whose pins face each other
across it. Channel A takes the rest.

Host receiver
~~~~~~~~~~~~~

The host receiver (``u_host``'s ``clk_host`` registers: capture, deserializer
and packet hand-off) stands in channel A beside the host's core side, not in
channel B beside its pads, as the first floorplan had it. Held in channel B,
the receiver pulled the host's core side with it across rows 2 and 3, and
global routing overflowed (record "Revised floorplan: first routed chip",
section Capture registers at their pads). With the whole receiver held, setup
at placement fell to -5.66 ns. With all but the 40-bit hand-off held, global
routing ended with 7,538 overflows and 0.92 m more wire. Holding the five
capture registers alone routed, and setup at global routing came out 0.47 ns
lower on the banks' read paths, which those registers do not touch, so that
difference is placement variance and no reason either way.

The budgets leave room for the distance. The host link runs at 25 MHz
(``clk_host``, 40 ns) with input delays of 2.0 to 18.0 ns. On release 1.0
(sensor-hold rerun, commit c928610), with the capture registers about 1.8 mm
from the pads, its five ports keep 19.054 ns of setup at slow (19.938 typical,
20.470 fast) and 2.013, 1.964 and 1.961 ns of hold at slow, typical and fast in
func mode. In shift mode, where ``host_data[3:0]`` and ``host_valid`` feed the
scan chains' heads, the six ports keep 20.199 ns of setup at slow and 0.747,
1.077 and 1.303 ns of hold at slow, typical and fast. Release 1.1 (commit
8a65215), with the clock structure, keeps 19.723, 20.392 and 20.792 ns of setup
and 1.962, 1.951 and 1.963 ns of hold in func mode, and in shift mode 21.058 ns
of setup at slow and 0.487, 0.988 and 1.284 ns of hold. Capture is on the
forwarded ``host_clk``, so nothing at the pads is asynchronous, and the
crossing into ``clk_core`` stays at the packet hand-off. The capture registers
are left to the placer, and sign-off checks their skew at the ports.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - Model SRAM
     - 784.48 x 626.70 um
     - LEF of ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, 0.4916 mm2.
   * - Tile SRAM
     - 685.49 x 219.77 um
     - LEF of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 0.1507 mm2.
   * - Bank outline
     - 806.40 x 680.40 um
     - 1,680 Metal2 tracks wide and 180 rows of 3.78 um tall. It holds the
       macro with about 11 um of halo on each side, a 45 um logic strip (12
       rows) along the pin edge and about 8 um of halo on the far edge.
   * - Core width
     - 3,615.84 um
     - Four bank columns, two 60 um corridors, the 250 um spine and a 10 um
       halo at each core edge.
   * - Used area
     - 5.795 mm2
     - Measured at RTL freeze: 0.435 mm2 of chip cells, 10 x 0.0142 mm2 of bank
       cells and 5.218 mm2 of SRAM.
   * - Core
     - 3,615.84 x 3,126.06 um, 11.30 mm2
     - 5.795 mm2 / 0.52 = 11.144 mm2 outside the keep-out, plus the 0.16 mm2
       keep-out, over the width, rounded to whole rows.
   * - Rows and channels
     - 3 x 680.40 um rows; channels A 759.8, C 140, B 175 um
     - Channel A takes what the rows, channels B and C and the 10 um top halo
       leave.
   * - Keep-out
     - 400 x 400 um
     - North-east core corner, inside the east column's top slot.
   * - Die
     - 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126
     - Core plus a 370 um margin a side (seal ring, bond pad, 180 um pad and
       the core ring).

Utilization is the standard-cell area of both levels (flat, fill and decap
excluded) plus the SRAM area, over the core area less the keep-out. It is
measured by the project's own floorplan check, which holds it to 52% +- 1 at
placement. The floorplan script computes the core from the used area above, so
a change of the measured area is one number in one place.

Pads, slots and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

The 19 sensor pads span 1.6 mm at an 85 um pitch, longer than channel A (760
um), so the group is centred on channel A with ``pix_clk`` in its middle. The
sensor capture registers and the FIFO write side sit at the west end of channel
A: the placement stage sets them on the rows nearest ``pix_clk`` between banks
0 and 3 and holds them through global placement, since the placer alone left
them a bank column east and regions made it diverge. The result group (10 pads with an I/O supply pair at each end, 90 um pitch)
ends 20 um below the keep-out, beside the east end of channel A and the
north-east slot where the result link's port registers sit. ``clk`` stands
under the spine, where the clock trunk rises. The host pads are at the west end
of the south edge; their receiver stands in channel A (Host receiver).

The spine between columns 3 and 4 is 250 um wide. Beside rows 2 and 3 only a
30 um lane in its middle takes cells (repeaters), and where it crosses channel C
it is open. The north-east slot holds the keep-out and, below it, logic. The
keep-out has no cells, macros, rows, wires or fill below TopMetal2. An 800 x 800
um density window that contains the whole keep-out still needs 25% coverage, so
the fill around it must reach 33% on Activ and on every metal below TopMetal2.
The south-east slot holds the two tile macros facing each other across a
100 um channel, with the memory side of ``u_region``. The floorplan, macro and
pin placement, grid and clock trunks are scripts that find objects by query.

Power
-----

The core ring is on TopMetal1 and TopMetal2, with TopMetal1 straps running north
to south and TopMetal2 straps east to west over the whole core. Standard-cell
rows have Metal1 follow-pins joined to TopMetal1 through stacked vias. Inside
each bank, Metal5 straps cross the SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and TopMetal1 straps above them form the bank's supply
pins. The chip joins those pins from its TopMetal2 straps with a macro grid that
only connects. Over the keep-out only TopMetal2 passes, and TopMetal1 straps stop
at its edge. The 100 um strap pitch leaves no TopMetal1 strap over the 60 um
corridors, so each corridor has a 5 um VDD strap of its own down its middle,
from ring to ring. Without it the corridor rows were fed through channel B's
top Metal1 rail at up to 1.3 mA/um, against the 1.0 mA/um that Metal1 allows.

Static IR drop is 3% per rail in ``func`` and ``bist``, shared as 2.0% for the
chip (24 mV at 1.2 V) and 1.0% for the bank (12 mV). In ``bist`` every model
macro runs one operation per cycle. From the Liberty energies at typical (122 pJ
a read, 155 pJ a write, five of each in every ten March operations) that is
about 12.5 mW a macro at 90 MHz. In functional use a word costs one read and one
write per four pixels, about 4.2 mW for all ten banks at 60 Mpixel/s, or 0.42 mW
a bank. BIST power is therefore about 30 times the functional SRAM power, and
both levels are judged at the BIST workload's power as well.

TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side
for more than 50 um. That holds for the ring pair and for every VDD and VSS
strap pair. Strap and via currents from the IR run are held to the technology
LEF's DC limits (15 mA/um on TopMetal1, 16 mA/um on TopMetal2, 2 mA/um on
Metal5, 0.4 mA a via cut).

Flow and sign-off
-----------------

ORFS runs synthesis. Every later stage is the project's own OpenROAD or KLayout
Tcl stage that saves a database. The bank is built first, and its abstract (LEF,
and Liberty for each corner written in a session of its own) feeds the chip.

.. list-table::
   :header-rows: 1

   * - stage
     - bank
     - chip
   * - Synthesis
     - ORFS
     - ORFS, with ``model_bank`` as a hardened block
   * - Floorplan
     - outline, macro, pins on the pin edge
     - die, core, pad ring, macros by query, keep-out
   * - Scan
     - flop swap
     - flop swap before the grid, stitch by location after global placement
   * - Power grid
     - Metal5 and TopMetal1
     - ring, TopMetal1 and TopMetal2, bank connections
   * - Placement, clock tree, routing
     - own stages
     - own stages
   * - Finish
     - abstract views
     - fill, seal ring, GDS

Each level has its own sign-off configuration, and ``signoff`` judges the
bench, equivalence, crossings, timing in every mode at the slow and fast
corners, electrical limits, layout, power grid, IR drop, DRC and LVS. The
project's own scripts cover the rest:

- utilization, keep-out, pin sides, macro orientation and routing layers
  (the floorplan check),
- scan chain lengths and a shift simulation through every chain,
- a four-state Icarus run in which no control output is unknown after reset,
- flat timing of both levels in every mode and corner,
- clock skew and insertion delay,
- IR drop in ``bist`` mode,
- strap current against the DC limits,
- TopMetal2 spacing.

Size
----

The size parameter ``GLINT_CANDIDATES`` was set from the first synthesis of
both levels (ORFS synthesis with ``ABC_AREA`` = 1 at the slow corner, the
chip on the bank's abstract). Logic cells are the synthesized cells less
buffers, pads and macros, which is how the requirements' estimate of 30,000
counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 trackers
     - 8 trackers
   * - ``noumea`` cells, pads, macros and banks excluded
     - 38,677
     - 29,133
   * - of which buffers
     - 8,974
     - 2,633
   * - ``noumea`` flops
     - 4,924
     - 4,347
   * - ``model_bank`` cells, each (logic cells)
     - 433 (423)
     - 433 (423)
   * - ``model_bank`` flops, each
     - 164
     - 164
   * - all levels, logic cells
     - 33,933
     - 30,730
   * - all levels, flops (scan limit 6,800)
     - 6,564
     - 5,987

Each tracker costs about 400 logic cells and 72 flops, so the cell count
grows with the parameter from its smallest value. The value nearest 30,000
cells is therefore 8, which is what ``rtl/noumea_pkg.sv`` sets, and the flop
count stays 813 below the four chains' 6,800. The 16 planned trackers would
have given 33,933 logic cells. The high buffer count at 16 trackers comes
from the pixel position fanning out to every tracker's comparators.

RTL freeze
----------

The RTL is frozen at the commit that made a lost start of frame stay lost
(design review row R35), after the first full pass of both levels through
routing and sign-off. Every unit, both SRAM types, the ten banks and the pad
ring are in it, the bench passes all 11 runs, and sign-off's coverage check
finds over 90% of lines and branches covered at both levels.

.. list-table::
   :header-rows: 1

   * - figure at freeze
     - value
   * - die
     - 4,256.16 x 4,112.64 um (aspect ratio 1.035)
   * - core
     - 3,516.00 x 3,371.76 um, 11,855,108 um2
   * - core less the bond-area keep-out
     - 11,695,108 um2
   * - utilization after placement (both levels' cells and the SRAMs)
     - 49.5%, against the plan's 52% +- 3
   * - chip cells after placement
     - 434,975 um2
   * - bank cells, each, after placement
     - 14,185 um2

A later change to the RTL needs a reason from a report, a review or a failing
test, and names it in its commit.

Release 1.2: drift recovery
---------------------------

Release 1.1 holds the drift offset whenever fewer than ``MIN_BACKGROUND``
pixels score as background (review row R29). A uniform sensor step larger
than the background band therefore takes every pixel out of its band at
once, the offset is held, and the labels stay 2 or 3 until an engine reset.
Release 1.2 adds a recovery rule (Noumea-TBE interface and behaviour, Drift
tracker) and six repairs at the pins, and is laid out anew by release 1.1's
flow.

Choice of the rule
~~~~~~~~~~~~~~~~~~

A step and a large intruder look alike to the background count, since both
leave few pixels in their band. They differ in the spread of the residuals.
After a step every residual sits near the step's size, while an intruder in
front of an unchanged remainder splits them into two groups. A plain mean
over all pixels cannot tell the two apart: +800 counts over 80% of the frame
moves it by 640 counts, as a uniform step of 640 counts would. The rule
therefore counts only the pixels whose residual lies within 16 W counts of
a centre C, where C is the previous frame's mean residual less the offset
change made since, and moves the offset by their mean when they make up
15/16 of the scene. Two groups put their mean between them, so the window
around it stays nearly empty, and a step puts C on the residuals, so the
window holds the whole scene. Sky is left out, since moving cloud spreads
its residuals, and glint blobs count as pixels outside the window, so that
a glint in the remainder cannot make an intruder look uniform.

The window half-width ``RECOVER_WINDOW`` (W) takes bits 31:28 of
``DRIFT_CFG``, which releases 1.0 and 1.1 ignore and read as 0. Its reset
value of 6 levels is K SIGMA[``VAR_MIN``] with the reset ``MODEL_CFG``, the
smallest window for which the specification's recovery bound holds, and W
of 0 restores release 1.1's hold. The recovery step is capped at 16 W, so
that a centre taken from residuals at their clamp stays within reach.

Hardware
~~~~~~~~

``u_update`` registers each lane's clamped residual, a counted flag (not sky,
not glint) and a scene flag (not sky) at U6, beside the background sum
that it already sends. ``u_drift`` tests the four lanes against the window,
adds them into the total, window and scene sums one cycle later, and at the
end of a complete frame runs its divider twice: once for the offset's rule,
once for the next centre. The background path, its registers and the
divider are release 1.1's. ``u_host`` stores bits 31:28 of ``DRIFT_CFG``.
Drift work at frame end takes 69 cycles against 35 in release 1.1, within
the 438 cycles that the tile pass takes beside it, so frame-end work stays
at 438 of the 2,000 cycles. One pixel per clock is unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - flops added
     - what they hold
   * - ``u_drift``
     - 171
     - window centre, W, total, window and scene sums and counts, the staged
       word sums, the second division's flag
   * - ``u_update``
     - 56
     - four lane residuals, counted and scene flags
   * - ``u_host``
     - 12
     - ``DRIFT_CFG`` bits 31:28, and the host packet bits that carry them

Repairs at the pins
~~~~~~~~~~~~~~~~~~~

Six faults of release 1.1's RTL are repaired in release 1.2. Each was found
by driving the chip at its pins, and each has a testbench check that fails
on the RTL before the repair.

.. list-table::
   :header-rows: 1

   * - fault
     - repair
     - flops
   * - a host packet acts only at the next ``host_clk`` edge
     - ``u_host`` frames packets from the pins directly, so a packet is held
       on the edge that samples its last nibble
     - -5
   * - the end-of-frame entry waits for the next ``pix_clk`` edge
     - ``u_sensor`` takes the frame end from ``pix_fval`` on the edge that
       samples it low, for the frame open as of the last registered sample
       (so a pulse of one sample ends too), and writes a frame end into the
       free FIFO slot in every cycle without a pixel, so that the pin only
       advances the pointer
     - 0
   * - an engine reset zeroes the rest of an end-of-frame packet
     - the alarm bits are cleared by ``rst_n`` only, and ``u_result`` holds
       the offset from the moment the end-of-frame item arrives
     - +8
   * - an engine reset at a line's first pixel loses the line's packet
     - ``u_update`` keeps the number of a line whose head has not reached
       the result link, and sends the head itself if an engine reset
       clears it on the way; the fill then completes the line
     - +11
   * - a result link reset changes the outputs half a ``clk_res`` period
       early
     - the command reset asserts from a ``clk_res`` copy of its hold
     - +1
   * - an engine reset loses counter pulses and pending drops
     - those registers, and the glint miss pulse, are cleared by ``rst_n``
       only
     - 0

Layout
~~~~~~

Release 1.2 was first built as an ECO on release 1.1's routed database
(run record Release 1.2: the drift recovery ECO). That ECO already routed
9,626 nets again, against its goal of at most 10,000, and the repairs
change five more units, so release 1.2 is now synthesized and laid out
from its own sources like release 1.1, with the floorplan, clock
structure and stages of release 1.1. The ECO's patches, stage and sign-off
configuration (``eco/``, ``flow/noumea_eco``, ``signoff/noumea_eco.toml``)
stay in the tree for reference and run at commit a97eba2, whose sources
they patch.
