Flat timing and clock report
============================

``scripts/flat_run.py`` linked the top's routed netlist with the four copies of
the routed partition, each with its own extracted parasitics from the whole
sign-off runs (top: run 8, partition: run 6), and timed them flat with
propagated clocks at SS and FF in both modes. These are the project's own
measurements, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Top WNS, flat (alone)
     - Partition WNS, flat (alone)
     - Worst hold, flat (top alone)
   * - func, SS
     - +92.9 (+87.7) ps
     - +90.0 (+90.0) ps
     - +24.8 (+24.8) ps
   * - func, FF
     - +317.7 (+321.4) ps
     - +411.7 (+279.7) ps
     - -2.7 ps at u_lane1.lane_data[7] (-1.7 ps)
   * - shift, SS
     - +642.2 ps
     - +5,619.1 ps
     - +35.5 ps
   * - shift, FF
     - +781.2 ps
     - +5,790.0 ps
     - -1.7 ps at u_delay_line.u_valid_line.vline[120]

Setup passes everywhere. Flat hold misses at FF by 2.7 ps at a lane register,
where a partition's word register launches into the top's ``clk_d2`` lane
register, and by 1.7 ps on the valid line, which the top's own sign-off run
also reports. The same flat run on the first routed top gave +1.1 ps at the
lane register.

The partition's port budgets hold on the setup side: measured from the
partition's mean clock arrival, the inputs arrive at 320 to 330 ps against
their 350 ps budget at SS, and the lane outputs need 97 to 103 ps of their
600 ps. The review's concern that the budgets would leave out the clock latency
inside the partition does not apply, because the budgets count from that
arrival. The hold side does not match the partition's constraints, whose
minimum port delays are 0:

::

    SS     u_sc0       328.3    350       23.5    103.1    600         58.5  div_sync, est_phase[9], lane_data[62], lane_data[11]  MISSED
    FF     u_sc1       180.4    350      -14.8     42.1    600         37.3  div_sync, est_phase[2], lane_data[77], lane_data[18]  MISSED

At FF the top's inputs reach the partition up to 14.8 ps before its mean clock
arrival, and the top's lane registers need the lane words held 37 to 59 ps
after it. The partition's own hold checks therefore assume more than the top
gives on the inputs and less than the top needs on the outputs, and the lane
register's flat hold miss is the result. The partition's minimum port delays
must become about -20 ps on the inputs and -65 ps on the outputs, with the
partition's hold repaired to them. Run 9 adopted these minimum delays (run
record "Partition hold budgets and the routed ECO stage").

Clock report
------------

``scripts/flat_run.py clocks`` on the same data passes every limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion of clk_core from the corner pin
     - 485.8 ps
     - 327.9 ps
     - 595 ps
   * - Insertion of clk_d4, clk_d2
     - 457.1, 502.5 ps
     - 286.9, 332.2 ps
     - 714 ps
   * - Skew of clk_core across the hierarchy
     - 54.0 ps
     - 59.0 ps
     - 100 ps
   * - Skew of clk_d4, clk_d2, clk_ring
     - 18.7, 10.1, 29.4 ps
     - 19.6, 10.1, 23.4 ps
     - 100 ps
   * - Worst ratio-crossing pair, clk_core to clk_d4
     - 20.7 ps
     - 22.8 ps
     - 60 ps
   * - Worst pair, clk_d4 to clk_core
     - 21.5 ps
     - 14.4 ps
     - 60 ps
   * - Worst pair, partition word to lane register
     - 46.3 ps
     - 28.5 ps
     - 60 ps

The dividers' output flops (``u_divider.d4_q`` and each partition's
``u_divider/d2_q``) are the sources of the divided clocks and hang on early
taps by design, so they are left out of the ``clk_core`` skew. With them in,
the report on the first routed top read 265.6 ps at SS, from
``u_divider.d4_q`` at 174 ps to the SRAM write clock at 439.6 ps.
