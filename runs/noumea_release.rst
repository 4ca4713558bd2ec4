make signoff from a clean checkout
==================================

``make -j2 signoff`` ran once from a fresh clone of commit 1ec2966 with an
empty build folder, pinned to cores 0 to 11. It rebuilt the bank and the chip
from their RTL to GDS, ran both sign-offs with ``--record`` and every own
check, and ended after 138 minutes with::

    signoff: 33 passed, 9 failed. Failed: chip-signoff chip-check-scan chip-scan-shift
      chip-check-clock-tree chip-check-straps flat-timing abstract-vs-flat pinout pinout-test

The flow stages took 0.5 min (bank), 0.4 min (chip synthesis), 4.5 min (chip
floorplan to placement), 26.4 min (scan to final) and 7.3 min (GDS). The
bank's sign-off took 54 minutes, most of it in its mutants, and the chip's
about 80, most of it in DRC.

Sign-off
--------

``model_bank``: SIGNOFF PASS, 28 checks (setup +1.064 ns at slow, hold
+0.226 ns), the same figures as its frozen run, since the bank's layout did
not change. Its timing views were written anew (``runs/bank_abstract_vs_flat.rst``).

``noumea``::

    SIGNOFF FAIL noumea (not signed off): 25 passed; failed: drc, goals; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - frozen chip (signoff_freeze)
     - release run
   * - setup at slow, func and bist
     - -0.548 ns, 14 endpoints
     - -0.059 ns, 1 endpoint (bank 8's ``bank_rdata[1]`` into ``u_update``)
   * - hold
     - -0.004 ns in shift at fast, 1 endpoint
     - -0.152 ns at fast and -0.068 ns at typical in every mode, 1 endpoint
       (``u_update.bank_write`` into bank 8)
   * - slew, capacitance, fanout
     - 20 slew pins, 6 capacitance pins
     - 9 slew pins at slow (3.16 ns against 2.507), bank 8's clock pin at
       1.18 ns against its view's 0.8 ns, 1 capacitance pin (tile 0
       ``A_DOUT[14]``, 75.6 fF against 64), 1 fanout (9 against 8)
   * - clock-pin slew at typical
     - 180 ps, 24 pins
     - 185 ps, 3 pins (``u_bist.test_state``)
   * - IR drop, VDD and VSS
     - 1.50% and 1.40%
     - 1.56% and 1.22% (against 2.0%)
   * - DRC
     - 0 markers
     - 1: AFil.g2, Activ coverage under 25% in the 800 x 800 um window at
       (3600, 3200), which holds the keep-out, the north-east pad corner and
       the seal ring
   * - LVS, routing, antennas, grid, placement
     - pass
     - pass
   * - die area goal
     - 17.50 mm2
     - 16.85 mm2, met; the check failed only because its pending row was
       still listed
   * - mutants, coverage, bench
     - pass
     - pass (30 of 30, 15 of 20 control; 99.3% lines, 98.5% branches)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - cause and what followed
   * - chip-check-floorplan
     - pass
     - 52.1% utilization, aspect 1.126, corridors 60 um with 180 rows each
   * - chip-check-scan
     - FAIL
     - The search for the scan enable's driver stopped 12 cells back, and the
       revised chip's scan enable runs through 13 to 16 buffers. With the
       search at 40 cells the release database passes (fixed after the run).
   * - chip-scan-shift
     - FAIL
     - Its expected lengths were typed in (1489 1492 1492 1492), and the
       release run stitched 1644, 1337, 1492 and 1492. The lengths are now
       read from the scan stage's log, and the release netlists pass: four
       chains, 0 mismatches, no macro enable raised in 3,344 cycles.
   * - pinout, pinout-test
     - FAIL
     - The parser let the supply nets' NETS entries replace their
       SPECIALNETS connections. Fixed after the run; both pass on the release
       DEF.
   * - chip-check-clock-tree
     - FAIL
     - Register skew 0.999 ns at slow (0.776 typical, 0.626 fast) against 0.5,
       bank clock pins 2.334 to 3.269 ns (0.935 ns) against 0.25, bank 8's
       pin at 1.18 ns of slew against its view's 0.8 ns.
   * - chip-check-straps
     - FAIL
     - 14 Metal1 segments at 1.24 to 1.30 mA/um against 1.0, in the channel B
       rail just below the two corridors, where the corridors' TopMetal1
       strap segments end (the grid script warns of TopMetal1 to TopMetal2
       vias left out at the bank rows' edges, PDN-0110; the cause was not
       traced further); 1 VDD segment of 0.12 mA lies on no described shape.
       TopMetal1 is at 23.9% at most.
   * - flat-timing
     - FAIL
     - setup -0.264 ns at slow on bank 8's read path, hold -0.176 ns at fast
       and -0.087 ns at typical inside bank 8, -0.047 ns in shift at slow,
       all from bank 8's 1.18 ns clock slew, which lies past the range of
       its view (0.8 ns).
   * - abstract-vs-flat
     - FAIL
     - ``bist_fail`` hold at slow: the view 0.063 ns kinder than flat, against
       the 0.060 ns allowed for output hold.
   * - chip-correlate
     - pass
     - 1,072 endpoints of every mode at slow and fast, largest difference
       0.000 ns against sign-off.
   * - chip-four-state, chip-check-tm2-spacing, chip-check-ir-sources, the
       bank's checks and every bad-input test
     - pass
     -
   * - handoff, handoff-test
     - pass
     - views of both levels in ``build/handoff`` (one SPEF a level in this
       run; per-corner SPEF and the manifest came after)

After the run
-------------

Two ECO changes were tried on copies of the release run's databases, timed
with the flow's own extraction, which equals sign-off's:

.. list-table::
   :header-rows: 1

   * - change
     - setup, slow
     - hold, fast (func)
     - hold, slow (shift)
   * - release run, one ECO round
     - -0.059
     - -0.152
     - +0.015
   * - second ECO round with 0.3 ns setup margin (``noumea_e3``)
     - +0.181
     - +0.107
     - +0.037
   * - and a buffer at each bank clock pin over 0.3 ns of slew (``noumea_e4``)
     - +0.308
     - +0.116
     - -0.130

The second change fixed bank 8's clock slew, but the own clock-tree check on
``noumea_e4`` read 1.151 ns of register skew and 0.992 ns between the banks at
slow, and a shift-mode hold path moved to -0.130 ns, which the ECO does not
repair since it times func alone. Both changes are in the flow. A sign-off of ``noumea_e4`` (run
``noumea_eco``, with the bench of commit 39bf43c) ended::

    SIGNOFF FAIL noumea (not signed off): 24 passed; failed: gatesim, drc, goals, record; open: slack, clocks, electrical

Setup and hold met in func and bist at every corner (+0.308 ns setup at slow,
+0.116 ns hold at fast); shift missed hold at slow by 0.130 ns on three scan
enable inputs of the tile logic. Bank 8's clock slew left the electrical list,
8 slew pins at slow remain (3.17 ns), and the clocks, DRC (AFil.g2) and goals
items are as in the release run. The netlist simulation failed in bench run
bist_faults, which was strengthened after the release run (163 errors) though
the RTL bench passes. The cause was not the stays' timing: the routed netlist
drives ``res_data[3:0]`` from the scan chains in capture mode, and the
strengthened run compared the whole packet sent in that mode. With the bench
checking those bytes on ``res_data[7:4]``, ``signoff --only gatesim`` passed
all 22 bench items on the release and the ``noumea_e4`` netlists.
``record`` failed since the run was not recorded.

Hand-off
--------

The release run's own ``handoff`` step wrote one SPEF a level. After the
per-corner SPEF and the manifest were added, ``make handoff`` ran again in the
release checkout, brought up to commit 408a9d4, on the release run's final
database (taken back from its sign-off folder, where it is kept, and extracted
at every corner as the final stage does) and on the bank's release views. It
took 404 s and wrote 12 views a level; the chip's SDC of every mode times as
the project's SDC on the routed layout (83 figures each), and the manifest
begins::

    commit 408a9d480481070a8ceed07593f3ec4950737225
    written 2026-12-26 09:59:58 UTC
    b24a8ef5be98448dd1db26d97ab68a85f3f5a98af692dbb20878ca9e1a63b52e  model_bank/model_bank.gds
