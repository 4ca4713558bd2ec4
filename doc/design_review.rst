Noumea-TBE design review
========================

The Noumea-TBE plan was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across levels and corners, clock and power plans, and the design's own hazards.
Every row below is a fault shown by such a case. Rows marked fixed have their
fix in the plan or in Noumea-TBE interface and behaviour. Rows marked open are not fixed, and say why.

Rows F1 to G3 come from the floorplan revision at closure, read against the
requirements and the revised plan alone, with the first full pass's measured
areas and its failing path.

Rows K1 to K10 (clock structure) and H1 to H6 (host receiver in channel A)
come from the revision of the plan's Clock tree and Host receiver sections for
release 1.1, read against the requirements and the revised plan alone. Figures
marked as estimates in them are the review's own arithmetic.

Rows D1 to D15 come from the review of release 1.2's drift recovery rule,
read against the requirements and the changed Drift tracker section of
Noumea-TBE interface and behaviour alone, with the reviewer's own frame-level
model of that text. Rows D16 to D21 come from an earlier pass that read the
release 1.1 text of the same section against the same cases, before the
rule was written. Runs of the reference model's recovery check are named
check_recovery, and release 1.2's bench run is drift_recovery.

Tests are runs of the top-level testbench, named by their run (workload, bist,
resets, host_errors, sensor_limits, burst, engine_cases). Runs of the flow and
of ``signoff`` are named by what they report.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 16 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - In ``bist`` (``test_mode`` 0, ``scan_en`` 1), flops whose scan enable
       is ``scan_en`` load their scan inputs, so the March sequencer shifts
       instead of counting and ``bist_done`` never rises.
     - serious
     - The flops' scan enable is ``scan_en`` AND ``test_mode``, made once in
       ``u_clocks``, and scan is inserted on that net.
     - Bench run bist, started from the pins, on the scan-inserted netlist.
       Signoff timing func/bist at slow and fast shows the March paths at
       11.111 ns.
     - fixed
   * - R2
     - Data and ``res_clk`` launched on one ``clk_res`` edge through like pads
       change within 0.5 ns of each other against a 2 ns hold, about -2.3 ns
       at slow and -2.4 ns at fast.
     - serious
     - ``res_clk`` comes from a falling-edge flop of ``clk`` with
       ``clk_res_pin`` generated to match. Its phase is set by R21.
     - Signoff timing func/bist at slow and fast (setup and output hold on
       ``res_data*`` and ``res_valid``). Bench run workload with a receiver
       that samples on ``res_clk`` at the pins.
     - fixed
   * - R3
     - A BIST request from a host packet at line 100 of a 60 MHz frame keeps
       the engine busy for 20,480 cycles while about 13,650 pixels arrive. The
       FIFO overflows, macros are accessed around the ``*_BIST_EN`` edges and
       the rest of the frame is scored against March data.
     - serious
     - The run starts only with the pipeline empty, enables stay low around
       every ``*_BIST_EN`` change, pixels are dropped until the first start of
       frame after ``bist_done``, and model and thresholds become invalid.
     - Bench run bist, with requests from a packet and from the pins in
       mid-frame, and power-up from random SRAM contents.
     - fixed
   * - R4
     - An offset replaced by the mean residual of an already corrected frame
       runs 0, 40, -2.5, 40.2, -5.0 for a +40 count step and grows.
     - serious
     - The offset adds sum / count, is held below ``MIN_BACKGROUND``, changes
       by at most ``STEP_LIMIT`` a frame and is zero after initialization.
     - Bench run engine_cases, with a +40 count step and a 0.5 count per frame
       ramp over 30 frames, and a frame with no background pixel.
     - fixed
   * - R5
     - A reset of the host receiver after an idle clears one side of the packet
       crossing, so the core side replays old packets and the first nibbles of
       the next packet are refused.
     - serious
     - The host receiver and both ends of its crossing reset with ``rst_n``
       only. A packet cut short is dropped by a synchronous clear of the
       framing state.
     - Bench run host_errors, with long idles after one to three packets, a
       truncated packet and packets around every idle length.
     - fixed
   * - R6
     - With a read-modify-write per pixel through registered ports, pixels 1
       to 3 of a tile segment read the word before pixel 0's write lands, and
       sixteen updates collapse to about four.
     - serious
     - Each 16-pixel segment is summed in registers and added with one
       read-modify-write. The same tile recurs one line later.
     - Bench run burst, in which uniform contrast c gives 256 c in every tile
       at 60 MHz and with a FIFO backlog.
     - fixed
   * - R7
     - A 100 um spine has about 270 usable tracks on Metal2 and Metal4 against
       at least 502 nets.
     - serious
     - The spine is 250 um wide, the memory side of ``u_region`` sits in the
       south-east slot with a narrow segment bus across, and the horizon table
       is inside ``u_clutter``.
     - Global-route congestion over the spine, with a count of the nets that
       have pins in both channels.
     - fixed
   * - R8
     - A broadcast 11-bit March address either aliases in a 512-word tile
       collar, so a good macro fails at address 512, or takes port B to 25,600
       cycles.
     - serious
     - Each tile collar has its own 9-bit address and element counter and runs
       port A, then port B, within the 20,480 cycles of the model macros.
     - Bench run bist, in which all twelve macros pass, a planted cell fault
       fails exactly its macro and ``bench_bist_cycles`` stays at or below
       25,000.
     - fixed
   * - R9
     - When the bank captures only write data and write enable at U6, its
       address register already holds row A+1 at one pixel per clock, so every
       word of a burst is written one row late.
     - serious
     - ``u_update`` launches the row with the write data at U5, and the bank's
       input register takes read rows and write rows on alternate edges.
     - Bench run burst, in which the engine is released onto a full FIFO and
       the model is compared with the reference after two frames.
     - fixed
   * - R10
     - Column 320 maps to the next line's first word, which is read before its
       write-back lands, and ``HORIZON[20]`` does not exist.
     - minor
     - Pixels beyond column 319 or line 255 are dropped and counted in
       ``DROP_PIXELS``.
     - Bench run sensor_limits, with lines of 321 pixels and frames of 257
       lines.
     - fixed
   * - R11
     - Scan shift moves random values through the bank port registers onto
       ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN``.
     - minor
     - Every macro enable is held low while ``test_mode`` is high.
     - Scan shift simulation, which asserts that no macro enable rises.
     - fixed
   * - R12
     - The 2,000 cycles of frame-end work are 1,334 ``pix_clk`` cycles at
       60 MHz, and a frame that starts sooner overflows the FIFO or runs on
       old offsets and thresholds.
     - minor
     - The specification states the minimum frame blanking, and a frame that
       starts during frame-end work is dropped whole and counted in
       ``DROP_FRAMES``.
     - Bench run sensor_limits: a frame that starts during frame-end work is
       dropped and counted, and a frame that starts one ``pix_clk`` cycle
       before the minimum blanking is taken and checked, since frame-end work
       ends about 440 cycles after the last pixel.
     - fixed
   * - R13
     - Counted with the hardened bank's outline, utilization reads about 55%
       where the flat count reads 52%.
     - minor
     - Utilization is the flat cell area of both levels plus SRAM area over
       the core less the keep-out.
     - Project floorplan check.
     - fixed
   * - R14
     - The Liberty capacitance limits of the 16 mA pad (2.1 pF at slow) and
       the 30 mA pad (2.6 pF) are below the 10 pF board load.
     - minor
     - The result link uses 30 mA pads, and the output pad pins are listed
       under ``[[timing.macro_pin]]`` with that reason.
     - Signoff electrical at every corner.
     - fixed
   * - R15
     - In BIST each bank draws about 30 times its functional SRAM power, which
       the functional workload never judges.
     - minor
     - IR drop is judged at both levels at the BIST workload's power too.
     - IR in bist mode at chip and bank.
     - fixed
   * - R16
     - Hold at the SRAM inputs is 0.85 to 1.05 ns with sharp clocks and up to
       1.4 ns with 0.2 to 0.35 ns of clock slew.
     - minor
     - Hold is repaired inside the bank next to the pins, with the bank's
       clock slew in the estimate.
     - Signoff timing func/bist at slow and fast on ``model_bank``.
     - fixed
   * - R17
     - Columns drawn at 784 um overlap the 784.48 um macros, and a die only
       0.7 mm larger than the core leaves about 30 um for the core ring and
       pad wiring.
     - minor
     - The column pitch is 806.40 um from the LEF plus halo, the channels are
       sized for 52%, and the die allows a 320 um pad frame plus the ring.
     - Project floorplan check and ``check_placement``.
     - fixed
   * - R18
     - An engine reset kept the model valid but zeroed the drift offset on
       which the stored means depend, so every pixel scored as foreground and
       the tracker held the wrong offset.
     - serious
     - An engine reset makes the model and the thresholds invalid (Noumea-TBE
       interface and behaviour, Model state and Resets).
     - Bench run resets, with an engine reset in mid-frame followed by an
       initializing frame and a scored frame.
     - fixed
   * - R19
     - A first frame cut short left uninitialized words marked valid, and the
       core never saw the frame end.
     - serious
     - The frame end enters the FIFO as an entry of its own. The model becomes
       valid only when a complete initializing frame ends, with all 20,480
       words written, and a short frame initializes again (Noumea-TBE
       interface and behaviour, Sensor input and Model state).
     - Bench run sensor_limits, with an initializing frame cut at line 100,
       then a complete frame and a scored frame.
     - fixed
   * - R20
     - The second frame after initialization used thresholds computed from
       empty statistics and raised alarms on noise.
     - serious
     - Thresholds become valid only at the end of the first complete frame
       scored with a valid model, so alarms start in the third frame
       (Noumea-TBE interface and behaviour, Region thresholding).
     - Bench run engine_cases, with no label 3 and no alarm in the first two
       frames after ``rst_n``.
     - fixed
   * - R21
     - With ``res_clk`` a quarter period after the data edge, setup against the
       10 ns output delay was -4.44 ns.
     - serious
     - ``res_clk`` rises three quarters of a period (16.67 ns) after the data
       edge, from a falling-edge flop that samples the inverted divider, and
       ``clk_res_pin`` is defined with those edges (``-edges {4 6 8}`` of
       ``clk``). That gives about 6.67 ns of setup and 3.56 ns of hold before
       pads and skew.
     - Signoff timing func/bist at slow and fast. Bench run workload with the
       pin-side receiver.
     - fixed
   * - R22
     - With the host register file in channel B, its configuration fields (68
       nets in use), horizon access (29), read-back queue (43), status (45)
       and counters (14) add about 200 nets to the 256 that the spine already
       carries, about 456 against about 400 usable tracks.
     - serious
     - The ``clk_core`` side of the host crossing, the register file and the
       read-back queue are placed in channel A, so about 90 host nets cross
       and the spine carries about 346 (Noumea-TBE plan, Floorplan).
     - Global-route congestion over the spine.
     - fixed
   * - R23
     - A BIST collar that compares ``A_DOUT`` in the read cycle has 9.45 ns of
       derated clock-to-data and about 1.1 ns of compare and setup against
       10.81 ns, which leaves 0.26 ns for the skew between macro and collar
       flop.
     - minor
     - ``bank_rdata`` captures BIST reads too, and the collar compares it one
       cycle later, so the March read path is the functional one (Noumea-TBE
       plan, Timing budgets).
     - Signoff timing func/bist at slow and fast on ``model_bank``. Bench run
       bist with a planted cell fault.
     - fixed
   * - R24
     - If the result link reset clears ``res_divider``, ``clk_res`` stops while
       ``res_rst_n`` is low. The ``clk_res`` reset synchronizer then never sees
       the edges it needs to release, and the link stays silent until
       ``rst_n``.
     - serious
     - ``res_divider`` and ``res_clk_flop`` are cleared by ``core_rst_n`` only
       (Noumea-TBE plan, Clocks), so ``res_clk`` keeps running through a
       result link reset (Noumea-TBE interface and behaviour, Resets).
     - Bench run resets, with a result link reset in mid-packet and the next
       line packet received on ``res_clk``.
     - fixed
   * - R25
     - After one cycle with the FIFO empty, words complete on odd cycles. A
       gather that stalls the FIFO until the next even cycle leaves an entry
       waiting untaken, which counts in ``WAIT_CYCLES`` and takes the workload
       figure below 1,000 pixels per 1,000 cycles.
     - minor
     - The engine takes an entry in every cycle in which one waits (Noumea-TBE
       interface and behaviour, Throughput and latency). A completed word
       waits one cycle in the gather while the next word gathers (Noumea-TBE
       plan, Model memory).
     - Bench run workload (``pixels_per_kcycle``) and bench run burst.
     - fixed
   * - R26
     - An SDC that writes the output delays of ``res_data*``, ``res_valid``
       and ``res_clk`` against ``clk_res_pin`` loses the one on ``res_clk``.
       OpenSTA refuses an output delay against a clock defined on the same port
       (warning 441), so that port's budget reads as missing.
     - minor
     - The budget of ``res_clk`` is written against ``clk_res``. It times no
       path, because the port is in ``clk_res_pin``'s network (Noumea-TBE
       plan, Clocks).
     - Signoff timing func/bist at slow and fast, sdc check.
     - fixed
   * - R27
     - The rule that sets ``GLINT_CANDIDATES`` nearest 30,000 cells can choose
       32. Each candidate costs 69 flops (a tracker box with its valid bit and
       a last-frame blob), so 32 adds 1,104 flops to an estimated 6,150 and
       passes the 6,800 that four chains of 1,700 hold.
     - minor
     - The value is the one nearest 30,000 cells that keeps the chip at or
       below 6,800 flops (Noumea-TBE plan, Modes and scan).
     - Scan chain length check and shift simulation after the first
       synthesis.
     - fixed
   * - R28
     - With ``HOLD`` set for 1 us at x = 100 of line 50 at 60 MHz, 32 entries
       queue and 28 pixels are lost. Pixels 160 to 319 are then taken as
       x = 132 to 291, so their model words are updated from pixels 28 columns
       away and the line packet shows labels 28 columns off. A lost
       start-of-line pixel shifts every later line of the frame by one, and a
       lost end-of-frame entry leaves the frame open.
     - minor
     - An entry with the lost flag abandons the open frame, and is then taken
       as usual, so a start of frame starts a new frame and any other entry is
       dropped until the next start of frame (Noumea-TBE interface and
       behaviour, Sensor input). No position can slip.
     - Bench run sensor_limits, with a ``HOLD`` overflow in mid-line and one
       across a frame end.
     - fixed
   * - R29
     - With the reset configuration, a quiet scene whose variance codes have
       settled at ``VAR_MIN`` (sigma 2 levels, K sigma 6 levels) and a uniform
       step of -200 counts (12.5 levels), every pixel scores foreground. The
       background count falls to 0, the offset is held and no model word
       moves. A model of the specification's rules still counts 2 background
       pixels of 81,920 some 130 frames later, with every pixel labelled 2 or
       3 until an engine reset.
     - serious
     - Fixed in release 1.2 by the recovery rule (Noumea-TBE interface and
       behaviour, Drift tracker; plan, Release 1.2): the offset follows the
       mean residual of the pixels within a window around the last frame's
       mean residual when they make up 15/16 of the scene, which a uniform
       step satisfies and a large intruder does not. A plain mean over all
       pixels, proposed here first, was not taken, because it follows an
       intruder over 80% of the frame. Releases 1.0 and 1.1 keep the hold;
       rows D1 to D21 are the review of the rule.
     - Model check_recovery (a -200 step recovers by frame 5, F = 5); bench
       run drift_recovery on release 1.2's patched copy (frame 5 and frame
       8 100% labelled 0 or 1, the intruder's frames held).
     - fixed in 1.2
   * - R30
     - With ``ALPHA`` = 0 the model takes a whole step in the frame in which
       the tracker measures it. The truncation of q leaves an average residual
       of about +7.5 counts against a mean that has caught up, so on a static
       scene the offset climbs by about 3.5 counts a frame (420 counts after
       120 frames) until cold pixels clamp at 0. A +40 count step makes it
       alternate (42, 82, 50, 89).
     - minor
     - ``ALPHA`` takes 1 to 7, and a written 0 acts as 1 (Noumea-TBE
       interface and behaviour, Registers). With ``ALPHA`` from 1 to 7 the
       same model holds the static offset at 7 counts or less.
     - The model's drift script, with ``ALPHA`` = 0 written and 120 static
       frames. Not in the bench, whose frames are few.
     - fixed
   * - R31
     - The sensor rules let ``pix_fval`` stay high for any time after line
       255. When it falls 25 us (2,250 ``clk`` cycles) after the last pixel,
       the end-of-frame entry, and with it the end-of-frame packet, cannot
       come within the 2,000 cycles that the specification counts from the
       last pixel.
     - minor
     - The sensor rules require ``pix_fval`` to fall within 16 ``pix_clk``
       cycles after the last line's ``pix_lval`` falls (Noumea-TBE interface
       and behaviour, Sensor input), so the 2,000 cycles still count from the
       last pixel.
     - Bench run workload (``frame_end_cycles``), with ``pix_fval`` falling
       16 ``pix_clk`` cycles after the last line.
     - fixed
   * - R32
     - A frame whose ``pix_fval`` rises 48 ``clk`` cycles (533 ns) after a
       sensor path reset command is promised to be taken. The pixel domain
       leaves reset up to 28 ``clk`` cycles and two ``pix_clk`` periods after
       the command, 711 ns with a 5 MHz ``pix_clk``, so the frame's start is
       missed. If a ``pix_fval`` already high at release counted as a rise
       instead, the rest of a frame cut by the reset would be taken as a new
       frame from line 0, against the Resets section.
     - minor
     - A frame starts only at a rise of ``pix_fval`` sampled after the reset
       has ended, and the ready time is 48 ``clk`` cycles plus 4 ``pix_clk``
       cycles, which holds at any ``pix_clk`` frequency (Noumea-TBE interface
       and behaviour, Resets).
     - Bench run resets, with ``pix_fval`` high at release.
     - fixed
   * - R33
     - After a +40 count step, the end-of-frame packet of the frame that
       measures it can carry the offset used in that frame (7) or the offset
       after its update (47). The specification names neither, so bench and
       RTL can disagree.
     - minor
     - The packet carries the offset after the frame's update, the one that
       the next frame uses (Noumea-TBE interface and behaviour, Result link).
     - Bench run engine_cases.
     - fixed
   * - R34
     - A tester that holds ``test_mode`` at 0 and ``scan_en`` at 1 while it
       releases ``rst_n``, or lowers ``test_mode`` while ``scan_en`` is high,
       gives no rising edge of ``scan_en`` in the specification's words, yet
       an edge detector whose history resets to 0 starts a run. Bench and RTL
       can then disagree on whether ``bist_done`` ever rises.
     - minor
     - A request is a rise of ``scan_en`` AND NOT ``test_mode``, whose value
       before and during ``rst_n`` counts as 0, so both cases start exactly one
       run (Noumea-TBE interface and behaviour, Memory test).
     - Bench run bist, with the BIST pin setting held through ``rst_n``.
     - fixed
   * - R35
     - The sensor FIFO fills over a frame end, so the next frame's first
       pixel meets a full FIFO and is lost. The next pixel written carried
       the start-of-frame flag, and the engine sent that frame's line 0
       slipped by the lost pixels, where the specification has the frame
       lose its start and send nothing.
     - serious
     - A frame's and a line's start are taken by their first pixel event,
       written or lost, so the entry after a lost start carries only the
       lost flag (Noumea-TBE interface and behaviour, Sensor input).
     - Bench run overflow_start.
     - fixed
   * - F1
     - Revised floorplan. Channel C lies in the read path it was meant to
       shorten: a 380 um channel C with an OR3 and a driver in it left bank
       7's read data between -0.05 ns (wire delay growing with the square of
       length) and -0.71 ns (growing linearly) at slow. Worked again for the
       revised plan (140 um channel C, 60 um corridors, OR in channel A), the
       longest read route is 2.16 mm and leaves about 0.00 ns (linear), +0.24
       ns (0.4 ns/mm buffered) or +0.49 ns (square law). An OR3 in channel C
       would cost bank 7 another 0.27 ns.
     - serious
     - Channel C only as tall as its pins, buses and repeaters need (140 um),
       corridors with cell rows between the bank columns, the OR of banks 7
       to 9 kept in channel A, all derived from the first pass's parasitics
       of the failing net (Noumea-TBE plan, Floorplan).
     - The worst read-data path of every bank row at placement and global
       route (scripts/read_paths.tcl), then sign-off's slack at slow.
     - fixed
   * - F2
     - Revised floorplan. The flops were counted as 5,987 at the chip level
       alone, with 1,600 bank flops added on top (7,587 against four chains
       of 1,700).
     - none
     - No change. The 5,987 count both levels, and the own scan check traces
       four chains of 1,489 to 1,492 flops with the banks' segments in them.
     - The own scan check in CI.
     - not a fault
   * - F3
     - Revised floorplan. The 19 sensor pads span about 1.6 mm, longer than
       channel A (760 um), so ten of them face banks 0 and 3 and no capture
       register can stand at them. Worked through, the longest extra wire is
       about 0.43 mm, at most 0.07 ns against 8.9 ns of setup budget, and hold
       is unchanged because the pads beside ``pix_clk`` are nearest.
     - minor
     - The group is centred on channel A at an 85 um pitch with ``pix_clk``
       in its middle, and the capture registers and FIFO write side sit at
       the west end of channel A (Noumea-TBE plan, Floorplan). The placement
       stage sets those registers on the rows nearest ``pix_clk`` and holds
       them through global placement; in the signed-off layout they stand at
       x 486 to 1,109 um.
     - Sign-off's port budgets on ``pix_*`` at slow and fast, and the
       floorplan check's pin sides and sensor-group item.
     - fixed
   * - G1
     - Revised floorplan. The plan's longest read route (1.5 mm) left out the
       140 um across channel C and bank 6's far pin. With the read side of
       ``u_update`` at one point of channel A, the longer of bank 7's west
       pin and bank 6's east pin is at least 2.16 mm.
     - serious
     - The budget names 2.2 mm. The read side is left to the timing-driven
       placer and repaired on global routes, since a region that held it at
       one point would lengthen the rows' other routes.
     - scripts/read_paths.tcl at global route (worst +0.021 ns, bank 8, on
       the run of commit 1ec2966), then sign-off's slack at slow: -0.059 ns
       on bank 8's read path there, whose clock pin saw 1.18 ns of slew. On
       release 1.0 (sensor-hold rerun, commit c928610) sign-off's setup at
       slow is +0.483 ns, its worst path bank 9's read data into
       ``u_update``.
     - fixed (sensor-hold rerun, c928610)
   * - G2
     - Revised floorplan. The budget for transport and score took 0.5 ns of
       clock-to-output and setup, where the bank's output is 0.97 ns after
       its clock pin at slow, 0.64 ns of it the bank's own clock insertion.
       That leaves the read path about 0.57 ns less than the plan stated.
     - serious
     - The banks' clock pins are to lead the chip's registers by the bank's
       own insertion delay, which the clock tree takes from the bank's
       Liberty view, and the budget counts the 0.97 ns (Noumea-TBE plan,
       Clock tree).
     - The own clock-tree check's bank pins against the register mean, and
       sign-off's slack at slow. On the run of commit 1ec2966 the banks'
       pins spread over 0.935 ns at slow, with bank 8 latest. On release 1.0
       (sensor-hold rerun, commit c928610) the read paths meet setup at slow
       with +0.483 ns; the banks' pins still spread over 0.822 ns. On
       release 1.1 (``make signoff`` of commit 8a65215) the banks' pins lie
       at 2.634 to 2.737 ns at slow, a spread of 0.103 ns, and the read paths
       meet setup at slow with +0.273 ns.
     - fixed (release 1.1, commit 8a65215)
   * - G3
     - Revised floorplan. TopMetal1 is obstructed over every bank, so a
       corridor's rows get supply only from TopMetal1 straps that fall inside
       the corridor, and a regular 100 um pitch could leave one net out.
     - minor
     - The power-grid script's straps were read on the first placement of
       the revised floorplan: both corridors and the spine hold a TopMetal1
       strap of each net (VSS at 1197.58 and VDD at 1218.76 um in corridor 1,
       VDD at 2076.04 and VSS at 2097.58 um in corridor 2), and check_power_grid
       finds every shape of both nets connected.
     - check_power_grid at placement; sign-off's grid check.
     - fixed
   * - K1
     - Clock tree. The slew row called 150 ps at typical the specification's
       limit. The specification sets none; it asks that a clock-path limit
       in the SDC be measured at every tree pin, corner and mode, and the
       tree be built to it at slow. The ECO's pin thresholds (0.3 ns at a
       bank, 0.16 ns at a register, at slow) would leave a bank pin near
       0.25 ns at typical (estimate, by the plan's 0.85 ratio).
     - serious
     - The row now names sign-off's clocks check (150 ps at typical, every
       register and macro clock pin) and says that the SDC sets no
       clock-path limit, so the own clock-tree check holds every tree pin to
       Liberty's limit at every corner and mode. A bank pin over 150 ps at
       typical fails sign-off's clocks check.
     - Sign-off's clocks check and the own clock-tree check on the final
       layout of release 1.1 (``make signoff`` of commit 8a65215): clock-pin
       slew 103.6 ps worst at typical, no tree pin over Liberty's limit at
       any corner or mode.
     - fixed
   * - K2
     - Clock tree. The 0.5 ns register budget is justified by paths that
       keep about 0.5 ns at global route, so a path at +0.40 ns with a late
       launch and an early capture misses by 0.10 ns before OCV.
     - serious
     - The row now says that the budget bounds the structure only, and that
       every path's setup and hold, with its own skew and 5% OCV on the
       branches it does not share, is sign-off's check in every mode at slow
       and fast. The hub topology (every root's line starts at the top of
       the trunk) keeps the unshared branches short.
     - Sign-off's setup and hold on release 1.1 (``make signoff`` of commit
       8a65215): setup +0.273 ns at slow, hold +0.103 ns at fast, every mode;
       setup at global route in the trials of runs/noumea_clock_structure.rst.
     - fixed
   * - K3
     - Clock tree. The bank aim is the median of all registers, not of the
       ``u_update`` registers that capture the read data, and "within
       0.25 ns of each other" does not bound the offset from the aim.
     - serious
     - The median is defined as the own check reads it (``clk_core``'s
       register clock pins, lockup latches and the ``res_clk`` flop apart).
       The bulk root holds 88% of those registers with ``u_update``, and the
       roots are balanced to one median within 0.05 ns, so the two medians
       agree within that. The read paths are sign-off's setup at slow.
     - The own clock-tree check (banks against the register mean) and
       sign-off's setup on the read paths.
     - fixed in the plan
   * - K4
     - Clock tree. Stages and lines are tuned at slow only; branches of
       cell delay and branches with a wire share scale apart, so a 0.45 ns
       spread at slow could reach 0.55 ns at fast (estimate).
     - minor
     - Stages are 2x buffers and lines 16x repeaters, so every branch is
       mostly cell delay. The trials read the spreads at slow, typical and
       fast on global routes, and the own check reads them at every corner.
     - Trial t12 on global routes: register skew 0.406, 0.412 and
       0.401 ns at slow, typical and fast, so the registers hold at every
       corner. The banks' spread (0.391, 0.321 and 0.241 ns) moved with the
       global routes rather than with the corner, and the ECO stage sets
       the banks' stages again on the extracted wires. Routed and through
       the ECO, t12 reads 0.370, 0.302 and 0.258 ns of register skew and
       0.103, 0.087 and 0.102 ns of bank spread at slow, typical and fast
       (own clock-tree check on sign-off's extraction,
       runs/noumea_clock_structure.rst). Release 1.1 (``make signoff`` of
       commit 8a65215) reads the same figures.
     - fixed
   * - K5
     - Clock tree. The structure is laid for func mode only; the clock
       muxes' scan inputs, ``clk_res`` and the ECO's modes are not covered.
     - serious
     - A Modes item now says that in bist mode the clocks are func mode's
       with the BIST gate open, and that in shift and capture the three
       muxes select ``clk`` from channel A's roots. Shift hold is repaired
       after the tree at fast and slow and is sign-off's check in shift
       mode. ``clk_res`` keeps its divider and local tree as before.
     - Sign-off's hold in shift mode and the scan shift simulation on
       release 1.1 (``make signoff`` of commit 8a65215): shift hold +0.124 ns
       at fast, +0.230 ns at typical, +0.330 ns at slow; the shift simulation
       passed its 5 runs.
     - fixed
   * - K6
     - Clock tree. Lockup latches hang on the nearest leaf, which can belong
       to the capturing tree, and crossings between roots are not bounded.
     - serious
     - Not changed. Every chain element and lockup latch is clocked by
       ``clk`` in shift mode; the latch is transparent while its clock is
       low, so it holds the launching bit through the capture edge whatever
       leaf clocks it, as long as its own arrival is not later than the
       capture's by more than half a period. Shift hold is repaired and
       checked at both corners after routing.
     - Sign-off's hold in shift mode and the scan shift simulation.
     - answered
   * - K7
     - Clock tree. The bank lines had no repeater rule.
     - minor
     - The Banks item now says: a tap buffer, then 16x repeaters at most
       1,000 um apart, from a trunk or line repeater in the pin's own
       channel.
     - Trial t12 (runs/noumea_clock_structure.rst).
     - fixed
   * - K8
     - Clock tree. Insertion delay has no bound, and stages on the bulk
       root add unshared insertion to every path that crosses roots.
     - note
     - Stages go on the bulk root only where the latest bank line needs
       them. Insertion at slow is reported against release 1.0 in the
       record, with its cost in setup.
     - runs/noumea_clock_structure.rst, before-and-after table.
     - answered
   * - K9
     - Clock tree. The ECO's pin buffers come after the balance and are not
       counted against the spreads.
     - note
     - The own clock-tree check reads the final layout, after the ECO, and
       the plan says so. The ECO's two func rounds also set the banks'
       stages again on the extracted wires, so their spread is measured
       after the last change.
     - The own clock-tree check on release 1.1 (``make signoff`` of commit
       8a65215), 0 failures.
     - fixed
   * - K10
     - Clock tree. The BIST registers were placed under both channel C's
       root and the gate; the tiles' channel was unclear.
     - note
     - Channel C's root holds ``u_bist``'s ungated state registers and the
       gate's subtree its 31 gated ones. The tiles' port registers sit in
       the 100 um channel between the tile macros, whose pins face it.
     - The plan's Clock tree and channel text.
     - fixed
   * - H1
     - Host receiver. The hold figures name no corner, and the evidence is
       not shown for the revised floorplan.
     - minor
     - The figures are release 1.0's, whose floorplan is the revised one
       (the die of 4,256.16 x 4,112.64 um is the RTL freeze's first
       floorplan). The section now gives setup at slow, typical and fast and
       hold at slow, typical and fast in func and shift mode.
     - Sign-off's port budgets on ``host_*`` (runs/noumea_reports_by_mode.rst).
     - fixed
   * - H2
     - Host receiver. Shift mode was left out, though the host data pads
       feed the chains' heads.
     - minor
     - The section gives the shift-mode port figures (setup 20.199 ns at
       slow, hold 0.747, 1.077 and 1.303 ns at slow, typical and fast).
     - Sign-off's port budgets in shift mode.
     - fixed
   * - H3
     - Host receiver. Channel B held "only the south pad logic" in one place
       and the tile ports in another.
     - minor
     - Channel B is now stated once: the clock and reset pad logic, and east
       of the spine the tiles' port registers between the tile macros.
     - The plan's channel text.
     - fixed
   * - H4
     - Host receiver. The host link's nets now cross rows 3 and 2 and were
       in no crossing count.
     - note
     - The spine paragraph names the six host nets among the buses that the
       spine's 942 free tracks carry.
     - The plan's Channel C and the corridors section.
     - fixed
   * - H5
     - Host receiver. The third channel B trial's only loss was placement
       variance on unrelated read paths, so it is no reason.
     - note
     - The reason is now the pull across the bank rows and the overflow of
       the first two trials; the third trial's 0.47 ns is called variance.
     - The revision record's trials.
     - fixed
   * - H6
     - Host receiver. The capture registers are left to the placer, which
       could spread them on a later run.
     - note
     - Not changed. Sign-off checks skew at the port registers on every run,
       and the budgets leave about 19 ns.
     - Sign-off's port-register skew on the release run.
     - answered
   * - D1
     - Drift under a held intruder: +800 counts over 80% of the frame for
       20 frames while the sensor drifts 10 or 20 counts a frame. The
       remainder's model follows the drift, the intruder's pixels keep their
       means, and when the intruder leaves 80% of the frame stays foreground
       and every frame is held, still at frame 120.
     - serious
     - Not fixed. The offset cannot mend a model that is wrong pixel by
       pixel; that needs foreground pixels to relearn, a change of the model
       update's scoring that release 1.2 does not make. The specification now
       names the case, with status bit 4 set in every frame, and the engine
       reset as the way out.
     - The Drift tracker section of Noumea-TBE interface and behaviour.
     - open
   * - D2
     - An intruder in the first valid frame, with the variance codes at
       ``VAR_INIT`` 8 (a band of about 780 counts): the background rule
       takes it for drift and the offset climbs to +429, then locks as in
       D1 once it leaves.
     - serious
     - Not fixed in the rule, which is release 1.1's background rule here.
       Holding the offset for the settling frames would change every
       existing run's offsets. The text no longer claims a bound in those
       frames, names the case, and points to ``VAR_INIT`` near ``VAR_MIN``.
     - The Drift tracker section of Noumea-TBE interface and behaviour.
     - open
   * - D3
     - A 13,120-pixel glint box in the unhidden remainder makes an 80%
       intruder 95.3% of the counted pixels, so the recovery rule follows it
       to +789.
     - moderate
     - The 15/16 test counts against the scene, in which glint blobs are
       pixels outside the window.
     - None yet: no model case or bench run holds a glint blob during
       recovery.
     - fixed
   * - D4
     - Sky on 12.5% of the frame with cloud residuals of plus or minus 400
       counts keeps the window short of 15/16, and a -200 step is never
       recovered.
     - moderate
     - Sky is left out of the total, window and scene counts.
     - None yet: no model case or bench run has sky during recovery.
     - fixed
   * - D5
     - "C' = ..." stood under "Under the first two rules", so a held frame
       could be read to leave C at 0, and case a would never recover.
     - moderate
     - C' is computed after every complete frame, and for a held frame
       equals M.
     - Model check_recovery, step -200.
     - fixed
   * - D6
     - With W of 1 to 3 the window holds too few pixels of a noisy scene, and
       a -200 step is never recovered, though F was stated for every W.
     - moderate
     - F is stated for W of at least K SIGMA[``VAR_MIN``] (6 at reset).
     - The Drift tracker section.
     - fixed
   * - D7
     - With ``STEP_LIMIT`` above 16 W and the residuals at their -2048 clamp,
       C' moves out of reach of the clamped residuals and frames alternate
       between moving and held: a -3,500 step reached 99% at frame 22
       against F = 16.
     - moderate
     - The recovery rule's step is clamped to min(``STEP_LIMIT``, 16 W), and
       F uses that limit.
     - Model check_recovery, step -3500 with ``STEP_LIMIT`` 255 (frame 38,
       F = 39).
     - fixed
   * - D8
     - The model mean's 16-count steps leave the cold side of the band about
       8 counts narrower, and a -240 step reached only 98.71% at F = 5.
     - minor
     - F adds 8 counts to the step, and the noise bound is 8 K
       SIGMA[``VAR_MIN``] - 8 counts.
     - Model check_recovery, steps -200, +300, -3000.
     - fixed
   * - D9
     - The intruder bound of 32 W counts ignored the noise: a +210 intruder
       with two-point noise moved the offset.
     - minor
     - The bound is stated on pixels: every intruder pixel more than 32 W
       counts from every pixel of the rest.
     - The Drift tracker section.
     - fixed
   * - D10
     - The residual about m = pc >> 4 reads half a level high, so a static
       scene settles at an offset of about +7.
     - minor
     - Not changed: it is row R30, and the background rule's residual is
       release 1.1's.
     - Row R30.
     - open
   * - D11
     - ``DRIFT_OFFSET`` was said to clear on ``rst_n`` only, while the engine
       reset and BIST set the offset to 0. An engine reset that meets
       frame-end work has no row in "Requests that meet".
     - minor
     - The register text now says that ``DRIFT_OFFSET`` shows the offset
       itself. The missing row is not added.
     - The Registers section.
     - open
   * - D12
     - At the offset's clamp and with ``STEP_LIMIT`` 0, a rule applies but the
       offset cannot move, and status bit 4 stays clear.
     - minor
     - The text states that bit 4 marks a frame in which neither rule
       applied, including those cases.
     - Model check_recovery, offset at its clamp and ``STEP_LIMIT`` 0.
     - fixed
   * - D13
     - "Frame 1 is held" is false for a small step, the 99% figure cannot be
       met where sky or glint labels replace scores, and F should count
       complete frames.
     - minor
     - The recovery paragraph names a scene with no sky and no glint and
       counts complete frames, and no longer says that frame 1 is held.
     - The Drift tracker section.
     - fixed
   * - D14
     - No largest drift rate is stated: a ramp of 100 counts a frame leaves
       39% of the frame foreground while it lasts.
     - minor
     - The text states that the background rule follows up to L counts a
       frame, and that a faster drift falls to the recovery rule.
     - The Drift tracker section.
     - fixed
   * - D15
     - A host cannot tell release 1.2 from 1.1, since ``ID`` is unchanged.
     - minor
     - ``DRIFT_CFG`` resets to 0x6400_5000 in release 1.2 and reads bits
       31:28 as 0 in 1.0 and 1.1, which the text now states.
     - The Drift tracker section.
     - fixed
   * - D16
     - Release 1.1 text: with ``MIN_BACKGROUND`` 0 an initializing frame
       ends with a count of 0, and delta would be 0 / 0.
     - moderate
     - The background rule needs a count that is not 0, as the RTL always
       did.
     - None: no run sets ``MIN_BACKGROUND`` to 0.
     - fixed
   * - D17
     - Release 1.1 text: it did not say when the sums and count clear, and a
       frame abandoned half way could be read to add to the next.
     - minor
     - Every sum and count starts from 0 at each start of frame.
     - The Drift tracker section.
     - fixed
   * - D18
     - Release 1.1 text: at the offset's clamp the last change is recorded
       as delta, not the move made, so the model update's rate limit rises.
     - minor
     - Not changed, to keep release 1.1's rate limit; C' uses the move
       made.
     - Model check_recovery, offset at its clamp.
     - open
   * - D19
     - Release 1.1 text: sky pixels feed the background rule, so warming sky
       moves the offset and makes the ground read cold.
     - moderate
     - Not changed for the background rule, whose sums are release 1.1's.
       The recovery rule leaves sky out (D4).
     - The Drift tracker section.
     - open
   * - D20
     - Release 1.1 text: the moment at which ``DRIFT_OFFSET`` and
       ``BACKGROUND_COUNT`` change during frame-end work is not stated.
     - minor
     - Not changed.
     - None.
     - open
   * - D21
     - Release 1.1 text: "a read returns the value last written" against
       "unused bits read 0" for a write of 0xFFFF_FFFF.
     - minor
     - Not changed: unused bits are not stored, and read 0.
     - None.
     - open
