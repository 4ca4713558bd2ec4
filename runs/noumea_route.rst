Chip routing
============

``flow/noumea/route.tcl`` routes signals and clocks on Metal2 to Metal5 from the clock tree database, at the slow
corner only. Ahead of global routing it puts an ``sg13g2_antennanp`` beside each bank input and beside each gate that
a bank drives (1,651 diodes), because the bank's abstract carries no antenna values. Global routing holds back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5.

Global routing
--------------

Global routing needed extra iterations and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          751275        130921           17.43%             0 /  0 /  0
   Metal3         1333843        197705           14.82%             0 /  0 /  0
   Metal4         1833186        151244            8.25%             0 /  0 /  0
   Metal5         2288309        144212            6.30%             0 /  0 /  0

The congestion map was read from the routed wires in 50 um tiles, as the share of each tile's area that a layer's
signal wires cover (a full track set is about 42% on Metal2 and Metal4). The spine is the busiest region: Metal4
covers 19% on average and 25% at most there, about 60% of its tracks, and Metal2 covers 9% (15% at most). The
channels average under 7% on every layer, with a few tiles near the tile macros and ``u_update`` reaching 25 to 34%
on Metal3 and Metal5. Nothing in the spine is near overflow.

====================  =======  =======  =======  =======
mean (max) coverage   Metal2   Metal3   Metal4   Metal5
====================  =======  =======  =======  =======
spine, 250 um         9 (15)   4 (17)   19 (25)  2 (16)
channel A             4 (16)   7 (26)   3 (24)   7 (34)
channel B             2 (16)   3 (22)   1 (18)   2 (24)
====================  =======  =======  =======  =======

Repair on the global routes
---------------------------

Setup read -2.38 ns at slow on the global routes, mostly on long bank output nets such as ``u_bank9`` to
``u_update.above_threshold[1]``, where a ``sg13g2_buf_4`` drove 0.55 pF into a ``nand2_1`` (2.0 ns). The first
repair round let ``repair_timing`` remove buffers, and it took out chains of hold delay cells::

   [INFO RSZ-0059] Removed 12 buffers.
   worst slack max -1.41
   worst slack min -3.08

With ``-skip_buffer_removal`` one round of ``repair_design`` and ``repair_timing`` left -0.01 ns of setup and 0.29 ns
of hold at slow, and detailed routing went ahead.

Detailed routing
----------------

The router first stopped on the ports::

   [ERROR DRT-0302] Unsupported multiple pins on bterm alarm

Every port had a pin on its pad's terminal and another on its bond pad. The stage now keeps only the bond pad's.
This run continued from the saved global-route database with that fix, so its global routes were made with both
pins in place. Detailed routing ended clean after seven passes (13,252, 2,059, 1,826, 21, 2, 2, 0 markers), with
4.49 m of signal wire and 286,820 vias.

``check_antennas`` then found 19 nets (21 pins) over the ratio, on long nets that the router had detoured. The stage
now repairs antennas on the detailed routes and reroutes the changed nets, up to three times. In this run those
rounds were applied to the routed database after taking its fill out. The first left 3 nets (538, 80, 81, 0
markers), the second none (180, 97, 53, 0 markers), and fill went in again (349,200 ``sg13g2_fill_*`` cells, no
decap). Signal wire is 4.49 m with 286,873 vias.

=========================  ============  =============
figure                     global route  detailed
=========================  ============  =============
overflow                   0             none
setup WNS, slow            -0.01 ns      see sign-off
hold WNS, slow             0.29 ns       see sign-off
router markers             none          0
antenna violations         0             19, 3, then 0
=========================  ============  =============

Extraction at the end of ``final.tcl`` reads -1.33 ns of setup at slow (``u_bank7`` through a ``sg13g2_buf_2``
driving 0.73 pF with a 1.87 ns slew into ``u_update``) and -0.31 ns of hold at fast (``bank_enable[8]`` into
``u_bank8``, whose clock pin is 0.67 ns later than the register's), both with two corners loaded. The global-route
estimate is therefore optimistic on the long bank nets, and no repair on extracted parasitics has been run yet.
