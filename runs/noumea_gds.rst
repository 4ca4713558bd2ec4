Chip final database and GDS
===========================

``flow/noumea/final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` ahead of extraction, then extracts
with the flow's rules and reports timing. ``flow/noumea/gds.py`` streams the DEF with KLayout and merges the kit's
standard-cell, I/O and two-port SRAM layouts, the platform's ``bondpad_70x70`` and the bank's own
``build/model_bank/final.gds``. It then adds the seal ring and fill with the kit's scripts.

Merge
-----

The bank's GDS holds its own copies of the standard cells. Read into the chip's layout they would add their shapes
to the chip's cells of the same name, so the bank's cell is copied in with ``copy_tree`` instead, which keeps its
copies apart. Named relative to the working folder, the bank's LEF was looked for beside the DEF, and the bank came
in as a dummy macro::

   Warning: Macro not found in LEF file: model_bank - creating dummy macro

Every LEF is now named by its absolute path.

Seal ring
---------

``sealring.py`` takes ``width`` and ``height``, but the PCell's ``l`` parameter, which it fills from ``height``, is
its extent in x. A first ring for the 4,256.16 x 4,112.64 um die came out 4,112.64 um wide, so the sizes go in
swapped. The ring then spans the die exactly, inside the 70 um margin outside the bond pads.

Fill
----

Metal fill is the kit's ``filler.py`` with ``no_activ``, which took about 12 minutes. Activ fill is the project's
own, because the kit's Activ and GatPoly fill takes hours on a die of this size. The cells' layouts carry their own
Activ (``sg13g2_fill_8`` is 37% Activ and 36% GatPoly), so 3.4 um squares at a 5 um pitch go only between cell
outlines, 1.5 um clear of them. That is about 3,300 squares, in the macro halos and the band between core ring and
pads.

The keep-out gets a no-fill marker (datatype 23) on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, which the
kit's fill honours. A count of the shapes that touch the keep-out in a trial GDS found only the TopMetal2 straps,
TopMetal2 fill, the markers and the outlines.

Density and the decks' verdict are in the sign-off record.

Seal ring labels
----------------

The kit's seal ring cell writes two labels on TEXT (63/0): "Device registration size: x=4356.0 um ; y=3867.4 um"
with "Calculated area: 1.7e-05 sq mm", an area in the wrong unit for the 16.85 mm2 die, and "PDK version: Unknown
(Not a Git repo or Git not installed)", since it reads the version from a Git checkout of the kit. Both showed in
the layout picture. The GDS step now erases them from the seal ring cell and fails unless it finds exactly these
two. It was run on release 1.0's final DEF (sensor-hold rerun, commit c928610) and logged "2 seal ring labels
removed"; its ``final.gds`` is 260 bytes shorter than that run's, and the layout picture was redrawn from it. The
GDS with the labels out had not been through DRC and LVS then. Release 1.1's run (commit 8a65215,
``runs/noumea_release_1_1.rst``) is the first that signs it off: its GDS step logged "2 seal ring labels removed",
and DRC and LVS passed on that GDS in both its sign-off and its release run.
