# Noumea-TBE

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It sits beside the readout of a 320 x 256 radiometric
thermal sensor, keeps a Gaussian background model for every pixel in ten 2048 x 64 SRAMs, and tells the camera's host
which pixels are intruders and which are scene. Pixels arrive as 16-bit temperatures on a source-synchronous bus at up to
60 MHz, the engine runs at 90 MHz, and a 4-bit label per pixel, tile alarms and register read-backs leave on a 45 MHz
byte link. The chip has a 72-pad ring, scan and memory BIST.

![Noumea-TBE routed: ten model banks in three rows with 60 um corridors between the bank columns, the tile macros in the south-east slot, the keep-out in the north-east corner, seal ring and pads](runs/noumea_layout.png)

The picture is the routed chip of release 1.1 (`make signoff` from a clean checkout of commit 8a65215, record
`runs/noumea_release_1_1.rst`), drawn by the command of `make chip-picture` from that run's final GDS, which carries no seal ring
labels (`runs/noumea_gds.rst`, Seal ring labels).

![Clock structure of release 1.1: the trunk from the clk pad up the spine to a hub in channel A, lines to the roots of channels A, B and C and to the BIST gate, a feed line and buffer at each bank's clock pin, the subtrees in grey](runs/noumea_clock_structure.png)

The clock structure picture is drawn by the commands of `make chip-clock-picture` from the clock-tree stage's
database of release 1.1's run (byte for byte trial t12's picture), before the ECO stage sets the banks' delay stages again (plan, Clock tree; `runs/noumea_clock_structure.rst`).

## Status

Release 1.1 is the database of commit 8a65215, built by `make -j2 signoff` from a fresh clone of that commit with an
empty build folder and nothing else running beside it: both levels to GDS with seal ring and fill, both sign-offs,
every own check and the hand-off views, in 162 minutes (record `runs/noumea_release_1_1.rst`):

    SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 43 passed, 0 failed

Both levels are signed off and every own step passes. `signoff run --release` on that run's databases then passed at
both levels:

    SIGNOFF PASS model_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS noumea: 31 passed; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules are left out at a release of over 10,000 cells. `make handoff` from the same databases
wrote the views with a manifest that names commit 8a65215 (record, Release runs and hand-off). Release 1.1 left `signoff/pending` empty: its
last row, `clock_tree`, was closed by this run, whose own clock-tree check passes at every corner and mode (register skew
0.370 ns and bank clock pins within 0.103 ns of each other at slow).

What release 1.1 leaves thin, each written up in the record:

- Setup at slow is +0.273 ns (release 1.0: +0.483 ns), on the same path, bank 9's read data into `u_update`. Bank 9's
  clock leaves the registers' on the trunk's second buffer and runs 1.87 ns through its own line and 13 delay stages,
  while the capture clock runs about 2.2 ns on through the hub, five stages and the bulk root's subtree, so that
  sign-off's 5% OCV counts on about 4 ns of clock that the two do not share. The data path holds a NAND3 (the
  library's only size) that drives 92 fF after two wire buffers, with 1.64 ns of delay; the ECO's setup repair only
  sizes and swaps pins, so it leaves that gate. Feeding the bank lines from the hub was not tried; letting the
  ECO's repair buffer made no buffer there (trial t13 in the record), and a buffer placed by script on that net was
  not tried.
- The own flat timing of both levels passes with setup +0.005 ns at slow on that path (release 1.0: +0.206 ns).

### Release 1.2 (in progress)

Release 1.2 adds the drift tracker's recovery rule, so that a uniform sensor step no longer holds the offset until
an engine reset (review row R29; Noumea-TBE interface and behaviour, Drift tracker; plan, Release 1.2). It is made as
an ECO on release 1.1's routed database: the frozen sources stay as they are, `eco/` holds the RTL, model and bench
patches, and `flow/noumea_eco` compares the two RTL versions, copies the changed logic into the database, routes it
and repairs it (record `runs/noumea_eco_release_1_2.rst`). What stands:

- The rule is in the specification and the plan, reviewed (review rows D1 to D21, two serious cases left open with
  the engine reset as their way out), and in the patched model, whose recovery check passes its 18 cases and fails
  13 of them with the rule taken out.
- The patched copy's bench passes all 12 runs, the new drift_recovery run included, in 39.4 s of simulation; the
  frozen chip fails that run. Coverage and mutants pass on the patched design. CI runs the patched copy's model
  cases and bench.
- The clean run: `make -j2 signoff` from a fresh clone of commit 0fea6d4, with an empty build folder and nothing else
  running beside it, built the bank, release 1.1's chip and the ECO (run Z6's stage, commit 213000e) and judged all
  three in 256 minutes (record, section Clean run of commit 0fea6d4):

      SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
      SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
      SIGNOFF PASS noumea_eco: 31 passed; not applicable: rebuilt, faults, record
      signoff: 63 passed, 1 failed. Failed: eco-flat-timing

  The ECO's final netlist is byte for byte run Z6's. Sign-off at the ECO level: setup +0.249 ns at slow in func and
  bist (release 1.1: +0.273 ns; cause recorded: a new-logic path in the drift tracker, `recover_window[1]` to
  `staged_window_sum[13]`, launched from a leaf 0.395 ns after its capture leaf under the new branch), hold +0.103 ns
  at fast; cells added 5,563, removed 1,708, resized 9, moved 0; nets rerouted 9,626 (goal at most 10,000); DRC and
  LVS clean. The ECO's clock-tree check passes (`clk_core` register skew 0.410 ns at slow, at most 0.500).
- The failed step: the own flat timing of the ECO level reads -0.073 ns of setup at slow in func and bist on that
  same path (three endpoints, TNS -0.142 ns), where sign-off reads +0.249 ns. Cause found: sign-off and the flow read the flow platform's
  standard-cell Liberty (revision 0.1.3), the flat check the kit's (revision 0.1.4), on which the path's gates are 2
  to 3% slower; a scratch copy of the check on the platform's Liberty reads sign-off's +0.249 ns exactly. The ECO's
  func rounds time on the platform's revision and left the new path 0.073 ns short on the kit's; release 1.1 met
  the check by 0.005 ns on the same difference. Not yet fixed. The +0.435 ns once given for run Z6's flat timing was not read on the sign-off's slow extraction,
  and is withdrawn.
- Not done: the release run of the ECO level (`signoff run --release`) and a hand-off manifest that names the commit
  alone. Release 1.2 is therefore not released, and not signed off in full: its three sign-offs pass and one own step
  fails. The targets table below stays release 1.1's.
- Earlier runs (record, sections Run X to Run Z6): run X missed the nets-rerouted goal (11,018) and the clock-tree
  check (0.516 ns), Z4 the clock-tree check (0.559 ns), Z5 sign-off's clock fanout (ten parents at 9 or 10 loads).
  The committed stage frees no release net for the patch, hangs new leaf buffers on new parent buffers under a new
  branch buffer where the tree's parents are full, holds the clock tree's wires FIXED through its three func rounds'
  routes (writing back those the global router takes off), and repairs each round on the one before's extracted
  routes.
- On the way (record, sections Why the patch did not route, Timing of the routed patch): the database kept the
  routing stage's layer adjustments, which with the release's routes left the patch's region no capacity; the
  stage now spreads the new cells with the global placer and routes them at 0.4 on Metal2 and 0.3 on Metal3. Its
  first func repair timed its own changes on wire-load models and read +0.11 ns where its routes gave -0.34 ns
  (run R); it now times them on placement estimates, and a second round works on the first one's extracted routes.

### Releases

| release | commit | run | model_bank | noumea | own steps | what changed |
|---|---|---|---|---|---|---|
| 1.0 | c928610 | sensor-hold rerun, `make -j2 signoff` from a clean checkout (`runs/noumea_sensor_hold_run.rst`) | SIGNOFF PASS, 28 passed (release run 29, closure rerun, same bank layout) | SIGNOFF PASS, 30 passed (release run 31) | 42 passed, 1 failed (chip-check-clock-tree) | first database that passes sign-off at both levels: revised floorplan with row 3 facing channel C, read paths repaired on extracted routes, sensor capture registers at the west end of channel A |
| 1.1 | 8a65215 | `make -j2 signoff` from a clean checkout, alone (`runs/noumea_release_1_1.rst`) | SIGNOFF PASS, 28 passed (release run 29) | SIGNOFF PASS, 30 passed (release run 31) | 43 passed, 0 failed | the clock structure laid from the floorplan in the clock-tree stage (plan, Clock tree), the host receiver in channel A by the plan, no seal ring labels in the GDS; the bank's layout is release 1.0's |
| 1.2 (not released) | 0fea6d4 (stage of 213000e) | `make -j2 signoff` from a clean checkout, alone (`runs/noumea_eco_release_1_2.rst`, Clean run of commit 0fea6d4) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed; ECO level `noumea_eco` SIGNOFF PASS, 31 passed | 63 passed, 1 failed (eco-flat-timing, -0.073 ns at slow) | drift tracker's recovery rule as an ECO on release 1.1's routed database: 5,563 cells added, 1,708 removed, 9 resized, 0 moved; no release run yet |

Release 1.0 stays buildable from its commit. The run of commit 1ec2966 (`runs/noumea_release.rst`) was named release
1.0 in earlier records, but its chip sign-off failed (bank 8's timing, nine slew pins, three clock pins and one
AFil.g2 window), so it is no release.

The clock-tree stage lays the chip's clock structure from the floorplan (`flow/noumea/clock_structure.tcl`,
`cts_balance.tcl`): a trunk up the spine to a hub at channel A, a line from the hub to a root at the centre of each
region of sinks, the BIST gate beside the spine, a buffer at each bank's clock pin with a line of its own, and delay
stages that balance the roots and aim the banks, measured on global routes. The ECO stage sets the banks' stages
again on the extracted wires. Its trials, trial t12's routed database and the before-and-after table against release
1.0 are in `runs/noumea_clock_structure.rst`. Release 1.1's chip came out byte for byte trial t12's (final
netlist, and final DEF but for its date line), and its bank release 1.0's.

The host receiver stands in channel A. The plan put it in channel B beside the host pads; it now puts it in channel
A, with the reason from the host link's port budgets (19.054 ns of setup at slow on release 1.0, 19.723 ns on
release 1.1), after three placements in channel B failed (plan, Host receiver; review rows H1 to H6).

## Targets and measured results

Figures are from release 1.1's run (`make signoff` from a clean checkout of commit 8a65215,
`runs/noumea_release_1_1.rst`): the chip's from its sign-off (`noumea`), the bank's from its own (`model_bank`), the
rest from the own check or bench run named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, chip | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 5% OCV, every mode | setup +0.273 ns at slow in func and bist (bank 9's read data into `u_update`; release 1.0: +0.483 ns), +0.501 ns in shift (`res_clk` output) | release 1.1, 8a65215 |
| hold, chip | met at slow, typical and fast in every mode | +0.103 ns at fast, +0.206 ns at typical, +0.330 ns at slow | release 1.1, 8a65215 |
| core clock and hold, bank | as the chip | setup +1.064 ns at slow, hold +0.226 ns, every mode | release 1.1, 8a65215 |
| flat timing (own check) | met in every mode and corner | setup +0.005 ns at slow (release 1.0: +0.206 ns), hold +0.090 ns at fast | flat-timing, release 1.1, 8a65215 |
| flow timing against sign-off | within 0.1 ns | 0.000 ns on 1,072 endpoints, every mode, slow and fast | chip-correlate, release 1.1, 8a65215 |
| slew, capacitance, fanout | Liberty's limits at every corner | met at both levels | release 1.1, 8a65215 |
| clock-pin slew | at most 150 ps at typical | chip 103.6 ps worst of 4,367 pins (release 1.0: 78.4 ps); bank 31.8 ps | release 1.1, 8a65215 |
| clock skew (plan) | 0.5 ns registers, 0.25 ns banks | 0.370 and 0.103 ns at slow, 0.302 and 0.087 at typical, 0.258 and 0.102 at fast, every mode (release 1.0: 0.940 and 0.822 ns at slow) | chip-check-clock-tree, release 1.1, 8a65215 |
| sensor capture registers (plan) | at the west end of channel A | x 486 to 1,109 um, y 2,391 to 2,463 um (10th to 90th percentile); the placement stages are release 1.0's, and the `u_sensor` flops' percentiles in both final DEFs agree | sensor-hold rerun, c928610; release 1.1, 8a65215 |
| pixels per 1000 waiting cycles | at least 1000 | 1000 | bench workload, release 1.1, 8a65215 |
| frame-end work | at most 2,000 cycles | 438 | bench workload, release 1.1, 8a65215 |
| memory test | at most 25,000 cycles | 20,524 (packet) | bench bist_packet, release 1.1, 8a65215 |
| scan chains | four, at most 1,700 flops each, whole after layout | 1,629, 1,352, 1,492 and 1,492 flops, traced, and shifted on the final netlists (5 runs passed); 22 flops off the chains by design | chip-check-scan and chip-scan-shift, release 1.1, 8a65215 |
| utilization | 52% +- 1 (own check) | 52.1% placed | chip-check-floorplan, release 1.1, 8a65215 |
| die | 16.6 to 16.9 mm2, aspect at most 1.2 | 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126 | release 1.1, 8a65215 |
| static IR drop, chip | 2.0% per rail, func and memory test | VDD 1.36% (16.3 mV), VSS 1.19% (14.3 mV), every bank at its memory-test 16 mW | release 1.1, 8a65215 |
| static IR drop, bank | 1.0% per rail | VDD 0.015%, VSS 0.014% | release 1.1, 8a65215 |
| strap current (own check) | technology LEF's DC limits | met; worst Metal1 0.36 mA/um against 1.0 | chip-check-straps, release 1.1, 8a65215 |
| DRC and LVS | clean | clean at both levels | release 1.1, 8a65215 |
| netlist simulation | every bench run on the synthesized and final netlists | 22 of 22 at the chip | release 1.1, 8a65215 |
| coverage | 90% of lines and branches | chip 99.3% and 98.5%; bank 100% and 100% | release 1.1, 8a65215 |
| mutants | 85% all, 70% control | chip 30 of 30, 16 of 20; bank 29 of 30, 17 of 20 (survivors argued in `runs/mutants_survivors.rst`) | release 1.1, 8a65215 |
| cell area, power | (reported) | chip 674,654 um2 (release 1.0: 684,535), 209.6 mW at typical on the bench workload with the banks at 16 mW each | release 1.1, 8a65215 |

## Hand-off

| item | where |
|---|---|
| GDS with seal ring and fill, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, both levels | `make handoff` into `build/handoff`, with `MANIFEST` naming the commit and every file's checksum |
| pinout and package drawing | `doc/pinout.rst` and `doc/pinout.svg`, written by `make pinout` from the final DEF and `doc/balls.txt` |
| timing and IR by mode and corner | `runs/noumea_reports_by_mode.rst`, written by `make report-excerpts` |
| memory test and scan results | `runs/bist_scan_results.rst` |
| integration notes | `doc/integration.rst` |
| plan, floorplan and clock tree | `doc/plan.rst`; its review in `doc/design_review.rst` |

## Using the repository

You need the tools of the machine this project is built on: Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3, GNU patch and the
sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs what CI runs: the lock of the limits, lint, the drift script, design, bench,
coverage and mutants at the chip level, design, bench and coverage at the bank level, release 1.2's patched copy with its
model's recovery cases and its bench, both levels through placement with the early sign-off, the floorplan check and
the chip's scan chains on its scan database, each check with its bad input.

| target | what it builds |
|---|---|
| `make lint` | lints every RTL file |
| `make bench` | runs the top-level testbench |
| `make bench-cell-faults` | the RTL run that plants a stuck cell in one macro of each kind and checks the memory test's fail bits |
| `make bank-place`, `make bank-abstract` | the model bank through placement, and its abstract for the chip |
| `make chip-place` | the chip through placement |
| `make chip-scan`, `chip-cts`, `chip-route-global`, `chip-route`, `chip-eco`, `chip-final`, `chip-gds` | the chip's later stages, each from the database before it |
| `make bank-signoff`, `make chip-signoff` | each level's whole sign-off run, which also records its figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and one SDC per mode of both levels, in `build/handoff`, with a manifest |
| `make pinout`, `make report-excerpts` | the pinout table and package drawing, and the sign-off excerpts by mode and corner |
| `make chip-picture`, `bank-picture`, `chip-placed-picture`, `chip-clock-picture` | the layout pictures in `runs/`, and the clock structure over the floorplan from the clock-tree stage's database |
| `make eco-source`, `eco-model-check`, `eco-cases-check` | release 1.2: the frozen sources with `eco/*.patch` applied in `build/eco`, the patched model's recovery cases, and the expected streams against the patched model |
| `make eco-synth`, `eco-patch`, `eco-final`, `eco-gds` | release 1.2's ECO on release 1.1's routed database in `build/noumea_eco`: synthesis of the patched copy, the patch and its routes, the func repair, release 1.1's shift round and final stage, and the GDS |
| `make eco-signoff-run`, `eco-handoff` | the ECO level's sign-off (`signoff/noumea_eco.toml`) and its hand-off views in `build/handoff_eco` |
| `make signoff` | both levels and release 1.2's ECO from a clean checkout to GDS, their three sign-offs and every own check, ending with a count |
| `make chip-check-floorplan`, `bank-check-scan`, `chip-check-scan`, `bank-scan-shift`, `chip-scan-shift`, `bank-check-clock-tree`, `chip-check-clock-tree`, `bank-check-straps`, `chip-check-straps`, `chip-check-tm2-spacing`, `chip-check-ir-sources`, `flat-timing`, `abstract-vs-flat`, `chip-correlate`, `four-state`, `chip-four-state` | the project's own checks |
| `make chip-check-floorplan-test`, `check-scan-test`, `scan-shift-test`, `check-clock-tree-test`, `check-straps-test`, `check-tm2-spacing-test`, `check-ir-sources-test`, `flat-timing-test`, `ground-coupling-test`, `abstract-vs-flat-test`, `chip-correlate-test`, `four-state-test`, `pinout-test`, `handoff-test` | each own check failing on a bad input kept in `tests/cases/` |
| `make ci` | the checks of every landing |

The project's own checks cover only what `signoff` does not measure: utilization, keep-out, pin sides, macro
orientation, corridors and routing layers, scan chain lengths and a shift simulation through every chain, the
four-state reset run, flat timing of both levels in every mode and corner and the bank's view against it, clock skew
and insertion delay against the plan's budget, strap current against the technology LEF's DC limits, the IR feed
points against the placed supply pads, TopMetal2 spacing, and the flow's own timing against sign-off's.
