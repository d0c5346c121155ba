Partition clock tree, routing and sign-off
==========================================

The partition (``FARROW_ORDER`` 1) was taken from placement to GDS with the
project's own clock-tree script and a whole sign-off run
(``signoff run signoff/jc_subcarrier.toml``).

Clock tree
----------

The first tree trial on the order-2 netlist with stock settings gave 187 to
385 ps of insertion and 198 ps of skew at SS, beyond the specification's
partition share of 300 ps and the 100 ps limit. The tree now starts at a BUFx24
LVT root beside the west ``clk_core`` pin, and its wires are timed with M5's
resistance instead of the platform's default. The divider's flop and the clock
multiplexer's functional input are taken off ``clk_core`` before the tree is
built, because balancing them with the registers spread the placed arrivals
from 26 to 39 ps. After the tree, two SLVT BUFx24 buffers feed the divider from
the pin, so that ``clk_d2_out`` leaves the partition at about the time
``clk_core`` reaches the lane word registers.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, no derate)
     - SS
     - FF
   * - Insertion from the pin, mean and maximum (port driver model included)
     - 233 and 248 ps
     - 148 and 160 ps
   * - Skew over every register but the divider's
     - 28 ps
     - 25 ps
   * - ``clk_d2_out`` against the lane word registers (view, undriven pin)
     - 36 ps early
     - 22 ps early

At the top, the pair skew is the top's wire and buffer delay from
``u_scN/clk_d2_out`` to its lane registers less this advance, so a top delay
of about 35 ps at SS centres it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Setup WNS at SS
     - Hold at FF
     - Other
   * - placement
     - 2:36
     - +123 ps
     - 
     - ideal clocks
   * - tree and repair
     - 1:05
     - +107 ps
     - +14.3 ps
     - 1,745 hold buffers
   * - global route
     - 2:19
     - +77 ps
     - 
     - no overflow, 24% of the routing resources used
   * - detailed route
     - 13:30
     - 
     - 
     - 0 violations
   * - fill, report, GDS
     - 1:43
     - +90 ps
     - 
     - 
   * - sign-off
     - 6:30
     - +90 ps (TT +246, FF +280)
     - +8.6 ps (TT +19.5, SS +32.7)
     - shift setup at least +1.01 ns

Sign-off
--------

The first whole run failed ``electrical`` on two items::

    slew/func/SS  1693 pins over; worst u_gearbox/buffer[121]$_DFF_P_/SE 43.11 ns (at most 0.32)

The ``scan_en`` net had no buffer, because both modes hold it constant and the
flow's design repair never saw it, and the ``scan_out`` ports had no output
buffer, because the chains were stitched after the ports were buffered. The
hook after global placement now adds a buffer to each ``scan_out`` port and
repairs ``scan_en`` with its case analysis lifted (80 buffers). After the rerun
every check passes but ``record``, which needs the recorded figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, cell area, utilization
     - 22,780, 2,914 um2, 61.9%
   * - SLVT share
     - 28.8%
   * - Power on the workload run
     - 12.2 mW, of which clock 2.16 mW
   * - Static IR drop
     - 0.40% (limit 1.0%)
   * - DRC
     - 0 violations (9,017 markers in 12 rules that stock blocks also break)
   * - Coverage, mutants
     - 99.4% lines, 99.6% branches, 96.7% and 100% of mutants

Left open: the clock wires of the leaves run mostly on M2 and M3, because the
router applies the clock layer range to the trunk only. Sign-off's
``clock_skew_ns`` reads 135 ps because it counts the divider's flop on its
early tap; the flat clock report treats that flop as the source of
``clk_d2``. Hold buffers are 1,816, mostly on scan paths.

With the recorded figures committed, the next whole run
(``signoff run signoff/jc_subcarrier.toml``) ended::

    PASS  slack        30 of 30 items passed, 65 s
    PASS  clocks       10 of 10 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  drc          3 of 3 items passed, 369 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jc_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
