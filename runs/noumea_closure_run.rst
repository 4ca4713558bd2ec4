Closure run of the revised floorplan
====================================

Release 1.0 left ``noumea`` open on one setup and one hold path at bank 8,
nine slew pins, one capacitance pin, one fanout, three clock pins, one
AFil.g2 window and a netlist-simulation miss of the bench, with the strap
check failing on channel B's top Metal1 rail (``runs/noumea_release.rst``).
This record covers the fixes made against those items, their trials on
copies of earlier databases, and the ``make signoff`` run from a clean
checkout that followed.

Causes and fixes
----------------

Bank 8's clock pin (1.18 ns of slew) came from the release run's ECO, which
balanced the tree's leaves on the extracted arrivals. Lifting a wire-repair
buffer onto the root net left bank 8 at the end of a long unbuffered branch,
and the moved nets were then timed without parasitics for the rest of the
session, so the bank-pin buffering that followed saw no slow pin. The ECO no
longer balances. It buffers each bank pin over 0.3 ns at slow (16x) and each
register or tile pin over 0.16 ns at slow (4x) in both func rounds.

The nine slew pins, the capacitance pin and the fanout were nets that
``repair_design`` could not see: it times on wire-load models in the ECO
(EST-0027), and the nets were routed round macros. Three examples on the
release data:

.. code-block:: text

   _25076_ sg13g2_o21ai_1 Y (3418, 1111) -> 2 x nand2 A (3444, 832)        3.17 ns at slow
   wire23486 sg13g2_buf_8 X (2065, 2034) -> u_bank7 bank_wdata[32] (380, 544)  2.83 ns
   u_tile0.u_macro A_DOUT[14] -> port_a_data[0][14] D, 26 um apart          75.6 fF against 64

Each round now reads the violators from the extracted routes first, at a
slew limit of 2.2 ns, and mends them: a buffer under 16x takes its 16x size,
another driver gets a 16x buffer at its output (a repeater half-way for a
16x driver), and a fanout over 8 hands its far half to a new 8x buffer.

The shift-mode hold miss (scan_en to SCE, -0.130 ns at slow) was not seen by
the func-mode rounds, where scan_en is held low. A third round times shift
mode and repairs its hold.

Upsizing about 200 buffers a round and legalizing every cell pushed clock
leaf buffers of the tile logic 280 um from their registers (trial e5a
below). Cells that a round leaves alone are now locked while it legalizes.

The bench's capture-mode checks compared the whole result packet, but on the
routed netlist ``res_data[3:0]`` carry the scan outputs in capture mode. They
now check those bytes on ``res_data[7:4]``. The strap check's channel B rail
and the AFil.g2 window are described in the commits of the corridor straps
and of the Activ fill.

ECO trials
----------

The ECO was tried on copies of earlier routed databases, each through its
rounds and the final stage, then ``signoff run --only timing``.

.. list-table::
   :header-rows: 1

   * - run
     - database and ECO
     - setup at slow
     - hold
     - electrical
     - clock pins over 150 ps at typical
   * - e5a
     - pre-revision die (4,256 x 4,113 um), three rounds, clock pins from
       0.18 ns in round 1, no locking
     - +0.019 ns
     - +0.085 ns
     - clean
     - 25, up to 258 ps (leaf buffers moved 280 um)
   * - noumea_e6
     - release route database, three rounds with locking, clock pins from
       0.18 ns in round 1 (commit 315c803)
     - +0.467 ns
     - +0.107 ns at fast, +0.130 ns in shift at slow
     - clean
     - 1, 150.34 ps (``u_update.word_intruders[0]``)

   * - noumea_e6b
     - as noumea_e6 with the ECO of ff601dc (clock pins from 0.16 ns in both
       func rounds)
     - +0.475 ns
     - +0.107 ns at fast
     - clean
     - none

The one pin of noumea_e6 was under 0.18 ns at slow in round 1 (0.177 ns) and
rose after rerouting, so commit ff601dc looks again in round 2 and buffers
from 0.16 ns. In noumea_e6b round 1 buffered 11 clock pins and round 2 one
more (``u_result.res_data_out[2]``, 0.173 ns after round 1's rerouting).

Clean run
---------

``make -j2 signoff`` ran from a fresh clone of commit ff601dc with an empty
build folder. Before the chip's sign-off step started, the clone was brought
to commit 5d7c19a, which changes only ``signoff/pending`` (the chip's slack,
electrical, clocks and DRC rows taken off) and this record. The run took 135
minutes, 80 of them in the chip's sign-off. A first start of the same run at
commit 315c803 was stopped during the chip's routing once noumea_e6 had shown
the late clock pin.

.. code-block:: text

   SIGNOFF PASS model_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS noumea: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 39 passed, 3 failed. Failed: chip-check-clock-tree flat-timing-test abstract-vs-flat

.. list-table::
   :header-rows: 1

   * - item
     - release run (1ec2966)
     - clean run (ff601dc)
   * - setup at slow, func and bist
     - -0.059 ns
     - +0.308 ns (bank 8's read data into ``u_update``)
   * - hold
     - -0.152 ns at fast
     - +0.104 ns at fast, +0.133 ns in shift at slow
   * - slew, capacitance, fanout
     - 9, 1 and 1 pins over, bank 8's clock pin at 1.18 ns
     - none over
   * - clock pins over 150 ps at typical
     - 3, up to 185 ps
     - none, worst 100.3 ps
   * - DRC
     - one AFil.g2 window
     - clean
   * - IR drop, VDD and VSS
     - 1.56% and 1.22%
     - 1.37% and 1.22%
   * - netlist simulation
     - passed (earlier bench)
     - 22 of 22 bench items
   * - flat timing (own check)
     - setup -0.264 ns, hold -0.176 ns
     - setup +0.051 ns at slow, hold +0.080 ns at fast
   * - strap check (own check)
     - 14 Metal1 segments at up to 1.30 mA/um
     - passes, worst Metal1 0.36 mA/um

The three own steps that failed:

- ``flat-timing-test`` started before ``chip-final`` had written the chip's
  final netlist (``FAIL missing build/noumea/final.v``), because the step
  waited only for placement. Commit 88f02cb makes it wait for ``chip-final``.
  Run again in the same checkout on the run's data, it passed (the check
  failed on both bad inputs, as it must).
- ``chip-check-clock-tree``: ``clk_core`` register skew 0.948 ns at slow
  (0.688 typical, 0.542 fast) against 0.5, bank clock pins 2.403 to 3.301 ns
  at slow, a spread of 0.898 ns against 0.25. The tree is the tree builder's,
  and the ECO no longer balances it.
- ``abstract-vs-flat``: bist_fail output hold at slow is 0.063 ns kinder on
  the bank's view than flat, against 0.060 ns allowed for the single
  clock-to-output table (0.969 against 0.906 ns).

The chip's ECO on the clean run's routes buffered 11 clock pins in round 1
and three more in round 2, mended 29, 4 and 2 nets over an electrical limit
in the three rounds, and rerouted 264, 34 and 8 nets. Routing started from
-0.40 ns of setup at slow.

The run's timing, port budgets and IR drop by mode and corner are in the
record Sign-off excerpts, which its ``report-excerpts`` step wrote.

Not run: ``signoff run --release``, the congestion picture (the committed one
is from the release run), and the kit's stricter antenna deck.

After this run
--------------

The closure rerun (its own record, a clean checkout of 36daf97) rebuilt the
same final DEF and netlist at both levels. In it ``flat-timing-test`` passed
in its new place, and ``abstract-vs-flat`` passed once the flat side read the
bank's coupling capacitors on its port nodes; ``chip-check-clock-tree``
failed with the same figures. ``signoff run --release`` later passed at both
levels on this run's databases, and the congestion picture was drawn again
from the rerun.
