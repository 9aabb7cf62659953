Own layout checks
=================

The project's own checks of utilization, spare coverage, decap coverage and
the clock tree were run on the layout of the first full run at LANES = 2
(worst setup slack -0.714 ns in sign-off, see Clock tree and routing). They
read the placed DEF after detailed placement, the routed DEF of the final
stage (with its 1,961 nets renamed) and the slow and fast parasitics that the
sign-off extracted from that routed DEF. Each check was then run on a damaged
copy of its input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Figure
     - Damaged input
     - Result on it
   * - decap coverage (``check_decap.py``)
     - routed
     - 34,132 free gaps fit a decap, all hold one
     - every 1,000th decap cell removed
     - fails, 226 runs without decap
   * - utilization (``check_floorplan.py``)
     - placed
     - 64.7%
     - every ``sg13g2_buf_1`` made ``sg13g2_buf_8``
     - fails, 66.5%
   * - utilization after routing
     - routed
     - 66.5%, reported
     -
     -
   * - spare coverage (``check_spares.py``)
     - placed and routed
     - 98.5 um at 888 clusters
     - first 100 clusters removed, routed
     - fails, 289.7 um
   * - flip-flop skew and insertion delay (``clock_report.tcl``)
     - routed, extracted
     - 0.561 ns and 4.088 ns, slow corner
     - one leaf clock inverter made ``sg13g2_inv_1``
     - fails, 0.768 ns and 4.295 ns

Decap coverage
--------------

Decap goes into every free site that fits one before detailed routing, and
plain fill takes the rest. ``scripts/check_decap.py`` walks every row of the
DEF between the cells that are neither decap nor fill, the macros and the
hard placement blockages. It fails when a run of free sites holds no decap
and is as wide as the smallest decap of the flow's settings
(``sg13g2_decap_4``, 1.92 um), and it reports the decap count and area::

    $(PYTHON) scripts/check_decap.py $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS))

On the routed DEF it passed::

    52629 free gaps in the rows, 34132 as wide as sg13g2_decap_4, 34132 of them with decap
    decap: 18711 sg13g2_decap_4, 207709 sg13g2_decap_8, 2.774 mm2, 31.6% of the core
    cells without fill and decap 2.445 mm2, macros 3.401 mm2, utilization 66.5%
    empty sites in the gaps: 0
    PASS: every run of free sites that fits sg13g2_decap_4 holds decap

On a copy with every 1,000th decap cell removed (226 of 226,420) it failed.
Sixteen of the 226 holes were the only decap of their gap::

    3.36 um without decap at (3507.84, 11.34) um
    FAIL: 226 runs of free sites fit sg13g2_decap_4 and hold no decap (16 in gaps that hold none)

On the placed DEF, which has no decap yet, it failed on all 36,993 gaps that
fit one.

Utilization
-----------

The core is sized at 63% and 1.6:1 from the area as placed (see the
specification's section Size). ``scripts/check_floorplan.py`` holds the
placed DEF within 3 points of 63%, and passed all its checks at 64.7%
(cells 2.285 mm2, macros 3.401 mm2). Its utilization check had not been seen
to fail before. On a copy of the placed DEF with all 9,691 ``sg13g2_buf_1``
cells made ``sg13g2_buf_8`` it failed, and so did the check that no cell
overlaps a macro::

    FAIL: utilization 66.5% (cells 2.443 mm2, macros 3.401 mm2) within 3 points of 63%
    FAIL: no cell overlaps a macro (4 do)

After the clock tree, the hold buffers and the repair, the cells take
2.445 mm2 and the utilization is 66.5%, which the decap check reports on
every run. The specification gives no figure for the routed layout. Run on
the routed DEF, the floorplan and scan check failed on this figure alone
(3.5 points over 63%), and all its macro, keep-out, pin and scan chain checks
passed.

Spare coverage
--------------

``scripts/check_spares.py`` gave the same result on the placed and the routed
DEF: 888 clusters, the farthest point 98.5 um from a cluster at
(3759.8, 1670.3) um, against the 100 um of the specification's section
Clocking and test. With the first 100 clusters taken out of the routed DEF it
failed as it had on the placed one::

    largest distance to a cluster 289.7 um at (1185.0, 2354.9), limit 100 um
    FAIL: 19052 of 352970 points lie over 100 um from a cluster

Clock skew and insertion delay
------------------------------

``scripts/clock_report.tcl`` now judges the skew and the largest insertion
delay of the flip-flops of ``clk`` at the slow corner against
``CLOCK_MAX_SKEW`` and ``CLOCK_MAX_INSERTION`` (ns), and reads a parasitics
file for each corner (``CLOCK_SPEF``, and ``CLOCK_SPEF_FAST`` for the fast
one). The specification states no limit for either figure, only the SRAM
clock lead of about 1.0 ns (section Clocking and test), and the port budgets
count from the mean clock arrival, so a figure without a limit is reported
and not judged. The routed DEF was read into a database so that its net
names match the extracted parasitics::

    CLOCK_DB=<routed database> CLOCK_REPORT=clock_report.txt \
      CLOCK_SPEF=<slow parasitics> CLOCK_SPEF_FAST=<fast parasitics> \
      CLOCK_MAX_SKEW=0.57 CLOCK_MAX_INSERTION=4.1 $(PNR_RUN) scripts/clock_report.tcl

.. list-table:: Clock report of the routed layout
   :header-rows: 1

   * - Group
     - Slow corner, extracted
     - Fast corner, extracted
     - Slow corner, placement estimate
   * - flip-flops, latency (ns)
     - 3.527 to 4.088
     - 1.456 to 1.790
     - 3.515 to 3.662
   * - flip-flops, skew (ns)
     - 0.561
     - 0.334
     - 0.147
   * - port registers, skew (ns)
     - 0.129
     - 0.079
     - 0.043
   * - SRAM lead over the registers at its pins (ns)
     - 0.832 to 2.762, mean 1.968
     - 0.327 to 1.181
     - 1.099 to 2.700, mean 1.916

The placement estimate, which the report uses without a parasitics file,
gives the routed database the figures of the tree stage. With extracted
parasitics 2,774 flip-flops arrive after 3.85 ns. Of these, 2,761 are in the
transform engine and 2,587 in its bank words, behind their own clock gates,
and the latest (``u_fft.gen_bank[0].gen_half[0].gen_word[30]``) arrives at
4.088 ns. The sign-off's clock figures of the same layout give the same skew
of 0.561 ns.

With limits just above these figures (0.57 and 4.1 ns) both lines passed,
and the report failed only on the 22 SRAM leads, which ``signoff/pending``
lists under ``clock_report``::

    flip-flop skew 0.561 ns at the slow corner, within CLOCK_MAX_SKEW = 0.57 ns
    flip-flop insertion 4.088 ns at the slow corner, within CLOCK_MAX_INSERTION = 4.1 ns

In a copy of the database the inverter that clocks the latest flip-flop
(``clkbuf_leaf_3_u_fft__00031_``) was made ``sg13g2_inv_1`` in place of
``sg13g2_inv_8``, with the same parasitics. Both figures then failed::

    FAIL slow: flip-flop skew 0.768 ns over the limit of 0.57 ns
    FAIL slow: flip-flop insertion 4.295 ns over the limit of 4.1 ns

Limits tightened to 0.5 and 4.0 ns on the command line failed the real
database in the same way.

Not checked
-----------

No limit for the flip-flop skew or insertion delay is set yet, so neither
figure is judged when the report runs without them. The tree builder's bound
of 0.15 ns in the flow's settings would hold the placement estimate (0.147 ns)
and fail the extracted layout (0.561 ns). The checks ran on the first full
run's layout, not on the tree kept from repair or on a layout after a
post-route repair. The flow writes no parasitics of its own yet, so the clock
report of the routed layout used those of the sign-off's extraction.
