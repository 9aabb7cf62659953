Burst power
===========

Release 1.0 takes 94.7 mW in the burst window, against the release 1.1
target of 80.0 mW. This record splits that power by group and by unit, so
that each change of release 1.1 can be traced to the registers and cells it
acts on.

How it was measured
-------------------

The layout of release 1.0 was rebuilt from its commit with
``make release-1.0`` (final DEF MD5 e5b2accb89de751627c649313a4c3487, the
released one). The sign-off's power check then ran on it alone::

    signoff run signoff/rawson_aec.toml --only power -D flow=build/release_1.0/flow --out build/signoff/power_1.0

It took 14 minutes and gave ``power_mw=94.711`` at the typical corner, with
the workload run's zero-delay activity from 1,604,740 to 1,618,020 ns, so
glitch power is left out. ``scripts/power_split.py`` reads the check's
instance table (``power/instances.tsv``) and its activity file, and counts a
flip-flop as holding where its Q pin has no toggle in the window::

    python3 scripts/power_split.py build/signoff/power_1.0 --label "release 1.0 base"

Release 1.0 by group
--------------------

.. code-block:: text

   group                          cells       mW   share
   flip-flops                     19601    46.01   48.6%
   clock tree buffers              3370    21.50   22.7%
   delay-line SRAMs                   6    13.32   14.1%
   weight SRAMs                      16     5.07    5.4%
   combinational logic           104457     4.07    4.3%
   SRAM clock wires                 127     3.91    4.1%
   clock gates                      288     0.65    0.7%
   fill, decap and diodes        293858     0.19    0.2%
   spare cells                     6307     0.00    0.0%
   other SRAMs                        2     0.00    0.0%
     flip-flops that hold         12196    27.68   29.2%
   total                         428032    94.71
   

The 19,601 flip-flops are the 19,494 scan flip-flops (``sg13g2_sdfrbpq``)
and 107 without scan (the TAP and the first stage of each synchronizer).
The clock tree buffers are the tree builder's (``clkbuf_*``): 3,370 of them,
2,234 ``sg13g2_buf_8`` or ``buf_16``. The SRAM clock wires are the buffered
wires from the free-running tree to each SRAM's own clock gate.

Release 1.0 by unit
-------------------

The unit column holds every cell of the unit, SRAMs included. The top holds
the clock tree, the SRAM clock wires and the spare cells.

.. code-block:: text

   unit                  unit mW   flops  flop mW    hold  hold mW
   top                     27.86       4     0.02       4     0.02
   delay lines             17.31     697     3.83     399     2.21
   lane 1                  16.55    2356    13.16    1108     6.13
   lane 0                  16.50    2356    13.14    1108     6.13
   transform engine         8.68   11311     8.07    6954     6.50
   sequencer                4.91     917     4.88     702     3.88
   basis generator          1.08     195     1.08     195     1.08
   register file            0.74     133     0.74     130     0.72
   sample rings             0.46     770     0.46     770     0.46
   memory BIST              0.40      71     0.40      71     0.40
   APB slave                0.18      84     0.18      48     0.11
   TAP                      0.05      99     0.05      99     0.05
   coefficient unit         0.00     608     0.00     608     0.00

What can be recovered
---------------------

The clock network, the tree and the flip-flops' clock pins, takes about 70%
of the burst power, and 27.7 mW of it clocks flip-flops that do not change.
The transform engine's bank words and the sample rings are already gated, so
their holding flip-flops take leakage and the clock pin of a closed gate's
net only. The lanes (2 x 6.1 mW), the sequencer (3.9 mW), the delay lines
(2.2 mW), the basis generator (1.1 mW) and the memory BIST (0.4 mW) hold
13.7 mW of flip-flops on open clocks. The register file, the APB slave and
the TAP stay on the free-running clocks (design review P1 to P3).

Release 1.1
-----------

Release 1.1 gates the register groups that hold in the window (the
specification, Clock gating in the filter pass) and builds the clock tree
with smaller leaf drivers. Its base layout of commit 963ac45 took
64.09 mW in the whole sign-off run of that commit, against the target of
80.0 mW, so no second or third measure was needed. The first layout with
the same RTL and tree, before the far clock registers got buffers of their
own, took 64.00 and 64.13 mW in two runs of the power check alone::

    python3 scripts/power_split.py build/signoff/rawson_aec --label "1.1" --before build/signoff/power_1.0 --before-label "1.0"

.. code-block:: text

   Burst power in mW, 1.0 against 1.1
   
   group                                1.0         1.1   change
   flip-flops                         46.01       25.20   -20.81
   clock tree buffers                 21.50       11.87    -9.63
   delay-line SRAMs                   13.32       13.32    +0.00
   weight SRAMs                        5.07        4.54    -0.53
   combinational logic                 4.07        3.86    -0.21
   SRAM clock wires                    3.91        4.31    +0.40
   clock gates                         0.65        0.81    +0.16
   fill, decap and diodes              0.19        0.19    -0.00
   spare cells                         0.00        0.00    +0.00
   other SRAMs                         0.00        0.00    +0.00
     flip-flops that hold             27.68       10.35   -17.33
   total                              94.71       64.09   -30.62
   
   unit                         1.0         1.1   change
   top                        27.86       18.40    -9.46
   delay lines                17.31       15.24    -2.08
   lane 1                     16.55        9.47    -7.08
   lane 0                     16.50        9.43    -7.07
   transform engine            8.68        8.57    -0.11
   sequencer                   4.91        1.50    -3.41
   basis generator             1.08        0.00    -1.08
   register file               0.74        0.73    -0.01
   sample rings                0.46        0.45    -0.01
   memory BIST                 0.40        0.07    -0.33
   APB slave                   0.18        0.18    +0.00
   TAP                         0.05        0.05    -0.00
   coefficient unit            0.00        0.00    +0.00

The gated flip-flops saved 20.8 mW, of which 17.3 mW in those that hold,
and the tree 9.6 mW. The gates were expected to save about 21 mW of
flip-flop and leaf power, and the tree about 5 to 8 mW. The sequencer now
takes 1.50 mW and the basis generator nothing, since its unit gate follows
the window. The SRAMs' clock wires took 0.40 mW more, because the SRAM
clock leads are built from the free-running tree as before and their
registers now sit behind one more gate. The transform engine is unchanged
(8.57 mW). Its 6,954 holding flip-flops sit behind closed bank word gates
already, so what remains there is leakage and internal power.

The tree has 3,625 buffers:

.. code-block:: text

   Clock tree buffers by cell: sg13g2_buf_1 465, sg13g2_buf_16 95, sg13g2_buf_2 1464, sg13g2_buf_4 918, sg13g2_buf_8 683

Not measured: the power of the FREEZE ECO on the 1.1 base, whose sign-off
runs have not been made yet, and glitch power, which zero-delay activity
leaves out in both releases.
