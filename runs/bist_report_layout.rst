Layout of the mended BIST report
================================

The memory BIST's run report now holds the fail flags of the last checks
two ``clk`` cycles before DONE rises and RUNNING falls, so that a capture of
MBIST_STATUS that shows DONE holds every fail bit (design review, row G9).
The edit is in ``aec_mbist`` alone: a two-cycle REPORT state after FINISH,
and DONE set at the end of the first IDLE cycle. DONE now rises 5,130
cycles after ``bist_grant``, and ``bist_end`` still comes after 5,127. The
per-bit synchronizers into ``tck`` are the only multi-bit crossing of the
design that a synchronizer carries bit by bit; every other crossing is an
APB request and acknowledge with held data, so the defect had no other
place. This record follows the new base from its synthesis to its whole
sign-off run, and its FREEZE ECO, made again by the same metal-only stage,
to its own.

The test
--------

``make mbist-done-poll`` (``tests/mbist_done_poll``, part of ``make test``)
samples MBIST_STATUS at 41 points from two cycles before DONE rises to three
after it, with a cell that only the test's last read finds, and fails on
any capture that shows DONE with a fail bit missing. On a copy of the RTL
before the edit it failed, with DONE read with fail bit 20 missing at the 8
points inside the cycle after DONE rose, and the report taking the flag one
cycle after DONE:

.. code-block:: text

   bench 2517.0 us: fail bit 20 reached the report at +7.812 ns (+1.000 cycles) and the SRAM's flag at +0.000 ns (+0.000 cycles) from the rise of DONE
   REPORT DONE read with fail bit 20 missing at 8 of 41 points, sampled from +0.292 ns (+0.037 cycles) to +7.124 ns (+0.912 cycles) after DONE rose
   FAIL mbist done poll: rtl: errors in .../rtl/run.log

On the edited RTL it passes at all 41 points:

.. code-block:: text

   bench 2518.0 us: fail bit 20 reached the report at -15.624 ns (-2.000 cycles) and the SRAM's flag at -23.436 ns (-3.000 cycles) from the rise of DONE
   REPORT DONE never read with fail bit 20 missing at 41 points
   PASS mbist done poll: DONE never read with fail bit 20 missing at 41 points

``make mbist-done-poll-fault`` applies the earlier report as a patch
(``report_done_early.patch``) and a report that never takes the last flags
(``report_idle_flags.patch``); the sweep fails on both, as it must. The unit
bench ``tb_mbist`` passed on the edited RTL (``make unit-benches`` with only
that bench). The sign-off's own bench runs, among them ``mbist`` and the
stuck-cell BIST run, take the fail bits from the capture that shows DONE,
and passed on the RTL and on both final netlists in the whole runs below.

Synthesis
---------

Synthesis gave 105,945 cells (the sign-off's count: 105,921) against 105,738
before. ``u_mbist`` grew from 219 to 227 cells; the rest of the difference
is the synthesis of the other units coming out a little differently, among
them the lanes (+92 each) and the transform engine (+50).

First layout: an antenna fault the repair stage left
-----------------------------------------------------

The first layout (final DEF MD5 12e63da24de4a99ddc33a8ec063d0742) reached
its filled GDS, but the FREEZE ECO's metal-only stage refused it:

.. code-block:: text

   freeze: 0 route markers and 0 wiring faults (0 and 0 in the base), 1 antenna violations
   Error: eco_freeze.tcl, 59 freeze: 0 cells changed, 0 route markers, 0 wiring faults, 1 antenna violations

The violation was the base's own. The post-route repair stage bridges
antenna faults while it routes again, but it holds the clock and reset
trees under dont_touch, and one reset tree net, ``reset_tree_76_net``, kept
its fault; the stage only reported the count. A session on the repaired
database bridged it with metal alone (2 jumpers, 0 new router markers, 0
wiring faults). The repair stage now does the same after its last route,
and stops when any antenna violation remains. The layout was made again
from that stage (final DEF MD5 4ee20853eddaf99a80610cb66364c239, commit
a561809), and the ECO stage then passed.

The routing stage's log
-----------------------

``make ci-layout`` then passed every check but one. The routing stage's
detailed route stopped with one Metal5 short, and with 616 nets over the
antenna ratio:

.. code-block:: text

   Violations left: 1 Short on Metal5.
     1 at ( 2232.25 1582.88 ) - ( 2232.45 1583.08 ): more nets than tracks
   route: router violations 1 MISS
   route: antenna nets 616 MISS

The global route had left 7 gcell edges with more wires than free tracks
(``build/flow/congestion.rpt``). The worst lie in the 9 um gap between the
delay-line SRAM ``u_delay.gen_line[4]`` (top edge at y = 1583.1 um) and the
weight SRAM of lane 0 above it (bottom edge at 1592.1 um), at the gap's west
end (x = 2225 to 2268 um), where 24 to 32 horizontal wires meet 22 to 26
tracks; the short sits at the delay-line SRAM's north-west corner. The
post-route repair stage routes the design again: it ends with 0 router
violations and 0 wiring faults, and bridges the antenna nets to 0. The
sign-off's routing, DRC and antenna checks passed on that final layout
(below). The check stays as it is, and its miss is listed in
``signoff/pending`` under ``route``: starting the detailed route with those
edges over capacity goes against the flow's own rule, and relieving that
row needs a new placement.

Whole run of the base
---------------------

The own checks of ``make ci-layout`` (but the route log) and of ``make
ci-netlists`` passed: the flow's placement slack, floorplan, spare, decap,
supply tap and early sign-off checks with the tap check's self-test, the
equivalence proofs of the synthesized and placed netlists, the four-state
run, scan shift, and memory BIST on the routed netlist with its stuck-cell
run. The sign-off's timing checks alone passed first on the first layout
(setup +0.293 ns, hold +0.0308 ns). The whole run started at 21:17 at commit
a561809::

    signoff run signoff/rawson_aec.toml --record

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        13 of 13 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 229 s
   PASS  placement    3 of 3 items passed, 265 s
   PASS  crossings    10 of 10 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 445 s
   PASS  electrical   19 of 19 items passed, 447 s
   PASS  grid         7 of 7 items passed, 491 s
   PASS  slack        39 of 39 items passed, 492 s
   PASS  corners      12 of 12 items passed, 492 s
   PASS  gatesim      16 of 16 items passed, 595 s
   PASS  constrained  19 of 19 items passed, 697 s
   PASS  clocks       22 of 22 items passed, 697 s
   PASS  exceptions   3 of 3 items passed, 698 s
   PASS  sdc          22 of 22 items passed, 698 s
   PASS  macros       11 of 11 items passed, 701 s
   PASS  frozen       4 of 4 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  equiv        6 of 6 items passed, 1198 s
   PASS  power        5 of 5 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 1808 s
   PASS  lvs          11 of 11 items passed, 2001 s
   PASS  routing      6 of 6 items passed, 2985 s
   PASS  drc          3 of 3 items passed, 5705 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 95 minutes. The ECO's layout and own checks, the rest of
``make ci-layout``, the pictures and the base's timing after fill ran beside
it. The figures:

.. code-block:: text

   setup   +0.293 ns  u_regs.mu_coef[2] to u_coef.coefficient[6][4], 36 stages, slow corner
   hold    +0.0308 ns fast corner
   power   63.91 mW   workload burst window, typical corner
   drop    3.30 mV (0.275%) on VDD, 3.05 mV (0.254%) on VSS
   cells   105,921 synthesized; 9.91 m of wire
   SRAM clock lead at the slow corner 0.867 to 1.164 ns, mean 0.967 ns (make clock-report-routed)

The worst setup path runs from the register file's MU_COEF to a
coefficient register of the coefficient unit, whose clock arrives 0.47 ns
before the launch register's. Setup lies 0.363 ns below release 1.0's
+0.656 ns, outside the plan's 0.15 ns, as on the earlier 1.1 base
(+0.300 ns). Burst power is 1.36 mW above the earlier base's 62.55 mW,
1.20 mW of it in the SRAM clock wires (3.86 against 2.66 mW), whose routes
came out longer on this placement. The mutant check caught 29 of 30 and 17
of 20 in control (runs/, Surviving mutants of the base RTL, Mended BIST
report).

Timing after fill
-----------------

``make timing-after-fill-base`` put the GDS's 2,614,528 fill shapes into a
copy of the final DEF as grounded wires and ran the sign-off's timing
checks on it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  electrical   19 of 19 items passed, 554 s
   PASS  slack        39 of 39 items passed, 556 s
   PASS  corners      12 of 12 items passed, 556 s
   PASS  clocks       22 of 22 items passed, 781 s
   figures: period_ns=7.8125 setup_slack_ns=0.13607 hold_slack_ns=0.033984

Setup is +0.136 ns and hold +0.0340 ns with the fill. The electrical check
passes: the highest capacitance is 292.1 fF on ``rebuffer4035/Y`` at the
slow corner, against 300 fF. The repair still holds the limit on the
unfilled wires only, so this is a margin of 7.9 fF that the placement gave,
not a fix; the pin that failed on the earlier base does not exist on this
one.
