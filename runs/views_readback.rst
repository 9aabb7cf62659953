Hand-off views and their read-back
==================================

The views were written again for the signed-off base, the layout of Closure
at the fixed outline (die 3,812.16 by 2,392.74 um), and then for the FREEZE
ECO made from it. The earlier views, in the Before columns below, came from
a layout of the same outline that the flow built before the sign-off run.
``make views`` and ``make readback`` now take each layout in turn, with the
scripts of commit aeda38f.

Base
----

The base's database ``build/flow/11_eco.odb`` was read as it stands, with
``make -o build/flow/11_eco.odb views-base`` at 4 threads, because
``tools/layout_hooks.tcl`` changed after that layout and make would
otherwise have rebuilt it. Its final DEF and filled GDS have the checksums
that the sign-off report gives for its inputs (``1fcfe94f...`` and
``ff39ed30...``), and ``handoff.sha256`` lists the same GDS checksum. The
nine sessions took 1 min 30 s in all and ``make readback-base`` 6 s.

The views sessions read +0.42 and +0.16 ns of setup and hold slack at the
slow corner (+0.35 and +0.16 ns before), +1.52 and +0.08 ns at the typical
corner and +1.59 and +0.05 ns at the fast corner, timed with the model's
constraints, which leave out the input driving cell. Each session reports
4,506 drivers without parasitics, as the earlier layouts did. The
sign-off's parasitics check found every one of the 133,340 loaded nets
annotated, so these are taken to drive no load, which was not checked here.

The handed-off constraints replace the sign-off's reference pin by its
latency at the corner of the file. Both modes picked the same registers at
every corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, early to late (ns)
     - Typical
     - Fast
     - Slow, before
   * - ``clk``
     - 2.6895 to 2.9726
     - 1.7346 to 1.9172
     - 1.1694 to 1.2925
     - 2.5927 to 2.8656
   * - ``pclk``
     - 0.3503 to 0.3872
     - 0.2252 to 0.2489
     - 0.1514 to 0.1673
     - 0.3470 to 0.3836
   * - ``tck``
     - 0.6524 to 0.7210
     - 0.4297 to 0.4750
     - 0.3008 to 0.3324
     - 0.6525 to 0.7212

For example, ``in_strobe`` at the slow corner reads::

    set_input_delay 2.6895 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_strobe}]
    set_input_delay 6.0726 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_strobe}]

The scan chains of this layout hold 1,294 flip-flops each in chains 0 to 13
and 1,295 in chain 14, all on ``clk``, and 83 in chain 15 on ``pclk``.

Read-back of the base
~~~~~~~~~~~~~~~~~~~~~

``scripts/readback_top.tcl`` reads the kit's technology and cell LEF, the
abstract, the kit's slow cell Liberty and the block's slow timing model,
writes a top with one port for each of the block's 28 signal ports and
buses (335 pins), places the block at (50, 50) um in a die with 50 um all
round, and reads the functional constraints of the slow corner onto the
top's ports. ``scripts/readback_flat.tcl`` times the routed block with its
slow SPEF, once with the sign-off's constraints and once with the handed-off
ones. It passed. The worst slack of each port group, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Flat, sign-off constraints
     - Flat, handed-off constraints
     - Top with the model
     - Largest difference at a port, top against flat
     - Top against flat, before
   * - ``in_ref``
     - setup, hold
     - 2.3684, 0.8708
     - 2.3684, 0.8708
     - 2.3752, 0.8632
     - +0.0069, -0.0076
     - +0.0056, -0.0062
   * - ``in_mic``
     - setup, hold
     - 3.1809, 0.3252
     - 3.1809, 0.3252
     - 3.1877, 0.3176
     - +0.0069, -0.0077
     - +0.0056, -0.0062
   * - ``out_cancel``
     - setup, hold
     - 2.5628, 0.4182
     - 2.4605, 0.3158
     - 2.4521, 0.3212
     - -0.1124, -0.0985
     - -0.1047, -0.0936
   * - ``out_estimate``
     - setup, hold
     - 2.4999, 0.3844
     - 2.3975, 0.2820
     - 2.3891, 0.2889
     - -0.1125, -0.0981
     - -0.1048, -0.0935
   * - ``apb_wdata``
     - setup, hold
     - 9.9033, 0.4536
     - 9.9033, 0.4536
     - 9.9088, 0.4474
     - +0.0057, -0.0063
     - +0.0051, -0.0058
   * - ``apb_rdata``
     - setup, hold
     - 10.0871, 0.4056
     - 10.0763, 0.4056
     - 10.0690, 0.4111
     - -0.0441, -0.0312
     - -0.0432, -0.0313
   * - ``scan_in``
     - setup, hold
     - 0.8031, 0.4635
     - 0.8030, 0.4635
     - 0.8097, 0.4572
     - +0.0069, -0.0076
     - +0.0056, -0.0062
   * - ``scan_out``
     - setup, hold
     - 1.0075, 0.4781
     - 0.8379, 0.3756
     - 0.8279, 0.3826
     - -0.2173, -0.2026
     - -0.2186, -0.2066
   * - ``tdo``
     - setup, hold
     - 28.9086, 50.5986
     - 28.8729, 50.5630
     - 28.8690, 50.5659
     - -0.0396, -0.0327
     - -0.0396, -0.0328
   * - ``rst_n``
     - setup
     - 7.1926
     - 7.1926
     - 9.4203
     - +2.2277, not judged
     - +2.1341, not judged

The full table, every port group, is in ``build/readback/base/readback.rpt``.

The pattern is that of the earlier layout. At the inputs the handed-off
constraints give the sign-off's slack to 0.1 ps, and the model is within
8 ps of the flat timing. At the outputs the handed-off constraints read less
slack, by 0.102 ns on the east outputs, 0.036 to 0.037 ns on APB and TAP
and up to 0.207 ns on ``scan_out``. That is the reconvergence credit that the timer
gives an output budget against a register's clock pin for the clock path
shared with the launching register, and that a number against the clock
port cannot earn. It errs on the safe side, and the model adds at most
10 ps to it. ``rst_n`` reads more slack at the top because the functional
mode ends its flat max-delay path at the reset bypass mux (7.19 ns), while
the model keeps only the synchronizer's recovery check (9.42 ns).

Every handed-off constraints file of the base, both modes at three corners,
was also read by hand into OpenSTA (``sta``) on the handed-off netlist with
the kit's Liberty of its corner alone, with no error or warning. A copy of
the sign-off's functional constraints without its ``source`` line stopped
with an error at the first budget, as it should.

FREEZE ECO
----------

The ECO's views were written from ``build/flow_eco/12_freeze.odb`` with
``make -o build/flow/11_eco.odb -o build/flow_eco/12_freeze.odb views-eco``
at 4 threads, in 1 min 44 s, and ``make readback-eco`` took 8 s. This is the
ECO layout whose final DEF and filled GDS have the checksums ``85e2cca8...``
and ``227d3222...``, and ``handoff.sha256`` lists that GDS. The views
sessions read the same worst slacks as the base's at every corner, and 4,502
drivers without parasitics, four fewer than the base.

Each view was compared with the base's by script in a scratch folder:

.. list-table::
   :header-rows: 1

   * - View
     - Difference from the base
   * - abstract
     - same outline (3,812.16 by 2,392.74 um) and the same 337 pins, each
       with the same shapes and antenna figures. The obstructions differ on
       Metal2 to Metal5 only, where the ECO routed.
   * - netlists
     - the same 136,248 instances (381,290 with supply pins), no cell added,
       removed or resized. Ten instances have other connections: the five
       spares ``spare_815_flop``, ``spare_815_mux``, ``spare_827_inv``,
       ``spare_827_nor`` and ``spare_858_mux``, the four coefficient write
       loads in ``u_coef`` that now take ``eco_coef_write``, and the gate of
       the register read-back in ``u_regs`` (``_0790_``) that now takes
       ``eco_freeze_read``.
   * - SPEF
     - five new nets (``eco_freeze``, ``eco_freeze_next``,
       ``eco_freeze_read``, ``eco_coef_write``,
       ``eco_coef_write_inverted``) and one tie net fewer. 44 nets change by
       more than 1 fF, the largest the FREEZE register's clock leaf
       (``clknet_leaf_16_clk``, 36.4 to 107.0 fF) and the select of the
       FREEZE read mux (``u_regs._0358_``, 27.7 to 83.9 fF). Some 2,200
       more nets change by less than 1 fF.
   * - timing models
     - every table within 0.15 ps of the base's, except the minimum pulse
       width of ``clk`` (7, 10 and 17 ps more at the slow, typical and fast
       corners), most likely from the heavier clock leaf of the FREEZE
       register, and the fast
       output slew of ``scan_out[5]``, whose table has another load index.
   * - constraints
     - every port delay within 0.1 ps of the base's. The register named as
       nearest the mean on ``clk`` is another one at every corner, and at the
       fast corner on ``pclk`` too, each within 0.1 ps of the base's latency.

At the slow corner the ECO's reference register latencies are 2.6896 to
2.9727 ns on ``clk``, 0.3503 to 0.3872 ns on ``pclk`` and 0.6524 to 0.7211 ns
on ``tck``.

Read-back of the ECO
~~~~~~~~~~~~~~~~~~~~

``make readback-eco`` passed. Every port group's worst slack is within
1.3 ps of the base's, flat and at the top, and the top against the flat
block shows the pattern of the base: inputs within 8 ps, outputs launched by
registers 0.031 to 0.219 ns lower, ``rst_n`` reported but not judged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flat setup, base
     - Flat setup, ECO
     - Top setup, ECO
     - Top against flat, ECO, setup and hold
   * - ``in_ref``
     - 2.3684
     - 2.3671
     - 2.3739
     - +0.0069, -0.0076
   * - ``in_strobe``
     - 1.7336
     - 1.7336
     - 1.7404
     - +0.0068, -0.0077
   * - ``out_strobe``
     - 2.4273
     - 2.4273
     - 2.3167
     - -0.1106, -0.0955
   * - ``apb_wdata``
     - 9.9033
     - 9.9041
     - 9.9097
     - +0.0057, -0.0063
   * - ``scan_out``
     - 1.0075
     - 1.0075
     - 0.8279
     - -0.2190, -0.2040

The six constraints files of the ECO also read into OpenSTA on its own
handed-off netlist without error or warning.

Not checked
-----------

The read-back covers the slow corner and the functional mode only, for both
layouts. The typical and fast models and constraints were written but not
read back, so hold at the fast corner through the model is unchecked. The
abstracts were not routed against at a top, and neither netlist with supply
pins was compared with its GDS by LVS. The views' SPEF was not compared with
the sign-off's own extraction, beyond the capacitance scale that both use.
The ECO's whole sign-off run had not ended when its views were written, so
if that layout is made again, ``make views-eco readback-eco`` must be run
again on it.
