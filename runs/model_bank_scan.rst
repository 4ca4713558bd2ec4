Model bank scan insertion
=========================

The bank's 164 flops (``sg13g2_dfrbpq_1``) are replaced by ``sg13g2_sdfrbpq_1`` and stitched into one chain from
``scan_in`` to ``scan_out``, enabled by ``scan_enable``. The RTL already declares the three ports and ties
``scan_out`` low.

Swap
----

A first swap by ``dbInst::swapMaster`` stopped on the first flop, because the scan flop has two more terminals::

   [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1 bank_rdata\[0\]$_DFF_PN0_
   Error: scan.tcl, 20 scan: no scan twin for bank_rdata\[0\]$_DFF_PN0_ (sg13g2_dfrbpq_1)

The scan stage (``flow/model_bank/scan.tcl``) now runs ``scan_replace`` on the floorplan database, ahead of the power
grid, which keeps every instance name. The same stage removes the tie cell and buffer that drove ``scan_out``::

   scan: 164 scan flops
   scan: scan_out freed

Stitch
------

``place.tcl`` orders the flops after global placement along a loop through the row strip under the SRAM. The
chain leaves ``scan_in`` in the middle of the bottom edge, runs out along the lower rows, back across the upper rows
and home beside ``scan_out``. The last flop is one whose output carries no port, because its output net becomes the
``scan_out`` net. ``buffer_ports`` then buffers the three scan ports with the others::

   place: scan chain of 164 flops from scan_in to scan_out

The shift paths are timed by the flow, which leaves ``scan_enable`` free, and get hold repair with the rest. In
sign-off, ``scan_enable`` is held low in func and bist by case analysis and free in shift.

Results
-------

=============================  ==============  ===========
placed database                before scan     after scan
=============================  ==============  ===========
setup WNS (slow, ideal clock)  0.95 ns         0.80 ns
hold WNS (ideal clock)         -0.79 ns        -0.70 ns
standard-cell area             not recorded    14,228 um2
=============================  ==============  ===========

Hold at placement is the SRAM's input hold with an ideal clock, which the clock tree stage repairs. Sign-off
proves the final netlist equal to the synthesized one with ``scan_enable`` at 0 and ``scan_out`` left out. It does
not trace the chain, and no shift simulation of the chain has been run yet.
