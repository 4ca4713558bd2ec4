Noumea-TBE integration guide
============================

Noumea-TBE is one IHP SG13G2 die with a 72-pad ring, a 1.2 V core and 3.3 V
I/O. Its core holds the engine, two 512 x 32 tile macros and ten instances of
the hardened partition ``model_bank``, each with one 2048 x 64 SRAM. This guide
is what you need to put the die into a package and onto a board, to test it
and to take its views into a larger design. The pins, packets and registers are
specified in Noumea-TBE interface and behaviour, and the place of every pad
and its ball in Noumea-TBE pinout. Measured figures are collected in one table at the end
of this guide.

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - pad pairs
     - pad cells
     - feeds
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 8
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core ring, core grid, banks and tile macros
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 7
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - pad ring drivers and receivers

Each edge carries at least one pair of each kind, and Noumea-TBE pinout gives
their places. The core ring is on TopMetal1 and TopMetal2 and is fed at the
point facing each core supply pair. You must bond every supply pad, because the
IR drop was analysed with all eight core pairs feeding the ring.

Timing is judged at three corners, which bound the conditions the chip has
been checked for:

.. list-table::
   :header-rows: 1

   * - corner
     - ``VDD``
     - ``IOVDD``
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

No order between ``VDD`` and ``IOVDD`` is specified, and none has been
simulated. Hold ``rst_n`` low while the supplies ramp and keep it low for the
reset length below once both are in range. Keep ``test_mode`` and ``scan_en``
low through power-up for functional use, because ``scan_en`` high through the
reset starts a memory test as soon as the reset ends.

The SRAMs power up with random contents. The engine treats its model as
initializing after ``rst_n``, so the first complete frame rebuilds it and its
labels are code 6.

Reset
-----

``rst_n`` is the only reset pin. It is active low, asserts asynchronously and
is released through a synchronizer in every clock domain, so you need not
time its release to any clock. It must stay low for at least 400 ns with
``clk``, ``host_clk`` and ``pix_clk`` running. Each domain is ready for
traffic from the third rising edge of its own clock after ``rst_n`` rises.

The sensor path, engine and result link resets are commands from the host,
made inside the chip with a length of 16 ``clk`` cycles, and need nothing from
the board. Noumea-TBE interface and behaviour, section Resets, gives what each
reset clears and when each part is ready again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - source
     - relation
   * - ``clk``
     - in
     - 90 MHz (11.111 ns), 25 MHz (40 ns) in shift mode
     - board oscillator or tester
     - core clock of every domain in shift mode
   * - ``pix_clk``
     - in
     - up to 60 MHz (16.667 ns)
     - sensor readout
     - asynchronous to ``clk``
   * - ``host_clk``
     - in
     - 25 MHz (40 ns)
     - camera host
     - asynchronous to ``clk``
   * - ``res_clk``
     - out
     - 45 MHz (22.222 ns)
     - ``clk`` divided by two inside the chip
     - forwarded with ``res_data`` and ``res_valid``

Every crossing between ``clk``, ``pix_clk`` and ``host_clk`` passes a Gray-coded
FIFO pointer or a handshake synchronizer, so the three clocks may come from
unrelated sources. Sign-off applies 300 ps of setup and 50 ps of hold
uncertainty to every clock, and the jitter of your clock sources is counted
against it.

``res_clk`` is launched on the falling edge of ``clk``, so the duty cycle of
``clk`` moves it. A duty cycle of 45% or 55% shifts ``res_clk`` by 0.56 ns,
which is taken from the result link's setup or hold margin at the pins (6.67 ns
and 3.56 ns before pads and skew). Keep ``clk`` close to 50%.

``res_clk`` keeps running through a result link reset, since only ``rst_n``
stops its divider.

Board loads and drive
---------------------

.. list-table::
   :header-rows: 1

   * - pins
     - pad cell
     - timed load or driver
     - timing at the pins
   * - ``pix_fval``, ``pix_lval``, ``pix_data[15:0]``
     - ``sg13g2_IOPadIn``
     - driven as ``sg13g2_buf_4``
     - 1.0 to 7.5 ns after the rising ``pix_clk`` edge
   * - ``host_valid``, ``host_data[3:0]``
     - ``sg13g2_IOPadIn``
     - driven as ``sg13g2_buf_4``
     - 2 to 18 ns after the rising ``host_clk`` edge
   * - ``res_clk``, ``res_valid``, ``res_data[7:0]``
     - ``sg13g2_IOPadOut30mA``
     - 10 pF
     - output delay of ``res_valid`` and ``res_data`` -2 to 10 ns against
       the rising ``res_clk`` edge, which is their reference
   * - ``bist_done``, ``bist_fail``, ``alarm``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
     - asynchronous levels, sampled 1 us or more after they change
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``pix_clk``, ``host_clk``
     - ``sg13g2_IOPadIn``
     - driven as ``sg13g2_buf_4``
     - clocks and static levels

Every output was timed into 10 pF. That load is above the output pads' Liberty
capacitance limit but inside their delay tables, and sign-off lists those pad
pins with that reason. A heavier board load is outside what was timed.

The result link's data and clock leave through the same kind of pad, so their
pad delays largely cancel. Its budget counts from ``res_clk`` at the chip's own
pin. Skew between the ``res_clk`` and ``res_data`` traces on your board therefore
comes out of the receiver's -2 to 10 ns, and the traces should be matched.
Sample ``res_valid`` and ``res_data`` on the rising edge of ``res_clk``.

The status outputs come from registers and are bounded to one core period
inside the chip, with no budget against any clock. Treat them as levels for
slow logic.

Process monitor keep-out
------------------------

A square of 400 x 400 um in the north-east corner of the core is kept free for
a process monitor. It lies inside the core ring, north of the result pads. The
chip places no cells, macros, rows, routing or fill there on any layer below
TopMetal2, and its abstract obstructs Metal1 to TopMetal1 over it. The only
shapes of the chip above the keep-out are the east-west ``VDD`` and ``VSS``
straps of the core grid on TopMetal2. The TopMetal1 straps stop at its edge.

Your monitor must therefore fit below TopMetal2 and tolerate supply straps
passing over it. No pin of the chip reaches the keep-out, so the monitor's
connections are yours to make. The fill around the keep-out reaches 33%, which
keeps every 800 um density window that contains the empty keep-out above the
kit's 25%. A monitor with its own fill only raises that figure.

The corners of the keep-out move with the die outline. Take them from the GDS
of the release you integrate, not from a plot.

Test modes
----------

``test_mode`` and ``scan_en`` select one of three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - frames and host packets, and a command packet can start the memory test
   * - bist
     - 0
     - 1
     - memory test started from the pins, at 90 MHz
   * - shift
     - 1
     - 1 to shift, 0 to capture
     - scan, every domain clocked from ``clk`` at 25 MHz

Memory test
~~~~~~~~~~~

The memory test runs March C- on all twelve macros at once. You start it in
one of two ways:

- a command packet with data bit 3 set (opcode 0x3), in func mode,
- a rise of ``scan_en`` while ``test_mode`` is low, which is the bist mode.

A run takes at most 25,000 ``clk`` cycles (about 278 us at 90 MHz) from the
request to ``bist_done`` at the pin, and a request during a run is ignored.
``bist_done`` then stays high until the next request or ``rst_n``, and
``bist_fail`` is the OR of the twelve fail bits. The fail bit of each macro can
be read from ``BIST_RESULT`` (address 0x47) with a read packet. Sensor data
is dropped from the request until the first start of frame after the run, and
the model is initializing afterwards, as after a reset.

While the test runs every model macro makes one access per cycle, about 30
times its functional power. The chip's IR drop was judged at that power, and
your supply must carry it too.

Scan
~~~~

Four chains run from ``host_data[i]`` to ``res_data[i]`` (``i`` from 0 to 3),
each with at most 1,700 flip-flops. The flip-flops' scan enable is ``scan_en``
AND ``test_mode``, so ``scan_en`` alone never shifts the chip. In shift mode
the clock muxes take every domain onto ``clk``, clock gates are open and the
resets come straight from ``rst_n``. Hold ``rst_n`` high while you shift and
capture, since in this mode it clears the flip-flops directly.

Every macro enable is held low while ``test_mode`` is high, so scan never
writes an SRAM and the macros are tested by the memory test alone. The
synchronizers' first stages and the ``res_clk`` flop are kept off the chains.
The hand-off carries no scan chain description and no test patterns. The chain
order is in the netlist only.

Change ``test_mode`` only while ``clk`` is low and ``pix_clk`` and ``host_clk``
are low or stopped, because every clock mux switches on it and could otherwise
add a short rising edge. The bench changes it that way.

To leave scan, lower ``scan_en`` before ``test_mode``, because ``test_mode``
falling while ``scan_en`` is high starts a memory test. Then reset the chip
with ``rst_n``, since the flip-flops hold the last scan pattern.

IR drop
-------

Static IR drop is held to 3% of the supply per rail, in functional use and
during the memory test. The share is split between the levels:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 1.2 V
     - measured from
   * - chip (``noumea``)
     - 2.0%
     - 24 mV
     - the core ring at each core supply pad pair, with the banks as loads at their pins
   * - bank (``model_bank``)
     - 1.0%
     - 12 mV
     - the bank's own TopMetal1 supply pins

The 3% covers the grids from the core ring inward. The drop in the pad cells,
bond wires, package and board is outside it and is yours to budget. ``IOVDD``
and ``IOVSS`` feed no core logic and were not analysed, so neither the drop of
the I/O ring nor the simultaneous switching of the result pads is covered.

Hand-off views
--------------

``make handoff`` writes both levels' views into ``build/handoff/noumea`` and
``build/handoff/model_bank``, each folder with a ``SHA256SUMS`` list. It reads
the final databases of ``build/noumea`` and ``build/model_bank`` (set
``HANDOFF_CHIP_FROM`` or ``HANDOFF_BANK_FROM`` to take another build), and its
tool logs go to ``build/handoff_logs``.

.. list-table::
   :header-rows: 1

   * - view
     - chip
     - bank
     - how it is made
   * - layout
     - ``noumea.gds``
     - ``model_bank.gds``
     - Copied from the final GDS. The chip's already merges the bank's, the
       kit's cells, its fill and the seal ring. The kit's seal ring cell
       writes two labels on TEXT (63/0): a registration size with an area
       in the wrong unit (1.7e-05 sq mm for this 16.85 mm2 die) and "PDK
       version: Unknown", since it reads the version from a Git checkout of
       the kit. The GDS step takes both out, so the chip's GDS carries no
       text of the seal ring; the die size is in the pinout. Release 1.0's
       GDS (commit c928610) still holds both labels.
   * - abstract
     - ``noumea.lef``
     - ``model_bank.lef``
     - The chip's is written from the final database and must have a pin for
       each of its 46 ports. The bank's is the abstract the chip was built on.
   * - netlist
     - ``noumea.v``
     - ``model_bank.v``
     - Copied from the final netlist, with scan inserted. The chip's netlist
       instantiates ``model_bank`` ten times.
   * - parasitics
     - ``noumea.spef``
     - ``model_bank.spef``
     - Copied from the final stage's extraction.
   * - timing models
     - ``noumea_<corner>.lib``
     - ``model_bank_<corner>.lib``
     - One file per corner, each written in an OpenROAD session of its own so
       that no corner takes another's delays. The chip's models are of func
       mode and leave the board drivers out. They have no arcs to
       ``res_data`` and ``res_valid``, whose launch clock is made inside the
       chip, so time the result link from the SDC and netlist.
   * - constraints
     - ``noumea_<mode>.sdc``
     - ``model_bank_<mode>.sdc``
     - The project's SDC is read for each mode (func, bist, shift) on the
       routed layout and written out as plain SDC. A second session reads the
       written file alone and must find the same worst slack for every path
       group and port (at the slow corner for the chip).

``make handoff-test`` shows the view checks failing on copies with a port's
input delay, a LEF pin or a Liberty pin removed.

Release 1.2
-----------

Release 1.2 is release 1.1's die, with the same pins, pads and outline,
and two changes in its logic: the drift tracker's recovery rule and six
repairs at the pins. It is laid out anew by release 1.1's flow, and its
views are written by ``make handoff`` as release 1.1's. It has passed
sign-off at both levels (commit 4d1a4e9), but has had no release run of the
chip yet (see Open items).

The repairs change what a host of release 1.1 sees in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
   * - ``host_clk`` stopped after the edge that samples a packet's last
       nibble
     - the packet acts only at the next ``host_clk`` edge, so a host that
       gates its clock sends one more edge
     - the packet acts within 12 ``clk`` cycles of that edge
   * - ``pix_clk`` stopped after the edge that samples ``pix_fval`` low
     - the frame end, and so the end-of-frame packet, waits for the next
       ``pix_clk`` edge
     - the end-of-frame packet follows within the 2,000-cycle bound
   * - engine reset while an end-of-frame packet is sent
     - the rest of the packet's offset and alarm bytes read 0
     - the packet is sent whole
   * - engine reset within about 25 ``clk`` cycles of a line's first pixel
     - the line can get no packet at all
     - the line gets its code-7 fill, or its first pixel falls after the reset
   * - result link reset
     - ``res_valid`` and ``res_data`` can fall 5.56 ns before a rising
       ``res_clk`` edge
     - they change only a quarter period after a rising edge
   * - engine reset while entries flow
     - ``PIXELS_TAKEN`` and ``DROP_PIXELS`` can miss one or two counts
     - every count is kept

The register map gains one field, and nothing else moves:

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0 and 1.1
     - release 1.2
   * - ``DRIFT_CFG`` (0x04), bits 31:28
     - not stored, read 0
     - ``RECOVER_WINDOW``, the recovery window's half width in 16-count
       levels; 0 turns the recovery rule off
   * - ``DRIFT_CFG`` reset value
     - 0x0400_5000
     - 0x6400_5000

A host written for release 1.1 works on release 1.2 unchanged, with the
recovery rule on from reset. A host that writes ``DRIFT_CFG`` with bits
31:28 at 0 turns it off and gets release 1.1's behaviour, and a host that
needs to know the release reads ``DRIFT_CFG`` after reset. When status bit 4
of the end-of-frame packet stays set frame after frame, the scene is split
in a way that neither rule mends (an intruder under which the sensor
drifted, or one that arrived while the model was still settling). An engine
reset mends it: bit 4 is still set in the initializing frame after the
reset, and clears in the next.

Open items
----------

Release 1.2 (commit 4d1a4e9) has passed sign-off at both levels on this
machine (``make signoff``: the chip SIGNOFF PASS, 30 passed; the bank
SIGNOFF PASS, 28 passed; 47 own steps passed; run record Release 1.2: new
layout with the pin repairs, Whole sign-off of commit 4d1a4e9). What it
leaves open or thin:

- The chip has no release run of release 1.2 (``signoff run --release``);
  the bank's passed.
- The same commit builds another layout on a machine whose processor lacks
  AVX2 and FMA, since glibc's maths functions then take their baseline
  variants. A trial of that layout on this machine (run record, Trial: the
  maths of another machine) gave commit c54993a's -0.417 ns setup miss on
  bank 4's read data exactly as two other machines' clean runs had, and at
  commit 4d1a4e9 setup +0.641 ns and hold +0.101 ns at fast; it has had no
  DRC run and no whole sign-off run. The flow does not pin the maths
  variants.
- In shift, the ``res_clk`` output meets its port budget against the scan
  clock by +0.029 ns at slow (release 1.1: +0.501 ns), in both layouts.

These points have not been shown by any run:

- an order between ``VDD`` and ``IOVDD`` at power-up,
- a cell fault planted in a single macro that sets exactly that macro's fail
  bit, in the project's bench (the bench makes its faults from the pins, and
  they fail all twelve macros together, while a run outside the bench, in
  Memory test and scan shift results, showed it on the RTL for one model macro
  and one tile macro),
- the drop of the I/O ring and simultaneous switching of the output pads,
- test patterns for the scan chains.

Measured figures
----------------

Unless a row names another run, the figures come from release 1.2's whole
sign-off run of both levels (``make signoff`` at commit 4d1a4e9).
Timing by mode and corner, the port budgets and the IR drop of both levels
are listed in full in the run record Sign-off excerpts, which ``make
report-excerpts`` wrote in that run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 4,356.00 x 3,867.36 um (16.85 mm2), core 3,615.84 x 3,126.06 um
     -
   * - setup at slow, func and bist
     - +0.593 ns (bank 8's read data into ``u_update``)
     -
   * - setup at slow, shift
     - +0.029 ns (the ``res_clk`` output against the scan clock)
     -
   * - hold
     - +0.129 ns at fast, +0.239 ns at typical, +0.227 ns at slow, worst of every mode
     -
   * - slew and capacitance
     - every pin within Liberty's limits at every corner
     -
   * - static IR drop, chip, banks at 16 mW each
     - ``VDD`` 1.38% (16.5 mV), ``VSS`` 1.22% (14.7 mV)
     -
   * - static IR drop, bank
     - ``VDD`` 0.015%, ``VSS`` 0.014% in func, ``VDD`` 0.032%, ``VSS`` 0.020% in the memory test
     - release 1.1, bank signoff_full, ``make bank-ir`` (the same bank layout)
   * - power at typical, bench workload
     - 213.4 mW estimated, with the banks counted at 16 mW each
     -
   * - memory test
     - 20,518 cycles, all twelve macros pass
     - bench, in the bank's sign-off
   * - scan chains
     - 1,673, 1,434, 1,556 and 1,555 flip-flops, 0 mismatches in the shift
       simulation
     - ``make chip-scan-shift``
   * - flat timing
     - setup +0.608 ns at slow in func and bist, +0.029 ns in shift, hold
       +0.129 ns at fast
     - ``make flat-timing``
