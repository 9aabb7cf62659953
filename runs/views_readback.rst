Hand-off views and their read-back
==================================

``make views`` ran on the routed and repaired database that ``build/flow``
held at the time (die 3,812.16 by 2,392.74 um), in nine sessions of one
corner or one mode and corner each, at 4 threads. It ran as
``make -o build/flow/11_eco.odb views``, since the flow's inputs in the work
tree had changed after that layout was made and make would otherwise have
rebuilt it first. It took 1 min 12 s in all,
about 20 s for each corner's extraction, model, abstract and netlists and
3 to 4 s for each mode's constraints. ``make readback`` then took 6 s.

Views
-----

Each corner's SPEF is extracted with the kit's nominal rules, and its unit
line scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
corner, as the sign-off's corners do. On the database before this one,
scaling moved the slow corner's worst setup slack, timed with the model's
constraints in the views session, from +0.49 to +0.35 ns, and the latency of
the register nearest the mean from about 2.2 to 2.6 ns. On this one the
views session reads +0.35 and +0.16 ns of setup and hold slack at the slow
corner, +1.52 and +0.09 ns at the typical corner and +1.59 and +0.04 ns at
the fast corner.
The netlist with supply pins first had VDD and VSS only as wires, because
the grid is built without pins, so the views now give both nets ports before
writing it.

The sign-off's constraints count every port budget from the clock pin of the
register nearest the mean clock arrival, which its helper finds once the
tree is built. The handed-off constraints replace that pin by its latency,
measured at the corner of the file. The registers and latencies that the
files name:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, early to late (ns)
     - Typical
     - Fast
   * - ``clk``
     - 2.5927 to 2.8656
     - 1.6668 to 1.8422
     - 1.1182 to 1.2359
   * - ``pclk``
     - 0.3470 to 0.3836
     - 0.2233 to 0.2468
     - 0.1502 to 0.1660
   * - ``tck``
     - 0.6525 to 0.7212
     - 0.4265 to 0.4714
     - 0.2971 to 0.3284

The shift mode picked the same registers as the functional mode at every
corner. For example, ``in_strobe`` at the slow corner reads::

    set_input_delay 2.5927 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_strobe}]
    set_input_delay 5.9656 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_strobe}]

Read-back
---------

``scripts/readback_top.tcl`` reads the kit's technology and cell LEF, the
abstract, the kit's slow cell Liberty and the block's slow timing model,
writes a top with one port for each of the block's 28 signal ports and
buses (335 pins),
places the block at (50, 50) um in a die with 50 um all round, and reads the
functional constraints of the slow corner onto the top's ports.
``scripts/readback_flat.tcl`` times the routed block with its slow SPEF, once
with the sign-off's constraints and once with the handed-off ones. The worst
slack of each port group, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Flat, sign-off constraints
     - Flat, handed-off constraints
     - Top with the model
     - Largest difference at a port, top against flat
   * - ``in_ref``
     - setup, hold
     - 2.4887, 0.8001
     - 2.4887, 0.8001
     - 2.4943, 0.7940
     - +0.0056, -0.0062
   * - ``in_mic``
     - setup, hold
     - 3.2710, 0.2786
     - 3.2710, 0.2786
     - 3.2766, 0.2724
     - +0.0056, -0.0062
   * - ``out_cancel``
     - setup, hold
     - 2.5492, 0.4287
     - 2.4529, 0.3325
     - 2.4453, 0.3365
     - -0.1047, -0.0936
   * - ``out_estimate``
     - setup, hold
     - 2.4930, 0.3996
     - 2.3967, 0.3033
     - 2.3898, 0.3089
     - -0.1048, -0.0935
   * - ``apb_wdata``
     - setup, hold
     - 9.9159, 0.4491
     - 9.9159, 0.4491
     - 9.9208, 0.4435
     - +0.0051, -0.0058
   * - ``apb_rdata``
     - setup, hold
     - 10.0669, 0.4028
     - 10.0669, 0.4028
     - 10.0601, 0.4079
     - -0.0432, -0.0313
   * - ``scan_in``
     - setup, hold
     - 1.1807, 0.4637
     - 1.1807, 0.4637
     - 1.1861, 0.4581
     - +0.0056, -0.0062
   * - ``scan_out``
     - setup, hold
     - 1.0174, 0.4831
     - 0.8546, 0.3868
     - 0.8436, 0.3924
     - -0.2186, -0.2066
   * - ``tdo``
     - setup, hold
     - 28.8971, 50.6090
     - 28.8613, 50.5732
     - 28.8575, 50.5762
     - -0.0396, -0.0328
   * - ``rst_n``
     - setup
     - 7.1881
     - 7.1881
     - 9.3222
     - +2.1341, not judged

The full table, every port group, is in ``build/readback/readback.rpt``.

At the inputs the handed-off constraints give the sign-off's slack to
0.1 ps, and the model is within 6 ps of the flat timing. At the outputs the
handed-off constraints read less slack, by 0.096 ns on the east outputs,
0.036 ns on APB and TAP and up to 0.21 ns on ``scan_out``. That is the
reconvergence credit that the timer gives an output budget against a
register's clock pin for the clock path shared with the launching register,
and that a number against the clock port cannot earn. It errs on the safe
side. The model adds at most 11 ps to it.

``rst_n`` is the one port where the top reads more slack. In the functional
mode ``test_mode`` is 0, which disables the reset bypass mux's arc from
``rst_n``, and the max-delay bound from ``rst_n`` then ends a path at that
mux's input (``_1983_/A1``, 7.19 ns of slack). The model keeps only the
reset synchronizer's recovery check, which has 9.32 ns flat and 9.32 ns at
the top, so ``rst_n`` is reported but not judged. ``apb_enable`` has 1.32 ns
of setup slack because ``apb_ready`` and ``apb_slverr`` follow it through
one gate while the core is in reset, so its 9 ns input budget and their 9 ns
output budget share one ``pclk`` period; the top reads the same.

The check passes when both the handed-off constraints and the top stay
within 0.05 ns above and 0.25 ns below the flat slack at every port. It was
run once on a copy of the slow functional constraints in which the
``in_strobe`` maximum input delay held its budget of 3.1 ns without the
latency::

    in_strobe      input  setup     1.7510    4.6167    4.6221   +2.8657   +2.8711  in_strobe
    in_strobe setup: handed-off constraints 4.6167 ns against flat 1.7510 ns
    in_strobe setup: top 4.6221 ns against flat 1.7510 ns
    FAIL: 2 ports

The shift mode's handed-off constraints, timed flat by hand in the same way
against the sign-off's at the slow corner, showed the same pattern: inputs
within 0.1 ps, outputs 0.036 to 0.21 ns lower.

Both slow constraint files, functional and shift, were read into OpenSTA
(``sta``) on the handed-off netlist and the kit's slow Liberty alone, with no
error or warning, so they stand without the sign-off's files.

Not checked
-----------

The read-back covers the slow corner and the functional mode only. The
typical and fast models and constraints were written but not read back, so
hold at the fast corner through the model is unchecked. The abstract was not
routed against at a top, and the netlist with supply pins has not been
compared with the GDS by LVS. The views' SPEF was not compared with the
sign-off's own extraction, beyond the capacitance scale that both use.
