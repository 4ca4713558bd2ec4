Sensor registers at their pads: make signoff from a clean checkout of 6401d38
=============================================================================

Commit 6401d38 set the 687 ``clk_pix`` registers of ``u_sensor`` (the
sensor's capture registers and FIFO write side) on the 24 rows at the west
end of channel A nearest ``pix_clk`` and held them through global placement
(the trials are in the record of the floorplan revision, section Capture
registers at their pads). ``make -j2 signoff`` ran from a fresh clone of it
with an empty build folder. The run did not complete its chip sign-off, and
commit c976800 took the placement back out. Commit c928610 put it back, and
its clean run, the last section, signed the layout off.

What happened
-------------

The bank's final DEF and netlist came out byte for byte those of the closure
rerun. The chip was placed, clock-treed, routed and repaired anew
(``chip-final`` 48 min 57 s, ``chip-gds`` 9 min 44 s). While its sign-off
ran, ``signoff run --release`` was started on the same layout for both
levels, each with ``-j 4`` and its own output folder. With three sign-off
runs at once the machine ran out of memory, and the kernel killed the
``--record`` sign-off of the chip (exit 137) after its mutants had passed.
``make signoff`` ended after 108 minutes with::

   signoff: 39 passed, 4 failed. Failed: chip-signoff chip-check-clock-tree chip-check-straps report-excerpts

``chip-check-straps`` and ``report-excerpts`` failed because they read the
killed run's current files and ``report.json``. ``chip-check-clock-tree``
fails as on the signed-off layout.

The chip's release run on this layout
--------------------------------------

``signoff run signoff/noumea.toml --release -j 4`` completed::

   SIGNOFF FAIL noumea (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   fail excepted_endpoints: 7115, recorded as 7139 (within 0.02)
   fail wire_length_um: 4.9283e+06, recorded as 4.672e+06 (within 9.34e+04)

``record`` compares the figures with those recorded by the last ``--record``
run, which were the closure run's, because the killed run never recorded
this layout's. Every other check passed, among them slack, electrical,
clocks, IR, DRC, LVS, netlist simulation (22 of 22) and mutants. Its figures
against the signed-off layout of the closure rerun:

.. list-table::
   :header-rows: 1

   * - figure
     - closure rerun (36daf97)
     - this layout (6401d38)
   * - setup slack at slow
     - +0.308 ns
     - +0.483 ns
   * - hold slack
     - +0.104 ns
     - +0.100 ns
   * - cell area
     - 680,525 um2
     - 684,540 um2
   * - wire length
     - 4.672 m
     - 4.928 m
   * - power
     - 211.3 mW
     - 212.0 mW

The bank's release run on this run's bank (the same DEF and netlist as the
closure rerun's) was stopped before its last checks and is not counted;
it passed at release on the closure run's data (the closure rerun's record).

Own checks on this layout
-------------------------

- ``chip-check-clock-tree``: ``clk_core`` register skew 0.856 ns at slow,
  0.639 ns typical, 0.501 ns fast (signed-off layout 0.948, 0.688, 0.542) and
  bank clock pins spread 0.783, 0.561 and 0.432 ns (0.898, 0.620, 0.452),
  against 0.5 and 0.25 ns.
- ``flat-timing`` passed; its worst hold was +0.058 ns in shift at fast.
  With the chip's sign-off extraction missing, it read the flow's final SPEF.
- ``abstract-vs-flat`` passed with 0 failures, ``chip-correlate`` with 0 of
  1,072 endpoints over 0.1 ns, ``chip-check-scan``, ``chip-scan-shift`` and
  the floorplan check passed.

Where the registers ended
-------------------------

In the final database the ``u_sensor`` registers stand at x 486 to 1,109 um
and y 2,391 to 2,463 um (10th to 90th percentile), inside the west end of
channel A (x 380 to 1,186 um between banks 0 and 3, y 2,045 to 2,805 um),
centred on ``pix_clk`` at y 2,425 um. On the signed-off layout they stand at
x 1,290 to 1,681 um. ``runs/noumea_placed.png`` is the placed chip with its
cells, drawn from the clean rerun below, whose placement is this run's.

What it decided
---------------

The placement holds the registers where the plan puts them and closes timing
with more setup margin, but it was not signed off until a ``--record``
sign-off of it completed, with no other sign-off beside it.

Clean rerun of c928610
----------------------

Commit c928610 reverts c976800, which puts 6401d38's placement back.
``make -j2 signoff`` ran from a fresh clone of it with an empty build
folder. Beside it ran only the clock-tree trials of
``runs/noumea_clock_taps_trial.rst`` on three other cores. An early version
of the trial, since mended, looped on a cycle it had made in the clock nets
and grew to 37 GB while the chip was routed and repaired, before it was
stopped; the run was not disturbed. It took 169 minutes (10,126 s):
``chip-final`` 51 min 55 s, the chip's sign-off 90 min 36 s. The bank's
and the chip's final DEF and netlist came out byte for byte those of the
run above. It ended::

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 42 passed, 1 failed. Failed: chip-check-clock-tree

The chip's sign-off read setup +0.483 ns at
slow (bank 9's read data into ``u_update``), hold +0.100 ns at fast, cell
area 684,535 um2, wire 4.928 m, power 212.0 mW, IR drop 1.37% on VDD and
1.22% on VSS, clock-pin slew 78.4 ps worst at typical. This time
``--record`` wrote them (``runs/signoff.csv``). ``chip-check-straps``
passed (worst Metal1 0.43 mA/um against 1.0), ``flat-timing`` kept
+0.206 ns setup at slow and +0.071 ns hold at fast, ``abstract-vs-flat``
had 0 failures and ``chip-correlate`` 0 of 1,072 endpoints over 0.1 ns.

``chip-check-clock-tree`` read sign-off's extraction this time (the run
above read the flow's final SPEF, its sign-off having been killed):
``clk_core`` register skew 0.940 ns at slow, 0.639 ns typical and 0.465 ns
fast, and the banks' clock pins at 2.341 to 3.163 ns at slow, a spread of
0.822 ns (0.561 typical, 0.404 fast), against 0.5 and 0.25 ns. It stays in
the pending list; its causes are read in
``runs/noumea_clock_taps_trial.rst``.


Afterwards, alone on the machine, ``signoff run signoff/noumea.toml
--release -j 4`` on this run's chip took 48 minutes and passed::

   SIGNOFF PASS noumea: 31 passed; not applicable: frozen, rebuilt, faults

``record`` now passes, since the recorded figures are this layout's. The
bank's release run was not repeated: its DEF and netlist are those of the
closure rerun, whose release run passed (29 passed).
