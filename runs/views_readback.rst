Hand-off views and their read-back
==================================

The views were written again after both layouts were rebuilt on the RTL of
commit 9c99f37, in which every unit clock gate is enabled while the core is
in reset. The base is the layout in ``build/flow/11_eco.odb`` whose final DEF
has the MD5 checksum ``e5b2accb...`` (SHA-256 ``2ff4a16a...``) and whose filled
GDS has the SHA-256 checksum ``9576e028...``, the inputs that the release run
of the run record Release runs names. The FREEZE ECO is the layout in
``build/flow_eco/12_freeze.odb`` made from it, with the FREEZE register on
``spare_807_flop``, whose filled GDS has the MD5 checksum ``5a6ad453...``
(SHA-256 ``65bc0ad9...``). The release run of that base ended in SIGNOFF
FAIL on its record check alone, so neither layout is signed off. The views
and read-back scripts are those of commit aeda38f. The Before columns give
the figures of the earlier layout of the same outline, built before the RTL
change.

Stale views from the first attempt
----------------------------------

The first attempt ran::

    make -o build/flow/11_eco.odb -o build/flow_eco/12_freeze.odb views readback

It ended in 16 s and wrote no view. Because ``-o`` marks a database as very
old, the views of the earlier layouts (written at 16:04) counted as up to
date against the databases of 18:16 and 18:36. Both ``handoff.sha256`` files
were rewritten all the same, so each listed the old views beside the new
GDS. ``make readback-base`` then timed the new block flat against the old
views and failed on 993 ports, for example::

    scan_out[7] hold: handed-off constraints -0.0583 ns against flat 0.6691 ns
    FAIL: 993 ports

The views were then forced from the databases as they stand, with ``-W`` on
each database beside ``-o``::

    make -o build/flow/11_eco.odb -o build/flow_eco/12_freeze.odb \
      -W build/flow/11_eco.odb -W build/flow_eco/12_freeze.odb views readback

``make -n`` showed the 18 views sessions, the read-backs and the stamp
checks only, with no layout, GDS or ECO stage. The run took 2 min 56 s at
4 threads and passed for both layouts. Both ``handoff.sha256`` files now list
the new views and the GDS checksums above. The integration guide gives the
command with ``-W``.

Base
----

The views sessions read these worst slacks, timed with the model's
constraints, which leave out the input driving cell. Each session reports
4,505 drivers without parasitics (4,506 before). The release run's
parasitics check found every one of the 131,269 loaded nets annotated, so
these are taken to drive no load, which was not checked here.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Setup and hold, before
   * - slow
     - +0.57
     - +0.17
     - +0.42, +0.16
   * - typical
     - +1.50
     - +0.09
     - +1.52, +0.08
   * - fast
     - +1.58
     - +0.05
     - +1.59, +0.05

The handed-off constraints replace the sign-off's reference pin by the
latency of the register nearest the mean arrival at the corner of the file.
Both modes picked the same registers at every corner. The clock tree of the
rebuilt base is about 0.39 ns shorter on ``clk`` at the slow corner and
0.15 ns longer on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, early to late (ns)
     - Typical
     - Fast
     - Slow, before
   * - ``clk``
     - 2.2961 to 2.5378
     - 1.5013 to 1.6594
     - 1.0278 to 1.1360
     - 2.6895 to 2.9726
   * - ``pclk``
     - 0.4988 to 0.5513
     - 0.3142 to 0.3473
     - 0.2105 to 0.2326
     - 0.3503 to 0.3872
   * - ``tck``
     - 0.7026 to 0.7765
     - 0.4547 to 0.5026
     - 0.3165 to 0.3499
     - 0.6524 to 0.7210

The scan stage of this layout reports 19,411 flip-flops on ``clk`` and 83 on
``pclk`` in 16 chains, so chains 0 to 13 hold 1,294 flip-flops, chain 14
holds 1,295 and chain 15 holds 83, as before.

Read-back of the base
~~~~~~~~~~~~~~~~~~~~~

``scripts/readback_top.tcl`` builds a top from the kit's LEF, the abstract,
the kit's slow Liberty and the block's slow timing model, places the block
at (50, 50) um and reads the functional constraints of the slow corner onto
the top's 28 signal ports and buses. ``scripts/readback_flat.tcl`` times the
routed block with its slow SPEF, once with the sign-off's constraints and
once with the handed-off ones. ``make readback-base`` passed. The worst slack
of each port group, in ns:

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
     - 1.6575, 0.7145
     - 1.6576, 0.7144
     - 1.6591, 0.7127
     - +0.0016, -0.0018
     - +0.0069, -0.0076
   * - ``in_mic``
     - setup, hold
     - 2.6709, 0.7103
     - 2.6709, 0.7102
     - 2.6726, 0.7087
     - +0.0017, -0.0019
     - +0.0069, -0.0077
   * - ``in_strobe``
     - setup, hold
     - 1.2898, 0.7300
     - 1.2899, 0.7300
     - 1.2914, 0.7282
     - +0.0016, -0.0018
     - not listed
   * - ``out_cancel``
     - setup, hold
     - 2.4028, 0.2933
     - 2.3007, 0.1913
     - 2.2988, 0.1929
     - -0.1054, -0.1005
     - -0.1124, -0.0985
   * - ``out_estimate``
     - setup, hold
     - 2.8407, 0.2843
     - 2.7386, 0.1823
     - 2.7354, 0.1839
     - -0.1054, -0.1005
     - -0.1125, -0.0981
   * - ``out_strobe``
     - setup, hold
     - 1.6801, 1.3222
     - 1.5780, 1.2201
     - 1.5759, 1.2217
     - -0.1042, -0.1005
     - -0.1106, -0.0955
   * - ``apb_wdata``
     - setup, hold
     - 9.2811, 0.5256
     - 9.2811, 0.5256
     - 9.2902, 0.5155
     - +0.0092, -0.0101
     - +0.0057, -0.0063
   * - ``apb_enable``
     - setup, hold
     - 1.3124, 0.2209
     - 1.3124, 0.2209
     - 1.3120, 0.2209
     - -0.0004, 0.0000
     - not listed
   * - ``apb_rdata``
     - setup, hold
     - 9.9094, 0.5096
     - 9.8836, 0.4837
     - 9.8720, 0.4928
     - -0.0374, -0.0168
     - -0.0441, -0.0312
   * - ``scan_in``
     - setup, hold
     - 1.2353, 0.5326
     - 1.2354, 0.5326
     - 1.2369, 0.5307
     - +0.0091, -0.0101
     - +0.0069, -0.0076
   * - ``scan_out``
     - setup, hold
     - 1.1918, 0.4571
     - 1.1323, 0.4313
     - 1.1296, 0.4405
     - -0.2053, -0.2016
     - -0.2190, -0.2040
   * - ``tdo``
     - setup, hold
     - 28.0784, 51.2361
     - 28.0435, 51.2013
     - 28.0413, 51.2028
     - -0.0371, -0.0333
     - -0.0396, -0.0327
   * - ``rst_n``
     - setup
     - 7.1612
     - 7.1612
     - 9.1082
     - +1.9470, not judged
     - +2.2277, not judged

The full table is in ``build/readback/base/readback.rpt``.

The pattern is that of the earlier layouts. At every input the handed-off
constraints give the sign-off's slack to 0.1 ps. The model is within 2.3 ps
of the flat timing on the west inputs and the TAP, and within 10.1 ps on APB
and ``scan_in``. At the outputs the handed-off constraints read less slack,
by 0.102 ns on the east outputs, 0.026 ns on ``apb_rdata``, 0.035 ns on
the TAP outputs and up to 0.203 ns on ``scan_out``. That is the credit for the
clock path shared by the launching register and the reference register,
which a number against the clock port cannot earn. It errs on the safe
side, and the model adds at most 12 ps to it (on ``apb_rdata``).
``rst_n`` reads more slack at the top because the functional mode ends its flat max-delay path at the
reset bypass mux, while the model keeps only the synchronizer's recovery
check.

The six constraints files of each layout were not read by hand into OpenSTA
this time, as they were for the earlier layouts. The read-back reads the
functional file of the slow corner only.

FREEZE ECO
----------

The ECO's views sessions read the same worst slacks as the base's at every
corner, and 4,501 drivers without parasitics, four fewer than the base. Its
reference latencies are within 0.2 ps of the base's at every corner (slow:
2.2963 to 2.5380 ns on ``clk``, 0.4988 to 0.5513 ns on ``pclk`` and 0.7026 to
0.7766 ns on ``tck``). On ``clk`` another register is named at every corner.

Of the views, only the pins and the cell count were compared with the base
this time. The PIN blocks of the two abstracts (337 pins) are the same
byte for byte, and both netlists without supply pins hold 134,175 instances.

Read-back of the ECO
~~~~~~~~~~~~~~~~~~~~

``make readback-eco`` passed. The handed-off constraints and the top read
within 0.3 ps of the base's at every port group but the TAP's, where the
ECO reads up to 7 ps less on ``tms`` and 3 ps less on ``tdo``, flat as well as
at the top. The flat timing with the
sign-off's constraints reads 18.7 ps more slack than the base on the east
outputs and within 0.2 ps of it elsewhere apart from the TAP, so the handed-off constraints
read 0.121 ns below the flat timing there, against 0.102 ns on the base.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flat setup, base
     - Flat setup, ECO
     - Top setup, ECO
     - Top against flat, ECO, setup and hold
   * - ``in_ref``
     - 1.6575
     - 1.6576
     - 1.6592
     - +0.0016, -0.0018
   * - ``in_strobe``
     - 1.2898
     - 1.2900
     - 1.2915
     - +0.0015, -0.0018
   * - ``out_strobe``
     - 1.6801
     - 1.6988
     - 1.5758
     - -0.1230, -0.1193
   * - ``apb_wdata``
     - 9.2811
     - 9.2811
     - 9.2901
     - +0.0091, -0.0101
   * - ``scan_out``
     - 1.1918
     - 1.1918
     - 1.1297
     - -0.1441, -0.1406

Not checked
-----------

The read-back covers the slow corner and the functional mode only, for both
layouts. The typical and fast models and the shift mode's constraints were
written but not read back, so hold at the fast corner through the model is
unchecked. The ECO's abstract obstructions, SPEF, timing models and netlist
connections were not compared with the base's, as they were for the earlier
layouts. The abstracts were not routed against at a top, neither netlist
with supply pins was compared with its GDS by LVS, and the views' SPEF was
not compared with the sign-off's own extraction. The ECO's whole sign-off
run had not ended when its views were written; it passed later, in the
``make signoff`` call of Release runs, which wrote the views again (check
``views``) without comparing them with these.
