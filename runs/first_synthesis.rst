First synthesis
===============

The full RTL was synthesized at LANES = 4, 3 and 2 with the flow's synthesis
script, at 7.8125 ns against the slow corner, with every register kept.
LANES = 4 gave 150,341 cells, half again the planned 100,000, because each
lane came out at about 24,000 cells against 15,000 and the transform engine
at 33,000 against 24,000. LANES = 2 gave 104,526 cells, the nearest to
100,000, and was chosen. LANES = 3 is no valid size: the RTL then builds three
lanes of one channel each and 12 weight SRAMs.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - LANES = 4
     - LANES = 2
   * - ``gen_lane[0]`` ... (each lane, its clock gate included)
     - 23,802 to 24,087
     - 25,473 and 25,577
   * - ``u_fft``
     - 32,951
     - 32,667
   * - ``u_coef``
     - 6,000
     - 5,862
   * - ``u_seq``
     - 3,965
     - 3,757
   * - ``u_basis``
     - 3,314
     - 3,152
   * - ``u_samples``
     - 3,177
     - 3,144
   * - ``u_delay``
     - 3,065
     - 3,059
   * - ``u_regs``, ``u_apb``
     - 734, 269
     - 733, 272
   * - ``u_tap``, ``u_mbist``
     - 271, 210
     - 270, 209
   * - unit clock gates, reset synchronizers, top-level logic
     - 23, 4, 537
     - 23, 4, 324
   * - total
     - 150,341
     - 104,526

Cell area was 2.323 mm2 at LANES = 4 and 1.764 mm2 at LANES = 2, with
22,818 and 19,603 registers. The synthesis estimate met the clock at both
sizes, by 0.19 and 0.20 ns. A flat build without the grouping by module that
the count needs gave 149,326 cells and 0.07% less area at LANES = 4, so the
grouping costs nothing worth keeping the count for.
