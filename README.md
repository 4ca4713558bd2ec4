# Noumea-TBE

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It sits beside the readout of a 320 x 256 radiometric
thermal sensor, keeps a Gaussian background model for every pixel in ten 2048 x 64 SRAMs, and tells the camera's host
which pixels are intruders and which are scene. Pixels arrive as 16-bit temperatures on a source-synchronous bus at up to
60 MHz, the engine runs at 90 MHz, and a 4-bit label per pixel, tile alarms and register read-backs leave on a 45 MHz
byte link. The chip has a 72-pad ring, scan and memory BIST.

![Noumea-TBE routed: ten model banks in three rows with 60 um corridors between the bank columns, the tile macros in the south-east slot, the keep-out in the north-east corner, seal ring and pads](runs/noumea_layout.png)

The picture is the routed chip of the closure run (`make signoff` from a clean checkout of commit ff601dc, record
`runs/noumea_closure_run.rst`); the closure rerun of commit 36daf97 rebuilt the same final DEF and netlist.

## Status

Both levels are signed off. The closure rerun built both from a clean checkout of commit 36daf97 to GDS with seal
ring and fill, ran both sign-offs, every own check and the hand-off views in 145 minutes (record
`runs/noumea_closure_rerun.rst`):

    SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 42 passed, 1 failed. Failed: chip-check-clock-tree

`signoff run --release` passed at both levels on the closure run's databases, which the rerun reproduced
(model_bank 29 passed, noumea 31 passed; the kit's extra DRC rules are left out at a release of over 10,000 cells).
What stands open, each item also in `signoff/pending`:

- Clock skew against the plan's budget (own check). `clk_core` register skew is 0.948 ns at slow against 0.5 ns,
  and the ten banks' clock pins spread over 0.898 ns against 0.25 ns. Three attempts missed it (best 0.658 and
  0.479 ns on run noumea_r2). Sign-off's timing, which these figures feed, passes in every mode and corner.
- The sensor's capture registers and FIFO write side are not at the west end of channel A, as the plan has them,
  but one bank column east (x 1,290 to 1,681 um); the host receiver is not in channel B. Their port budgets are met.
  Holding the sensor's registers by hand (commit 6401d38) put them in place, and its layout passed every sign-off
  check but `record` at release, with setup +0.483 ns; but that run's recorded chip sign-off was killed at memory
  exhaustion, so the placement was taken back out until a complete sign-off (`runs/noumea_sensor_hold_run.rst`).

The bank's view against flat timing, open after the closure run, now passes: the flat side had lost the bank's
coupling capacitors on its port nodes (`runs/bank_abstract_vs_flat.rst`, last section).

Release 1.0 (commit 1ec2966, record `runs/noumea_release.rst`) is the earlier database, whose chip sign-off failed
on bank 8's timing, nine slew pins, three clock pins and one AFil.g2 window. The closure run replaces it.

## Targets and measured results

Figures are from the closure rerun (`make signoff` from a clean checkout of commit 36daf97), which gave the same
figures as the closure run of ff601dc on the same final layout: the chip's from its sign-off (`noumea`), the bank's
from its own (`model_bank`), the rest from the own check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, chip | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 5% OCV, every mode | setup +0.308 ns at slow in func and bist (bank 8's read data into `u_update`), +2.322 ns in shift | closure rerun, 36daf97 |
| hold, chip | met at slow, typical and fast in every mode | +0.104 ns at fast, +0.221 ns at typical, +0.133 ns in shift at slow | closure rerun, 36daf97 |
| core clock and hold, bank | as the chip | setup +1.064 ns at slow, hold +0.226 ns, every mode | closure rerun, 36daf97 |
| flat timing (own check) | met in every mode and corner | setup +0.051 ns at slow, hold +0.080 ns at fast | flat-timing, closure rerun, 36daf97 |
| flow timing against sign-off | within 0.1 ns | 0.000 ns on 1,072 endpoints, every mode, slow and fast | chip-correlate, closure rerun, 36daf97 |
| slew, capacitance, fanout | Liberty's limits at every corner | met at both levels | closure rerun, 36daf97 |
| clock-pin slew | at most 150 ps at typical | chip 100.3 ps worst of 4,367 pins; bank met | closure rerun, 36daf97 |
| clock skew (plan) | 0.5 ns registers, 0.25 ns banks | 0.948 ns and 0.898 ns at slow; best 0.658 and 0.479 ns | chip-check-clock-tree, closure rerun, 36daf97; noumea_r2, e972151 |
| pixels per 1000 waiting cycles | at least 1000 | 1000 | bench workload, closure rerun, 36daf97 |
| frame-end work | at most 2,000 cycles | 438 | bench workload, closure rerun, 36daf97 |
| memory test | at most 25,000 cycles | 20,524 (packet) | bench bist_packet, closure rerun, 36daf97 |
| scan chains | four, at most 1,700 flops each, whole after layout | 1,644, 1,337, 1,492 and 1,492 flops, traced, and shifted on the final netlists (5 runs passed); 22 flops off the chains by design | chip-check-scan and chip-scan-shift, closure rerun, 36daf97 |
| utilization | 52% +- 1 (own check) | 52.1% placed | chip-check-floorplan, closure rerun, 36daf97 |
| die | 16.6 to 16.9 mm2, aspect at most 1.2 | 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126 | closure rerun, 36daf97 |
| static IR drop, chip | 2.0% per rail, func and memory test | VDD 1.37% (16.5 mV), VSS 1.22% (14.7 mV), every bank at its memory-test 16 mW | closure rerun, 36daf97 |
| static IR drop, bank | 1.0% per rail | VDD 0.015%, VSS 0.014% | closure rerun, 36daf97 |
| strap current (own check) | technology LEF's DC limits | met; worst Metal1 0.36 mA/um against 1.0 | chip-check-straps, closure rerun, 36daf97 |
| DRC and LVS | clean | clean at both levels | closure rerun, 36daf97 |
| netlist simulation | every bench run on the synthesized and final netlists | 22 of 22 at the chip | closure rerun, 36daf97 |
| coverage | 90% of lines and branches | chip 99.3% and 98.5%; bank 100% and 100% | closure rerun, 36daf97 |
| mutants | 85% all, 70% control | chip 30 of 30, 16 of 20; bank 30 of 30, 17 of 20 (survivors argued in `runs/mutants_survivors.rst`) | closure rerun, 36daf97 |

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
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs what CI runs: the lock of the limits, lint, the drift script, design, bench,
coverage and mutants at the chip level, design, bench and coverage at the bank level, both levels through placement with
the early sign-off, the floorplan check and the chip's scan chains on its scan database, each check with its bad input.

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
| `make chip-picture`, `bank-picture`, `chip-placed-picture` | the layout pictures in `runs/` |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off and every own check, ending with a count |
| `make chip-check-floorplan`, `bank-check-scan`, `chip-check-scan`, `bank-scan-shift`, `chip-scan-shift`, `bank-check-clock-tree`, `chip-check-clock-tree`, `bank-check-straps`, `chip-check-straps`, `chip-check-tm2-spacing`, `chip-check-ir-sources`, `flat-timing`, `abstract-vs-flat`, `chip-correlate`, `four-state`, `chip-four-state` | the project's own checks |
| `make chip-check-floorplan-test`, `check-scan-test`, `scan-shift-test`, `check-clock-tree-test`, `check-straps-test`, `check-tm2-spacing-test`, `check-ir-sources-test`, `flat-timing-test`, `ground-coupling-test`, `abstract-vs-flat-test`, `chip-correlate-test`, `four-state-test`, `pinout-test`, `handoff-test` | each own check failing on a bad input kept in `tests/cases/` |
| `make ci` | the checks of every landing |

The project's own checks cover only what `signoff` does not measure: utilization, keep-out, pin sides, macro
orientation, corridors and routing layers, scan chain lengths and a shift simulation through every chain, the
four-state reset run, flat timing of both levels in every mode and corner and the bank's view against it, clock skew
and insertion delay against the plan's budget, strap current against the technology LEF's DC limits, the IR feed
points against the placed supply pads, TopMetal2 spacing, and the flow's own timing against sign-off's.
