Closure rerun: make signoff from a clean checkout of 36daf97
=============================================================

``make -j2 signoff`` ran from a fresh clone of commit 36daf97 with an empty
build folder and took 145 minutes (8,722 s). Against the closure run (its own
record, commit ff601dc), the flow's stages differ only by a comment in the ECO
script; the other changes are the flat side of two own checks, one new test
step, the order of one step, the pending list and documents. The run shows
three things: the fixed step order of ``flat-timing-test``, the flat read of
the bank's parasitics, and that the flow rebuilds the same chip. It does: the
chip's and the bank's final DEF and netlist are byte for byte those of the
closure run (sha256 compared; the GDS and SPEF files differ only in their
time stamps).

Verdicts
--------

::

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 42 passed, 1 failed. Failed: chip-check-clock-tree

Sign-off's figures are the closure run's: chip setup +0.308 ns at slow
(bank 8's read data into ``u_update``), hold +0.104 ns at fast, 43,554 timed
endpoints, 211.3 mW; bank setup +1.064 ns, hold +0.226 ns. The longest steps:

=======================  ==============
step                     time
=======================  ==============
chip-signoff             82 min 44 s
bank-signoff             52 min 33 s
chip-final               38 min 46 s
chip-four-state          14 min 19 s
chip-gds                 8 min 33 s
chip-place               5 min 44 s
=======================  ==============

What the rerun closed
---------------------

- ``abstract-vs-flat`` passes (2 min 2 s): ``0 failures, tolerance 0.010 ns
  (0.055 ns for hold at the outputs)``. The flat side now reads the bank's
  SPEF with its coupling capacitors grounded on their own nets, because
  ``read_spef -path`` drops those on a node named by a bank port. The cause,
  the measurements and the table of abstract against flat are in the record
  of the bank's abstract against flat timing. In short: setup at the bank's
  outputs now agrees within 0.001 ns, and hold at the outputs differs by at
  most 0.032 ns (read data at slow, 1.070 against 1.038 ns), which is the
  flops' conditional clock-to-Q spread.
- ``flat-timing-test`` ran after the chip's final netlist and passed
  (27 s). ``flat-timing`` keeps +0.051 ns setup at slow and +0.080 ns hold at
  fast on the grounded read.
- ``ground-coupling-test`` is a new step and passed.

What stays open
---------------

``chip-check-clock-tree`` fails as in the closure run: ``clk_core`` register
skew 0.948 ns at slow (0.688 ns typical, 0.542 ns fast) against the plan's
0.5 ns, and the ten banks' clock pins at 2.403 to 3.301 ns at slow, a spread
of 0.898 ns against 0.25 ns. Three attempts have missed it (best 0.658 and
0.479 ns, run noumea_r2); it stays in the pending list. Sign-off's timing,
which these arrivals feed, passes in every mode and corner.

The release bars
----------------

``signoff run --release`` ran on the closure run's databases, which this
rerun reproduced (same final DEF and netlist at both levels), each into its
own output folder, while the rerun was building:

::

   signoff run signoff/model_bank.toml --release --out build/signoff/model_bank_release
   SIGNOFF PASS model_bank: 29 passed; not applicable: rebuilt, frozen, levels, goals, faults
   signoff run signoff/noumea.toml --release -j 4 --out build/signoff/noumea_release
   SIGNOFF PASS noumea: 31 passed; not applicable: frozen, rebuilt, faults

The bank's took 25 minutes and the chip's 39. At a release the ``record``
check is judged (it passed at both levels) and, at the chip, the ``goals``
check (the die area goal of 16.6 to 16.9 mm2; the die is 16.85 mm2). The
chip's run notes that the kit's extra DRC rules were not run, since a release
of over 10,000 cells leaves them out.

Pictures
--------

``runs/noumea_congestion.png`` is now drawn from this run's global-route
database (no overflow; Metal2 to Metal5 at 17.3, 17.2, 9.2 and 7.9% of their
resources). The layout picture is the closure run's, of the same final
layout. ``doc/pinout.rst`` and ``doc/pinout.svg`` were written again by the
run's ``pinout`` step; only their time stamp changed.

Not run
-------

The kit's stricter antenna deck and its extra DRC rules over the whole chip.
