Partition size and FARROW_ORDER
===============================

The partition's first synthesis at the SS corner, with scan-ready flops and the
Vt mix of the flow (LVT, RVT, SLVT), counted 36,151 cells and 4,428 um2 at
``FARROW_ORDER`` 2, against the specification's estimate of 24,000 cells.
Synthesis alone at the other orders gave 21,135 cells at order 1 and 52,432 at
order 3. Order 1 is the nearest to the estimate, so it is the partition's
default. The requirements accept linear to cubic interpolation, and the order
changes neither the throughput nor the alignment (the interpolator's latency is
fixed at four cycles for every order).

Cells per unit at the first synthesis of each order (hierarchical synthesis,
``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Order 2
     - Order 1
   * - u_farrow
     - 21,898
     - 7,294
   * - four rotators
     - 10,486
     - 10,769
   * - two sine and cosine tables
     - 1,439
     - 1,142
   * - u_phase_interp
     - 877
     - 620
   * - u_gearbox
     - 817
     - 817
   * - partition's own registers
     - 614
     - 478
   * - divider and test clock mux
     - 10
     - 10
   * - total
     - 36,151
     - 21,135

Placement with timing repair then gave these figures (ideal clocks, placement
wire estimates, SS with 5% OCV and 30 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - Order
     - Outline (um)
     - Placed cell area
     - Setup WNS
     - Worst path
   * - 2
     - 238.41 x 35.64
     - 4,529 um2, 57.3%
     - +24.6 ps
     - Farrow quadratic stage, mu_s1 to curvature_s2, 22 to 25 levels
   * - 1
     - 184.73 x 28.08
     - 2,717 um2, 57%
     - +125.1 ps
     - table register sine_p3 to the rotator's product register q_sin

At order 1 the partition's core is 182.57 x 25.92 um in 96 rows, which puts
the cell area of the scan netlist (2,745 um2) at 58.0% of the core. Hold at
the FF corner was +0.2 ps after repair. The tree, routing and sign-off of the
partition are not part of these runs.
