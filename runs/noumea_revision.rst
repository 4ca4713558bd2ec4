Revised floorplan: first routed chip
====================================

Run ``noumea_r2`` (flow commit e972151) took the revised floorplan from the
frozen RTL's netlist through detailed routing, the ECO and the final stage.
It was run to judge the floorplan before the release run, and it decided
three changes to the flow.

Placement and global route
--------------------------

Utilization read 52.0% at placement. The worst read path of every bank row
improved by about 2 ns at placement (``runs/noumea_readpath.rst``), and the
global stage ended at +0.145 ns of setup on its own routes after two repair
rounds, without overflow.

Logic in channel C
------------------

The placer had put 4,115 cells in channel C, 2,991 of them away from row 3's
pins: parts of the clutter classifier and of the host register read-back,
halfway between channel A and the tile macros in the south-east slot. Their
nets to channel A crossed row 2 behind 1x cells::

     2    0.769    4.847    3.179   12.639 ^ place8636/X (sg13g2_buf_1)
     5    0.760    4.768    3.093    6.993 ^ _25237_/Y (sg13g2_inv_1)
     1    0.678    4.256    3.072   13.866 ^ _25619_/X (sg13g2_a21o_1)

Channel C now takes cells only in its lower 40 um, along row 3's pins
(``flow/noumea/floorplan.tcl``). On the next placement channel C's upper part
held no cell and its lower band 295, all of them the banks' interface.

Routes that the detailed router followed
----------------------------------------

The routing stage routes globally again before detailed routing, and its
routes were not the global stage's: they read -2.02 ns where the global stage
had ended at +0.145 ns. The detailed router followed them, and after
extraction (the flow's own, now equal to sign-off's) the routed chip read
-4.97 ns, TNS -23.81 ns. The ECO took it to -1.64 ns, TNS -6.18 ns, by
upsizing 186 weak buffers and repairing the rest. The worst remaining net
was bank 9's ``bank_rdata[3]`` after its first buffer::

     1    1.066    0.195    0.332    3.443 v wire14491/X (sg13g2_buf_8)
     1    0.179    2.543    4.591    8.033 ^ _30608_/Y (sg13g2_nor4_2)

It ran 6.0 mm for a 0.8 mm crossing: from channel C east, down corridor 2
to channel B, east along channel B to the spine, up the spine and back west in
channel A. The routing stage now repairs setup on its own global routes, in
the same rounds as the global stage, before the detailed router starts.

Timing-driven placement aborted
-------------------------------

With channel C blocked, timing-driven placement aborted three times in its
second timing iteration, with one thread as with eight, on an out-of-range
index in OpenSTA's required times (OpenSTA issue 398, open). The placer now
keeps none of the timing iterations' repairs (``-keep_resize_below_overflow
0``), which placed the chip at 52.1% utilization with the worst read path at
+0.51 ns (placement estimate).

Clock tree
----------

On the routed chip the own clock-tree check read 0.658 ns of register skew
at slow (0.930 ns on the frozen chip) and the banks' clock pins at 1.755 to
2.234 ns (0.479 ns spread, against 0.671 ns), with banks 7 to 9 earliest.
The macros' tree now pairs banks on a leaf, and the ECO balances late and
early leaves on the extracted arrivals.

.. list-table::
   :header-rows: 1

   * - stage of ``noumea_r2``
     - setup WNS (ns)
     - TNS (ns)
   * - global route, after repair
     - +0.145
     - 0
   * - routing stage's own global routes
     - -2.02
     - -11.34
   * - routed, extracted
     - -4.97
     - -23.81
   * - after the ECO (flow's final report, slow)
     - -1.64
     - -6.18

Capture registers at their pads
-------------------------------

The release run's placement gathered the logic in
the middle of channel A. The sensor's capture registers and FIFO write side
did not sit at the west end of channel A, and the host's capture registers
not in channel B; sign-off's port budgets on ``pix_*`` and ``host_*`` are met
there all the same. Holding the registers of each link's clock in an
inclusive region at its pads (689 ``clk_pix`` registers at the west end of
channel A, 101 ``clk_host`` registers in channel B, 11 ``clk_res`` registers
at the east end) made the global placer diverge at its first iteration::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

A smaller initial density penalty (1e-5) diverged the same way. The regions
were left out of the release run and of the closure run. In the closure run's
placement the 687 ``clk_pix`` registers of ``u_sensor`` stood at x 1,290 to
1,681 um (10th to 90th percentile), one bank column east of the west end of
channel A (x 380 to 1,186 um).

Second attempt: set by hand and held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/noumea/place.tcl`` now sets those 687 registers, sorted by name, on the
24 rows nearest ``pix_clk`` between banks 0 and 3 (x 400 to 1,167 um, y 2,381
to 2,472 um) with one free site for each used one, marks them FIRM through
global placement and frees them for legalization. Placed on the closure
layout's power grid and timed at slow with placement parasitics
(``estimate_parasitics -placement``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - placement
     - ``u_sensor`` registers, x and y (10th to 90th percentile)
     - worst ``clk_core`` setup, TNS
     - worst ``pix_*`` setup, hold
   * - closure run
     - 1,290 to 1,681 um, 2,187 to 2,459 um
     - -0.572 ns (``rst_n`` of bank 2), -0.86 ns
     - 6.437 ns, 1.814 ns
   * - sensor registers held
     - 485 to 1,107 um, 2,391 to 2,463 um
     - +0.349 ns, 0
     - 6.831 ns, 1.497 ns
   * - sensor and host registers held
     - 485 to 1,099 um, 2,383 to 2,459 um
     - -5.658 ns (inside ``u_clutter``), -81.66 ns
     - 6.831 ns, 1.497 ns

The placer converged in both trials. Holding the 99 ``clk_host`` registers of
``u_host`` in channel B as well (on the 7 rows at the south edge, 400 um wide,
centred on ``host_clk``) pulled part of the host's core-side logic across rows
2 and 3 (``u_host`` registers from y 384 to 2,236 um), and repair buffers
chained on the long nets; that trial is left out, and the host receiver stays
where the placer puts it, in channel A.

The sensor trial went through the whole flow as commit 6401d38 (record
``runs/noumea_sensor_hold_run.rst``). Its layout passed every sign-off check
but ``record`` in a release run, but its own ``make signoff`` lost the chip's
sign-off to memory exhaustion, so the placement was taken back out (commit
c976800). It was put back (commit c928610), and a clean ``make signoff`` of
that commit, alone on the machine, signed the layout off at both levels
with the same final DEF and netlist as the trial (same record, last
section). The signed-off layout now has the sensor's registers at the west
end of channel A; ``runs/noumea_placed.png`` is its placed chip with its
cells. The host receiver stays in channel A.

Host receiver in channel B: second and third attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were run on the placement of the sensor-hold rerun (commit c928610,
the same ``pdn.odb``), with ``flow/noumea/trials/place_host_receiver.patch``
applied to the placement script: the host's ``clk_host`` registers, less
those excluded, set on the rows at the south edge of channel B, 400 um wide
and centred on ``host_clk`` (x 1,670 to 2,070 um), and held through global
placement as the sensor's are. The later stages ran unchanged up to global
routing. Placement figures are from
``flow/noumea/trials/placement_estimate.tcl`` (slow, ideal clocks).

.. list-table::
   :header-rows: 1

   * - placement
     - registers held in channel B
     - worst ``clk_core`` setup at placement
     - global routing
   * - sensor-hold rerun (signed off)
     - none
     - +0.349 ns (``rst_n`` of bank 7), 0 of the 2,000 worst below 0
     - 0 overflow, 5.88 m
   * - second attempt
     - 57: all but ``held_*`` (the 40-bit packet handed to the core, its
       toggle and error flag)
     - -0.661 ns (``rst_n`` of bank 9), 8 below 0
     - 7,538 overflow after 50 extra iterations (5,206 on Metal3), 6.80 m;
       stopped (GRT-0116)
   * - third attempt
     - 5: the capture registers ``data_in`` and ``valid_in`` only
     - -0.510 ns (``rst_n`` of bank 2), 1 below 0
     - 0 overflow, 5.94 m; after its repair, setup +0.02 ns (bank 1's read
       data into ``u_update``) against +0.49 ns on the signed-off layout

In the second attempt the 40 ``held_packet`` registers followed the
receiver to the south edge (y 393 to 461 um), and the host's core side
(578 registers) spread from y 393 to 2,298 um, through the spine lane
between rows 2 and 3 (``packet_address`` at y 1,153 to 1,368 um). The
packet's fan-out into the command decoder and the read-back paths then
crossed both bank rows, which added 0.92 m of wire.

In the third attempt only the capture stage moves. The deserializer, the
hand-off and the core side stay in channel A (``packet_shift`` at y 2,192
to 2,374 um), the five capture registers drive 1.8 mm to them at
``clk_host``'s 40 ns, and the chip routes globally without overflow. Its
setup at global routing fell by 0.47 ns on the banks' read paths, which the
capture registers do not touch: global placement settled the core
differently around them. It was not carried through routing and sign-off.
The host receiver as the plan has it, with its hand-off to the core, did
not fit in channel B in the first two attempts; the third holds only its
capture stage and is the candidate for a full run.

Congestion of the closure rerun
-------------------------------

``runs/noumea_congestion.png`` is the global router's congestion over the
global-route database of the closure rerun (``make signoff`` from a clean
checkout of 36daf97, whose final DEF and netlist are byte for byte those of
the closure run), drawn by ``scripts/congestion_picture.tcl`` at 5 um a pixel
and reduced to 700 pixels with ImageMagick's ``convert -resize 700x -colors
64``. The banks read full, since nothing routes over them. The densest areas
are the middle of channel A, where the logic gathers, and the whole length of
channel C, whose horizontal tracks carry the read data of banks 7 to 9 to the
corridors and the spine; the corridors themselves read near full. The global
router ended without overflow after its extra iterations (Metal2 to Metal5 at
17.3, 17.2, 9.2 and 7.9% of their resources). The earlier picture, from the
release run's database, looked the same.
