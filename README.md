# Noumea-TBE

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It sits beside the readout of a 320 x 256 radiometric
thermal sensor, keeps a Gaussian background model for every pixel in ten 2048 x 64 SRAMs, and tells the camera's host
which pixels are intruders and which are scene. Pixels arrive as 16-bit temperatures on a source-synchronous bus at up to
60 MHz, the engine runs at 90 MHz, and a 4-bit label per pixel, tile alarms and register read-backs leave on a 45 MHz
byte link. The chip has a 72-pad ring, scan and memory BIST.

![Noumea-TBE routed: ten model banks in three rows with 60 um corridors between the bank columns, the tile macros in the south-east slot, the keep-out in the north-east corner, seal ring and pads](runs/noumea_layout.png)

The picture is the routed chip of release 1.2 (the resumed run of commit af1b366, record
`runs/noumea_release_1_2.rst`, Fill mend and resumed run), drawn by `make chip-picture` from that run's final GDS, which
carries no seal ring labels (`runs/noumea_gds.rst`, Seal ring labels).

![Clock structure of release 1.2: the trunk from the clk pad up the spine to a hub in channel A, lines to the roots of channels A, B and C and to the BIST gate, a feed line and buffer at each bank's clock pin, the subtrees in grey](runs/noumea_clock_structure.png)

The clock structure picture is drawn by the commands of `make chip-clock-picture` from the clock-tree stage's
database of release 1.2's run (made in the clean run of commit a905f5c), before the ECO stage sets the banks' delay
stages again (plan, Clock tree; `runs/noumea_clock_structure.rst`).

## Status

The chip's ECO stage buffers weak drivers on every path to an endpoint under 0.6 ns of setup slack (commit
4d1a4e9; record `runs/noumea_release_1_2.rst`, Weak drivers on the bank read path). A clean run of commit c54993a
on two other machines failed the chip's setup at slow in func and bist by -0.417 ns, from bank 4's read data into
`u_update.above_threshold[2]`, a path of two gates that are the kit's largest of their kind, each driving a long
wire. On this machine the same commit gives the release run's database again, with +0.330 ns on that path; why the
other machines' layout differs was not found. The layout of commit 4d1a4e9 has had no whole sign-off run. Run from
the ECO stage on this machine, it gives setup +0.593 ns at slow in func and bist, +0.029 ns in shift (`res_clk`
output) and hold +0.129 ns at fast (`signoff run --only slack`). In runs of `signoff run --only` it passed every
check of the chip's sign-off but drc, coverage and mutants, which were not run on it, and lvs, whose item for the
bank inside the chip stopped because that run began before the bank's sign-off had ended (26 of 27 items passed);
the record lists them. Release 1.2 is not signed off, and the figures below that name commit
a905f5c or af1b366 are those of the database before this change.

Release 1.2 adds the drift tracker's recovery rule (review row R29; plan, Release 1.2) and six repairs of faults seen
at the pins (plan, Repairs at the pins) to release 1.1, and is synthesized and laid out anew by release 1.1's flow.
Its last database with a whole chip sign-off run came from `make -j2 signoff` in a fresh clone of commit a905f5c with an empty build folder (record
`runs/noumea_release_1_2.rst`, Clean run). That run's chip DRC failed two fill density rules (M2Fil.h and M3Fil.h,
Metal2 23.539% and Metal3 23.002% in one 800 x 800 um window, at least 25%): the GDS step's Metal2 and Metal3 fill
did not fit between the routed wires. Commit af1b366 adds 1 um strips along and across each layer's routing direction
and takes halo and inset to the kit's 0.42 um spacings plus 5 nm, on those two layers only. The run was resumed on
the same build folder at that commit: the GDS step ran again, and the two levels' sign-offs were started by hand by
their make goals, side by side (record, Fill mend and resumed run).

The chip's sign-off in that run ended:

    SIGNOFF FAIL noumea (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Every DRC rule and the density deck passed (0 markers; Metal2 41.94% and Metal3 48.77% global, no window under 25%).
The one failed item is the open-items check inside `drc`: the row `noumea:drc` that named the density miss was still
in `signoff/pending` when the run began, and a row under which nothing fails fails. The row is removed and
`signoff/pending` is empty, but SIGNOFF PASS needs another whole run of the chip's sign-off (about 3.5 h), which has
not been made. Release 1.2 is therefore not yet signed off.

- Bank: SIGNOFF PASS, 28 passed (resumed run); the clean run's release run of the same layout (`signoff run --release`)
  SIGNOFF PASS, 29 passed. Setup +1.064 ns and hold +0.226 ns, as in release 1.1.
- Chip sign-off: setup +0.330 ns at slow in func and bist (bank 4's read data into `u_update`), +0.044 ns in shift
  (the `res_clk` output against the scan clock); hold +0.130 ns at fast; crossings 13 of 13; the same figures as the
  clean run, whose databases before the GDS the resumed run kept.
- Own steps: the clean run's `make signoff` ended `signoff: 46 passed, 1 failed. Failed: chip-signoff`. After the
  resumed run's sign-offs, the steps that read the GDS or the chip's sign-off were run by hand (record, Fill mend and
  resumed run), all passing but `chip-correlate`, which failed on a log left by its own test in its folder; named log
  by log (commit 448116a) it passed. Figures: clock tree (`clk_core` register skew 0.425 ns at slow, at most
  0.500; bank clock pins within 0.141 ns), flat timing (setup +0.346 ns at slow in func, +0.044 ns in shift, hold
  +0.130 ns at fast), scan chains (1,673, 1,434, 1,556 and 1,555 flops, shifted on the final netlist), floorplan
  (utilization 52.9%). The clean run's records give other clock-tree and flat-timing figures at slow and fast (0.438
  ns skew; flat setup +0.860 and +0.204 ns) for the same databases; the cause has not been read.

The repairs have a testbench check each, which fails on the sources before them (commit e87b09d: 4 of 12 runs fail,
each on its new check) and passes after them (12 of 12). The end-of-frame repair first lost the entry of a one-sample
`pix_fval` pulse; its mend (commit 4b05313) has a check of its own that fails on the sources of commit 821237a. The
bench's twelve runs take 75 s together in the chip's sign-off, over the 40 s that sign-off aims at (a note, not a
failure).

An earlier run of the same sources (begun at commit cf9b0f6 and resumed at 821237a after two clock-tree stage mends)
failed the chip's `crossings` on a lockup latch that the clock-tree stage had moved from the host clock to a core
clock leaf, and on a reset entry that took nothing; both are mended in commit a905f5c (record, Stops on the way).

Release 1.2 was first built as an ECO on release 1.1's routed database. The ECO's patches, stage and sign-off
configuration (`eco/`, `flow/noumea_eco/`, `signoff/noumea_eco.toml`) stay in the tree, outside `make signoff` and
CI, and run at commit a97eba2, whose sources they patch (record `runs/noumea_eco_release_1_2.rst`). Its clean run
there gave SIGNOFF PASS at all three levels and failed one own step, the ECO's flat timing at -0.073 ns. The cause
was the standard-cell Liberty: the flat timing and clock-tree checks read the kit's revision 0.1.4, while sign-off
and the flow read the flow platform's 0.1.3. Both checks now read the platform's revision.

Release 1.1 (commit 8a65215) stays signed off at both levels with every own step passed, and released
(`signoff run --release` passed at both levels; record `runs/noumea_release_1_1.rst`).

### Releases

| release | commit | run | model_bank | noumea | own steps | what changed |
|---|---|---|---|---|---|---|
| 1.0 | c928610 | sensor-hold rerun, `make -j2 signoff` from a clean checkout (`runs/noumea_sensor_hold_run.rst`) | SIGNOFF PASS, 28 passed (release run 29, closure rerun, same bank layout) | SIGNOFF PASS, 30 passed (release run 31) | 42 passed, 1 failed (chip-check-clock-tree) | first database that passes sign-off at both levels: revised floorplan with row 3 facing channel C, read paths repaired on extracted routes, sensor capture registers at the west end of channel A |
| 1.1 | 8a65215 | `make -j2 signoff` from a clean checkout, alone (`runs/noumea_release_1_1.rst`) | SIGNOFF PASS, 28 passed (release run 29) | SIGNOFF PASS, 30 passed (release run 31) | 43 passed, 0 failed | the clock structure laid from the floorplan in the clock-tree stage (plan, Clock tree), the host receiver in channel A by the plan, no seal ring labels in the GDS; the bank's layout is release 1.0's |
| 1.2 ECO (withdrawn, not released) | 0fea6d4 (stage of 213000e) | `make -j2 signoff` from a clean checkout, alone (`runs/noumea_eco_release_1_2.rst`, Clean run of commit 0fea6d4) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed; ECO level `noumea_eco` SIGNOFF PASS, 31 passed | 63 passed, 1 failed (eco-flat-timing, -0.073 ns at slow) | drift tracker's recovery rule as an ECO on release 1.1's routed database: 5,563 cells added, 1,708 removed, 9 resized, 0 moved; no release run yet |
| 1.2 (not released) | af1b366 (database of a905f5c) | `make -j2 signoff` from a clean checkout of a905f5c, resumed at af1b366 from the GDS step, the two sign-offs by hand (`runs/noumea_release_1_2.rst`, Clean run; Fill mend and resumed run) | SIGNOFF PASS, 28 passed (clean run's release run SIGNOFF PASS, 29 passed) | SIGNOFF FAIL, 29 passed, failed: drc, only on the stale pending row `noumea:drc` (every rule clean; the row is removed, the run not yet repeated) | clean run 46 passed, 1 failed (chip-signoff); after the resumed run, the steps that read the GDS or the chip's sign-off run by hand: all passed but chip-correlate, which read its own test's log and passed with its logs named (448116a) | recovery rule, six pin repairs and the one-sample `pix_fval` mend in the sources, laid out anew by release 1.1's flow; Metal2 and Metal3 fill mended at af1b366; the ECO's scripts run at a97eba2; no chip release run |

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

Figures named "release 1.2" are from the run of release 1.2: `make -j2 signoff` from a clean checkout of commit
a905f5c, resumed at commit af1b366 from the GDS step (`runs/noumea_release_1_2.rst`, Clean run; Fill mend and resumed
run). The chip's figures are from its sign-off reports (`noumea`), the bank's from its own (`model_bank`), the rest
from the own check or bench run named; where both runs gave a figure, it is the same. Rows whose figures release 1.2's
run has not yet given in a form read here keep release 1.1's (`make signoff` from a clean checkout of commit 8a65215,
`runs/noumea_release_1_1.rst`), and say so.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, chip | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 5% OCV, every mode | setup +0.593 ns at slow in func and bist (bank 8's read data into `u_update`), +0.029 ns in shift (`res_clk` output against the scan clock); database before the weak-driver buffers: +0.330 and +0.044 ns here, -0.417 ns in func and bist on two other machines' clean run of c54993a; release 1.1: +0.273 and +0.501 ns | `signoff run --only slack` on the run from the ECO stage, 4d1a4e9 (record, Weak drivers on the bank read path) |
| hold, chip | met at slow, typical and fast in every mode | +0.129 ns at fast, +0.239 ns at typical, +0.227 ns at slow (before the weak-driver buffers: +0.130, +0.237, +0.226 ns) | `signoff run --only slack` on the run from the ECO stage, 4d1a4e9 |
| core clock and hold, bank | as the chip | setup +1.064 ns at slow, hold +0.226 ns, every mode | release 1.2, a905f5c |
| flat timing (own check) | met in every mode and corner | setup +0.346 ns at slow in func and bist, +0.044 ns in shift, hold +0.130 ns at fast (the clean run's record: +0.860, +0.204 and +0.129 ns on the same databases, cause of the difference not read) | flat-timing by hand after the resumed run, release 1.2, af1b366 |
| flow timing against sign-off | within 0.1 ns | 0.000 ns on 1,072 endpoints, every mode, slow and fast | chip-correlate by hand after the resumed run, release 1.2, 448116a |
| block views against flat timing (own check) | within 0.010 ns | 0 failures | abstract-vs-flat, release 1.2, a905f5c |
| slew, capacitance, fanout | Liberty's limits at every corner | met at both levels (`electrical` 28 of 28 at the chip) | release 1.2, a905f5c |
| clock-pin slew | at most 150 ps at typical | release 1.1: chip 103.6 ps worst of 4,367 pins; bank 31.8 ps | release 1.1, 8a65215 |
| clock skew (plan) | 0.5 ns registers, 0.25 ns banks | 0.425 and 0.141 ns at slow, 0.265 and 0.093 at typical, 0.216 and 0.100 at fast, func and bist (the clean run's record: 0.438 and 0.135 at slow, 0.226 and 0.129 at fast; release 1.1: 0.370 and 0.103 ns at slow) | chip-check-clock-tree by hand after the resumed run, release 1.2, af1b366 |
| pixels per 1000 waiting cycles | at least 1000 | 1000 | bench workload, release 1.2, a905f5c |
| frame-end work | at most 2,000 cycles | 438 | bench workload, release 1.2, a905f5c |
| memory test | at most 25,000 cycles | 20,518 | bench, bank sign-off of release 1.2, a905f5c |
| scan chains | four, at most 1,700 flops each, whole after layout | 1,673, 1,434, 1,556 and 1,555 flops, traced, and shifted on the final netlists; 22 flops off the chains by design | chip-check-scan and chip-scan-shift, release 1.2, a905f5c |
| utilization | 52% +- 1 (own check) | 52.9% placed | chip-check-floorplan, release 1.2, a905f5c |
| die | 16.6 to 16.9 mm2, aspect at most 1.2 | 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126 | release 1.2, a905f5c |
| static IR drop, chip | 2.0% per rail, func and memory test | VDD 1.38% (16.5 mV), VSS 1.22% (14.7 mV), every bank at its memory-test 16 mW | release 1.2, a905f5c |
| static IR drop, bank | 1.0% per rail | VDD 0.015%, VSS 0.014% | release 1.1, 8a65215 (same bank layout) |
| strap current (own check) | technology LEF's DC limits | met; worst Metal1 0.363 mA/um against 1.0 | chip-check-straps, release 1.2, a905f5c |
| DRC and LVS | clean | LVS clean at both levels; DRC clean at the bank; chip DRC 0 markers on every deck, Metal2 and Metal3 fill density met (least 800 um window 29.48% and 30.60% by an own scratch measurement; the deck's item passed), the run's `drc` check failed only on the stale pending row | release 1.2, af1b366 |
| netlist simulation | every bench run on the synthesized and final netlists | 24 of 24 items at the chip | release 1.2, a905f5c |
| coverage | 90% of lines and branches | passed at both levels (`coverage` 3 of 3); release 1.1: chip 99.3% and 98.5%, bank 100% and 100% | release 1.2, a905f5c |
| mutants | 85% all, 70% control | passed at both levels (`mutants` 2 of 2), the same five control survivors at the chip as release 1.1 (argued in `runs/mutants_survivors.rst`) | release 1.2, a905f5c |
| cell area, power | (reported) | chip 789,817 um2 (release 1.1: 674,654), 213.4 mW at typical on the bench workload with the banks at 16 mW each | release 1.2, a905f5c |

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
coverage and mutants at the chip level, design, bench and coverage at the bank level, the model's recovery cases and
the expected streams, both levels through placement with the early sign-off, the floorplan check and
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
| `make model-check`, `cases-check` | the reference model's drift recovery cases, and the expected streams in `tests/cases` against the model |
| `make signoff` | both levels from a clean checkout to GDS, their sign-offs and every own check, ending with a count |
| `make chip-check-floorplan`, `bank-check-scan`, `chip-check-scan`, `bank-scan-shift`, `chip-scan-shift`, `bank-check-clock-tree`, `chip-check-clock-tree`, `bank-check-straps`, `chip-check-straps`, `chip-check-tm2-spacing`, `chip-check-ir-sources`, `flat-timing`, `abstract-vs-flat`, `chip-correlate`, `four-state`, `chip-four-state` | the project's own checks |
| `make chip-check-floorplan-test`, `check-scan-test`, `scan-shift-test`, `check-clock-tree-test`, `check-straps-test`, `check-tm2-spacing-test`, `check-ir-sources-test`, `flat-timing-test`, `ground-coupling-test`, `abstract-vs-flat-test`, `chip-correlate-test`, `four-state-test`, `pinout-test`, `handoff-test`, `model-check-test`, `cases-check-test` | each own check failing on a bad input kept in `tests/cases/` |
| `make ci` | the checks of every landing |

The project's own checks cover only what `signoff` does not measure: utilization, keep-out, pin sides, macro
orientation, corridors and routing layers, scan chain lengths and a shift simulation through every chain, the
four-state reset run, flat timing of both levels in every mode and corner and the bank's view against it, clock skew
and insertion delay against the plan's budget, strap current against the technology LEF's DC limits, the IR feed
points against the placed supply pads, TopMetal2 spacing, and the flow's own timing against sign-off's.
