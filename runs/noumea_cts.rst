Chip clock tree
===============

``flow/noumea/cts.tcl`` builds every tree in one ``clock_tree_synthesis`` run from the scan database: the trunk from
the ``clk`` pad (``clk_in``) to the channels, banks and tile macros, and the local trees behind the clock muxes
(``clk_pix``, ``clk_host``, ``clk_res``), the BIST clock gate and the inverter of the falling-edge ``res_clk``
flop. Leaves are clusters of at most eight sinks within 60 um, for the Liberty fanout limit of 8. The banks' clock
pins carry their insertion delay (``max_clock_tree_path``, 0.44 ns at slow) in their Liberty views, which the
builder reads. The constraints are then read again with ``::clock_tree_built`` set, and setup and hold are repaired
with the slow and fast corners loaded, hold with a margin of 0.25 ns as in the bank.

Buffer distance
---------------

With buffers every 200 um the register tree of ``clk`` had 15 to 16 levels over the 3.5 mm core::

   [INFO CTS-0098] Clock net "clk_in_regs"
   [INFO CTS-0099]  Sinks 3914
   [INFO CTS-0102]  Path depth 15 - 16
   [INFO RSZ-0032] Inserted 4599 hold buffers.

At 400 um with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` it has 8 to 9 levels, and the insertion delay at slow fell from
4.7 to 3.9 ns. The banks are clocked early all the same, because the builder's latency balancing between the
macro tree and the register tree inserted no delay buffers (``CTS-0036 inserted 0 delay buffers``), so hold repair
pays for the difference.

========================  ===============  ===============
figure (one corner each)  200 um           400 um
========================  ===============  ===============
tree depth (clk)          15 to 16         8 to 9
bank clk pin, slow        2.62 ns          2.46 ns
latest flop, slow         4.73 ns          3.88 ns
hold buffers              4,599            2,507
setup WNS, slow           0.14 ns          0.11 ns
hold WNS, slow            -1.50 ns         0.34 ns
hold WNS, fast            0.24 ns          0.23 ns
========================  ===============  ===============

The 200 um run's slow hold miss, and one of -0.57 ns in the first 400 um run, were on the chain link from a
``clk_host`` lockup latch into ``clk_res``, which led to the fixed group order in the scan stage.

Corners in one session
----------------------

With both corners loaded the stage reports ``worst slack max -0.56`` and ``worst slack min -2.02``, while each
corner alone reads 0.11 and 0.34 ns at slow and 3.94 and 0.23 ns at fast. The difference is in the divided and
forwarded clocks, whose latency mixes the corners. Hold repair in the two-corner session still put chains of up
to 14 delay cells on paths into ``clk_res`` registers, for example on ``command_hold[2]`` into the ``u_res_reset``
recovery check and on ``send_byte[7]`` into ``res_data_out[7]``, which cost setup at global routing. The routing
stage therefore loads the slow corner only.

Figures are placement estimates. Clock-pin slew at typical and the spread of the port registers' arrivals are
judged at sign-off.
