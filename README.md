# Noumea-TBE

Noumea-TBE is a thermal background engine on one IHP SG13G2 die. It sits beside the readout of a 320 x 256 radiometric
thermal sensor, keeps a Gaussian background model for every pixel in ten 2048 x 64 SRAMs, and tells the camera's host
which pixels are intruders and which are scene. Pixels arrive as 16-bit temperatures on a source-synchronous bus at up to
60 MHz, the engine runs at 90 MHz, and a 4-bit label per pixel, tile alarms and register read-backs leave on a 45 MHz
byte link. The chip has a 72-pad ring, scan and memory BIST.

![Noumea-TBE routed: ten model banks in three rows with 60 um corridors between the bank columns, the tile macros in the south-east slot, the keep-out in the north-east corner, seal ring and pads](runs/noumea_layout.png)

The picture is the routed chip of the closure run (`make signoff` from a clean checkout of commit ff601dc, record
`runs/noumea_closure_run.rst`).

## Status

Both levels are signed off. The closure run built both from a clean checkout to GDS with seal ring and fill, ran
both sign-offs, every own check and the hand-off views in 135 minutes:

    SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 39 passed, 3 failed. Failed: chip-check-clock-tree flat-timing-test abstract-vs-flat

`make signoff` at commit ff601dc rebuilds that database; the commits after it change documents, `signoff/pending`,
a comment of the ECO script and the order of one step. `signoff run --release` was not run, because two own checks
stand open. What stands open, each item also in `signoff/pending`:

- Clock skew against the plan's budget (own check). `clk_core` register skew is 0.948 ns at slow against 0.5 ns,
  and the ten banks' clock pins spread over 0.898 ns against 0.25 ns. Three attempts missed it (best 0.658 and
  0.479 ns on run noumea_r2). Sign-off's timing, which these figures feed, passes in every mode and corner.
- The bank's view against flat timing (own check). bist_fail's output hold at slow is 0.063 ns kinder on the
  view than flat, against the 0.060 ns allowed for its single clock-to-output table. That path's hold slack is
  0.906 ns flat.
- `flat-timing-test` failed in the run only because it started before the chip's final netlist was written. The
  step now waits for it, and run again on the same data it passed.
- The sensor and host capture registers are not held at their pads (regions made the placer diverge); their port
  budgets are met.

Release 1.0 (commit 1ec2966, record `runs/noumea_release.rst`) is the earlier database, whose chip sign-off failed
on bank 8's timing, nine slew pins, three clock pins and one AFil.g2 window. The closure run replaces it.

## Targets and measured results

Figures are from the closure run (`make signoff` from a clean checkout of commit ff601dc): the chip's from its
sign-off (`noumea`), the bank's from its own (`model_bank`), the rest from the own check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, chip | 90 MHz (11.111 ns) at slow, 1.08 V, 125 C, 5% OCV, every mode | setup +0.308 ns at slow in func and bist (bank 8's read data into `u_update`), +2.322 ns in shift | closure, ff601dc |
| hold, chip | met at slow, typical and fast in every mode | +0.104 ns at fast, +0.221 ns at typical, +0.133 ns in shift at slow | closure, ff601dc |
| core clock and hold, bank | as the chip | setup +1.064 ns at slow, hold +0.226 ns, every mode | closure, ff601dc |
| flat timing (own check) | met in every mode and corner | setup +0.051 ns at slow, hold +0.080 ns at fast | flat-timing, closure, ff601dc |
| flow timing against sign-off | within 0.1 ns | 0.000 ns on 1,072 endpoints, every mode, slow and fast | chip-correlate, closure, ff601dc |
| slew, capacitance, fanout | Liberty's limits at every corner | met at both levels | closure, ff601dc |
| clock-pin slew | at most 150 ps at typical | chip 100.3 ps worst of 4,367 pins; bank met | closure, ff601dc |
| clock skew (plan) | 0.5 ns registers, 0.25 ns banks | 0.948 ns and 0.898 ns at slow; best 0.658 and 0.479 ns | chip-check-clock-tree, closure, ff601dc; noumea_r2, e972151 |
| pixels per 1000 waiting cycles | at least 1000 | 1000 | bench workload, closure, ff601dc |
| frame-end work | at most 2,000 cycles | 438 | bench workload, closure, ff601dc |
| memory test | at most 25,000 cycles | 20,524 (packet) | bench bist_packet, closure, ff601dc |
| scan chains | four, at most 1,700 flops each, whole after layout | 1,644, 1,337, 1,492 and 1,492 flops, traced, and shifted on the final netlists (5 runs passed); 22 flops off the chains by design | chip-check-scan and chip-scan-shift, closure, ff601dc |
| utilization | 52% +- 1 (own check) | 52.1% placed | chip-check-floorplan, closure, ff601dc |
| die | 16.6 to 16.9 mm2, aspect at most 1.2 | 4,356.00 x 3,867.36 um, 16.85 mm2, aspect 1.126 | closure, ff601dc |
| static IR drop, chip | 2.0% per rail, func and memory test | VDD 1.37% (16.5 mV), VSS 1.22% (14.7 mV), every bank at its memory-test 16 mW | closure, ff601dc |
| static IR drop, bank | 1.0% per rail | VDD 0.015%, VSS 0.014% | closure, ff601dc |
| strap current (own check) | technology LEF's DC limits | met; worst Metal1 0.36 mA/um against 1.0 | chip-check-straps, closure, ff601dc |
| DRC and LVS | clean | clean at both levels | closure, ff601dc |
| netlist simulation | every bench run on the synthesized and final netlists | 22 of 22 at the chip | closure, ff601dc |
| coverage | 90% of lines and branches | chip 99.3% and 98.5%; bank 100% and 100% | closure, ff601dc |
| mutants | 85% all, 70% control | chip 30 of 30, 16 of 20; bank 30 of 30, 17 of 20 (survivors argued in `runs/mutants_survivors.rst`) | closure, ff601dc |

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
