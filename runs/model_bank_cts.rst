Model bank clock tree
=====================

The tree drives 164 flops and the SRAM's ``A_CLK`` and ``A_BIST_CLK`` from port ``clk``. The SRAM needs about 1 ns
of input hold at slow, so every net into it gets delay cells, and the SRAM's clock arrival decides how many.

SRAM on the tree
----------------

With the stock tree the builder put the two SRAM pins on a tree of their own and balanced it against the flops
with delay buffers, which clocked the SRAM 0.55 ns after them::

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 6 delay buffers
      0.31         network latency bank_rdata[54]$_DFF_PN0_/CLK
              0.86 network latency u_sram.u_macro/A_CLK

That late clock adds to the SRAM's input hold and takes time from its 9 ns read path. With
``-no_insertion_delay`` the SRAM pins joined the flops' tree, whose flops then spread over 0.27 to 0.72 ns.

Fix
---

``cts.tcl`` takes the SRAM's clock pins off the net, builds the tree for the flops alone, and hangs the SRAM on its
own ``sg13g2_buf_8`` (``clkbuf_macro``) at the root buffer's output. The SRAM is then clocked about 0.3 ns before the
flops at slow, which eases both its hold and its read path. The buffer distance sets the depth of the register tree.
At 200 um it has four levels, 0.59 to 0.60 ns of insertion at slow, and 161 hold buffers.

====================  =========  =========  ========  =========  ============  ============
run                   SRAM clk   flop clk   setup     hold       hold buffers  cell area
                      (slow)     (slow)     WNS       WNS                      um2
====================  =========  =========  ========  =========  ============  ============
SRAM on tree          0.86 ns    0.31 ns    0.66 ns   0.14 ns    243           19,559
no insertion delay    on tree    0.27-0.72  0.72 ns   0.14 ns    206           18,768
own buffer, 100 um    0.25 ns    0.67 ns    1.17 ns   0.15 ns    152           17,861
own buffer, 200 um    0.29 ns    0.59 ns    1.06 ns   0.15 ns    161           17,960
own buffer, 400 um    0.36 ns    0.51-0.55  0.91 ns   0.15 ns    180           18,223
====================  =========  =========  ========  =========  ============  ============

Figures are placement estimates at the end of the stage, with both corners loaded.

Hold margin
-----------

With ``-hold_margin 0.15`` the first sign-off read 0.086 ns of hold at the fast corner, from ``bist_data_q`` to
``A_BIST_DIN[30]``, because the fast corner's minimum RC is 12% under the flow's nominal one. The margin is now
0.25 ns, which takes 249 delay cells (``sg13g2_dlygate4sd3_1``), almost all in the top two rows under the SRAM's
pin edge. Sign-off then read 0.24 ns at fast.

Clock slew at the flops is 31 ps at typical and 47 ps at slow. The SRAM's clock pins see 29 ps and 44 ps.
