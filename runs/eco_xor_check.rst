XOR of the layers below Metal1
==============================

The ECO must leave every layer below Metal1, contacts included, as the base
GDS has it. ``scripts/xor_base_layers.py`` reads two filled GDS files with
KLayout, flattens every such layer and XORs it in tiles of 200 um on four
threads. It always compares the device and well layers that the rule names
(Activ, GatPoly, Cont, NWell, PWell, nSD, pSD, ThickGateOx, SalBlock), and
every other layer that either file holds and the kit's layer table does not
put at Metal1 or above. The Metal1 to TopMetal2 stack is taken from the
kit's stream map and the layer names from its layer properties, and MIM,
Vmim, Passiv and dfpad count as upper layers. A layer that the kit's table
does not know, a missing file or a crash ends the run with exit 2, a
difference with exit 1.

Both runs used the filled GDS that ``build/flow/final`` held at the time, of a
layout with a die of 3,812.16 by 2,392.74 um, which a later layout replaces.
Besides the nine named layers, the file holds DigiBnd, SRAM, TEXT (instance
names only, no shapes) and the die boundary below Metal1, which are compared
as well.

Clean self-compare
------------------

::

    make xor BASE_GDS=build/flow/final/rawson_aec.gds ECO_GDS=build/flow/final/rawson_aec.gds

    layer                        base shapes  eco shapes  xor
    Activ.drawing (1/0)           13,312,625  13,312,625  clean
    GatPoly.drawing (5/0)         10,642,295  10,642,295  clean
    Cont.drawing (6/0)            29,080,034  29,080,034  clean
    nSD.drawing (7/0)                      0           0  clean
    pSD.drawing (14/0)             2,709,631   2,709,631  clean
    DigiBnd.drawing (16/0)           911,386     911,386  clean
    SRAM.drawing (25/0)              842,688     842,688  clean
    SalBlock.drawing (28/0)                0           0  clean
    NWell.drawing (31/0)           2,097,050   2,097,050  clean
    ThickGateOx.drawing (44/0)             0           0  clean
    PWell.drawing (46/0)                   0           0  clean
    TEXT.drawing (63/0)                    0           0  clean
    prBoundary.boundary (189/4)      430,951     430,951  clean
    xor: 13 layers, 0 differ, 223.8 s
    PASS

Reading both files took 12 s and counting the flat shapes 4 s. The XOR of
about 60 million flat shapes in each file took the rest, 13.6 CPU minutes in
3.5 minutes, with at most 1.3 GB of memory. A self-compare is the slowest
case, since every shape is matched. The tile size was chosen by timing the
self-compare:

.. list-table::
   :header-rows: 1

   * - Tile
     - Wall time
     - Memory
   * - 100 um
     - 227 s
     - 1.0 GB
   * - 200 um (kept)
     - 221 to 224 s
     - 1.2 to 1.3 GB
   * - 400 um
     - 241 s
     - not measured on this GDS, 1.6 GB on the one before
   * - 800 um
     - 259 s
     - 3.2 GB

Damaged copy
------------

``make xor-test`` writes a copy of the base with one standard cell moved east
by one site (``scripts/gds_move_cell.py``) and passes only when the XOR
ends in a difference. The cell moved was the NAND2 of the spare cluster
nearest the lower left corner, at (32.16, 18.90) um.

::

    move: sg13g2_nand2_1 at (32.16, 18.90) um moved to (32.64, 18.90) um
    Activ.drawing (1/0)           13,312,625  13,312,625  5 polygons, 1.930 um2 within (32.16, 15.72) to (34.26, 19.05)
    GatPoly.drawing (5/0)         10,642,295  10,642,295  4 polygons, 1.298 um2 within (32.49, 15.54) to (34.20, 18.49)
    Cont.drawing (6/0)            29,080,034  29,080,034  31 polygons, 0.544 um2 within (32.32, 15.79) to (34.19, 18.98)
    pSD.drawing (14/0)             2,709,631   2,709,631  2 polygons, 0.748 um2 within (32.23, 15.30) to (32.57, 19.08)
    xor: 13 layers, 4 differ, 206.7 s
    FAIL: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing

NWell stays clean because the well of that row runs unbroken from 26.64 to
40.56 um under the moved cell, so its union does not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Layers differing
     - Exit
   * - self-compare
     - ``make xor`` with the same GDS as base and ECO
     - 3 min 44 s
     - none
     - 0
   * - damaged copy
     - ``make xor-test``
     - 3 min 38 s, copy included
     - Activ, GatPoly, Cont, pSD
     - 1, so the target passes

A missing ECO file and a missing kit layer table each ended in exit 2 with
``cannot read``.

On the signed-off base
----------------------

Both runs were made again on the filled GDS of the signed-off base, which
holds 14 layers below Metal1 (Recog.diode, with two shapes, is new). The
XOR against the FREEZE ECO's filled GDS found no layer that differs in
369 s (see FREEZE ECO on the signed-off base). The damaged copy, with the
same NAND2 at (32.16, 18.90) um moved east by one site, differs on Activ,
GatPoly, Cont and pSD as before, in 227 s, and ``make xor-test`` passes.
