Release 1.2: the drift recovery ECO
====================================

Release 1.2 adds the drift tracker's recovery rule (review row R29; plan,
Release 1.2) to release 1.1 as an ECO. The frozen RTL, bench, model,
constraints and flow scripts are release 1.1's; the change is three patches
in ``eco/``, and ``flow/noumea_eco`` patches release 1.1's routed database
(``build/noumea/final.odb``, the database of commit 8a65215's clean run).

The runs below were made from the working tree of the commits that follow
7186a49, on release 1.1's build of the clean run, one stage at a time. No
ECO database has passed sign-off yet, and the clean ``make signoff`` of a
release 1.2 commit has not been run.

The patched copy
----------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json``
to ``build/eco`` and applies the three patches there. On that copy:

- the model's recovery check (``make eco-model-check``): 18 passed, 0
  failed; a -200 step with the reset configuration is 99% labelled 0 or 1
  by frame 5 (F = 5), the +800 cover over 80% of the frame holds the offset
  for 20 frames and the frame after it is 100% background. With the rule
  taken out (``make eco-model-check-test``) 13 of its 18 cases fail.
- every release 1.1 expected stream is what the patched model writes, and
  so is the new run's (``make eco-cases-check``).
- ``signoff run signoff/noumea_eco.toml --only lock,design,bench``: the
  bench's 12 runs pass, 39.4 s of simulation together, the new run
  drift_recovery included. On the frozen RTL that run fails (frame 5: 0 of
  81,920 pixels labelled 0 or 1).
- with coverage and mutants: coverage passes, and mutants pass with 4
  survivors in control logic, none in the drift tracker.

The ECO stage
-------------

``make eco-patch`` compares the two RTL versions register by register with
Yosys and patches the changed logic into release 1.1's database
(``flow/noumea_eco/changed_registers.py``, ``cone_diff.py``, ``patch.tcl``,
``patch_route.tcl``). Its estimate, before any layout was touched::

   changed_registers: 10573 proven, 197 unproven signal bits, 43 new wires
   cone_diff: 1327 synthesis buffers left out of the copy
   cone_diff: 83 changed sinks on existing instances, 239 new flops, 4090 gates to copy, 115 gate outputs reused

The stage then reported (trial A, the database judged below)::

   patch: 4090 gates, 239 flops, 83 changed pins from build/noumea_eco/patch_cones.tcl
   patch: 4329 cells created, 0 tie cells, 83 pins moved
   patch: 821 cells removed with the logic that they served
   patch: 16 new flops on existing leaves, 30 new leaf buffers
   patch: 235 new flops of tree clk_in stitched into chain 1 between u_core.u_drift.last_change\[3\]$_DFFE_PN0P_ and u_core.u_drift.quotient\[7\]$_DFFE_PN0P_
   patch: 4 new flops of tree u_core.clk_host stitched into chain 0 between u_core.u_host.packet_shift\[32\]$_DFFE_PN0P_ and u_core.u_host.packet_shift\[34\]$_DFFE_PN0P_
   patch: 296 inputs moved to a nearer buffered copy of their signal
   scan: chain 0 of 1633 flops from host_data[0] to res_data[0]
   scan: chain 1 of 1587 flops from host_data[1] to res_data[1]
   scan: chain 2 of 1492 flops from host_data[2] to res_data[2]
   scan: chain 3 of 1492 flops from host_data[3] to res_data[3]
   patch: 4838 nets to route, listed in build/noumea_eco/patch_nets.txt

The chain that held 1,352 flops (chain 1 in the scan stage's numbering)
holds 1,587, within the 1,700 limit.

``make eco-final`` extracts the patched database, repairs it in func mode
(``flow/noumea_eco/repair.tcl``), runs release 1.1's shift round
(``flow/noumea/eco.tcl``, round 3) and its final stage; ``make eco-gds``
streams, fills and seals the GDS with release 1.1's ``gds.py``.

What failed on the way
----------------------

Each of these stopped or spoiled a trial of the stage, and the fix is in the
committed scripts:

- A structural comparison of the two synthesized netlists marked 6,656 pins
  in every unit as changed, since ABC maps unchanged logic differently once
  any of it changes. The changed registers now come from an equivalence
  check of the two RTL versions, which leaves the 83 data pins of
  ``u_drift`` and the new flops.
- Synthesis named some persisting flops differently: four ``step_limit``
  bits became numbered flops, and reset-to-one flops drive numbered nets
  whose numbers differ between the runs (one false match named
  ``u_core.u_host.drift_cfg[14]`` twice). Flops are now matched by the
  named net that they drive.
- Clock leaves of the ``u_drift`` area were full: 409 leaves of the
  register tree carry 8 sinks each, Liberty's fanout limit, with 94 spare
  places in all. New leaf buffers (copies of a sibling's ``sg13g2_buf_16``)
  first hung on a bank's delay chain, on a trunk line and below other
  leaves; they now go only on a net that drives leaf buffers alone. The
  host clock tree has no such net with room, so three of its new flops sit
  on sibling leaves 102 to 117 um away.
- The first routing of the patch left 26 shorts of ``rst_n_in`` with bank
  9's obstruction on Metal3: a new gate read the reset pad's net, whose
  whole route was redone. New inputs now take the nearest buffered copy of
  their signal, and the route is clean.
- A global route of the patch without the routing stage's layer
  adjustments ran for over 15 minutes in maze routing and was stopped; with
  the adjustments it takes about a minute.
- Release 1.1's func ECO rounds re-aim the banks' clock stages under names
  of their round (``clkbuf_delay_bank6_eco2_0``), which release 1.1 already
  holds; round 2 run again stopped with DRT-0073. ``repair.tcl`` is that
  round without the clock moves.
- Marking release 1.1's cells dont_touch to keep them in place stopped the
  resizer (RSZ-3006, ODB-0370). ``repair.tcl`` now keeps a resize of a
  release 1.1 cell only where the new size fits at its place, and locks
  every release 1.1 cell while legalizing.
- Release 1.1's shift round upsized 11 of release 1.1's ``sg13g2_buf_1``
  cells near the patch, whose slew the new loads had taken past 1 ns, and
  moved them when legalizing (frozen placement: 11 changes, cells_moved
  11). ``repair.tcl`` now relieves every release 1.1 buffer past 0.8 ns
  with a new 16x buffer at its output (139 on the next run), after which
  the shift round upsized none. That database was not judged by sign-off.

Sign-off of trial A
-------------------

Trial A is the database of the first complete pass (patch with the routes
of a second session, ``repair.tcl``, release 1.1's shift round and final
stage, GDS), judged by ``signoff run`` of a copy of
``signoff/noumea_eco.toml`` that points at it. It passed lock, design,
size, structure, crossings, antenna, electrical, slack, bench, corners,
placement, grid, constrained, exceptions, clocks, sdc, coverage, macros
and mutants (19 checks). Its DRC had not ended when this record was
written. It failed:

- routing, parasitics and LVS: 4,282 of the patch's nets open, for
  example ``eco_drift_net_170 (eco_drift_1093/B on Metal1 ... does not
  reach eco_drift_994/Y)``. The patch's routes were made in a second
  session that marked its nets by taking a pin off and back; the router
  routed none of the new nets, and the detailed router, with no guides for
  them, reported 0 violations. Its slack figures therefore leave those
  nets without parasitics.
- equiv: ``7 of 4586 registers' next states differ from the synthesised
  netlist``: ``drift_state[0]``, ``drift_state[2]``, ``last_change[0]`` and
  ``readback_data[28]`` to ``[31]``. The RTL comparison proves them equal,
  but synthesis recoded the drift tracker's state machine and, in release
  1.1, folded ``DRIFT_CFG`` bits 31:28 to 0 ahead of the read-back
  registers. Gate simulation of the final netlist (8 of 24 runs), rtl,
  power and ir (the workload fails on the final netlist) fail with them.
- frozen and goals: 11 release 1.1 cells moved (above).

Since then, and not yet judged by a sign-off run:

- ``cone_diff.py`` takes as changed a flop whose structure differs and
  which reads a new flop or sits in a unit whose existing registers
  changed. Its estimate now names all seven registers: 230 changed pins,
  239 new flops, 4,756 gates to copy.
- Trial C ran the committed ``patch.tcl`` (with the global router's layer
  adjustments lowered to 0.3 on Metal2 and Metal3 and ``-allow_congestion``,
  in a scratch copy) on the new estimate::

     patch: 4756 gates, 239 flops, 230 changed pins from .../patch_cones.tcl
     patch: 4995 cells created, 0 tie cells, 230 pins moved
     patch: 1706 cells removed with the logic that they served
     patch: 5678 nets to route

  The chains came out as in trial A (1,633, 1,587, 1,492 and 1,492).
- The patch stage routed its changed nets globally in its own session, as
  release 1.1's timing ECO does. That incremental global route did not
  finish in any run: two runs of the earlier stage were stopped after 15
  and 25 minutes in the router's maze routing, and trial C's after about
  30. A full global route of trial A's patched database (trial B, scratch)
  took about a minute for each of its extra passes against overflow and had
  not ended after 45 of the 50.

Why the patch did not route
---------------------------

Three causes, found on scratch copies of the committed stage (trials D and
E, with the committed cone set):

- The database keeps the global router's layer adjustments of release
  1.1's routing stage. A global route on release 1.1's final database
  reported the same derated resources (Metal2 67.8%, Metal3 52.3%) whether
  or not the session set them; setting 0.0 gave the full tracks. On a
  routed database the router counts the release's detailed routes as usage
  and skips their nets (``Routed nets: 0`` on the unpatched database), so
  the adjustments, which stand for the detailed router's pin access at the
  routing stage, came on top of real usage. The patch's nets then found
  capacities of 3 to 17 tracks across the ``u_drift`` area and overflowed
  (3,508 after two passes, every edge listed naming patch nets).
- The averaging put the whole patch in one clump where the replaced logic
  had been. Bins of 50 um around ``u_drift`` held new cells of about 2,000
  um2 out of 2,100 to 2,300 um2 of cells in all, over 80% of the bin.
- The router's incremental mode, in the session that made the edits, ran
  on one thread: with the adjustments at 0.15 (trial F) it had spent over
  4 minutes on the patch's nets without ending and was stopped.

Ripping up every net with a pin within 20 or 60 um of the patch (10,206 and
13,728 nets) did not cure the first cause: both were still overflowing after
22 passes of 10 to 35 s. With the patch's nets alone routed in a session of
their own, 0.0 on every layer routed without overflow in 5 passes (10 s,
987,264 um of wire) and 0.15 in 21 passes (1 min 4 s, 1,161,576 um).

The committed stage now:

- spreads the new cells after the averaging: the rows are cut into bins of
  20 um by four rows, and each new cell takes the nearest bin whose cells,
  old and new, stay at or below 60% of its row area (``patch: 4215 of 4995
  new cells spread to a bin under 60% of its row area, the furthest 469 um
  from its place``);
- takes the wires off the changed nets at the end of the patch stage and
  routes them in the routing stage's own session: a global route at 0.15 on
  Metal2 to Metal5, then the detailed router.

Detailed routing of the patch
-----------------------------

The global route of the patch's nets then took 14 to 25 s without overflow,
but the detailed router converged slowly. Its violations after each pass,
on the same placement:

=====  ======================================  ======  ======  ======  ======  ======  ======
trial  nets routed                             0       1       2       3       4       5
=====  ======================================  ======  ======  ======  ======  ======  ======
G      5,681 (the patch's)                     29,305  12,599  12,038  5,199   3,875   3,434
H      7,512 (and release nets within 0.3 um   25,480  9,451   8,267   --      --      --
       of a new pin on Metal1 and Metal2)
I      8,836 (and release nets on Metal1 to    26,057  10,401  9,531   ...
       Metal3 over a new cell)
=====  ======================================  ======  ======  ======  ======  ======  ======

Release 1.1's routing stage, which routed every net, went from 14,270 to
2,040, 1,596, 25 and 0. G took 4 to 11 minutes a pass. H was stopped after
its second pass to free its cores. Freeing the release's wires by the new
cells (H, I) lowered the first passes by about a fifth, not more, so the
wires of release 1.1 that the router may not move are not the main cause.

The detailed router's report after I's second pass (trial K, a copy of I
that wrote a report each pass) named the cause: 8,443 of its 10,401
violations were on Metal2, 7,937 of all were shorts, and 6,189 of those on
Metal2 were between two nets routed in this session. They lay around the
patch's centre (2,887 in the 200 um square at x 2,400, y 2,200 um, and
most of the rest in the squares beside it). The global route at 0.15 on
Metal2 had sent more wire there than Metal2 holds beside the new cells'
pins. At 0.4 on Metal2 and 0.3 on Metal3 (committed), with the same
placement and the same 8,836 nets (trial L), the detailed router went
22,359, 3,993, 3,372, 636, 312, 233, 178, 93, 51, 51, 19, 19 and 0 in 13
passes (33 minutes).

Trial L then repaired 51 antenna nets with diodes and routed again (2,676,
367, 349, 209, 191, 137, then 2 for ten passes: two shorts of
``eco_drift_net_3088`` with VSS on Metal2), and the session ended without
a message in the 16th pass. Trial M repaired antennas on the global routes
first, as release 1.1's routing stage does (54 nets): the detailed router
then stopped at once with ``[ERROR DRT-1231] Pin _37438_/X does not have
access point`` and four more such pins beside new diodes. The committed
stage routes first and saves the routed database
(``patch_routed.odb``) before its antenna rounds. Trial N ran it and
repeated trial L's route pass for pass (22,359, 3,993, 3,372, 636 ... 0),
as the router does at a fixed thread count.

Timing of the spread patch
--------------------------

Trial P took trial N's routed database before its antenna rounds, filled
it and ran the rest of ``make eco-final`` by hand in a scratch folder
(``flow/noumea/extract.tcl``, then ``flow/noumea_eco/repair.tcl``). On the
extracted routes the func repair round read::

   worst slack max -20.83
   worst slack min -2.33
   tns max -3803.38

and after its repairs (33 buffers and inverters upsized; 190 release 1.1
outputs relieved by a new 16x buffer; 109 new 16x buffers at patch outputs
and 90 new 8x buffers taking loads off patch nets; the resizer's 238
buffers in 100 nets, 23 and 477 cells resized; 8 hold buffers)::

   worst slack max -8.33
   worst slack min 0.10

Trial A, whose patch sat in one clump, read +0.238 ns at slow after the
same stages. The worst path before repair ran from
``u_core.u_drift.recover_window[1]`` through 17 new gates to
``staged_window_count[2]`` in 30.6 ns of data path: single-strength gates
(``sg13g2_xor2_1`` driving 0.451 pF at 5.8 ns of slew, ``sg13g2_nand2_1``
driving 19 loads) across the spread. The greedy spread sends each cell to
the nearest bin with room from its own averaged place, so neighbours on a
logic chain land in different directions, up to 469 um apart; and the
synthesis buffers that the patch leaves out (1,601) would have driven those
wires. The engine reset's new fan-out (``eco_drift_519``, a
``sg13g2_a21o_1``, 227 loads, 12.7 ns of slew) was the worst recovery path
(-7.387 ns).

The spread makes the patch routable but not timeable, so no database of
this stage went on to the shift round, the final stage and sign-off.

Trial Q (scratch) judged the spread at placement, on placement estimates
at slow in func mode (``estimate_parasitics -placement``), with the global
placer in place of the greedy spread: ``global_placement
-skip_initial_place -density 0.7`` with every release 1.1 cell FIRM, then
the stage's own legalization. The same script then ran ``repair_design``
and ``repair_timing -setup`` on each database:

=======================================  ==================  ==================
figure                                   greedy spread (I)   global placer (Q)
=======================================  ==================  ==================
design wire length (HPWL, million um)    4.58                4.15
worst slack / TNS, as placed (ns)        -7.59 / -2,012      -5.74 / -1,258
after ``repair_design``                  -7.92 / -332        -0.60 / -2.03
after ``repair_timing -setup``           -0.52 (313          +0.11 (6 buffers,
                                         buffers, 345        9 resized)
                                         resized)
hold, as placed (ns)                     +0.43               +0.15
=======================================  ==================  ==================

The global placer took 77 s (404 iterations). The committed stage now
spreads with it at a density of 0.7. Buffering the new nets before routing
is not in the stage yet: ``repair_design`` on the whole database also
touches release 1.1's nets, and the stage has no way yet to keep it to the
patch's. ``make eco-patch`` with the committed stage (run R, in
``build/noumea_eco``) then reported::

   patch: 4995 cells created, 0 tie cells, 230 pins moved
   patch: 1706 cells removed with the logic that they served
   [INFO GPL-1001] Global placement finished at iteration 404
   patch: 5678 nets to route, and 2564 nets of release 1.1 whose wires crossed a new cell, listed in build/noumea_eco/patch_nets.txt
   patch: 5024 cells added, 1708 removed (listed in build/noumea_eco/patch_removed.txt), 8242 nets to route

Its global route took 12 s without overflow (the greedy spread's 1 min 7 s),
and its detailed route went 11,104, 2,171, 1,818, 64 and 0 in five passes
(the greedy spread's took 13). The antenna check then found 28 nets, which
the stage repaired with diodes and routed again in the same session (980,
108, 76 ... 0), then 2 more nets (295, 11, 2, 0), after which
``check_antennas`` found none, and the stage wrote ``eco_1.odb``. One
removed scan path buffer differs from the greedy spread's patch, and the
except list was written again from this run.

``make eco-final`` then started on it. ``repair.tcl`` read, on the
extracted routes before its repairs::

   worst slack max -7.18
   worst slack min -2.32
   tns max -1746.47

(the greedy spread's routed patch: -20.83, -2.33, -3803.38). After its
repairs (12 buffers and inverters upsized; 147 release 1.1 outputs relieved
by a new 16x buffer; 93 new 8x buffers taking loads off patch nets; the
resizer's 217 buffers in 83 nets, 5 and 15 cells resized) it reported::

   worst slack max 0.11
   worst slack min 0.10

These two figures are the round's own, on its estimates for the nets that
it changed, before it routes them; the greedy spread's round reported -8.33
and 0.10 at the same point. The rest of ``make eco-final`` then ended (exit 0):
the round's detailed route of its changes ended at 0 violations, release
1.1's shift round read +0.50 ns setup and +0.11 ns hold in shift mode on
the extracted round-2 routes and rerouted 54 nets to 0 violations, and the
final stage's report read::

   worst slack max -0.34
   worst slack min -2.32
   tns max -1.04

Those paths had not been read when this record was written: the hold
figure equals the one that the func round read before its repairs, so it
may be a check that the func round does not repair, and the setup miss
came after the func round's own +0.11 ns estimate. The GDS and the ECO's
sign-off have not run on this database.

Trial O repaired the 51 antenna nets on trial N's saved database
(``patch_routed.odb``, read in a new session) with diodes and routed again:
1,302, 160, 87, 3, 3, 3 and 0 violations in seven passes, where trial L,
the same round in the session that had routed, had not ended. The
antenna check then found 2 nets still over the ratio; a further round was
not run.

Timing of the routed patch
--------------------------

Run R's final database was then timed by sign-off
(``signoff run signoff/noumea_eco.toml --only timing``)::

   fail setup/func/slow_1p08V_125C: -0.34105 ns (at least 0), u_core.u_drift.recover_window[0]$_DFFE_PN0P_/Q to u_core.u_drift.staged_window_sum[12]$_DFFE_PN0P_/D; 5 of 10395 endpoints miss, by 1.041 ns in all
   figures: period_ns=11.111 setup_slack_ns=-0.34105 hold_slack_ns=0.10332 ...

Hold passes at +0.103 ns. The final stage's -2.32 ns is a removal check
into ``u_res_reset.stage2``, whose clk_res arrives 4.60 ns late at fast: in
a session with both corners the divided clock carries the slow corner's
latency. The same report on release 1.1's final database reads -2.32 ns
too.

The setup path runs through 45 gates of new logic. Among them are 1x and 2x
fanout buffers that the round's ``repair_design`` had put on nets of
0.11 pF (0.63 to 0.65 ns each), and a nand3_1 (the library's only size)
that drives seven loads in 1.26 ns. The round had timed those nets on
wire-load models: with no source of estimates, the resizer drops a changed
net's parasitics to a wire-load model (EST-0027), and its +0.11 ns came
from there. ``estimate_parasitics -placement`` ahead of ``read_spef``
stopped ``repair_design`` with EST-0104 (inconsistent parasitics state).
``est::set_parasitics_src placement`` after ``read_spef`` keeps the routes'
parasitics and times a changed net on its Steiner tree.

The trials below ran ``repair.tcl`` by hand in scratch folders, each on the
database named; "slow alone" is a session with the slow corner only, as
sign-off times, on the round's extracted routes.

=====  ==========================================  ==============  ==============
trial  what ran                                    round's own     routed, slow
                                                   estimate (ns)   alone (ns)
=====  ==========================================  ==============  ==============
T      a second round, margin 0.3, on run R's      +0.11           +0.26
       first round
U      the same, with a path report before         +0.48 (the      --
       routing                                     worst drift
                                                   path)
S      ``make eco-final`` with both rounds (0.3,   -0.75, then     -0.29, then
       then 0.5 in the second), run in             +0.11           +0.25; final
       ``build/noumea_eco``                                        +0.24
V      a third round on run S's second             +0.54           +0.19
W      both rounds, with clk_res left out of       -0.65, then     -0.53, then
       the setup repair                            +0.48           +0.38; final
                                                                   +0.38
=====  ==========================================  ==============  ==============

In T and S the round's own figure is +0.11 ns: that is not the drift logic
but the res_data output ports. With both corners loaded, clk_res's latency
mixes them, and those ports read +0.11 ns where slow alone reads +5.13 ns.
In V a third round chased them and stopped with RSZ-0074 while it
rebuffered ``res_data_out``. Left out of the repair (in the session only,
as hold already was), it then resized one cell and swapped three pins:
+0.54 ns on its estimate, +0.19 ns routed. The upsizing of ``fanout23440``
from 2x to 4x doubled its driver's load (a nand2_1 from 0.16 to 0.34 ns).
The drift cone is a wall of paths of about equal depth, and an estimate
that picks another path than the routes do misses by 0.2 to 0.3 ns. A
third round is therefore not in the stage.

Trial W is the committed stage (commit e0fc4a5): the first round on
placement estimates without buffering, the second with buffering at a
0.5 ns margin, and clk_res left out of both setup repairs. After release
1.1's shift round and the final stage, slow alone read +0.38 ns at
``staged_window_sum[12]``, above release 1.1's +0.273 ns.

Run X: the committed stage in ``build/noumea_eco``
--------------------------------------------------

``make eco-final`` and ``make eco-gds`` then ran at commit e0fc4a5 on run
R's patch (``eco_1.odb``; the patch stage was not run again, since its
inputs had not changed). The func rounds read::

   eco: func repair of the patch from build/noumea_eco/eco_1.odb
   worst slack max -7.18
   eco: 12 buffers and inverters upsized to 16x
   eco: 93 nets over an electrical limit mended
   [INFO RSZ-0038] Inserted 217 buffers in 83 nets.
   [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
   eco: 11 resized release 1.1 cells keep their size in place, 16 take their old size back
   worst slack max -0.65
   eco: 767 nets to reroute
   eco: func2 repair of the patch from build/noumea_eco/eco_1r.odb
   worst slack max -0.53
   [INFO RSZ-0040] Inserted 11 buffers.
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   eco: 3 resized release 1.1 cells keep their size in place, 1 take their old size back
   worst slack max 0.48
   eco: 76 nets to reroute

(the first round also relieved 147 release 1.1 outputs with a new 16x
buffer, the second 8). Each round's route ended at 0 violations; the first
round's antenna check found 7 nets, which one round of diodes mended.
Release 1.1's shift round then read +0.50 / +0.11 ns in shift mode, added
44 buffers in 7 nets and rerouted 48 nets to 0 violations. The final DEF is
byte-identical to trial W's.

The own checks on the ECO database, each through its ``make`` target:
``eco-check-frozen-except`` (the except list names the 1,708 removed
cells), ``eco-check-frozen-except-test``, ``eco-check-ir-sources`` (0
failures), ``eco-check-tm2-spacing`` (0 failures), ``eco-check-scan``
(four chains of 1,633, 1,587, 1,492 and 1,492 flops, 22 off the chains by
design, 0 failures), ``eco-scan-shift``, ``eco-four-state`` and
``eco-handoff`` (24 views, manifest written; the working tree then had the
uncommitted record, so the manifest says so) all ended with exit 0.
``eco-check-clock-tree`` (0 failures in all nine corner and mode views;
``clk_core`` register skew 0.487 / 0.334 / 0.275 ns at slow / typical /
fast against at most 0.500, bank clock pins 2.533 to 2.682 ns at slow, a
spread of 0.149 ns against at most 0.250), ``eco-flat-timing`` (0
failures; setup +0.465 ns at slow in func and bist, at
``u_drift.staged_window_sum[12]``; hold +0.092 ns at fast in every mode, at
``u_update.residual_lanes[4]/SCD``) and ``chip-check-straps`` on the ECO
sign-off's views (0 failures; the worst Metal1 strap carries 0.363 mA/um of
1.0) also ended with exit 0. Those clock-tree and flat timing figures
are not comparable with release 1.1's: the two checks read the stage's
``final.spef``, the typical extraction, at every corner, where release
1.1's read sign-off's extraction of each corner. Section The new leaves
gives run X's figure with the ECO sign-off's slow extraction: 0.516 ns,
over the limit.

Sign-off of run X (``make eco-signoff-run``, that is ``signoff run
signoff/noumea_eco.toml -j 8 --record``, into
``build/signoff/noumea_eco_full``)::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  grid         11 of 11 items passed, 267 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   28 of 28 items passed, 304 s
   PASS  slack        60 of 60 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  corners      15 of 15 items passed, 334 s
   PASS  crossings    13 of 13 items passed, 346 s
   PASS  frozen       6 of 6 items passed, 351 s
   PASS  bench        17 of 17 items passed, 383 s
   PASS  macros       11 of 11 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 501 s
   PASS  clocks       27 of 27 items passed, 501 s
   PASS  constrained  26 of 26 items passed, 501 s
   PASS  sdc          34 of 34 items passed, 502 s
   PASS  routing      5 of 5 items passed, 672 s
   PASS  power        5 of 5 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1053 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  rtl          6 of 6 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  lvs          26 of 26 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 6628 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        7 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN noumea_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Nets rerouted
-------------

How run X's figure is made up. A comparison of the NETS sections of
release 1.1's and run X's DEF (a scratch script, not committed) gives
5,550 nets that are new, 1,708 that are gone (the outputs of the removed
cells) and 3,760 release 1.1 nets whose wiring differs: 11,018 in all,
sign-off's figure. The same comparison after each stage of run X:

==========================  ======  =====  =======  =====================
database                    new     gone   changed  in all
==========================  ======  =====  =======  =====================
patch, routed (eco_1)       5,024   1,708  3,487    10,219
first func round (eco_1r)   5,481   1,708  3,742    10,931
second func round (eco_2)   5,504   1,708  3,758    10,970
final (after shift round)   5,550   1,708  3,760    11,018
==========================  ======  =====  =======  =====================

Of the 3,487 changed at eco_1, 3,041 were nets that the patch stage freed:
the nets whose pins changed and 2,564 release nets with a wire on Metal1 to
Metal3 over a new cell. The other 446 the detailed router moved while it
mended violations beside them; 63 of them are clock nets. The estimate
behind the goal (5,681 nets whose pins change, 3,155 crossing nets, rounds
on top) left out the gone nets.

The crossing nets were freed when the patch did not route with the
routing stage's layer adjustments (section Why the patch did not route),
and the record then found that they were not the main cause. Two trials
on run X's inputs, scratch, with the committed layer adjustments:

- trial Y2 freed only release nets with a Metal1 or Metal2 shape within
  0.3 um of a new signal pin (1,584 nets): routed to 0 violations in
  eleven minutes; 9,217 nets rerouted at eco_1.
- trial Y3 freed none: routed to 0 violations after its fifth pass (11,289,
  6,252, 6,377, 158, 0), then 342, 53, 31 and 0 around the antenna repair;
  8,670 nets rerouted at eco_1, of them 1,284 release nets that the router
  moved. Its final database, after the same rounds, reroutes 9,572 nets,
  and a session with the slow corner alone reads +0.27 ns setup on it.

The stage now frees none (commit 9f75ab2). Y2 was stopped once Y3 had
routed.

The new leaves
--------------

Release 1.1's own clock-tree and flat timing checks take sign-off's
extraction of each corner; the ECO's took the stage's ``final.spef``, the
typical extraction, at every corner. With the ECO sign-off's slow
extraction (commit 356edd5), ``make eco-check-clock-tree`` on run X's
database fails: ``clk_core``'s register skew at slow is 0.516 ns against
the plan's 0.5 (3.055 to 3.571 ns). Release 1.1, through the same views,
reads 0.370 ns (3.057 to 3.428 ns) with its own sign-off's extraction, and
0.355 ns with its ``final.spef``. The typical and fast figures of run X in
the Figures table are from the typical extraction. Run X's latest registers are new flops
(``u_update.residual_lanes``, ``u_drift``) on new leaf buffers, and its
patch stage had hung those leaves on parent nets up to 1.2 mm from the
parents' drivers, where the tree's other leaves sit about 60 um from
theirs: every parent net near the patch already had its eight leaves.

Three forms of the leaf step, each a patch stage and its route (trial Z3
at commit 0429045, in ``build/noumea_eco``, stopped in its first func
round; trials Pa and Pb scratch, at four threads), timed at slow on the
patch's own extraction by a scratch session that lists every ``clk_core``
register clock pin (run X's routed patch reads 3.547 ns latest, 3.050 ns
earliest). One more start, at commit 825a757 (the nearest sibling leaf's
parent up to 12 loads, leaf at its flops' centre), was stopped after its
patch stage, whose new leaves lay up to 0.7 mm from their parents' drivers.

=====  ================================================  ===========
trial  leaf step                                         latest (ns)
=====  ================================================  ===========
Z3     the nearest parent of the tree, up to 12 loads;   3.630
       leaf at its flops' centre
Pb     the nearest parent of the tree, up to 12 loads;   3.542
       leaf by its parent's driver
Pa     the same, up to 10 loads                          3.513
=====  ================================================  ===========

In Z3 the parents near the patch took four or five leaves each, every one
up to 400 um away, and the extra wire on those shared nets made all their
leaves late. With the leaf buffer by its parent's driver, the parent net
stays short and the strong leaf buffer drives the way to its flops. The
stage now takes Pa's form (commit d9c963c).

Run Z4: the committed stage at commit d9c963c
---------------------------------------------

``make eco-final`` and ``make eco-gds`` at commit d9c963c, in
``build/noumea_eco``. The patch stage frees no release net and puts the
new leaves by their parents' drivers. Its route went 11,079, 6,246, 6,248,
290 and 0 violations, then 385, 52, 42 and 0 around the antenna repair,
as trial Pa's did. The func rounds read -7.31 then -0.60 ns (765 nets to
reroute) and -0.30 then +0.51 ns (83 nets), each on its own estimates;
the shift round added 41 buffers in 9 nets and rerouted 45 nets.

``signoff run signoff/noumea_eco.toml --only frozen,goals,slack`` into
``build/signoff/noumea_eco_z4`` (a partial run, not a sign-off)::

   PASS  frozen       6 of 6 items passed, 61 s
   PASS  slack        60 of 60 items passed, 82 s
   OPEN  goals        3 of 7 items passed, 0 s

The goals that it could judge passed: cells_added 5,555 (at most 5,650),
cells_moved 0, nets_rerouted 9,600 (at most 10,000); the four open items
are bench and die figures that a partial run does not measure. Cells
removed 1,708, resized 9. Setup at slow +0.219 ns in func and bist, below
release 1.1's +0.273 ns, its path not yet read; +0.505 ns in shift. Hold
+0.103 ns at fast, +0.206 ns typical, +0.329 ns slow.

``make eco-check-clock-tree`` on it, with that run's extraction, fails:
``clk_core`` register skew 0.559 ns at slow (3.061 to 3.620 ns, the latest
``u_drift.total_sum[13]``), 0.386 ns at typical. On the patch's own
extraction the same register read 3.513 ns at ``eco_1`` and 3.620 ns after
the first func round. That round's detailed route moved 19 clock nets whose
pins had not changed, and one of them, ``clknet_3_0_0_clknet_root_A0_regs``
(a net of the tree's third level, over eight subtrees), went from release
1.1's 736 um to 1,047 um: every register under it came about 0.1 ns later.
Run X's stages moved clock nets the same way: 63 of its 102 changed
clock nets were not among the nets that its patch stage freed. The detailed router reads a net
whose wire is FIXED as fixed; the next form of the stage is to mark the
wires of clock nets that it does not change FIXED for each of its routes,
and to mark them ROUTED again after.
A scratch session re-encoded every clock wire of run Z4's ``eco_1.odb``
through the database's wire decoder and encoder from Tcl: paths, points
and vias copy, but the decoder's ``getRect`` takes output arguments that
neither the Tcl nor the Python wrapper returns, so the min-area patches
(``RECT`` in the DEF) cannot be copied that way. Read back from a DEF of
the block written in the same session, they can: the re-encode to FIXED
and back to ROUTED gave a DEF byte-identical to ``eco_1``'s.

Trial F (scratch) ran run Z4's first func round on its ``eco_1.odb`` with
the 913 clock nets that still had wires held FIXED through the round's
detailed route. Its passes went 5,853, 1,052, 838, 27, 10, then 9 in six
passes in a row (8 shorts and 1 spacing violation, all on Metal2), where
Z4's own round reached 0 in its fifth; it was stopped. So every clock wire
cannot be held: the next form is to hold them, then free the few clock
nets that the remaining violations touch and route again, and to check the
clock skew after each route.

Run Z5: the clock tree held
---------------------------

Three tries on run Z4's ``eco_1.odb`` with the first func round as
committed, each stopped or read at its first round:

- every clock wire held FIXED, and after eight passes the held clock nets
  that the violation report named (four new leaves of the patch and one
  release leaf, each shorted on Metal2 with a new net of the round at a new
  cell's pin) freed and routed again in the same session: the second route
  stood at 18 violations in every pass (16 shorts, 2 spacing, Metal2). The
  detailed router reads the database once a session, and in that session a
  net that it read as fixed stays fixed. Stopped.
- only the tree's nets held (the 376 routed clock nets that drive a clock
  buffer or inverter), leaf nets free: the route reached 0 violations, and
  the antenna repair's route (313, 19, 14, 0) 0 again. But the held tree net
  ``clknet_3_0_0_clknet_root_A0_regs`` still came out 1,046.7 um long, as in
  run Z4, and the latest register still 3.620 ns. The same try failed at
  its end, since the antenna route had changed a held wire's min-area
  patches after they were read (the stage now reads them from a DEF each
  time it retypes the wires).
- a scratch copy of the round that stops after ``global_route
  -end_incremental`` (trial G) found two held nets without wires there:
  ``clknet_3_0_0_clknet_root_A0_regs`` and
  ``clknet_leaf_10_clknet_root_A0_regs``. The global router's incremental
  pass takes the wire off nets that it reroutes beside the changed ones,
  FIXED or not, and the detailed router then routes them again from the
  new guides.

The committed round (commit 8f11a0f, ``flow/noumea_eco/clock_wires.tcl``)
holds the tree's nets FIXED from before ``global_route -end_incremental``,
writes back, FIXED, the saved wire of each held net that the global router
took off, and releases them all to ROUTED before the database is written.
Leaf nets stay free.
Run Z5 is ``make eco-final`` and ``make eco-gds`` at that commit on run
Z4's patch stage (its inputs unchanged), in ``build/noumea_eco``, 35
minutes at eight threads::

   clock_wires: 376 routed clock tree nets held FIXED, 537 leaf nets free
   clock_wires: 2 held nets had lost their wires and have them back: clknet_leaf_10_clknet_root_A0_regs clknet_3_0_0_clknet_root_A0_regs
   clock_wires: 0 violations, 0 held nets named in them:
   clock_wires: 376 held clock nets released

The first round's route went 5,799, 1,024, 832, 60, 31 and 0 violations,
then 304, 23, 12 and 0 around the antenna repair; the second round's 629,
104, 96, 8, 8 and 0. Against ``eco_1``, 14 clock nets changed in that round, every
one a leaf net, the largest change a new leaf of the patch (458 to 585 um)
and the others 5.5 um or less; no tree net changed. The second func round
held the same nets, none lost its wire, and it routed to 0 violations. The
func rounds read -7.31 then -0.60 ns (765 nets to reroute) and -0.32 then
+0.51 ns (82 nets); the shift round added 41 buffers in 9 nets and
rerouted 45.

``clk_core`` registers at slow on the stage's own extraction (a scratch
session that lists every register clock pin of ``clk_core``):

============  ===============  ===============  ==========
database      earliest (ns)    latest (ns)      skew (ns)
============  ===============  ===============  ==========
release 1.1   3.057            3.428            0.371
Z4 eco_1      3.059            3.513            0.454
Z4 eco_1r     3.061            3.620            0.559
Z4 final      3.061            3.620            0.559
Z5 eco_1r     3.061            3.508            0.447
Z5 final      3.061            3.504            0.443
============  ===============  ===============  ==========

Run Z5's sign-off, ``make eco-signoff-run`` (``signoff run
signoff/noumea_eco.toml -j 8 --record``, into
``build/signoff/noumea_eco_full``), failed the fanout of ten tree buffers::

   FAIL  electrical   19 of 28 items passed, 198 s
           fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_6_10_0_clknet_root_A0_regs/X 10 (at most 8), clkbuf_6_12_0_clknet_root_A0_regs/X 10 (at most 8)

and the same in every mode and corner. The patch stage of commit d9c963c
(run Z4's, and so Z5's) lets a parent net of the tree take up to ten
loads (trial Pa's form), past Liberty's fanout limit of 8, which binds the
clock tree too; run Z4's partial sign-off had no electrical check, and the
limit was missed there. Setup at slow read +0.2425 ns in func
(``window_centre[5]`` to ``staged_window_sum[12]`` in the new logic,
launched from new leaf ``clkbuf_eco_drift_leaf_0`` at 3.374 ns and captured
from ``clkbuf_eco_drift_leaf_11`` at 3.062 ns); LVS passed (26 of 26), and
Z5_SIGNOFF_REST.

The patch stage now (commit 213000e) hangs a new leaf on a parent net with
room under the limit of 8 only where that parent's driver lies within
150 um of its flops' centre. Elsewhere the leaf takes a new parent buffer,
a copy of the nearest parent net's buffer at its place, and the new
parents hang on a new branch buffer, a copy of that buffer's own driver at
its place, on the net above it (``clknet_1_0_0_clknet_root_A0_regs``, 4
loads in release 1.1). A new leaf so has as many buffers above it as the
tree's other leaves, of the same size and at the same places. Its patch
stage reports::

   patch: 23 new flops on existing leaves, 29 new leaf buffers, 5 new parent buffers, 1 new branch buffers
   patch: 5030 cells added, 1708 removed (listed in build/noumea_eco/patch_removed.txt), 5660 nets to route

Since the func2 round read +0.51 ns on its estimates and +0.24 ns at
sign-off, a third round (func3), as the second, now repairs the second
one's extracted routes.

Figures
-------

Run X against release 1.1 (release 1.1 from its clean run at commit
8a65215, sign-off ``build/signoff/noumea_full``; run X from the sign-off
above and the own checks named).

=============================================  ==============  ==================
figure                                         release 1.1     run X (ECO)
=============================================  ==============  ==================
setup at slow, func and bist (ns)              +0.273          +0.381
setup at slow, shift (ns)                      +0.501          +0.501
hold at fast / typical / slow, worst mode      +0.103 /        +0.103 /
(ns)                                           +0.206 /        +0.206 /
                                               +0.330          +0.356
cells added / removed / resized / moved        --              5,550 / 1,708 /
                                                               14 / 0
nets rerouted                                  --              11,018
scan chains (flops)                            1,629, 1,352,   1,633, 1,587,
                                               1,492, 1,492    1,492, 1,492
static IR drop, VDD / VSS                      1.36% / 1.19%   1.37% / 1.21%
cell area (um2)                                674,654         729,398
power at typical, bench workload (mW)          209.6           211.9
own flat timing, setup / hold (ns),            +0.005 /        +0.465 /
run X on the typical extraction                +0.090          +0.092
clock-tree check, register skew                0.370 / 0.302   0.516 (fails) /
at slow / typical / fast (ns)                  / 0.258         0.334 / 0.275
=============================================  ==============  ==================

The cells figures are sign-off's frozen check. The goals are cells_moved 0
(met), cells_added at most 5,650 (met) and nets_rerouted at most 10,000,
which run X misses at 11,018: the stage frees 8,242 nets for the patch and
767, 76 and 48 in its three rounds, and the detailed router reroutes
neighbours of those nets too. That miss stood in ``signoff/pending``; the
stage of run Z4 meets the goal, and the row is gone.
Setup at slow is no longer release 1.1's bank 9 read path into
``u_update``, which the func rounds repaired too, since they work on every
endpoint under their margin: a session with the slow corner alone on each
final database read +0.27 ns on it for release 1.1 and +0.98 ns for run X.
The worst path is now ``staged_window_sum[12]`` in the new logic.

Earlier: trial A against release 1.1. Trial A's timing left 4,282 nets
without parasitics, so its slacks are not sign-off figures.

=============================================  ==============  ==================
figure                                         release 1.1     trial A
=============================================  ==============  ==================
setup at slow, func and bist (ns)              +0.273          +0.238
hold at fast, worst mode (ns)                  +0.103          +0.101
cells added / removed / resized / moved        --              4,681 / 823 / 15 / 11
nets rerouted                                  --              2,234
=============================================  ==============  ==================

Trial A's cells figures are sign-off's frozen check of trial A
(``signoff run --only frozen,structure,goals``), against the goals of that
time: cells_moved 0, cells_added at most 5,000 and nets_rerouted at most
4,838.
