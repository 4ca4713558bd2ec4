# Noumea-TBE

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It sits beside the readout of a 320 x 256 radiometric
thermal sensor, keeps a Gaussian background model for every pixel in ten 2048 x 64 SRAMs, and tells the camera's host
which pixels are intruders and which are scene. Pixels arrive as 16-bit temperatures on a source-synchronous bus at up to
60 MHz, the engine runs at 90 MHz, and a 4-bit label per pixel, tile alarms and register read-backs leave on a 45 MHz
byte link. The chip has a 72-pad ring, scan and memory BIST.

![Noumea-TBE routed: ten model banks in three rows with 60 um corridors between the bank columns, the tile macros in the south-east slot, the keep-out in the north-east corner, seal ring and pads](runs/noumea_layout.png)

The picture is the routed chip of release 1.2 (commit 4d1a4e9, record `runs/noumea_release_1_2.rst`, Whole sign-off
of commit 4d1a4e9), drawn by `flow/noumea/picture.py`, the command of `make chip-picture`, from that run's final GDS, which
carries no seal ring labels (`runs/noumea_gds.rst`, Seal ring labels).

![Clock structure of release 1.2: the trunk from the clk pad up the spine to a hub in channel A, lines to the roots of channels A, B and C and to the BIST gate, a feed line and buffer at each bank's clock pin, the subtrees in grey](runs/noumea_clock_structure.png)

The clock structure picture is drawn by the commands of `make chip-clock-picture` from the clock-tree stage's
database of release 1.2's run (made in the clean run of commit a905f5c), before the ECO stage sets the banks' delay
stages again (plan, Clock tree; `runs/noumea_clock_structure.rst`).

## Status

Release 1.2 adds the drift tracker's recovery rule (review row R29; plan, Release 1.2) and six repairs of faults seen
at the pins (plan, Repairs at the pins) to release 1.1, and is synthesized and laid out anew by release 1.1's flow.

Release 1.2 (commit 4d1a4e9, whose ECO stage buffers weak drivers on every path under 0.6 ns of setup slack) has
passed sign-off at both levels on this machine, with no release run yet. `make signoff` ran on a build folder whose
databases were current for that commit (c54993a's flow run from an empty build folder, then the ECO stage and its
successors run again at 4d1a4e9), so no flow step ran again; it ran both levels' sign-offs and every own step (record
`runs/noumea_release_1_2.rst`, Whole sign-off of commit 4d1a4e9). It ended:

    SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record

and `make signoff` ended `signoff: 47 passed, 0 failed`. The bank's sign-off of the same build folder had passed before
(SIGNOFF PASS, 28 passed) and was found current.

The same commit builds another layout on a machine whose processor lacks AVX2 and FMA, because glibc then takes
other variants of its maths functions, and OpenROAD's detailed placement mirrors one cell fewer (record, Trial: the
maths of another machine). A clean run of commit c54993a on two other machines had failed setup at slow in func and
bist by -0.417 ns (bank 4's read data into `u_update.above_threshold[2]`, 4 of 10,423 endpoints); this machine's flow
with those features masked gives that figure exactly at c54993a. At 4d1a4e9 that layout meets setup by +0.641 ns in
func and bist and +0.029 ns in shift, and hold by +0.101 ns at fast. In runs of `signoff run --only` it passed 27
checks of the chip's sign-off, LVS among them; drc, coverage and mutants were not run on it, nor a whole sign-off.
The flow does not pin the maths variants.

- Bank: SIGNOFF PASS, 28 passed. Setup +1.064 ns and hold +0.226 ns, as in release 1.1.
- Chip: setup +0.593 ns at slow in func and bist (bank 8's read data into `u_update.above_threshold[3]`), +0.029 ns
  in shift (the `res_clk` output against the scan clock); hold +0.129 ns at fast. DRC 3 of 3 items, LVS 26 of 26,
  crossings 13 of 13, gatesim 24 of 24.
- Own steps: clock tree (`clk_core` register skew 0.422 ns at slow, at most 0.500; bank clock pins within 0.139 ns),
  flat timing (setup +0.608 ns at slow in func and bist, +0.029 ns in shift, hold +0.129 ns at fast), flow timing
  against sign-off (0 of 1,072 endpoints over 0.1 ns), scan chains (1,673, 1,434, 1,556 and 1,555 flops, shifted on
  the final netlist), floorplan (utilization 52.9%).
- Thinnest figure: the `res_clk` output in shift, +0.029 ns at slow (release 1.1: +0.501 ns).

The repairs have a testbench check each, which fails on the sources before them (commit e87b09d: 4 of 12 runs fail,
each on its new check) and passes after them (12 of 12). The end-of-frame repair first lost the entry of a one-sample
`pix_fval` pulse; its mend (commit 4b05313) has a check of its own that fails on the sources of commit 821237a. The
bench's twelve runs take 75 s together in the chip's sign-off, over the 40 s that sign-off aims at (a note, not a
failure).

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
| 1.2 (signed off, not released) | 4d1a4e9 (c54993a's flow from an empty build folder, the ECO stage and its successors run again at 4d1a4e9) | `make signoff` on the build folder of c54993a's run from an empty folder, with the ECO stage run again at 4d1a4e9 (`runs/noumea_release_1_2.rst`, Whole sign-off of commit 4d1a4e9) | SIGNOFF PASS, 28 passed (release run of a905f5c's identical bank: SIGNOFF PASS, 29 passed) | SIGNOFF PASS, 30 passed | 47 passed, 0 failed | recovery rule, six pin repairs and the one-sample `pix_fval` mend in the sources, laid out anew by release 1.1's flow; Metal2 and Metal3 fill mended at af1b366; weak-driver buffers in the ECO stage at 4d1a4e9; no chip release run |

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

Figures named "release 1.2" are from the whole sign-off run of commit 4d1a4e9 on this machine: `make signoff` on a
build folder whose databases were current for that commit (`runs/noumea_release_1_2.rst`, Whole sign-off of commit
4d1a4e9). The chip's figures are from its sign-off reports (`noumea`), the bank's from its own (`model_bank`), the
rest from the own check or bench run named. Rows whose figures that run has not given in a form read here keep an
earlier run's, and name it.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, chip | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 5% OCV, every mode | setup +0.593 ns at slow in func and bist (bank 8's read data into `u_update`), +0.029 ns in shift (`res_clk` output against the scan clock); release 1.1: +0.273 and +0.501 ns. The layout that a processor without AVX2 and FMA builds: +0.641 and +0.029 ns (trial, `signoff run --only slack`) | release 1.2, 4d1a4e9 |
| hold, chip | met at slow, typical and fast in every mode | +0.129 ns at fast, +0.239 ns at typical, +0.227 ns at slow; the trial layout without AVX2 and FMA: +0.101 ns at fast | release 1.2, 4d1a4e9 |
| core clock and hold, bank | as the chip | setup +1.064 ns at slow, hold +0.226 ns, every mode | release 1.2, 4d1a4e9 |
| flat timing (own check) | met in every mode and corner | setup +0.608 ns at slow in func and bist, +0.029 ns in shift, hold +0.129 ns at fast | flat-timing, release 1.2, 4d1a4e9 |
| flow timing against sign-off | within 0.1 ns | 0 of 1,072 endpoints over 0.1 ns, every mode, slow and fast | chip-correlate, release 1.2, 4d1a4e9 |
| block views against flat timing (own check) | within 0.010 ns | 0 failures | abstract-vs-flat, release 1.2, 4d1a4e9 |
| slew, capacitance, fanout | Liberty's limits at every corner | met at both levels (`electrical` 28 of 28 at the chip) | release 1.2, 4d1a4e9 |
| clock-pin slew | at most 150 ps at typical | release 1.1: chip 103.6 ps worst of 4,367 pins; bank 31.8 ps | release 1.1, 8a65215 |
| clock skew (plan) | 0.5 ns registers, 0.25 ns banks | 0.422 and 0.139 ns at slow, 0.263 and 0.092 at typical, 0.215 and 0.099 at fast, func and bist (release 1.1: 0.370 and 0.103 ns at slow) | chip-check-clock-tree, release 1.2, 4d1a4e9 |
| pixels per 1000 waiting cycles | at least 1000 | 1000 | bench workload, release 1.2, 4d1a4e9 |
| frame-end work | at most 2,000 cycles | 438 | bench workload, release 1.2, 4d1a4e9 |
| memory test | at most 25,000 cycles | 20,518 | bench, bank sign-off of release 1.2, 4d1a4e9 |
| scan chains | four, at most 1,700 flops each, whole after layout | 1,673, 1,434, 1,556 and 1,555 flops, traced, and shifted on the final netlists; 22 flops off the chains by design | chip-check-scan and chip-scan-shift, release 1.2, 4d1a4e9 |
| utilization | 52% +- 1 (own check) | 52.9% placed | chip-check-floorplan, release 1.2, 4d1a4e9 |
| die | 16.6 to 16.9 mm2, aspect at most 1.2 | 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126 | release 1.2, 4d1a4e9 |
| static IR drop, chip | 2.0% per rail, func and memory test | VDD 1.38%, VSS 1.22%, every bank at its memory-test 16 mW | release 1.2, 4d1a4e9 |
| static IR drop, bank | 1.0% per rail | VDD 0.015%, VSS 0.014% | release 1.1, 8a65215 (same bank layout) |
| strap current (own check) | technology LEF's DC limits | met; worst Metal1 0.363 mA/um against 1.0 | chip-check-straps, release 1.2, 4d1a4e9 |
| DRC and LVS | clean | clean at both levels (chip: `drc` 3 of 3, `lvs` 26 of 26) | release 1.2, 4d1a4e9 |
| netlist simulation | every bench run on the synthesized and final netlists | 24 of 24 items at the chip | release 1.2, 4d1a4e9 |
| coverage | 90% of lines and branches | passed at both levels (`coverage` 3 of 3); release 1.1: chip 99.3% and 98.5%, bank 100% and 100% | release 1.2, 4d1a4e9 |
| mutants | 85% all, 70% control | passed at both levels (`mutants` 2 of 2); the five control survivors of release 1.1 are argued in `runs/mutants_survivors.rst` | release 1.2, 4d1a4e9 |
| cell area, power | (reported) | chip 790,405 um2 (release 1.1: 674,654), 213.4 mW at typical on the bench workload with the banks at 16 mW each | release 1.2, 4d1a4e9 |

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
