Release 1.2: new layout with the pin repairs
============================================

Release 1.2 was first made as an ECO on release 1.1's routed database (run
record Release 1.2: the drift recovery ECO). Six faults were then found by
driving the chip at its pins, all of them in release 1.1's sources and in
the ECO's patched copy alike. The ECO had already routed 9,626 nets again
against its goal of at most 10,000, and the repairs touch five more units,
so the ECO's patches were folded into the sources (commit e87b09d), the
repairs were made there, and release 1.1's flow lays the chip out anew. The
bank is unchanged and keeps release 1.0's layout.

Repairs and their checks
------------------------

Each fault has a phase in an existing bench run, because the bench already
has the twelve runs that sign-off allows. The phases drive and read the pins
alone. The bench of commit a2f199a was run on the sources of e87b09d (before
the repairs) and on those of a2f199a (after them), each with
``make bench``:

======================================  ====================  =====================================================  ==========
fault                                   run, phase            on e87b09d                                              repaired
======================================  ====================  =====================================================  ==========
host packet waits for a ``host_clk``    host_errors, last     no read-back of ID within 272 clk, no ``bist_done``    PASS
edge after its last nibble                                    within 25,013 clk, ``host_clk`` stopped
end-of-frame entry waits for a          sensor_limits, last   no end-of-frame packet within 2,704 clk of the         PASS
``pix_clk`` edge                                              last pixel (two frames)
engine reset zeroes the rest of an      drift_recovery, last  offset bytes 00 00 where ff 48 were due                PASS
end-of-frame packet
engine reset at a line's first pixel    resets_engine, 1      no packet for line 0 of frame 52 (16 clk after the     PASS
                                                              pixel), none for line 2 of frame 51 (16 clk)
result link reset at the wrong time     resets_engine, 2      ``res_valid`` fell 16.668 ns after a rising            PASS
                                                              ``res_clk`` edge (two of eight resets)
engine reset loses counts               resets_engine, 3      ``PIXELS_TAKEN`` +2,561 where the pins sent 2,562      PASS
                                                              entries
======================================  ====================  =====================================================  ==========

Before the repairs 8 of the 12 runs passed, after them 12. The first
version of the line-head check asked for ``DROP_PIXELS`` to count every
pixel of the rest of the frame when the line gets its code-7 fill, and
failed the repaired design at +319 of 320. The pixel taken before the reset
is discarded with the engine's pipeline and is not counted (Noumea-TBE
interface and behaviour, Registers), so the check now takes 1 to the pixels
sampled before the command acted as taken.

Limits of these checks, as written:

- The end-of-packet check covers the status and offset bytes, not the alarm
  bytes: a frame with alarms needs three full frames, which the run's time
  does not allow. The repair of the alarm bits was shown outside the bench,
  on a pin-level run that is not committed.
- The end-of-frame check uses two-line frames, so the dropped next frame of
  the fault is not shown (``DROP_FRAMES`` stays as it was on both sources).
- ``DROP_PIXELS`` is checked against the pins in the short-line round of
  phase 3, not in the mid-line round, and the engine reset during the drop
  of a frame cut by a short line is covered by that round alone.
- The line-head repair tracks one line. Two lines begun before the first
  head leaves the engine, or a second engine reset while a head is sent
  again, are not simulated.

The end-of-frame repair itself lost the end-of-frame entry of a
``pix_fval`` pulse of one sample: it ended the frame as ``frame_active &
~pix_fval``, and after a one-sample pulse ``frame_active`` is still 0 on the
edge that samples the pin low. The frame end is now taken for the frame
open as of the last registered sample (commit 4b05313). A last phase of
sensor_limits sends two pulses with no pixel, of one and two samples, each
between least frame blankings, and reads ``PIXELS_TAKEN`` around each. On
the sources of commit 821237a it failed with ``PIXELS_TAKEN +0 over a
pix_fval pulse of 1 samples`` (the two-sample pulse gave +1); on those of
commit 4b05313 the run passes, and ``make bench`` gave 12 passed, 0 failed
in 24 s at eight runs at a time.

The twelve runs took 65.3 s together on the repaired sources and 67.3 s on
e87b09d with four at a time beside other jobs, against release 1.1's bench
of about 39 s on a quiet machine. Sign-off notes a total over 40 s.

Trial on the folded sources
---------------------------

While the repairs were made, release 1.1's flow ran on the folded sources
without them (commit 97091f9, scratch build) to see the recovery rule's
logic placed and timed by the flow itself. It was stopped after global
routing, once the repaired sources were ready:

=============================  ==============
figure                         folded sources
=============================  ==============
placed cell area (um2)         700,173
cells after global routing     50,291
global routing overflow        0
setup on global routes (ns)    +0.059
=============================  ==============

Stops on the way
----------------

Two stages of release 1.1's flow stopped on the repaired sources, each on a
repair's side effect, and each was mended in the stage script:

- Scan stage, run of commit 9349cf6: ``[ERROR FLW-0022] host_data[0]
  reaches no flop``. The stage finds the clock group that starts every
  chain by walking from the ``host_data[0]`` pad through buffers to a flop.
  The host receiver now frames packets from the pins with no capture
  register, so the walk met gates only. It now walks through any gate,
  nearest first (commit cf9b0f6). On that run's placed database the stage
  then started the chains in ``u_core.clk_host`` and cut them at 1,598,
  1,509, 1,556 and 1,555 flops.
- Clock-tree balance, scratch run on the same placement: ``clock_structure:
  no registers below clone_1_u_core.u_clocks.u_bist_gate.u_cell/CLK``. The
  tree builder cloned the BIST gate and the host clock mux below root A0
  (``[WARNING CTS-0041] Net "clonenet_1_u_core.clk_host" has 1 sinks``). The
  clones were left driving nothing once the stage moved the lockup latches
  to their own trees' leaves, and the balance stage, which finds the BIST
  gate by name, took the clone. The clock-tree stage now removes clock
  cells named ``clone_*`` that drive no load, after the latch moves (commit
  821237a; a first placement of the removal right after the builder found
  no clone without loads). On the scratch run's database it removed both
  clones and left one BIST gate. The folded sources' trial made no clones:
  its placement gave five roots (B split in two) against four here.

- Chip sign-off of the resumed run (begun at commit cf9b0f6, the clock-tree
  stage and all later ones made again at commit 821237a). Every check that
  reported before the session ended passed but ``crossings``: 10 of 13
  items, two of them unlisted crossings in func and bist from
  ``u_core.u_host.packet_shift[3]`` (``clk_host``) to ``scan_lockup_0``
  (``clk_core``), and one reset entry that took nothing. The run ended
  during the chip's DRC, with no verdict. ``scan_lockup_0`` had been stitched
  on the host clock; the tree builder hung it on a clone of the host clock
  mux (``clonenet_1_u_core.clk_host``), and the stage's ``clock_root``, which
  did not know clone nets, took the latch for one on the trunk and moved it
  to a ``clk_core`` leaf. It now maps ``clonenet_N_ROOT`` and
  ``clknet_0_ROOT`` to ``ROOT`` (commit a905f5c). The reset entry named
  ``u_core.u_clocks.result_hold_res``, which is clocked by ``clk_res``, a
  clock related to ``clk_core``, so it is no crossing; the entry is release
  1.1's again. ``signoff run --only crossings`` on that run's databases with
  the mended configuration gave 11 of 13, the lockup latch's two items
  left, which need the new layout.

Clean run
---------

``make -j2 signoff`` ran from a fresh clone of commit a905f5c, with
``build`` a link to a new, empty folder, begun at 17:22 UTC. CI on a clone
of the same commit (15 passed, 0 failed), the bank's release run, and the
chip's release run for a while, ran beside it, so its step times are longer
than on a quiet machine: the bank's sign-off 101 min 39 s, ``chip-place``
29 min 37 s, ``chip-final`` (scan to the final stage) 105 min 18 s,
``chip-gds`` 19 min 28 s. The chip's sign-off began at 20:07 UTC.

Figures of the chip's flow: global routing overflow 0 with setup +0.206 ns
on global routes; 21 lockup latches, every one on a leaf of its launching
clock's tree (``scan_lockup_0`` on a ``clk_host`` leaf, checked on the
clock-tree database); the tree builder cloned the pixel clock mux once
(``clonenet_1_u_core.clk_pix``, 2 sinks).

The chip's sign-off (``build/signoff/noumea_full``, 20:07 to 23:26 UTC)
ended::

   SIGNOFF FAIL noumea (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Every item but ``drc`` passed, ``crossings`` with 13 of 13. The DRC took
11,934 s, most of it in two of the kit's extra rule decks, and passed 3 of
5 items. It failed M2Fil.h and M3Fil.h, the least Metal2 and Metal3 cover
(with fill) of any 800 x 800 um window, 25%: the window from (2000, 2000) to
(2800, 2800) um reads 23.539% on Metal2 (150,648.661 um2, 9,351 um2 short)
and 23.002% on Metal3 (147,215.125 um2, 12,785 um2 short). Release 1.1's
layout passed both rules with the same GDS step. A scratch KLayout script
(not committed) read the run's final GDS in that window: Metal2 is 9.364%
drawn and 14.175% fill, Metal3 14.813% drawn and 8.190% fill, and the
standard-cell fillers (``sg13g2_fill_*``) cover about 448,500 um2 of the
window's 640,000, so the window is mostly rows without logic, where the
metal fill of ``flow/noumea/gds.py`` is all that counts. Why that fill
reaches only about 14% on Metal2 and 8% on Metal3 in empty rows, and how
release 1.1's same window met 25%, was not read. The item stands in
``signoff/pending``.

Figures line of the chip's sign-off: cell area 789,817 um2, power 213.36 mW,
46,092 timed endpoints, 11 exceptions, setup slack 0.044 ns (shift), hold
0.130 ns.

The bank's sign-off ended::

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and ``signoff run signoff/model_bank.toml --release -j 4`` on the same clone
and databases (19:11 to 20:55 UTC)::

   SIGNOFF PASS model_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's release run (``signoff run signoff/noumea.toml --release -j 6``)
was begun at 20:55 UTC beside the chip's own sign-off. It had passed 23
items (all up to ``ir``) when the two runs' DRC and sign-off processes left
under 3 GB of the machine's 47 GB free, and it was stopped at 21:52 UTC so
that the chip's own sign-off could finish. The chip has no release run of
release 1.2.

Chip sign-off figures, from ``build/signoff/noumea_full`` (worst of each
report):

======================  ==========  ==========  ==========
mode                    slow        typical     fast
======================  ==========  ==========  ==========
func and bist, setup    +0.330      +2.662      +3.519
func and bist, hold     +0.416      +0.237      +0.130
shift, setup            +0.044      +3.659      +5.580
shift, hold             +0.226      +0.237      +0.130
======================  ==========  ==========  ==========

The worst setup path in func and bist runs from bank 4's read data into
``u_core.u_update.above_threshold[2]`` (release 1.1: bank 9's, +0.273 ns).
In shift the ``res_clk`` output, launched by the falling-edge flop, meets
its port budget against the scan clock by 0.044 ns at slow (release 1.1:
+0.501 ns), the thinnest figure of the run. Static IR drop: ``VDD`` 1.38%
(16.5 mV), ``VSS`` 1.22% (14.7 mV). The mutants' five control survivors are
release 1.1's (``runs/mutants_survivors.rst``).

The own checks were run by hand on the same clone while the chip's DRC ran
(``make chip-check-clock-tree chip-check-straps flat-timing chip-correlate
abstract-vs-flat`` with ``NOUMEA_CPUS=8-14``), and again by ``make
signoff`` after the chip's sign-off, which ended at 23:37 UTC::

   signoff: 46 passed, 1 failed. Failed: chip-signoff

Every own step passed. ``make report-excerpts`` wrote
``runs/noumea_reports_by_mode.rst`` from this run. Figures:

- ``chip-check-clock-tree``: 0 failures; ``clk_core`` register skew
  0.438 ns at slow, 0.265 ns at typical, 0.226 ns at fast (at most 0.500);
  bank clock pins 2.486 to 2.621 ns at slow (spread 0.135 ns, at most 0.250).
- ``flat-timing``: 0 failures; setup +0.860 ns at slow in func and bist
  (same endpoint as sign-off's), +0.204 ns in shift (``res_clk``), hold
  +0.129 ns at fast.
- ``chip-correlate``: 1,072 endpoints, 0 failures, largest difference
  0.000 ns.
- ``abstract-vs-flat``: 0 failures (tolerance 0.010 ns, 0.055 ns for hold
  at the outputs).
- ``chip-check-straps`` run by hand before the chip's sign-off had ended
  stopped with ``FAIL no current files from sign-off's ir check of noumea``;
  in ``make signoff``, after the sign-off, it passed (worst Metal1
  0.363 mA/um against 1.0).
- ``chip-check-scan``: 1,673, 1,434, 1,556 and 1,555 flops, 22 kept off by
  design; ``chip-scan-shift`` passed; ``chip-check-floorplan``: utilization
  52.9%.

Fill mend and resumed run
-------------------------

The DRC miss above came from the GDS step's metal fill. On the run's final
GDS, in the failing window, 50 x 50 um tiles of routed rows read about 11%
drawn Metal2 and 11% fill, and 17% drawn Metal3 and 5% fill: the gaps
between the routed wires were mostly too narrow for the 3 um squares, the
row squares and the 1 um squares at a 1.6 um pitch behind a 0.21 um halo.
The window's standard-cell fillers are no cause; the fill does not look at
cells, only at metal.

Commit af1b366 changes the fill of Metal2 and Metal3 alone: halo and inset
of 0.215 um each (the kit's 0.42 um fill-to-metal and fill-to-fill spacings
plus 5 nm for the snap to the grid), and after the large and row squares,
1.0 x 4.4 um and 1.0 x 2.4 um strips along the layer's routing direction,
2.4 x 1.0 um strips across it, and 1 um squares at a 1.43 um pitch. A
scratch KLayout script (not committed) compared patterns on that window
before the change, with the fill of the old patterns at 14.1% on Metal2 and
8.1% on Metal3 (the GDS held 14.175% and 8.190%); the chosen patterns gave
21.5% and 17.6% there. Metal1, Metal4 and Metal5 keep their patterns, since
their global densities lie nearer the kit's 60% ceiling.

The same script, over every 800 um window at a 400 um step, read 23.54%
and 23.00% as the least Metal2 and Metal3 windows of the old GDS (the
deck's figures). On the new GDS, written in a scratch folder from the same
final DEF, it read:

=======  ==============  ===========================  ===============
layer    global          least window                 greatest window
=======  ==============  ===========================  ===============
Metal2   41.94% (40.25)  29.48% at (2000, 2000) um     48.03%
Metal3   48.77% (46.74)  30.60% at (2000, 2000) um     58.97%
=======  ==============  ===========================  ===============

(old GDS in brackets; the kit's bounds are 35% to 60% global and 25% to
75% a window).

The run was then resumed on the clean run's build folder with the checkout
at commit af1b366: every stage before the GDS step kept its database, since
no input of theirs changed (the flow's stamps compare content). ``make -j2
signoff`` began at 04:22 UTC and made ``chip-gds`` again (18 min 4 s). The
bank's sign-off ran again too, because the open-items list, one of its
inputs, had gained the DRC row since the clean run. To keep the chip's
sign-off from waiting for it, the ``make`` was stopped at 04:46 UTC, and
the two sign-offs were started by hand at once, each by its make goal
(``make chip-signoff -o build/model_bank/signoff.done -o
build/noumea/final.gds``, the goal of the chip's sign-off step, and ``make
bank-signoff``). CI ran on a clone of commit af1b366 beside them (15
passed, 0 failed, 65 min).

The bank's sign-off (04:46 to 06:35 UTC) ended::

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +1.064 ns and hold +0.226 ns, as in the clean run. The density
deck of the chip's sign-off read Metal2 41.94% and Metal3 48.77% global,
and gave no window below 25% or above 75% on any layer.

The chip's sign-off (``build/signoff/noumea_full``, 04:46 to 08:12 UTC)
ended::

   SIGNOFF FAIL noumea (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The DRC ran 863 of the kit's rules and the density deck, took 11,452 s, and
found 0 markers outside the black boxes on every deck (``drc_violations``
0; the 1,020 Pad.fR markers where a bond pad meets its I/O cell are inside
the kit's cells, as in every earlier run). M2Fil.h and M3Fil.h are met.
The one failed item is ``pending/*``: "nothing fails under the pending row
noumea:drc: remove the row". The row, which named the density miss, was
still in the open-items list when the run began, and a row under which
nothing fails fails the check. It is removed (the list is now empty), but
the verdict needs another whole run of the chip's sign-off, about 3.5 h
here, which did not fit before this record. Release 1.2's chip is
therefore still not signed off.

Every other item passed with the clean run's figures, since no database
before the GDS changed: crossings 13 of 13; setup +0.330 ns at slow in func
and bist, +0.044 ns in shift; hold +0.130 ns at fast; static IR drop
``VDD`` 1.38%, ``VSS`` 1.22%. ``make report-excerpts`` rewrote
``runs/noumea_reports_by_mode.rst`` from this run with no change, and the
run wrote the same figures to ``runs/signoff.csv``.

The own steps that read the GDS or the chip's sign-off were then run by hand
on the same build folder (``make -k -j3 chip-check-clock-tree
chip-check-straps flat-timing chip-correlate abstract-vs-flat
chip-check-tm2-spacing chip-four-state``, 08:30 UTC), and ``make
chip-scan-shift handoff handoff-test`` before them, while the DRC ran. A
``make signoff`` count was not taken: its chip sign-off step would have run
the whole sign-off again.

- ``chip-check-clock-tree``: 0 failures; ``clk_core`` register skew
  0.425 ns at slow, 0.265 ns at typical, 0.216 ns at fast (at most 0.500);
  bank clock pins 2.544 to 2.685 ns at slow (spread 0.141 ns, at most
  0.250).
- ``flat-timing``: 0 failures; setup +0.346 ns at slow in func and bist
  (bank 4's read data into ``u_update``, sign-off's endpoint), +0.044 ns in
  shift (``res_clk``), hold +0.130 ns at fast.
- ``abstract-vs-flat``: 0 failures. ``chip-check-straps``: 0 failures,
  worst Metal1 0.363 mA/um against 1.0. ``chip-check-tm2-spacing``: 0
  failures. ``chip-scan-shift``, ``handoff`` and ``handoff-test`` passed.
- ``chip-correlate`` failed: 1,310 endpoints, 2 failures of +0.200 ns. It
  had read, beside the six logs of its modes and corners, the shifted log
  that its own test had written into the same folder after the clean run's
  check (the make rule took every ``*_slow.log`` and ``*_fast.log``). The
  rule now names the six logs (commit 448116a); run again so, it compared 1,072 endpoints
  with 0 failures and a largest difference of 0.000 ns, and
  ``chip-correlate-test`` still fails its shifted log.

The clock-tree and flat-timing figures at slow and fast differ from those
that the clean run's record gives for the same databases (0.438 ns skew at
slow, 0.226 ns at fast; flat setup +0.860 ns in func and +0.204 ns in
shift, hold +0.129 ns). The figures above are those of this run's logs; the
cause of the difference was not read.

Weak drivers on the bank read path
----------------------------------

A clean run of commit c54993a made on two other machines failed the
chip's sign-off on two items outside the open-items list, with the same
figure on both machines::

   noumea:slack:setup/func/slow_1p08V_125C: -0.41731 ns (at least 0), u_core.u_bank4/bank_rdata[39] to u_core.u_update.above_threshold[2]$_DFFE_PN0P_/D; 4 of 10423 endpoints miss, by 1.434 ns in all

and the same line for ``setup/bist``. Those runs' databases were not read
here.

On this machine the flow of commit c54993a was run again from an empty
build folder (``make bank-abstract`` then ``make chip-final``, 23:05 to
01:25 UTC, nothing else running): the scan chains (1,673, 1,434, 1,556 and
1,555 flops), the global routes (setup +0.206 ns) and the final stage's
worst path (+0.33 ns) were the clean run's again, and ``signoff run
--only slack`` (signoff 1.6d) gave setup +0.33006 ns on the same path, with
10,423 setup endpoints at slow in func, the count of the failing runs. The
other machines' layout or views therefore differ from this machine's for
the same commit; the cause was not found. Both failing items name the path
that is the worst one here, so the flow was made to leave that path more
margin whatever its layout.

The path, timed on the final stage's slow extraction (``report_checks``
with input pins):

========================================  =========  =========  ==========
stage                                     delay      slew out   load
========================================  =========  =========  ==========
bank 4 clock to ``bank_rdata[39]``        1.222 ns   0.071 ns   0.011 pF
``buf_8`` at the bank pin, 816 um south   0.199 +    0.171 ns   0.337 pF
to a ``nor4_2`` in the channel            0.249 ns   (0.502 at
                                                     the far end)
``nor4_2``                                0.348 ns   0.298 ns   0.012 pF
``buf_8``, 800 um back north              0.311 +    0.223 ns   0.623 pF
                                          0.721 ns   (1.391 at
                                                     the far end)
``nand2_2`` to a ``nor3_2`` 530 um east   1.132 ns   0.822 ns   0.133 pF
``nor3_2``                                0.793 ns   0.642 ns   0.056 pF
========================================  =========  =========  ==========

``nand2_2`` and ``nor3_2`` are the kit's largest sizes of their kind, so
the ECO's setup repair, which sizes and swaps pins only, could not mend
them. Each func round of the ECO (``flow/noumea/eco.tcl``, commit 4d1a4e9)
now reads the paths to endpoints under 0.6 ns of setup slack, twice the
repair's 0.3 ns margin, before that repair: a logic gate on them whose
output slew passes 0.4 ns at slow drives its net through a new buffer beside
it (16x above 0.8 ns of slew, 8x below), and a buffer or inverter under 16x
there takes its 16x size. Flops, latches and macros are left as they are.

Run of commit 4d1a4e9 on the same build folder, from the ECO stage (the
stages before it kept their databases, since their inputs did not change):

- ECO round 1: 21 paths read, 6 drivers buffered, 8 buffers upsized. Round
  2: 10 paths, 2 drivers buffered, the ``nand2_2`` (0.884 ns of slew) and
  the ``nor3_2`` (0.575 ns) of the path above.
- ``signoff run --only slack`` on the new final database
  (``build/signoff/i40_slack2``): 60 of 60 items passed. Setup at slow in
  func and bist +0.593 ns, now on bank 8's ``bank_rdata[49]`` into
  ``u_update.above_threshold[3]``; ``above_threshold[2]`` now has
  +0.652 ns, its worst path from bank 8, so bank 4's path there has at
  least that. Shift: the
  ``res_clk`` output +0.029 ns at slow (+0.044 ns before). Hold +0.129 ns at
  fast. The worst func setup endpoints at slow: +0.593, +0.652 and
  +0.690 ns (bank 8 into ``above_threshold[3]``, ``above_threshold[2]``
  and ``above_sigma[3]``), then +0.807 ns in ``u_drift``.
- The rest of the chip's sign-off on the new final database and GDS, in
  runs of ``signoff run --only`` (``build/signoff/i40_layout``,
  ``i40_goals`` and ``i40_levels``), each check passing: lock,
  design, bench, size, placement, structure, crossings (13 of 13),
  antenna, equiv, rtl, macros, grid, routing, parasitics, corners,
  electrical (28 of 28), slack, constrained, clocks, exceptions, sdc,
  power, ir, gatesim (24 of 24), record, goals and levels, the last after
  the bank's sign-off of the same build folder (``make bank-signoff``:
  SIGNOFF PASS, 28 passed, setup +1.064 ns, hold +0.226 ns). LVS
  (``i40_lvs``, 03:04 to 03:57 UTC) passed 26 of its 27 items, the
  chip's own comparison among them; the item ``inside/model_bank`` stopped
  with "nothing shows that this macro is clean", because the LVS run began
  before the bank's sign-off of this build folder had ended (03:22 UTC).
  An LVS run after it was begun at 03:58 UTC (``i40_lvs2``) and has no
  result in this record.
  Figures: cell area 790,405 um2 (789,817 before), power 213.37 mW, static
  IR drop 1.38% (16.5 mV), 46,092 timed endpoints.
- The DRC run begun at 03:28 UTC (``build/signoff/i40_drc``) and the LVS
  run begun at 03:58 UTC (``i40_lvs2``) were stopped unfinished; the whole
  sign-off run below takes their place.

Whole sign-off of commit 4d1a4e9
--------------------------------

``make signoff`` was run in a checkout of commit 8e51d97 (which changes
only records after 4d1a4e9) on the same build folder, 05:37 to about
10:00 UTC on 1 January 2027, with only the trials below beside it. Every
flow step found its inputs unchanged and kept its database, so the layout
is that of the run from the ECO stage above; the chip's sign-off
(``signoff run signoff/noumea.toml -j 8 --record``, signoff 1.6d,
``build/signoff/noumea_full``) ran whole, in 211 minutes, and ended::

   SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record

- Timing, worst of each mode: setup at slow +0.5926 ns in func and bist
  (bank 8's ``bank_rdata`` into ``u_update.above_threshold[3]``), +0.0290
  ns in shift (the ``res_clk`` output against the scan clock); hold
  +0.1288 ns at fast, +0.2386 ns at typical, +0.2266 ns at slow.
- DRC 3 of 3 items (12,673 s into the run), LVS 26 of 26, electrical 28 of
  28, crossings 13 of 13, gatesim 24 of 24, coverage 3 of 3, mutants 2 of
  2.
- Figures written to ``runs/signoff.csv`` by the run: cell area 790,405
  um2, power 213.37 mW, wire length 5.144 m, 46,092 timed endpoints.
- The bank's sign-off of the same build folder had passed before
  (SIGNOFF PASS, 28 passed); ``make signoff`` found it current.
- Own steps of ``make signoff``: ``signoff: 47 passed, 0 failed``. Clock
  tree: ``clk_core`` register skew 0.422 ns at slow (at most 0.500), bank
  clock pins within 0.139 ns; 0.263 and 0.092 ns at typical, 0.215 and
  0.099 ns at fast. Flat timing: setup +0.608 ns at slow in func and bist,
  +0.029 ns in shift, hold +0.129 ns at fast. Flow timing against
  sign-off: 0 of 1,072 endpoints over 0.1 ns. Scan chains 1,673, 1,434,
  1,556 and 1,555 flops, shifted on the final netlist. Utilization 52.9%.
  The step ``report-excerpts`` rewrote ``runs/noumea_reports_by_mode.rst``
  and ``pinout`` rewrote ``doc/pinout.rst`` from this run.

No release run (``signoff run --release``) of the chip was made.

Trial: the maths of another machine
-----------------------------------

glibc chooses among variants of its maths functions (``exp``, ``log``,
``pow`` and the rest) by the processor's features, and the variants may
round the last bit differently. This machine's processor has AVX2, FMA and
AVX-512, so glibc picks its FMA variants here where it has them. A trial
ran the chip's OpenROAD stages with those three features masked
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F``, by
``flow/noumea/trials/baseline_isa_openroad.sh``), as on a machine or a
virtual processor that lacks them. It started from commit 4d1a4e9's
synthesis netlist and this machine's bank views, in a build folder of its
own (``build/noumea_isa``, ``make chip-final``, about 05:50 to 08:18 UTC
on cores 8 to 14, 8 threads as the flow pins).

- The first difference is in detailed placement: 16,590 cells mirrored
  where this machine's run mirrors 16,591 (HPWL 3,507,718.6 um against
  3,507,719.9). The placement logs differ in no other line. The scan
  chains came out with this machine's lengths (1,673, 1,434, 1,556 and
  1,555 flops); the routed databases differ.
- Global routing ended with setup +0.17 ns on the flow's estimate (+0.21 ns
  here). The first ECO round began at -0.57 ns (-0.49 ns here), with bank
  4's path through ``_43113_`` (``nor4_2``), ``_43114_`` (``nand2_2``) and
  ``_43115_`` (``nor3_2``) at -0.400 ns.
- Commit c54993a's ECO stage, run on the trial's routed database
  (``build/noumea_isa_old``, then ``signoff run --only slack`` in
  ``build/signoff/isa_old_slack``), gave::

     fail setup/func/slow_1p08V_125C: -0.41731 ns (at least 0), u_core.u_bank4/bank_rdata[39] to u_core.u_update.above_threshold[2]$_DFFE_PN0P_/D; 4 of 10423 endpoints miss, by 1.434 ns in all

  and the same line for ``setup/bist``: the two other machines' failing
  items, figure for figure. This is read as their runs having taken the
  baseline maths variants; their processors' features were not seen. The
  same commit thus builds at least two layouts on x86-64 machines, one
  where glibc picks the FMA variants and one where it picks the baseline
  ones.
- Commit 4d1a4e9's ECO stage on the trial's layout: round 1 read 24 paths
  under 0.6 ns, buffered 9 weak drivers (the three gates above among them)
  and upsized 9 buffers; round 2 read 9 paths and changed none.
  ``signoff run --only slack`` (``build/signoff/isa_slack``): 60 of 60
  items passed; setup at slow +0.6413 ns in func and bist (bank 8 into
  ``above_threshold[3]``; the report's next paths: +0.6974 ns from bank 8
  into ``above_sigma[2]``, +0.7122 ns in ``u_clutter``, +0.7303 ns from
  bank 8 into ``above_threshold[2]``), +0.0292 ns in shift (``res_clk``
  output); hold +0.1011 ns at fast, +0.1710 ns at typical, +0.2244 ns at
  slow.
- The trial's layout at commit 4d1a4e9, after ``make chip-gds``, in a run
  of ``signoff run --only`` with every check but drc, coverage and mutants
  (``build/signoff/isa_most``, 09:18 to 10:21 UTC): 27 checks passed, each
  whole: lock, design, bench, size, structure, placement, equiv, antenna,
  grid, crossings (13 of 13), parasitics, electrical (28 of 28), slack (60
  of 60), corners, macros, routing, exceptions, constrained, clocks, sdc,
  power, gatesim (24 of 24), ir, rtl, lvs (26 of 26), levels and goals.
  Figures: cell area 790,810 um2, power 213.41 mW, wire length 5.181 m,
  46,081 timed endpoints.
- Not run on the trial's layout: drc, coverage, mutants (the last two read
  the sources, which are those of the whole run above), a whole sign-off
  run, and the own checks.

The flow does not pin the maths variants, so which of the two layouts a
machine builds depends on its processor. Holding every machine to the
baseline variants would give one layout everywhere; it was not done here,
since the baseline layout has had no whole sign-off run.
