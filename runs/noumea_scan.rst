Chip scan insertion
===================

``flow/noumea/scan.tcl`` reads the placed chip, swaps 4,325 of the core's 4,347 flops for ``sg13g2_sdfrbpq_1`` or
``_2``, and stitches four chains by location with the ten banks' own chains (164 flops each) as segments. Each
chain enters at the core side of a ``host_data[0..3]`` pad and leaves through a ``sg13g2_mux2_2``
(``scan_out_mux_N``) ahead of the ``res_data[0..3]`` pad, which passes the chain's tail while ``test_mode`` is 1.
Every flop's ``SCE`` is on ``u_core.scan_enable`` (``scan_en`` AND ``test_mode``).

==============  ==========  ==============
chain           flops       lockup latches
==============  ==========  ==============
0               1,489       together 21
1               1,492
2               1,492
3               1,492
==============  ==========  ==============

Swap
----

``scan_replace`` crashes once the grid is built, and the grid is built ahead of placement, so the stage rebuilds
each flop by odb in place under its own name. Kept plain are the 21 synchronizer first stages, so that none feeds
or ends a chain, and the falling-edge ``res_clk`` flop.

Order and lockup latches
------------------------

The chains start on flops of the host group, so that each ``host_data`` pin is timed against ``clk_host`` in every
mode. A first order by group size put a ``clk_host`` lockup latch ahead of a ``clk_pix`` flop, and a later one a
``clk_host`` latch ahead of ``clk_res``. Neither pair is related or bounded by the constraints, so the timer
took them as synchronous::

   Startpoint: scan_lockup_2 (negative level-sensitive latch clocked by clk_host)
   Endpoint: u_core.u_clocks.u_pix_reset.stage2$_DFF_PN0_
                                 -0.97   slack (VIOLATED)
   u_core.u_clocks.u_res_reset.stage2$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)  183.99  183.42   -0.57 (VIOLATED)

The groups now follow a fixed order, ``clk_host``, the BIST gate, ``clk_res``, ``clk``, ``clk_pix``, in which each
link joins clocks that are related or bounded. A ``sg13g2_dllrq_1`` (``RESET_B`` on its own tie-high cell), open
while the launching clock is low, sits wherever a chain passes from one tree to another, which includes each
bank's entry and exit.

A first chain headed by the falling-edge flop missed setup in shift mode by 4.38 ns, because that flop captures
``scan_en`` half a shift cycle after the pin's 18 ns input delay. It is left out of the chains.

Constant nets
-------------

Read in functional mode, ``test_mode`` holds the scan enable at 0, and ``repair_design`` left the net of 4,347
pins unbuffered. Synthesis also ties the 1,120 flops without a reset to one ``sg13g2_tiehi``. The stage now reads
the constraints in shift mode and runs ``repair_tie_fanout`` for both tie cells, which gave 818 buffers (mostly the
enable's tree), 1,409 tie-high and 82 tie-low cells.

Results
-------

====================================  ==============  ==============
placed database                       before scan     after scan
====================================  ==============  ==============
setup WNS (slow, ideal clock, func)   -0.13 ns        -0.27 ns
hold WNS (ideal clock, func)          not recorded    -0.45 ns
setup WNS (slow, ideal clock, shift)  none            2.40 ns
cell area (incl. macros)              6,222,520 um2   6,302,992 um2
====================================  ==============  ==============

Hold at this stage is the SRAMs' input hold with ideal clocks, which the clock tree stage repairs. No shift
simulation of the chains has been run yet, and sign-off does not trace them.
