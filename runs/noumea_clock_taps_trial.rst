Clock skew: its causes on the final layout, and a tap trial at the tree
=======================================================================

The own clock-tree check fails on the signed-off layout: ``clk_core``
register skew 0.940 ns at slow against the plan's 0.5 ns, and the ten
banks' clock pins spread over 0.822 ns against 0.25 ns (clean ``make
signoff`` of commit c928610, reading sign-off's slow extraction). This
record reads where the spread comes from and tries one remedy at the
clock-tree stage. The remedy was not carried through routing, so it changes
no figure of the signed-off chip.

Where the spread comes from
---------------------------

Read at slow in func mode on sign-off's final netlist and slow extraction,
as the own check reads them. Arrivals of the 3,545 ``clk_core`` register
clock pins (lockup latches and the ``res_clk`` flop apart, as in the
check):

==========  =========
share       by
==========  =========
1%          2.698 ns
5%          2.714 ns
50%         2.786 ns
90%         2.892 ns
95%         3.110 ns
99%         3.388 ns
latest      3.516 ns
==========  =========

The earliest is ``u_region.alarm_minimum[7]`` at 2.576 ns. The 173
registers more than 0.35 ns after the median are 142 of ``u_region`` (tile
ports, tile tests and the segment registers beside them) and 31 of
``u_bist``, all in channel B. Tracing the clock paths
(``flow/noumea/trials/clock_trace.tcl``) shows three causes:

- Channel B's clusters hang on long wires. The register tree's last
  level stands in channel C, since no rows lie over the banks, and
  ``u_region.u_tile_test0.address[0]`` gets its clock from
  ``clkbuf_7_81__f_clk_in_regs`` at (3,444, 2,075) um at 2.599 ns, then
  over 1.2 mm of wire with one repeater and a pin buffer at 3.422 ns.
- The BIST clock gate hangs at the end of the banks' tree. Its ``CLK`` is a
  load of ``clknet_2_3_1_clk_in`` at 2.385 ns; the gate (``sg13g2_slgcp_1``)
  takes 0.53 ns and its own two-level tree 0.61 ns, so ``u_bist.row[0]``
  is clocked at 3.516 ns.
- The banks far from the banks' tree's root get chains of wire
  repeaters. Banks 0, 1, 2, 5 and 6 are clocked at 2.34 to 2.40 ns, bank 5
  straight from ``clkbuf_2_0_1_clk_in`` (2.279 ns at its output). Bank 7
  hangs two repeaters and a pin buffer further, at 3.163 ns; banks 3, 8
  and 9 sit at 2.91 to 2.95 ns. The tree's root buffer ``clkbuf_0_clk_in``
  is reached from the pad-side repeater over 1.3 mm of unrepeated wire
  (slew 0.717 ns, 0.37 ns of delay), which every bank shares.

Trial: taps by measured arrival
-------------------------------

``flow/noumea/trials/clock_taps_trial.tcl`` builds the tree from the
``scan.odb`` of that run (the same as the sensor-hold run's of 6401d38)
with the options of ``cts.tcl``, then
(``flow/noumea/trials/clock_taps.tcl``):

- hangs every bank more than 0.12 ns off its aim on a new buffer at its
  pin. That buffer is fed through a tap buffer beside the tree net whose
  arrival, plus 0.35 ns per mm of wire, comes nearest the aim. The aim is
  the registers' median less 0.64 ns, the plan's lead of a bank's pin over
  its registers;
- hangs the BIST gate the same way, aimed at the registers' median;
- gathers the register groups more than 0.12 ns late by region (500 um
  single linkage) and gives each region a subtree of its own (a buffer for
  each eight groups, one above them), hung the same way;
- repeats the new wires (``repair_clock_nets``), measures again, and moves
  each tap whose result is more than 0.12 ns off its aim, with the last
  error added to its estimate.

Arrivals are the placement estimates at slow, before any setup or hold
repair. They run about 0.75 ns later than the routed and extracted
arrivals above (median 3.537 against 2.786 ns), so only the spreads
compare.

==========================  =================  ==================
figure (placement, slow)    tree as built      after the taps
==========================  =================  ==================
banks' clock pins           2.601 to 3.491 ns  2.790 to 2.942 ns
bank spread                 0.890 ns           0.152 ns
registers, 5% to 95%        3.422 to 4.076 ns  3.443 to 3.651 ns
registers, 1% to 99%        3.402 to 4.220 ns  3.430 to 3.937 ns
register skew               0.972 ns           1.358 ns
==========================  =================  ==================

The banks meet the plan's 0.25 ns in two rounds. The registers' bulk
narrows from 0.654 to 0.208 ns, but the extremes move apart:

- Channel B's region (50 groups) comes out up to 0.79 ns late at its far
  corner (4.322 ns). Its subtree keeps the original tree's 0.8 mm repeated
  wire from ``wire19747`` in channel C down to the clusters it feeds,
  because that repeater also clocks one register itself and so moves as a
  group.
- A region of one group at the east end of channel C lands 0.57 ns early
  (``u_region.end_state[3]`` at 2.964 ns): its estimate of 3.588 ns missed
  by 0.62 ns, and no tree net gives the correction a better choice.

What it decided
---------------

Tapping the banks by measured arrival is sound and converges. Registers
need channel B to get a tree of its own rooted at a chosen tap: a
subtree built over the sinks' own positions, not over the heads of the old
tree. The estimate also needs the routed parasitics, since placement
estimates differ from the routed arrivals by 0.75 ns. None of this went into
the flow, and the clock-tree check stays failed (signoff/pending,
clock_tree).
