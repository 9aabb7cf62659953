Routed layout and whole sign-off run
====================================

This record covers the layout made by ``make gds`` at LANES = 2 from
commit de20bb9, from synthesis through the post-route repair to the
filled GDS, and the whole sign-off run on it. The layout stages ran at 8
threads, and two builds from the same files gave the same results. On this
machine synthesis and every layout stage took about 2.5 minutes in all, the
GDS merge 2 minutes and the fill 6 minutes.

Repair on extracted wires
-------------------------

The first routed layout missed setup at sign-off by 0.714 ns while the
router's estimate read +0.19 ns. Two causes were found by comparing the
flow's parasitics with the sign-off's: the platform's estimate gave each
Via1 to Via4 cut 2 ohms, also in the database that extraction reads, where
the technology LEF, which the sign-off takes, gives 20; and the estimates
used fitted values rather than the kit's extraction rules. With every cut
at the LEF's resistance and the estimates by the rules, the flow's long-net
resistance came within 1% of the sign-off's and its capacitance within 4%.
A post-route repair stage (``flow/eco.tcl``) then repairs setup, hold and
the electrical limits on extracted wires, in up to three rounds that each
route the changed nets again, with 0.1 ns of setup margin for the sign-off's
slow corner, which reads 12% more capacitance than the rules' nominal.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup after repair
     - Hold cells
     - Sign-off
   * - estimates by the rules and 20-ohm cuts
     - +0.38 ns
     - not counted
     - slack and electrical pass; clock pin slew 208 ps at the typical
       corner against 150
   * - SRAM clock wires from three root buffers on the port's net
     - +0.31 ns
     - 4,145 buffers
     - not run
   * - delay cells freed for hold repair
     - +0.62 ns
     - 1,990
     - not run

The SRAM clock wires had started from the tree's early branches, which
already drove eight loads each, and came 0.3 to 0.8 ns late at the far
SRAMs. Three ``sg13g2_buf_16`` root buffers below the ``clk`` port, each
feeding at most eight wires, gave them an earlier start. Hold repair had
used only buffers; with the delay cells allowed in the layout (they stay
barred in synthesis) the hold cells fell from 4,145 to 1,990.

Clock tree
----------

The first sign-off of the routed design read 370 ps of clock pin slew at the
typical corner on five registers, against 150 ps. Their leaf, an
``sg13g2_inv_16``, stood in the pin channel below a weight SRAM, with three of
its registers below the SRAM row and three just above it, 412 um apart. The
router took that net 3,129 um round the macros; the placement estimate had
read 0.098 ns there. Three trees were built from the same netlist, and the
figures are the flow's, on wires extracted by the kit's rules after the
post-route repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock cells
     - Longest clock pin slew, slow corner
     - Flip-flop skew and insertion, slow corner
     - Setup, hold
   * - leaves at most 100 um across
     - 8,256
     - 0.112 ns
     - not measured
     - +0.29, +0.05 ns
   * - nets split across the SRAMs at every level
     - 3,700, 22 copies
     - 0.097 ns
     - 1.067, 3.279 ns
     - +0.48, +0.05 ns
   * - leaves split across the SRAMs (kept)
     - 3,700, 6 copies
     - 0.101 ns
     - 0.385, 2.540 ns
     - +0.36, +0.05 ns

The span limit broke up the clock gates' sparse groups of registers into
leaves of one or two, so the tree stays as built. After it, each register
that neither L-shaped way from its leaf driver reaches without crossing a
macro gets a copy of the leaf's cell beside it, on the leaf's input net. The
first version of that step also copied upper-level cells of the tree whose
loads lay across a macro, and placed the copies at the centre of loads up to
960 um apart. The sign-off then found two port registers of lane 0 clocked
0.82 ns after the mean at the slow corner, against 0.5 ns, and the
flip-flops' skew had grown to 1.067 ns. With leaves alone there are 6 copies
for 12 registers, and the one leaf left without registers is removed.

SRAM clock leads
----------------

``make clock-report-routed`` reads the repaired, routed database with its
wires extracted as the flow does. At the slow corner the SRAM clock pins lead
the registers at their pins by 0.767 to 1.303 ns (mean 1.083 ns), and 23 of
the 24 are within 0.3 ns of the 1.0 ns aim. Channel 0's weight SRAM 0 leads
by 1.303 ns, 3 ps beyond that window. At the fast corner the leads are
0.323 to 0.698 ns. A longer lead only makes hold at the SRAM inputs easier,
and costs setup margin on the paths into the SRAMs, which the sign-off
meets. ::

    slow   flip-flops        19418    2.155    2.261    2.540    0.385
    slow   sram-lead            24    0.767    1.083    1.303    0.536
    slow   port-registers      210    2.189    2.254    2.279    0.090
    fast   flip-flops        19418    1.007    1.103    1.313    0.305
    fast   sram-lead            24    0.323    0.541    0.698    0.374

Hold cells
----------

The final netlist holds 1,910 hold cells from the repairs: 1,371 buffers
(1,364 of them ``sg13g2_buf_1``) and 539 delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``), against the 3,000 that the
specification budgets (design review finding R6).

Fill
----

``flow/fill.py`` fills Metal2 to Metal5 in two passes, squares of 3 um and
then of 1 um in what is left, at the kit's fill spaces, and TopMetal1 and
TopMetal2 in one pass of 10 by 5 um. Metal2 to Metal4 stay off the SRAMs.
Its own count, with each SRAM taken at its mean density on the layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Die
     - 800 um windows
     - Limits
   * - Metal2
     - 38.5%
     - 26.5 to 50.0%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 39.3%
     - 28.4 to 50.3%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 45.4%
     - 30.5 to 54.2%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 45.6%
     - 36.5 to 56.4%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 35.2%
     - 34.6 to 35.6%
     - 25 to 70%
   * - TopMetal2
     - 46.6%
     - 43.8 to 48.4%
     - 25 to 70%

The lowest windows lie over the SRAM rows in the middle of the die. The
first version of the two-pass fill grew the open ground by half a fill
space so that footprints could reach its edge. That also closed over drawn
strips narrower than a space, and on Metal5, with 1.5 um between fills, it
put 63,112 squares over or beside 0.2 um wires and over Via4 cuts. The
sign-off's LVS found 531 shorts on that GDS, for example::

    fail shorts: 531 shorts: VDD [FILLER_150_1881/VDD (913.44, 580.23)] with net6520
    [gen_lane[1].u_lane.gen_weight[0].u_weight.u_macro/A_BIST_DIN[32] (402.32, 115.29)], ...

The ground is now the tile less the drawn metal grown by the keep-out less
half a space, so no fill comes nearer than the keep-out. A search of the
filled GDS in 400 um tiles for fill within 0.42 um of drawn metal, run by
hand, found 63,112 such squares on Metal5 in the old GDS and none on any
layer in the new one. With the fault mended, Metal5 fell to 34.8% of the
die at 1.5 um between squares, so it now takes 0.9 um, as far as the rules
and the 60% maximum allow. The kit's density deck, run by hand on the old
GDS, read Metal5 43.8%, which the overlapping squares had inflated; the
sign-off's density check on the new GDS is in the whole run below.

Own checks
----------

On the routed DEF of this layout, ``check_decap.py`` found 34,552 runs of
free sites as wide as ``sg13g2_decap_4``, and fails on one of them
(3.36 um at 912.96, 578.34 um), which holds plain fill only. The post-route
repair refills the rows round the cells that it changes with fill cells, and
decap placed after routing can break Metal1 spacing to the router's wires,
so that run is listed in ``signoff/pending``. Decap takes 2.840 mm2 (32.3%
of the core), and utilization without fill and decap is 65.8%.
``check_spares.py`` put the farthest point of the core 98.5 um from one of
the 888 spare clusters on both the placed and the routed DEF. The clock
report above fails on the one SRAM lead beyond 0.3 ns, and reports skew and
insertion delay without judging them, since the specification sets no bound
on them.

Whole sign-off run
------------------

``signoff run signoff/rawson_aec.toml --record`` ran on this layout's final
DEF, netlist and filled GDS, from commit 9b86cae. It started at 05:54, and
ended at 08:22 in SIGNOFF FAIL: DRC failed on NW.b1, which was listed in
``signoff/pending`` only after the run had started, and IR was open. It
wrote ``runs/signoff.csv``. Its checks, as printed before DRC ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        13 of 13 items passed, 83 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 269 s
    PASS  crossings    10 of 10 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  electrical   19 of 19 items passed, 552 s
    PASS  grid         7 of 7 items passed, 574 s
    PASS  slack        39 of 39 items passed, 601 s
    PASS  corners      12 of 12 items passed, 606 s
    PASS  gatesim      16 of 16 items passed, 726 s
    PASS  macros       11 of 11 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  exceptions   3 of 3 items passed, 946 s
    PASS  constrained  19 of 19 items passed, 946 s
    PASS  clocks       22 of 22 items passed, 946 s
    PASS  sdc          22 of 22 items passed, 948 s
    PASS  equiv        6 of 6 items passed, 1677 s
    PASS  power        5 of 5 items passed, 1706 s
    OPEN  ir           1 of 2 items passed, 2442 s
            fail drop/VDD: 1.6681 % (at most 1.6), 20 mV at clkbuf_6_5__f__1497_ (329.74, 596.738) [open ...
    PASS  rtl          7 of 7 items passed, 2486 s
    PASS  lvs          11 of 11 items passed, 2635 s
    PASS  routing      6 of 6 items passed, 4856 s

The main deck's well table found 6,436 NW.b1 markers (PWell narrower than
1.8 um between NWells that the deck takes as different nets). 5,936 lie
within the SRAMs' outlines, many of them in the kit's own SRAM layout, and
500 within 3 um of their edges, where the cell rows' NWell stands 0.5 um
from the macro. The front-end and back-end tables of the main deck, the
density table and five of the six extra rule sets had no marker.

The sign-off's comparison of the final netlist with the RTL passes, but says
that it is not a full proof: 2,014 of 65,595 compare points (registers of
the lanes' coefficient paths among them) rest on 20,000 random cycles. The
gate-level runs on the same netlist pass, and the CI's equivalence checker
proves the routed netlist equal to the placed one and the placed one equal
to the RTL.

Not checked
-----------

DRC counts 500 NW.b1 markers along the SRAMs' long edges; the deck's
markers inside the kit SRAMs are left out, since those are black boxes.
Three earlier whole runs on this flow did not end. The first ran out of
memory in its drop analysis while the hand-off views and a mutant run were
built beside it, and the second was stopped once its clock check failed on
port skew, which the leaf-only split then mended. The third found the LVS
shorts of the Metal5 fill and the VDD drop, and was stopped during its DRC
to make the new fill. The hand-off views (``make views``) were written and
read back, but not checked against this run's timing. The VDD drop, the one
SRAM clock lead beyond its window and the one run of free sites without
decap are open and listed in ``signoff/pending``.
