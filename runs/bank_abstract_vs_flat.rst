The bank's abstract against flat timing
=======================================

The chip is signed off on the bank's abstract, so the abstract must never time a bank port more kindly than the two
netlists timed flat. This record compares the two on the frozen chip (``final.odb`` sha256 7ac91353, sign-off run
``noumea_full``) and the signed-off bank (``final.odb`` 021fb05f, run ``model_bank_full``), with sign-off's
per-corner parasitics for both levels. It then rebuilds the bank's timing views so that they agree.

Flat timing reproduced
----------------------

``make flat-timing`` took 1 min 13 s and fails at slow and fast. With sign-off's extraction of both levels the
figures differ from those in the record of the own checks:

===========  =================================  ==========================================
corner       setup                              hold
===========  =================================  ==========================================
slow func    -1.316 (TNS -16.06, 28 endpoints)  0.060
slow shift   -0.082 (1, ``u_host``)             0.185
fast func    4.186                              -0.042 (TNS -0.12, 5, ``u_bank6`` wdata_q)
fast shift   5.645                              -0.042 (TNS -0.16, 6, ``u_sensor``)
===========  =================================  ==========================================

``bist`` equals ``func``. The record's figures (setup -0.706 ns over 14 endpoints, hold -0.069 ns over 14 and
-0.075 ns in shift) come back exactly when the chip's flow ``final.spef`` is paired with the bank's sign-off
extraction, which is what ``level_parasitics`` picked before the chip's sign-off run matched its database. Both
scripts are correct and were left unchanged.

Why the abstract was kinder
---------------------------

The worst hold path ends in bank 6, whose clock pin sits at the end of a long wire from
``clkbuf_leaf_2_clk_in``::

   1.421 ^ clkbuf_leaf_2_clk_in/X (sg13g2_buf_16)
   1.621 ^ u_core.u_bank6/clkbuf_0_clk/A      slew 0.381
   1.772 ^ u_core.u_bank6/clkbuf_0_clk/X
   1.975 ^ u_core.u_bank6/wdata_q[44]$_DFF_PN0_/CLK
  -0.095   library hold time                  slack -0.042

On the old abstract the same path meets hold with 0.114 ns, because the view asks for 0.058 ns of hold at
``bank_wdata[44]`` where the netlist needs 0.214 ns (0.360 ns of clock from the pin, less 0.051 ns of input buffer,
less the flop's -0.095 ns). The bank was timed alone at fast to split the 0.156 ns:

=====================================================  ========
hold at ``bank_wdata[44]``                             ns
=====================================================  ========
old view                                               0.058
view with the final SPEF read back                     0.110
and 0.38 ns of slew on ``clk``                         0.205
sign-off's fast extraction instead, 0.38 ns on clk     0.199
flat, with the derates                                 0.214
=====================================================  ========

Three faults add up:

- ``extract_parasitics`` fills the database but not the timer, so the views were written on pin loads alone.
- ``clk`` was ideal. The chip delivers 0.04 to 0.12 ns of slew at fast to nine banks and 0.38 ns to bank 6 (0.07 to
  0.52 ns at slow), and the bank's root buffer turns that into up to 0.1 ns of insertion delay at fast and 0.2 ns at
  slow.
- ``write_timing_model`` sets the derates aside, while the chip does not derate a macro's check arcs, so 5% of the
  bank's own clock and data paths was lost.

The other suspects were ruled out. Each corner's view was written in a session of its own, and the SDC leaves the
driver off ``clk`` in that session. The bank meets hold on its own with 0.226 ns at fast (run
``model_bank_full``), so its internal margin is not the cause. The same faults made the read-data arcs 0.53 ns fast
at slow and the reset's recovery 1.1 ns kind. In ``shift`` the recovery was 1.7 ns kind, because the chip bounds
``rst_n`` there with a max delay that ignores clock latency and so gives no credit for the bank's own tree.

The new views
-------------

``flow/model_bank/abstract.tcl`` now reads the final SPEF back with its capacitance scaled to the corner (1.12 at
slow, 0.88 at fast), as the chip's flow and sign-off do. It writes the model at six slews on ``clk`` (0.01 to
0.8 ns) and measures every input's setup and hold with the derates at six data slews (0.02 to 2.5 ns), from the
worst path of each port. The recovery of ``rst_n`` takes no credit for the bank's clock tree.
``flow/model_bank/abstract_tables.py`` merges the runs into one Liberty file per corner:

- checks are tables over the slew at ``clk`` and at the data pin,
- clock-to-output and clock-tree arcs are tables over the slew at ``clk`` (and the load),
- ``clk`` carries ``max_transition`` 0.8 and every data input 2.5, so that sign-off flags a chip that leaves the
  characterized range.

The stage takes ``BANK_BUILD`` from the command line, but the earlier stages still write to ``build/model_bank``.
The views for this record were therefore built from a copy of the final database and SPEF, with make told to leave
the database alone (1 min 4 s)::

   make bank-abstract BANK_BUILD=build/h_bank -o build/h_bank/final.odb
   abstract: early clock-to-output up to 0.044 ns under the late one
   abstract_tables: measured checks differ from write_timing_model's by -0.0082 to +0.8788 ns
   abstract_tables: wrote build/h_bank/abstract/model_bank_slow_1p08V_125C.lib with 386 check, 264 output and 4 clock-tree tables

The bank's layout, GDS and LEF are unchanged. The chip must be repaired again on the new views, since its hold
repair stopped where the old view was satisfied.

The check
---------

``make abstract-vs-flat`` times the chip at slow and fast in every mode twice, once on the bank's Liberty and once
flat, and compares the worst of the ten banks for each class of port. Pass ``BANK_ABSTRACT`` to check other views.
The abstract may be 0.010 ns kinder than flat, for interpolation in its tables. Hold at the outputs is allowed
0.060 ns, because Liberty gives an arc one table for both analyses and the view keeps the late clock-to-output,
which setup needs. The bank's flops have clock-to-Q arcs for either value of SCE and one without a condition, and
the early arrival through them is up to 0.044 ns sooner at slow. ``make abstract-vs-flat-test`` lowers every hold
arc by 0.2 ns and shows the check failing, then runs it on an empty folder.

Results
-------

Worst slack of the ten banks in ns, abstract / flat, in ``func`` (``bist`` is the same), before and after:

===========  ===============  ===============  ===============  ===============
class        setup slow       hold slow        setup fast       hold fast
===========  ===============  ===============  ===============  ===============
write data   6.109 / 6.158    0.671 / 0.477    8.670 / 8.676    0.098 / -0.042
address      6.473 / 6.440    1.020 / 0.854    8.982 / 8.970    0.151 / 0.033
enables      7.418 / 7.531    0.807 / 0.574    9.544 / 9.581    0.219 / 0.138
BIST         4.846 / 4.957    1.142 / 1.021    8.332 / 8.367    0.332 / 0.193
scan         2.977 / 2.976    6.063 / 5.790    4.357 / 4.349    5.498 / 5.364
reset        3.682 / 2.591    2.256 / 2.340    8.285 / 7.921    0.571 / 0.535
read data    -0.786 / -1.316  0.817 / 1.095    5.879 / 5.737    0.322 / 0.406
BIST fail    6.126 / 5.680    1.270 / 1.645    8.883 / 8.730    0.581 / 0.703
scan out     3.422 / 3.116    0.902 / 1.251    4.282 / 4.186    0.398 / 0.496
===========  ===============  ===============  ===============  ===============

===========  ===============  ===============  ===============  ===============
class        setup slow       hold slow        setup fast       hold fast
===========  ===============  ===============  ===============  ===============
write data   6.160 / 6.158    0.476 / 0.477    8.680 / 8.676    -0.040 / -0.042
address      6.441 / 6.440    0.855 / 0.854    8.974 / 8.970    0.035 / 0.033
enables      7.535 / 7.531    0.573 / 0.574    9.583 / 9.581    0.138 / 0.138
BIST         4.960 / 4.957    1.023 / 1.021    8.368 / 8.367    0.192 / 0.193
scan         2.978 / 2.976    5.793 / 5.790    4.353 / 4.349    5.366 / 5.364
reset        2.014 / 2.591    2.349 / 2.340    7.676 / 7.921    0.538 / 0.535
read data    -1.335 / -1.316  1.125 / 1.095    5.737 / 5.737    0.423 / 0.406
BIST fail    5.636 / 5.680    1.703 / 1.645    8.717 / 8.730    0.728 / 0.703
scan out     3.071 / 3.116    1.307 / 1.251    4.175 / 4.186    0.520 / 0.496
===========  ===============  ===============  ===============  ===============

On the old views the check fails 61 times (2 min 39 s), on the new views it passes (2 min 27 s)::

   abstract_vs_flat: 61 failures, tolerance 0.010 ns (0.060 ns for hold at the outputs)
   abstract_vs_flat: 0 failures, tolerance 0.010 ns (0.060 ns for hold at the outputs)

In ``shift`` the new views agree in the same way, and the reset's recovery at slow reads 0.560 against 0.557 flat
(2.269 on the old views). In ``func`` the same arc is 0.58 ns pessimistic, which is the cost of one view for both
modes. On the new views the chip misses hold at fast in bank 6 by 0.040 ns, as flat timing does, and read data
misses setup at slow by 1.335 ns, where the old views showed 0.786 ns.

Open points left by the new views
---------------------------------

These were open when the views were rebuilt; the closure run (its own record) later rebuilt, repaired and signed
off the chip on them.

- The chip was not repaired, timed by sign-off or rebuilt on the new views, and the bank's sign-off was not run
  again. Its layout is unchanged, but make reruns it because the views changed.
- Hold at the outputs is up to 0.058 ns kinder than flat (BIST fail at slow), inside the stated allowance.
- Only slow and fast were compared. The typical view is built the same way and was not checked.
- The chip's CTS reads the bank's clock-tree arcs, which are now tables. That stage was not run on them.
- Bank 6's clock pin sees 0.38 ns of slew at fast and 0.52 ns at slow, far above the other nine banks. The chip's
  tree should drive it from a nearer buffer.

Boundary coupling in the flat read
----------------------------------

The closure run (``make -j2 signoff`` on ff601dc, run ``noumea_full`` and ``model_bank_full``) failed this check on
one class: BIST fail hold at slow was 0.063 ns kinder on the abstract than flat (0.969 against 0.906 ns, bank 2
into ``u_bist.bist_fail_map[2]``), against 0.060 ns allowed. The same bank port was 0.052 ns *harder* on the abstract
for setup (6.150 against 6.202 ns), so the view was not too early or too late at one end: it was about 0.05 ns
slower than flat in both analyses. The path through bank 2, at slow, read with ``report_checks``:

======================================  ============  ============
bank 2, ``clk`` pin to ``bist_fail``     abstract      flat
======================================  ============  ============
late, clock pin to port                  1.424 ns      1.395 ns
early, clock pin to port                 1.277 ns      1.230 ns
slew at the chip's ``bank_output_196``    0.118 ns      0.086 ns
======================================  ============  ============

Flat, the bank's output buffer ``output241`` saw 0.0062 pF of wire, where the bank's net alone holds 0.0095 pF and
the chip's 0.0034 pF (sign-off's slow extraction, 1.12 scale). The missing 0.006 pF are the bank net's coupling
capacitors on its port node ``bist_fail`` (0.0027 pF to ``scan_out``, 0.0033 pF to another net). The timer grounds
a coupling capacitor on the node of the net being read, and finds that node's net from its pin; read with
``read_spef -path``, a node named by a block port is the hierarchical pin, whose net is the parent's, so the
capacitor is dropped. Reading the chip's SPEF alone or the bank's alone gives no wire at all on that driver; both
together give 0.00619 pF, which is every ground capacitor of both nets and only the coupling capacitors away from
the port. The bank's own sessions (its abstract and its sign-off) read the same SPEF at the top, where the port is
a port, and keep them.

``scripts/ground_coupling.py`` now writes a copy of the bank's SPEF with every coupling capacitor grounded on the
node of its own net, which is what the timer does at factor 1 for every other net, and both flat checks
(``abstract_vs_flat.tcl`` and ``flat_timing.tcl``) read that copy. On it the same driver sees 0.0129 pF of wire and
its delay grows from 0.217 to 0.248 ns. ``make ground-coupling-test`` runs the script on a two-net case and on a
file whose coupling capacitor names no node of its net, which must fail.

Rerun on the closure run's data (commit 36daf97 scripts over 5d7c19a), worst of the ten banks in ns, abstract /
flat, ``func`` (``bist`` and ``shift`` agree in the same way). Input classes did not move by more than 0.001 ns:

===========  ===============  ===============  ===============  ===============
class        setup slow       hold slow        setup fast       hold fast
===========  ===============  ===============  ===============  ===============
read data    0.051 / 0.051    1.070 / 1.038    6.478 / 6.478    0.330 / 0.312
BIST fail    6.150 / 6.150    0.969 / 0.948    8.636 / 8.636    0.268 / 0.255
scan out     3.534 / 3.535    0.639 / 0.622    4.454 / 4.454    0.167 / 0.157
===========  ===============  ===============  ===============  ===============

Before the change the BIST fail and scan out rows read 6.150 / 6.202, 0.969 / 0.906, 8.636 / 8.653,
0.268 / 0.242 and 3.534 / 3.575, 0.639 / 0.582, 4.454 / 4.467, 0.167 / 0.145. Setup at the outputs now agrees
within 0.001 ns, and what is left on hold (0.032 ns at most, read data at slow) is the spread of the flops'
conditional clock-to-Q arcs that the single table cannot carry. The allowance for hold at the outputs therefore
drops from 0.060 to 0.055 ns: the 0.044 ns spread that the abstract step reports at slow, plus the 0.010 ns allowed
everywhere for interpolation. The check passes on that data::

   abstract_vs_flat: 0 failures, tolerance 0.010 ns (0.055 ns for hold at the outputs)

``make flat-timing`` on the same data keeps its worst figures, +0.051 ns setup at slow (read data of bank 8 into
``u_update``) and +0.080 ns hold at fast. The bank's views and both layouts are unchanged by this; only the flat
side of the two checks moved.
