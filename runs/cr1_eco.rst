Change CR-1 as an ECO
=====================

Change CR-1 (the pilot level qualifier) and the top's spare cells were taken
onto release 1.2's routed top. The trials below ran on run 25's layouts, copied
into a working build, and decided the stages of ``flow/cr1.mk``. Release run 26
is the clean ``make release`` of the result.

Spare stage alone
-----------------

``spare_cells.tcl`` placed 304 spare cells in 19 clusters into free sites of
run 25's top and removed 330 fill and decap cells under them. The tie nets were
routed incrementally in the same session (0 violations after 4 iterations of
the detailed router). Sign-off's timing, structure, ``equiv``, ``rtl`` and
``frozen`` checks were then run on that layout alone, with release 1.2's RTL
and synthesized netlist:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  frozen       5 of 6 items passed
         fail listed: 330 frozen.except names that match no change: FILLER_137_599, ...
   figures: setup_slack_ns=0.035575 hold_slack_ns=0.017279

The spare flops, with their clock pins tied low, pass the constrained and
structure checks without an entry. The one failure was the trial's own
``except`` list of the removed fill cells. The check counts neither added cells
nor fill as placement changes, so the release configuration has no ``except``.
Its figures were cells_added 304, cells_removed 0, cells_moved 0 and
nets_rerouted 130.

Routing the patch
-----------------

The patch adds 113 cells, and repair added 22 more (10 buffers for slew on new
nets and 12 hold buffers on new nets). Three ways of routing them were tried in
the session:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wires removed before the detailed router
     - Violations by iteration
     - Outcome
   * - Nets on new cells (237 nets)
     - 1016, 434, 420, 249, then 229 for 60 iterations
     - stopped at 229 (shorts to the M2 rails and between rerouted scan enable and clock leaf nets)
   * - None
     - 1255, 529, 499
     - stopped by hand, no better
   * - Every signal net (25,978 nets), on the incremental global route's guides
     - 5235, 782, 463, 15, 0
     - clean

The first two also stopped once on ``DRT-1231`` (no access point at
``u_ring_node.status_copy[4]/SE``, a start pin beside none of the new cells)
and needed a second pass. With wires left in place the router rips up too few
of them to make room around the new pins in the dense west strip. The session
therefore removes every signal wire and routes the whole top again on the
guides of its incremental global route. Placement is untouched, but the
wires of other nets change: the ``frozen`` check counts them (nets_rerouted).

Sign-off of the trial
---------------------

The whole top sign-off on the trial's layout (28 checks passed):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 21 ports meet logic with no buffer or pad between: ring_in_addr[0], ...
   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  levels       (the partition's run was copied from run 25, before the RTL change)
   FAIL  record       excepted_endpoints 504, recorded as 486; wire_length_um 1.2988e+05, recorded as 1.2661e+05
   figures: setup_slack_ns=0.033305 hold_slack_ns=0.007946 power_mw=90.97

frozen: cells_added 439, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 11071. The patch had tied its gates straight to the ring ports.
It now reads each port behind the buffer that drives the port's logic in the
start (``eco_port_net``), and stops if a port has no such buffer. The record
figures move with the change and are written again by the release run.
