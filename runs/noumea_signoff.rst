Chip sign-off
=============

The first whole run (``signoff run signoff/noumea.toml -j 6 --out build/signoff/noumea_full``) judged the database
from ``make chip-final`` and the GDS from ``make chip-gds``. Function, placement, macros, grid, antennas, power and
the constraint checks pass. What failed, and what has been done about it, follows.

Configuration
-------------

``crossings`` found two crossings without an entry::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core.u_sensor.read_binary[5] (clk_core) to
   u_core.u_sensor.g_pointer_sync[5].u_read_sync.stage1 (clk_pix), u_core.u_sensor.write_binary[5] ...

Synthesis shares the top bit of each FIFO pointer between its binary and Gray counts, so the synchronizer reads
the binary register. ``equiv`` found the banks' ``scan_in`` pins rewired::

   fail macros: 10 of 1634 macro inputs differ from the synthesised netlist: u_core.u_bank9/scan_in, ...

``rtl`` failed on the same ten pins. The configuration now lists the two pointer bits as synchronized and holds
``model_bank/scan_in`` at 0 with ``scan_en``, since a bank reads it only while its ``scan_enable`` is high. A run of
``equiv`` and ``crossings`` alone then passed both. ``rtl`` (34 minutes) has not been run again.

``lvs`` passed, with the banks taken as black boxes on the strength of their own passing run.

IR drop
-------

Every bank is counted at 16 mW (``power.macro_mw``), the SRAM's 14 mW in the memory test and about 2 mW of the
bank's logic from ``make bank-ir``. That is above a bank's functional power, so the figure bounds the functional
drop too. With no sources given, the check fed each supply at the single pin of its port and read 5.41% on VDD and
4.75% on VSS. The configuration now names the point of the core ring facing each of the eight supply pad pairs.
Run alone, ``ir`` then read:

======  ==========  =========  ======
net     drop        of 1.2 V   limit
======  ==========  =========  ======
VDD     18.0 mV     1.50%      2.0%
VSS     16.8 mV     1.40%      2.0%
======  ==========  =========  ======

Timing and electrical
---------------------

==================================  ==============================  =================
item                                worst                           endpoints or pins
==================================  ==============================  =================
setup, func and bist, slow          -2.24 ns                        29 of 9,917
hold, func and bist, fast           -0.25 ns (bank_enable[8])       5 of 9,897
hold, func and bist, typical        -0.15 ns                        1
hold, shift, slow                   -0.94 ns (host_data[1] to SCD)  16 of 13,970
clock-pin slew, typical             299 ps                          42 of 4,368
slew, slow                          6.96 ns (test_mode pad)         156
capacitance, slow                   920 fF                          71
fanout                              16 (clk_pix tree root)          1
==================================  ==============================  =================

The setup misses are long bank and tile nets that the global-route estimate read as met, and chains of up to 14
hold delay cells that the clock tree stage's two-corner repair put on ``clk_res`` paths (``command_hold[2]`` into
the ``u_result_core_reset`` recovery check). The shift-mode hold misses are the host inputs into the chain heads
and the synchronizer first stages, because no stage repairs hold with the shift constraints. ``test_mode`` is held
constant in every mode, so no repair ever buffered its net.

``make chip-eco`` (``flow/noumea/eco.tcl``) repairs the routed chip on its extracted parasitics and reroutes the
changed nets. Run once on this database in a scratch folder, it added 43 buffers in repair of slew and
capacitance and 30 hold cells, rerouted 296 nets and ended with no router markers and no antenna violation. Timed
one corner at a time on its own extraction:

===================  ===========  ===========
figure               final        after ECO
===================  ===========  ===========
setup WNS, slow      -1.35 ns     -0.24 ns
setup TNS, slow      -21.55 ns    -0.85 ns
hold WNS, slow       0.20 ns      0.43 ns
hold WNS, fast       -0.33 ns     0.08 ns
===================  ===========  ===========

That database has not been streamed or signed off.

Routing
-------

``routing`` fails ``top_layer``: the 42 ports' pins are their bond pads, which exist only on TopMetal2. The other
routing items pass, with no router marker.

Decks
-----

``lvs`` passed. In ``drc`` the front-end, well and most extra rule sets read no marker, and the 1,020 back-end
markers are all ``Pad.fR`` between the kit's bond pad and its I/O cells, which sign-off notes and does not count.
The density rules fail:

============================  ===========  ============
rule                          measured     bar
============================  ===========  ============
AFil.g, global Activ          33.93%       at least 35%
AFil.g2, 800 um windows       1 window     at least 25%
M1Fil.h to M4Fil.h windows    41 windows   at least 25%
GatPoly, Metal1 to TopMetal2  15 to 45%    met
============================  ===========  ============

The Activ window is the one over the keep-out, and the metal windows lie over rows filled with ``sg13g2_fill_*``
cells, whose rails are the only metal there and which the kit's fill cannot enter. The extra rules add 305
``M2.d`` and 18 ``M3.d`` minimum-area markers along the banks' pin edges, 198 of them inside the bank outlines.
