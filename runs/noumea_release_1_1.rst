Release 1.1: clean run of commit 8a65215
========================================

Commit 8a65215 carries the clock structure of the plan's Clock tree section
in the clock-tree stage (``flow/noumea/clock_structure.tcl``,
``cts_balance.tcl``, the ECO's bank stages) and the GDS step that takes the
seal ring's labels out; its later commits change only records and docs.

The run
-------

``make -j2 signoff`` ran from a fresh clone of commit 8a65215, with
``build`` a link to a new, empty folder, and nothing else running on the
machine. It took 9,719 s (162 minutes): the bank's sign-off 52 min 31 s
(beside the chip's flow), ``chip-final`` (scan to the final stage) 49 min
39 s, ``chip-gds`` 9 min 2 s, the chip's sign-off 86 min 40 s. It ended::

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 43 passed, 0 failed

The chip's final netlist is byte for byte that of trial t12
(``runs/noumea_clock_structure.rst``), and its final DEF differs only in its
date line; the routing stage's SPEF, too, differs only in its date. The
bank's final DEF and netlist are release 1.0's. The chip's DRC notes the
bank as a black box, passed in this run's own bank sign-off, as on
release 1.0.

Sign-off figures
----------------

From the chip's run (``build/signoff/noumea_full``) and the bank's
(``build/signoff/model_bank_full``); by mode and corner in
``runs/noumea_reports_by_mode.rst``, which ``make report-excerpts`` wrote
in this run.

==============================================  ====================  ====================
figure                                          release 1.0           release 1.1
==============================================  ====================  ====================
setup at slow, func and bist (ns)               +0.483                +0.273
setup at slow, shift (ns)                       +1.043                +0.501
hold at fast / typical / slow, worst mode (ns)  +0.100/+0.193/+0.349  +0.103/+0.206/+0.330
clock-pin slew at typical (ps)                  78.4                  103.6
``clk_core`` mean arrival at slow (ns)          2.640                 3.118
IR drop VDD / VSS (%)                           1.37 / 1.22           1.36 / 1.19
power at typical, bench workload (mW)           212.0                 209.6
cell area (um2)                                 684,535               674,654
wire length (m)                                 4.928                 4.897
bank: setup / hold (ns)                         +1.064 / +0.226       +1.064 / +0.226
==============================================  ====================  ====================

The worst setup path is bank 9's read data into
``u_update.above_k_sigma[0]``, as on trial t12. Two causes are read in its
report:

- Clock. Bank 9's clock leaves the registers' at ``clkbuf_trunk_1``
  (0.77 ns) and reaches the bank's pin at 2.64 ns through its feed line and
  13 delay stages; the capture clock runs from the same buffer through the
  trunk, the hub, five stages on the bulk root's line and the subtree, to
  2.20 ns after it. 5% OCV counts on about 4.1 ns of clock that the two
  paths do not share; the reconvergence credit is 0.125 ns.
- Data. After the bank's output buffer the read data crosses the die
  through ``wire23379`` and ``wire23378`` (8x buffers, the second driving
  470 fF) into ``_30627_``, an ``sg13g2_nand3_1`` (the library has no
  larger NAND3) that drives 92 fF with 1.29 ns of slew and 1.64 ns of delay,
  and the ``sg13g2_nand2b_2`` after it takes 0.93 ns. The ECO's setup
  repair only sizes cells and swaps pins (``-skip_buffering``), and its
  worst endpoint was ``res_data[3]``, so it left this gate.

Feeding the channel C banks from the hub, which would share more trunk and
need fewer stages, was not tried. Letting the ECO's repair buffer was tried
after the release and made no buffer there (trial t13, below).

Own checks
----------

Every own step of ``make signoff`` passed. Their figures:

- ``chip-check-clock-tree``, on sign-off's extraction, 0 failures:
  ``clk_core`` register skew 0.370, 0.302 and 0.258 ns at slow, typical and
  fast (at most 0.5), bank clock pins at 2.634 to 2.737 ns at slow, a spread
  of 0.103 ns (0.087 typical, 0.102 fast; at most 0.25); register insertion
  at slow 3.057 to 3.428 ns. Bist mode reads the same.
- ``flat-timing``: setup +0.005 ns at slow in func and bist, +0.468 ns in
  shift; hold +0.090 ns at fast.
- ``chip-correlate``: 0 of 1,072 endpoints over 0.1 ns.
- ``abstract-vs-flat``: 0 failures.
- ``chip-check-scan`` and ``chip-scan-shift``: four chains of 1,629, 1,352,
  1,492 and 1,492 flops traced; the shift simulation passed.
- ``chip-check-straps``: worst Metal1 0.36 mA/um against 1.0.
- ``chip-check-floorplan``: utilization 52.1%.
- ``chip-four-state``, ``chip-check-tm2-spacing``, ``chip-check-ir-sources``,
  the bank's checks and every check's bad-input test passed.

The ``clock_tree`` row has left ``signoff/pending``; it was the last row, and the file is removed.

Release runs and hand-off
-------------------------

After the run, alone on the machine, on the same clone and databases:

``signoff run signoff/model_bank.toml --release -j 4`` and
``signoff run signoff/noumea.toml --release -j 4``, side by side, ended::

   SIGNOFF PASS model_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS noumea: 31 passed; not applicable: frozen, rebuilt, faults

Each took 50 minutes (15:44 to 16:34 UTC); the chip's DRC reported
3,016 s into its run. ``record`` passes at both levels, since the recorded figures are this
run's. The chip's DRC notes that the kit's extra rules were not run, this
being a release of over 10,000 cells, and the bank's that density was not
checked; both note the model bank (at the chip) and the kit's macros and pad
cells as black boxes.

``make handoff`` ran as a step of ``make signoff``; its ``MANIFEST`` named
commit 8a65215 "with uncommitted changes", since the run had written the
recorded figures, the pinout and the report excerpts into the clone. Those
files were set aside (``git stash``) after the release runs, the manifest
removed, and ``make handoff`` run again: it rewrote only the manifest, which
now names the commit alone. The views' checksums did not change.

Pictures
--------

``runs/noumea_layout.png`` was drawn by ``make chip-picture``'s script from
this run's final GDS. ``runs/noumea_clock_structure.png``, drawn by
``make chip-clock-picture``'s scripts from this run's clock-tree database,
came out byte for byte the picture of trial t12.

After the release: trial t13 (stopped)
--------------------------------------

To see whether the ECO could mend the weak NAND3 on bank 9's read path by
buffering, its func rounds' setup repair was run without ``-skip_buffering``
from release 1.1's routed database (a scratch copy of ``eco.tcl``, not
committed). In the first round the repair tried ``BufferMove`` and
``SplitLoadMove`` too, but logged "makeBufferedNet failed" (RSZ-0075) for
``_30629_/Y``, the NAND2B behind that gate, and for the ``res_data_out``
registers, and ended exactly as release 1.1's round: 4 cells upsized, one
pin swap, no buffer, worst endpoint ``res_data[3]``. The ECO times its
repairs without estimated parasitics (EST-0027, wire-load models), which is
the likely reason the buffered nets could not be made. The trial was stopped
there, since the round gave the release's result. A buffer placed by script
on that net, as the ECO already does for nets over an electrical limit, is
the next thing to try; it has not been run.
