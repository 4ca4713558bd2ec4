Clock structure: trials on global routes
========================================

Release 1.0 built ``clk_core``'s tree in one ``clock_tree_synthesis`` run
over the whole core, and its own clock-tree check failed: register skew
0.940 ns and bank pin spread 0.822 ns at slow on the sign-off extraction
(runs/noumea_clock_taps_trial.rst reads the causes). The clock-tree stage now
lays a structure from the floorplan (``flow/noumea/clock_structure.tcl``,
plan section Clock tree) and lets the tree builder grow only the subtrees
below its roots. This record keeps the trials that led to it.

Every trial started from release 1.0's ``scan.odb`` and ran the chip's own
``cts.tcl``, the three hold rounds of ``cts_hold.tcl`` and
``route_global.tcl`` with 8 threads. Each was then read by
``flow/noumea/trials/clock_judge.tcl``, which routes the result globally as
the routing stage does and reads the ``clk_core`` register clock pins
(lockup latches and the ``res_clk`` flop apart, as the own check reads them)
and the banks' clock pins at one corner, capacitance scaled as the flow's
extraction scales it. Setup is the routing stage's own figure after its
repair on global routes.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - structure and balance
     - register skew, slow / typ / fast (ns)
     - bank spread, slow / typ / fast (ns)
     - register median at slow (ns)
     - setup at global route (ns)
   * - release 1.0 (c928610)
     - one tree over the core
     - 1.548 / - / -
     - 1.198 / - / -
     - 3.167
     - +0.49
   * - t2
     - trunk nodes at each root's height, 800 um hops, balance by delay
       stages on placement estimates
     - 1.270 / 0.821 / 0.582
     - 0.529 / 0.483 / 0.278
     - 3.566
     - not read
   * - t3
     - as t2 with 600 um hops; balance read on global routes in the stage
     - 0.395 / 0.372 / 0.350
     - 0.202 / 0.177 / 0.170
     - 4.094
     - +0.177
   * - t6
     - every root's line from a hub at the top of the trunk, 1,000 um hops
     - 0.537 / 0.420 / 0.419
     - 0.344 / 0.246 / 0.243
     - 3.936
     - +0.166
   * - t8
     - t6 with a tap buffer at the start of every line, banks fed from the
       trunk or line buffer with the least wire from the pad
     - 0.401 / 0.407 / 0.403
     - 0.386 / 0.255 / 0.214
     - 3.716
     - +0.066
   * - t9
     - t8 with the lockup latches off the clock while the subtrees are
       built, and the stage's global routes read at the extraction's slow
       scale
     - 0.448 / - / -
     - 0.458 / - / -
     - 3.641
     - +0.156
   * - t10
     - t9 with the banks' output buffers placed ahead of the structure
     - 0.415 / - / -
     - 0.359 / - / -
     - 3.488
     - +0.063
   * - t12
     - t10 with the stages set again in a session of their own
       (``cts_balance.tcl``) on a fresh global route of the repaired design
     - 0.406 / 0.412 / 0.401
     - 0.391 / 0.321 / 0.241
     - 3.459
     - +0.046

The figures of release 1.0 come from the same reading of its own
``route_global.odb``; its sign-off figures (0.940 and 0.822 ns at slow) are
lower, since the extracted wires are faster than the global routes' estimate.

What the trials showed
----------------------

Placement estimates cannot balance this structure. Trial t2, balanced on
them, came out with 1.27 ns of register skew on its global routes. The line
to the sensor's read side (1.8 mm) read 0.5 ns slower than routed on
Metal4 and Metal5, and channel B's 17 delay stages, stacked at one point
when measured, read 0.75 ns faster than once legalized. From t3 on, the
stage routes the design globally and measures there, and every round of new
stages is legalized and rerouted incrementally before it is measured again.

The registers then stay inside the plan's 0.5 ns at every corner on global
routes (t3, t8, t12). The bank pins do not hold their balance from one
global route to the next. At the end of the clock-tree stage t9's banks
stood at 3.001 to 3.101 ns, read again on a fresh global route of the same
database at 2.558 to 3.019 ns, so the stage's own incremental routes and a
fresh route disagree by up to 0.48 ns on the banks' long lines. Setting the
stages again after the stage's repairs, on a fresh route in a session of its
own (t12: 0.057 ns of spread there), did not hold either: the routing stage's
global route spread the pins to 0.391 ns at slow. A second ``global_route``
in one session left nets unrouted (EST-0026 on thousands of pins), and
rerouting the repairs incrementally inside the stage ran for over ten
minutes before it was stopped (trial t11).

The banks' lines are 1.4 to 2.4 mm long and run through the channels, where
the global router puts them on Metal2 to Metal5 as congestion allows, at
2.5 to 0.63 ohm/um. The ECO stage therefore sets each bank's stages again
on the extracted wires of the routed chip, in each of its two func rounds.

Long lines cost stages in the core. A 16x buffer takes about 0.17 ns at
slow whatever it drives, so 600 um hops made the lines to the west banks so
slow that every register root had to wait for them (the bulk root got up to
9 stages, 0.95 ns, in t5). At 1,000 um the bulk root needs 5.

Setup at global route fell from release 1.0's +0.49 ns to +0.07 to +0.18 ns.
Its worst paths are the bank 9 read path and a ``u_region`` path from
channel B into channel A. Both carry long data wires that the stage's repair
left with 0.7 to 1.4 ns of slew, and both see the OCV of clock branches that
part at the trunk.

Routed trial
------------

Trial t12 was carried through the chip's own detailed routing
(``route.tcl``, 0 violations), the three ECO rounds and ``final.tcl``, with
the ECO's bank step in its two func rounds. On the extracted wires of the
routed database the banks stood at 2.388 to 2.761 ns (0.372 ns of spread)
before the first round; the first round set banks 0, 2, 3 and 4 again and
left 2.607 to 2.729 ns (0.122 ns) for the second. Then, from the trial's
final database:

``signoff run signoff/noumea.toml --only parasitics,slack,clocks,electrical``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    figures: period_ns=11.111 setup_slack_ns=0.27316 hold_slack_ns=0.10328

``make chip-check-clock-tree`` on sign-off's extraction of that run, every
corner and mode, 0 failures:

==========  =====================  ==========================  =========================
corner      ``clk_core`` register  bank clock pins             register insertion
            skew (at most 0.5 ns)  (spread at most 0.25)
==========  =====================  ==========================  =========================
slow        0.370 ns               2.634 to 2.737 ns, 0.103    3.057 to 3.428 ns
typical     0.302 ns               1.680 to 1.767 ns, 0.087
fast        0.258 ns               1.137 to 1.239 ns, 0.102
==========  =====================  ==========================  =========================

Bist mode reads the same figures as func. Against release 1.0's sign-off
(0.940, 0.639 and 0.465 ns of register skew, banks 2.341 to 3.163 ns at slow,
registers 2.576 to 3.516 ns) the skew halves and the banks come within
0.103 ns of each other; the registers' earliest arrival is 0.48 ns later.

Setup at slow is +0.273 ns, against release 1.0's +0.483 ns, on bank 9's
read data into ``u_update``, the same path as then. Its clock leaves the
registers' clock at the trunk's second buffer (0.77 ns) and then runs 1.87 ns
through its own line and 13 delay stages to the bank's pin, while the
capture clock runs another 2.3 ns through the hub, five stages and the bulk
root's subtree. Sign-off's 5% OCV applies to all of that unshared path, about
0.2 ns. A source later on the structure, from the hub, would share more and
need fewer stages; the stage picks the source with the least wire from the
pad, which for the banks of channel C is the trunk below the hub.

The own checks that read the routed netlist were run on the trial too.
``make chip-check-scan chip-scan-shift``: four chains of 5,965 flops traced,
and the shift simulation passed its 5 runs. ``make flat-timing`` (both levels
flat, every mode and corner) passed, but with setup +0.005 ns at slow on the
same bank 9 read path (release 1.0: +0.206 ns); hold is +0.090 ns at fast.
That margin is the first thing to win back before release 1.1.

A whole ``signoff run signoff/noumea.toml -j 8`` was then started on the
trial's final database and GDS (the GDS step run on its final DEF). At the
end of the session it had passed 25 checks (lock, design, size, structure,
equiv, bench, coverage, crossings, antenna, placement, grid, routing,
parasitics, electrical, constrained, exceptions, clocks, slack, sdc,
corners, macros, gatesim, power, ir, rtl), while the DRC's two latch-up decks
(LU.a and LU.d, run flat) were still running after 100 minutes and 17 GB;
on release 1.0's GDS they took 7 minutes each. DRC, LVS, mutants, levels,
goals, faults and record had not reported, so the run gives no verdict.

The decks' time does not come from the layout. Sign-off checks a macro of
the project's own as a black box when it finds an earlier run in which DRC
and LVS passed on the same GDS file; the sensor-hold rerun's DRC notes
"black boxes, not checked inside: model_bank (passed in ...
model_bank_full/report.json)". The trial's run read the bank through a link
to release 1.0's build folder and checked the ten banks flat at the top. The
GDS that each run's DRC read (``drc/checked.gds``) was opened in KLayout's
Python module: the sensor-hold rerun's holds 56 cells and no NWell inside
bank 9's outline, the trial's 231 cells (the bank's and its SRAM's) and
290,225 NWell shapes there; merged, the trial's NWell is 4,488 polygons
against 1,168, among them 2,600 strips 1 um wide and 581 um tall from the
SRAMs' bit-cell edges. The latch-up deck LU.a, which grows each well tie
inside NWell by 0.1 um steps up to 20 um, was run alone on each file: on the
trial's it held 11 GB after 21 minutes and was stopped; on release 1.0's it
held 1.5 GB after 10 minutes and was stopped too, since the clean run of
release 1.1 was to start on a quiet machine. A clean ``make signoff`` signs
the bank off first, so the chip's DRC finds that run.

The trial's databases are not a release. The clean ``make signoff`` of
commit 8a65215, release 1.1 (``runs/noumea_release_1_1.rst``), rebuilt the
chip byte for byte as this trial (final netlist; final DEF but for its date
line), passed both sign-offs and every own step, and read the figures
above.

Before and after
----------------

Release 1.0 is the sensor-hold rerun's sign-off and own check (commit
c928610). The other column is t12's routed database, read as above. Release
1.1's clean run of commit 8a65215 rebuilt that database byte for byte and
read the same sign-off and own-check figures (``runs/noumea_release_1_1.rst``),
so the column stands for release 1.1 too. Its cell and buffer counts come from
the trial's final database by the same count as release 1.0's (every standard cell but fill, decap and pads;
clock buffers are the buffers, inverters and delay cells that drive a clock
net; hold buffers are those that hold repair named).

==============================================  =======================  =======================
figure                                          release 1.0              t12, release 1.1
==============================================  =======================  =======================
register skew, slow / typical / fast (ns)       0.940 / 0.639 / 0.465    0.370 / 0.302 / 0.258
bank clock pins at slow (ns)                    2.341 to 3.163           2.634 to 2.737
bank spread, slow (ns)                          0.822                    0.103
register insertion at slow (ns)                 2.576 to 3.516           3.057 to 3.428
``clk_core`` mean arrival at slow, sign-off     2.640                    3.118
clock-pin slew at typical, sign-off (ps)        78.4                     103.6
setup at slow, sign-off (ns)                    +0.483                   +0.273
hold, worst corner and mode, sign-off (ns)      +0.100                   +0.103
clock buffers                                   872                      879
  of them trunk, lines, roots and bank buffers  0                        63
  of them delay stages                          0                        97
hold buffers                                    2,784                    2,492
standard-cell area, same count (um2)            1,037,335                1,027,454
==============================================  =======================  =======================
