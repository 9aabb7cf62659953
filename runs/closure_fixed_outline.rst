Closure at the fixed outline
============================

The routed layout of Routed layout and whole sign-off run ended in SIGNOFF
FAIL on DRC NW.b1, with the VDD drop open and two own checks missing. This
record covers the layout that followed: one RTL change after freeze, the
outline fixed from the frozen RTL's placed area, and a fix for each class at
its cause. The figures come from the flow at commit 81091ef (layout
unchanged up to 444911f) and from its whole sign-off run.

RTL change after freeze
-----------------------

Review finding E1 removed CTRL.COEF_EN (commit 5c36908). ADAPT_EN now runs
both stages, and CTRL bit 1 is reserved and reads 0, so that the ECO's
FREEZE bit is the only control that holds the coefficients apart from the
weights. The sequencer lost its path for a block that steps only the
coefficients, and the coefficient unit lost its enable. Synthesis gave
104,462 cells against 104,526 before. The bench's ``access`` run covers the
change, and the sign-off's comparison of the final netlist with the RTL and
the equivalence checker's proofs were run again on the new netlists.

Outline
-------

The core is now fixed at 7,900 sites by 627 rows (3,792.00 by 2,370.06 um),
the outline that 63% and 1.6:1 give for 2.267 mm2 of cells and 3.401 mm2 of
SRAMs. With the 10 um margin the die is 3,812.16 by 2,392.74 um, 9,121,508
um2, within the outline goal of 9,030,000 to 9,210,000 um2. The earlier
layout sized its core from each netlist and came to 8,920,686 um2.

The project's own checks report 63.0% utilization placed (floorplan check)
and 64.5% routed (decap check), against 65.8% by the sign-off's figure on
the earlier layout.

DRC NW.b1 at the SRAM edges
---------------------------

The kit's SRAMs draw NWell up to their outline on all four edges. The rows
beside a long edge alternated from the core's south edge, so half of them
turned their VDD side, whose NWell reaches 0.39 um past the row, to the
macro, and 0.5 um of PWell was left where the deck asks for 1.8 um. At the
short edges the rows stopped 1.44 um from the macro, and a cell's NWell
reaches 0.24 um past its outline, which left 1.2 um. The markers of the
earlier run sorted by place::

    5,936  inside the SRAM outlines (black boxes, not counted)
      404  at the short edges, rows 1.2 um from the macro
       92  along the long edges, rows with NWell toward the macro
        4  in the gap between the two SRAMs of a pair, along a long edge

The floorplan now gives every row beside a long edge the orientation that
turns its VSS rail to the macro: R0 above a macro, MX below one. Strips and
channels take even row counts (channels of 104 rows, and the odd row left
over in the strip at the north core edge). A macro row of the 512x64 SRAMs
spans 51 rows, an odd number, so the rows beside it in the central gap and
beside the sample SRAMs lose the one row against the macros' back edge,
where the alternation starts again. The rows at the short edges stop 2.4 um
from the macro. The PWell left is then 2.35 um at the long edges and 2.16 um
at the short ones. The floorplan stage stops with an error if any row beside
a long edge faces the macro with its NWell, and the floorplan check in CI
holds the placed design to the same rule (it fails on the earlier layout,
on 26 edges).

The new macro positions put a TopMetal1 strap over the end of the rows in
the central gap, beside the ends of the SRAM grid's Metal5 straps, and the
router reported 84 violations on TopVia1 and Metal5 (cut short, cut
spacing, minimum cut) at x = 2,226.7 um on every macro row. The power grid
stage now removes the 63 rail via stacks that land there, and the rails are
fed at the next strap.

``signoff run --only drc`` on a probe configuration without the extra rule
sets (its own ``--out``) on this floorplan, and then the whole run:

.. list-table::
   :header-rows: 1

   * - NW.b1 markers
     - Earlier layout
     - Fixed outline
   * - at the SRAM edges (counted)
     - 500
     - 0
   * - inside the SRAM outlines (black boxes)
     - 5,936
     - 5,936
   * - front-end and back-end tables of the main deck
     - 0
     - 0

VDD drop in front of the SRAM pins
----------------------------------

The power stage removes the rail vias in front of each SRAM's pins, so that
the router can reach the pins, and the rail beside the pin edge is then fed
only where the pins leave room. On the earlier layout that rail was VDD for
lane 1's weight SRAMs 2 and 3, and an upper-level clock inverter in that row
drew through it. The row orientation above turns the VSS rail to every pin
edge, and a hard placement blockage now keeps switching cells out of the
row in front of the pins through placement, the clock tree and the repairs
at global route. Spares, which do not switch, stand in that row, and the
blockage is lifted before fill, so that the row takes decap. After the
post-route repair the row holds 382 tie cells and two buffers, which the
repair moved there. ``signoff run --only power,ir`` in its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Earlier layout
     - Fixed outline
   * - VDD, worst drop at burst power
     - 20.0 mV (1.668%)
     - 4.63 mV (0.386%)
   * - VSS, worst drop at burst power
     - 4.12 mV (0.344%)
     - 4.67 mV (0.389%)
   * - burst power
     - 92.5 mW
     - 95.65 mW

The limit is 1.6% at burst power, which is 2% at 1.25 times burst power.

Decap after the post-route repair
---------------------------------

The post-route repair refills the rows round the cells it changes, and its
refill leaves decap out where the decap's Metal1 would meet a router wire.
On this layout it left 16 runs of free sites with plain fill. The repair
stage now packs every run of plain fill that fits sg13g2_decap_4 with decap
again, widest first, and the router then mends the wires that the decap's
Metal1 touches (12 markers, none after its first pass). The decap check
passes: 35,446 runs fit sg13g2_decap_4, and all hold decap. DRC's M1.b
stays clean.

SRAM clock leads
----------------

The tree aims each SRAM's clock wire at a lead of 1.0 ns over the registers
at its pins. On extracted wires the registers' clocks arrive later than the
tree's estimate, by 0.15 ns on average, so the routed leads were 0.978 to
1.366 ns (mean 1.154) on the first layout at the fixed outline, and channel
0's weight SRAM 0 lay outside the 0.3 ns window. The tree now aims 0.15 ns
short of 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Routed, slow corner
     - Earlier layout
     - Aim 1.0 ns
     - Aim 0.85 ns
   * - SRAM leads
     - 0.767 to 1.303 ns
     - 0.978 to 1.366 ns
     - 0.956 to 1.248 ns
   * - SRAMs within 0.3 ns of 1.0
     - 23 of 24
     - 23 of 24
     - 24 of 24
   * - flip-flop skew and insertion
     - 0.385 and 2.540 ns
     - 0.485 and 3.007 ns
     - 0.433 and 3.005 ns

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout
     - Fixed outline
   * - router violations
     - 0
     - 0
   * - setup and hold by the flow's extraction
     - +0.36 and +0.05 ns
     - +0.57 and +0.05 ns
   * - hold cells
     - 1,910 (1,371 buffers, 539 delay cells)
     - 1,642 (1,149 buffers, 493 delay cells)
   * - spare clusters, farthest point
     - 888, 98.5 um
     - 901, 98.4 um
   * - metal density after fill, Metal2 to Metal5
     - 38.5, 39.3, 45.4, 45.6%
     - 38.4, 39.1, 45.4, 45.7%

The refactor that moved the router's own steps into the hooks of tools/ was
checked by building the layout again in a folder of its own: its DEF and
netlist are identical to those before it.

Whole sign-off run
------------------

The whole run was made from a clean checkout of commit 444911f, with the
synthesized netlist, final DEF and netlist and the filled GDS of this layout
copied into its ``build/flow``, so that no later edit in the working tree
could reach it. It started at 10:02.
It ended in SIGNOFF PASS after 6,455 s, with 29 checks passed and
``signoff/pending`` empty, and wrote ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        13 of 13 items passed, 84 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 248 s
    PASS  crossings    10 of 10 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  electrical   19 of 19 items passed, 553 s
    PASS  slack        39 of 39 items passed, 579 s
    PASS  corners      12 of 12 items passed, 584 s
    PASS  gatesim      16 of 16 items passed, 926 s
    PASS  grid         7 of 7 items passed, 1031 s
    PASS  clocks       22 of 22 items passed, 1174 s
    PASS  constrained  19 of 19 items passed, 1174 s
    PASS  exceptions   3 of 3 items passed, 1250 s
    PASS  sdc          22 of 22 items passed, 1255 s
    PASS  macros       11 of 11 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  equiv        6 of 6 items passed, 1395 s
    PASS  power        5 of 5 items passed, 1413 s
    PASS  rtl          7 of 7 items passed, 1987 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  lvs          11 of 11 items passed, 2166 s
    PASS  routing      6 of 6 items passed, 3935 s
    PASS  drc          3 of 3 items passed, 6455 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rawson_aec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Some of its items::

    ir drop/VDD  0.38608 % (at most 1.6), 4.63 mV
    ir drop/VSS  0.38875 % (at most 1.6), 4.67 mV
    clocks slew/func/typ_1p20V_25C  71.418 ps (at most 150), 0 of 19601 pins over
    lvs top/rawson_aec  compared 429200 instances, 137850 nets and 335 ports

Setup slack is +0.540 ns at the slow corner (+0.320 ns before) and hold
slack +0.045 ns at the fast corner in both modes (+0.041 ns before). DRC
ran all tables, the extra rule sets included: NW.b1 marks 5,936 places, all
inside the SRAM outlines, which the sign-off reads as black boxes, and every
other table is empty. As before, the RTL comparison proves 17,624 of 19,646
register next states and rests on 64 random runs of 20,000 cycles for the
rest.

Not checked
-----------

The density table of the DRC probe was stopped before it ended, to free
memory for the whole run, which then ran it. The IR probe ran on this
layout, and the DRC probe on the layout before the lead change, whose
floorplan and rows are the same.
