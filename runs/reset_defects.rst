Reset defects of release 1.3
============================

Four defects of the top's reset handling in release 1.3 were mended in the RTL,
each with a testbench scenario that fails on release 1.3's RTL and passes on
the mended one (design review, rows RD-1 to RD-4). The partition is not
affected. The top was then laid out again from its RTL, with the spare cells
inserted on the routed top ahead of the routed ECO rounds, instead of a second
patch on release 1.3's routed top: the mends change the reset of ``req``, the
158 held-set registers and the status handshake, and the restart and status
word logic of the core, which a hand-written patch would have had to copy cone
by cone.

Causes and mends
----------------

* The ``clk_d4`` restart copy was cleared in the ``clk_d4`` reset, so a restart
  that the reload raised before that domain left a core reset was dropped, and
  the loop ran from the reset preset. The copy now has no reset.
* Nothing restarted the loop once the reload had landed when CONTROL restart
  was 0. The load that ends a reload request now raises a restart; only those
  that CONTROL restart or a phase move asks for are counted.
* A core reset cleared the status request and the status word register
  whatever the ring was doing. The word register now has no reset and loads
  only from an idle channel, and the request is cleared only with both sides in
  reset.
* ``ring_rst``, asserted asynchronously, was the synchronous reset of ``req``
  and the held set. They now take it through a two-stage register in the ring
  domain. A first version also moved the pending apply onto that register, and
  an APPLY taken at q+2 was then cleared at q+3 and lost; the model showed it
  in a case written for the change, and the pending apply went back to the
  ring reset itself, which is safe because its one value before the edge serves
  ``req`` and the held set alike.

Tests
-----

The bench allows at most twelve runs, so the scenarios were appended to the
core_reset and ring_reset runs, whose first 3,500 and 6,000 core cycles give
the vectors they gave before. On release 1.3's RTL, with a copy of the
testbench without its error limit:

.. code-block:: text

   core_reset  restart part  lanes differ at core edges 8,865-9,342 and 9,663-10,144
                             (releases after ph4 0 and 1; those after 2 and 3 match)
   core_reset  preset part   lanes differ at 13,269-13,742 and 14,063-14,539
   core_reset  status part   113 STATUS reads differ (0x000 or 0x008 for five to six
                             ring cycles; the one-cycle reset leaves 0x002 while the
                             core holds 0x103)
   ring_reset  appended part STATUS reads after each one-edge ring reset

The reset spread simulation (``tests/reset_spread``) runs two copies of
``jc_top``, one reached by a reset before an edge and one after, and mixes
their registers one by one through VPI at a ring apply (four positions against
the core clock) and at a core status transfer and load, 26 patterns each:

.. code-block:: text

   release 1.3:  RESET SPREAD FAIL: 60 of 156 runs left copy B with a torn or stale state
                 ring shift 0 pattern 8: FAIL, torn set, previous: none; second: preset_freq; ...
   this RTL:     RESET SPREAD PASS: 156 runs, every active set whole and every STATUS current

The four-state check reads STATUS after power-on and after a core reset alone,
since the status word register has no reset, and its run without ``div_sync``
and a ring reset shows those reads unknown. The top's mutant draw first let
the handshake reset's gate on the ring's status take survive; the ring_reset
run's short ring resets now catch it (29 of 30 and 20 of 20 on the default
draw, 26 of 30 and 19 of 20 with ``--seed 2``).

Run 29: the layout
------------------

The working build (commits ``9ad138b`` to ``eb72c5d``, whose build inputs are
equal) built the partition and the top at 14 threads, then ``make signoff``.
The partition came out equal to run 25 in all 15 layout figures. The top:

.. code-block:: text

   5_1_grt   clk_core wns +19.0 ps, hold +26.8 ps (placement estimates, SS / FF)
   spares    spare cells: 304 in 19 clusters, 276 fill cells removed
   eco-top   round 1 changed 84 nets, routed again; round 2 changed no net
   SIGNOFF PASS jc_subcarrier: 28 passed
   jc_top: 29 passed; failed: record (the figures differ from release 1.3's record,
           which only a run with --record writes)
   setup/func/SS 0.009776 ns, u_config.offset[15] to u_delay_line.valid_delay_1[2]
   hold/func/FF  0.01112 ns, u_handoff.est_phase[33] to u_delay_line.partition_data[68] SI
   flat timing: PASS   clock report: PASS   floorplan figures: PASS   scan shift: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Release 1.3 (run 27)
     - Release 1.4 (run 29)
   * - Setup, SS
     - +30.5 ps
     - +9.8 ps
   * - Hold, FF
     - +8.1 ps
     - +11.1 ps
   * - Synthesized cells
     - 18,849
     - 18,869
   * - Worst ratio-crossing pair
     - 52.3 ps
     - 36.1 ps
   * - Largest divider mean pair skew
     - -14.4 ps
     - +17.8 ps
   * - IR drop VDD, VSS
     - 1.30%, 1.25%
     - 1.36%, 1.30%
   * - SLVT share
     - 8.4%
     - 9.0%

The setup margin is the thinnest of the releases, on the offset to valid-line
read path that release 1.3 also had at its worst (+30.5 ps there, from
``u_config.offset[7]``), and the top's divide-by-4 mean pair skew at SS is 2.2
ps inside its limit. Both pass and were left as laid out.

Release run 30
--------------

A clean clone of commit ``eb72c5d`` (``/var/cache/jc_release29``, build folder
empty) was built with ``make release THREADS=14`` from 20:00:10 to 22:40:46
UTC, and the make ended with exit status 0. It shared the machine with run 29's
own checks, the hand-off of run 29's build and a CI run for part of that time.
Its routed top database and netlist are byte for byte those of run 29, and its
flat timing and clock reports are the same.

.. code-block:: text

   jc_subcarrier: 15 figures, 0 differ
   layout check against runs/release_1_2_layout.json: PASS
   SIGNOFF PASS jc_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS   clock report: PASS   floorplan figures: PASS
   XCHECK PASS: known after reset with div_sync, unknown without it, STATUS unknown without it and a ring reset, as expected
   RESET SPREAD PASS: 156 runs, every active set whole and every STATUS current
   spare cells: 304 in 19 clusters, 1.21% of the top cells
   farthest top cell from its nearest cluster: 16.6 um (clkload38 at (23.1, 104.1) um)
   manifest of 40 files: build/handoff/manifest.csv
   SIGNOFF PASS jc_subcarrier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every LEF, Liberty and resolved constraint check of the hand-off passes. The
manifest names commit ``eb72c5d`` for every file and lists ``runs/signoff.csv``
as written by the run and different from the commit's, which held release
1.3's record; run 30's record is committed after it. Nothing stands in
``signoff/pending``.
