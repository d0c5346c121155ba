Marrakech-JC interface
======================

Marrakech-JC takes channelizer samples and the pilot at the ports of
``jc_top``, delivers corrected lane words to the equalizer and is configured
through its register ring. Each ``jc_subcarrier`` partition is hardened on its
own, and its ports are given here in the same detail. The function behind the
ports is that of the specification.

Cycles are counted at rising edges of ``clk_core``. A register that loads at
edge n shows its new value in cycle n, the interval after edge n. An input is
said to be registered at edge n when its value just before edge n is the one
taken. Ring cycles are counted the same way at rising edges of ``clk_ring``.
The divider phase ``ph4`` and the period notation (P,k) are those of the
specification, Estimator.

Top-level ports
---------------

Input delays count from ``clk_core`` except for the ring, which counts from
``clk_ring``. Lane outputs count from the ``clk_d2`` of their partition.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 13 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz core clock, south-west corner. 100 MHz in ``shift`` mode.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - Divider sync, a one-cycle pulse shared with the equalizer. Input delay
       500 ps.
   * - ``sample_valid``
     - in
     - 1
     - clk_core
     - Valid of ``sample_data``. Input delay 450 ps.
   * - ``sample_data``
     - in
     - 256
     - clk_core
     - Subcarrier k in [64k+63:64k]. Input delay 450 ps.
   * - ``pilot_valid``
     - in
     - 1
     - clk_core
     - Valid of ``pilot_data``. Input delay 450 ps.
   * - ``pilot_data``
     - in
     - 16
     - clk_core
     - Pilot sample, I in [7:0] and Q in [15:8], signed. Input delay 450 ps.
   * - ``lane0_valid`` to ``lane3_valid``
     - out
     - 1 each
     - clk_d2
     - Lane word valid. Output delay 900 ps.
   * - ``lane0_data`` to ``lane3_data``
     - out
     - 128 each
     - clk_d2
     - Lane word of subcarrier k. Output delay 900 ps.
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz control clock, asynchronous to ``clk_core``.
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low.
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - A transaction is present. Input delay 4.0 ns.
   * - ``ring_in_write``
     - in
     - 1
     - clk_ring
     - 1 for a write, 0 for a read.
   * - ``ring_in_addr``
     - in
     - 12
     - clk_ring
     - Register address.
   * - ``ring_in_data``
     - in
     - 32
     - clk_ring
     - Write data, or the read data of nodes upstream.
   * - ``ring_out_valid``, ``ring_out_write``
     - out
     - 1, 1
     - clk_ring
     - Forwarded transaction. Output delay 4.0 ns.
   * - ``ring_out_addr``
     - out
     - 12
     - clk_ring
     - Forwarded address.
   * - ``ring_out_data``
     - out
     - 32
     - clk_ring
     - Forwarded data, or this node's read data.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_in``
     - in
     - 20
     - clk_core in shift
     - Bits [4k+3:4k] feed partition k, bits [19:16] the top's chains. Input
       delay 4.0 ns.
   * - ``scan_out``
     - out
     - 20
     - clk_core in shift
     - Split as ``scan_in``. Output delay 4.0 ns.

Subcarrier k's samples leave on lane k. The sample layout within each
subcarrier word and each half of a lane word is that of the specification,
Number formats. A lane word holds two halves, the earlier in [63:0].

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, driven by a register at the top.
   * - ``div_sync``
     - in
     - 1
     - The top's first sync stage ``sync_1``.
   * - ``sample_valid``
     - in
     - 1
     - Valid of ``sample_data``, already qualified by the configuration.
   * - ``sample_data``
     - in
     - 64
     - Delayed subcarrier word from the SRAM read register.
   * - ``est_strobe``
     - in
     - 1
     - High for one cycle when a new phase word and timing offset arrive.
   * - ``est_phase``
     - in
     - 16
     - Phase word, 2^-16 turn.
   * - ``est_timing``
     - in
     - 12
     - Timing offset, signed Q0.11 of a sample.
   * - ``lane_valid``
     - out
     - 1
     - Lane word valid, launched on ``clk_core``.
   * - ``lane_data``
     - out
     - 128
     - Lane word, launched on ``clk_core``.
   * - ``clk_d2_out``
     - out
     - 1
     - The partition's ``clk_d2`` at 500 MHz, ``clk_core`` in ``shift`` mode,
       driven by a BUFx12f. It must drive only the top's lane clock stage of
       four BUFx24 buffers (15 fF with their wire), and it leaves within the
       window of the specification, Clock plan.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs.

``est_strobe`` is high in cycle (P,1) of every period outside reset, and
``est_phase`` and ``est_timing`` hold from that cycle to the next strobe.
``lane_valid`` and ``lane_data`` change only at edges where the partition's
``ph2`` becomes 1, which is one core cycle after a ``clk_d2_out`` rising edge,
and they hold for two core cycles.

Divider phase
-------------

If ``div_sync`` is registered high at edge n, both dividers are forced at edge
n+2 and the divided clocks rise at these edges:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - First edge
     - Then every
   * - ``clk_d2`` rising edge (each partition, and the lane registers)
     - n+3
     - 2 edges
   * - ``clk_d4`` rising edge
     - n+5
     - 4 edges
   * - Lane port change
     - n+3 at the earliest
     - 2 edges

Every ``clk_d4`` rising edge is also a ``clk_d2`` rising edge. A pulse that
finds the dividers already in this phase changes nothing. A pulse that moves
the phase stretches the low phase of the divided clocks and never shortens a
period. The equalizer takes the same phase when its own ``clk_d2`` rises at
edges n+3+2i. It captures each lane word at the ``clk_d2`` edge after the one
that launched it.

A move of the top divider invalidates the pilot group in which it falls and
restarts the estimator, which then reports ``acquiring``. A move of a partition
divider flushes that partition's gearbox at the move edge (n+2): the pending
half, the buffered word and the half arriving at that edge are lost, so at most
four halves are dropped. The word already in the partition's lane registers is
delivered once. Halves that reach the gearbox after the move edge are packed in
order from a new word.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two-stage synchronizers. A raw reset that is high just before edge r
releases its domain's reset at edge r+1, and a register that takes that reset
first operates normally at edge r+2. The ring node's registers take the ring
domain's reset through one more two-stage register and operate two ring edges
later (table below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release of ``rst_core_n`` (high before edge r)
     - First cycle of operation
   * - ``sample_valid``, ``pilot_valid``
     - The first sample and pilot sample accepted are the ones registered at
       edge r+2. Those at edge r+1 and before are dropped.
   * - Partition ``rst_n``
     - High from edge r+2. The partition's registers leave reset at edge r+3
       and first operate normally at edge r+4.
   * - ``clk_d4`` and lane ``clk_d2`` logic
     - Released by the synchronizers of their clocks, two edges of their clock
       after the raw release.
   * - Lanes
     - Invalid until the core's reload of the held set has landed and the held
       CONTROL enable is set.
   * - Apply or reload request held across the reset
     - The request synchronizer stages have no reset, so a request that is
       high across a core reset sets the pending load at edge r+2, and the
       load lands at the first edge from r+3 at which ``ph4`` becomes 1.
   * - Estimator
     - Restarts at every ``clk_d4`` edge while the ``clk_d4`` logic is in
       reset, with the settings copy of the active set of that time. These
       restarts are not counted. The load that ends the reload request raises
       a restart request whatever the held CONTROL restart is, and the loop
       restarts with the reloaded PRESET_FREQ at the second ``clk_d4`` edge
       after that load edge. That restart is counted only if the held CONTROL
       restart is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release of ``rst_ring_n`` (high before ring edge q)
     - First cycle of operation
   * - Ring transactions
     - The first transaction taken is the one registered at ring edge q+4.
       Those at q+1 to q+3 are neither taken nor forwarded.
   * - Ring node registers (the forwarding stage, the shadows, the pending
       apply, ``req``, the held set, the status copy, the status acknowledge,
       the status request flag and the edge detector of the status request)
     - Reset at every ring edge from the third after ``rst_ring_n`` is
       asserted to q+3, and operate normally from q+4.

Every register of the ring node takes its reset from the node reset, which is
the ring domain's reset passed through one more two-stage register in the ring
domain. A ring reset therefore acts on all of them at one ring edge, the third
after ``rst_ring_n`` is asserted. Transactions registered at the first two ring
edges after the assertion are still taken and forwarded.

While ``rst_core_n`` is asserted, the sample and pilot valids are 0, the SRAM
read and write enables are 0, the valid line is cleared, ``est_strobe`` is 0,
the configuration is not valid and the core requests a reload. While
the ring node is in reset, from the third ring edge after ``rst_ring_n`` is
asserted to ring edge q+3, ``ring_out_valid`` is 0 and the ring inputs are
ignored. A reset of one domain alone leaves the other domain's traffic as it
is.

Gaps in valid
-------------

Every cycle with ``sample_valid`` low is a gap in time, not a stall. An output
half of the Farrow interpolator is valid only if its input half and both
neighbours were valid. An isolated gap of g cycles therefore removes g + 2
halves from the lane. The gearbox packs the remaining halves in order, two to a
word. A lane word may therefore join halves from either side of a gap, and
``laneK_valid`` is low in every ``clk_d2`` period that has no complete word.
Outside resets and phase moves every valid half reaches the lane, and none is
sent twice.

A pilot group is valid only if all four of its samples were valid. An invalid
group produces a phase word of 0 and lets the loop coast at its frequency.
After ``lop_limit`` invalid groups in a row the loop declares loss of pilot and
restarts its acquisition when the pilot returns. A limit of 0 or 1 declares it
on the first invalid group.

A valid group whose level is below ``pilot_min`` is a low group. It is invalid
in every respect above, it counts toward ``lop_limit``, and it sets STATUS
pilot_low. A gap never sets pilot_low.

Register ring
-------------

The ring node samples the ring inputs at each ``clk_ring`` edge and drives the
ring outputs from registers one ring cycle later:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value one ring cycle after the input
   * - ``ring_out_valid``
     - ``ring_in_valid``, 0 during ring reset
   * - ``ring_out_write``, ``ring_out_addr``
     - ``ring_in_write``, ``ring_in_addr``
   * - ``ring_out_data``
     - This node's read value for a read of its own address, else
       ``ring_in_data``

The node owns the addresses with ``ring_in_addr[11:4]`` equal to 0, that is
0x000 to 0x00F. A write to its own address updates the register at the edge
that takes it and is forwarded unchanged. An own address that is not in the map
reads 0 and ignores writes. Reads of read-write registers return the shadow
values, which are the ones sent at the next apply and may differ from the
active set. The output fields other than ``ring_out_valid`` carry meaning only
when it is 1.

Register map
------------

Registers are 32 bits wide, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 42 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CONTROL
     - rw
     - [0] enable, [1] restart
     - 0
   * - 0x001
     - APPLY
     - w
     - Any write requests an apply. Reads 0.
     -
   * - 0x002
     - STATUS
     - r
     - [0] config_valid, [1] acquiring, [2] loss_of_pilot, [3] apply_busy,
       [4] pilot_low, [15:8] restart_count
     - 0
   * - 0x004 to 0x007
     - RATIO0 to RATIO3
     - rw
     - [15:0] ratio of subcarrier k, signed Q3.12
     - 0x1000
   * - 0x008 to 0x00B
     - OFFSET0 to OFFSET3
     - rw
     - [6:0] delay-line offset of subcarrier k, in core cycles
     - 34
   * - 0x00C
     - LOOP_GAIN
     - rw
     - [3:0] kp, [11:8] ki, shifts of the loop's proportional and integral
       paths
     - kp 2, ki 6
   * - 0x00D
     - PRESET_FREQ
     - rw
     - [23:0] loop frequency at a restart, 2^-24 turn per ``clk_d4`` period
     - 0
   * - 0x00E
     - TIMING_SCALE
     - rw
     - [15:0] timing scale, signed Q3.12
     - 0
   * - 0x00F
     - LOP_LIMIT
     - rw
     - [7:0] lop_limit, invalid pilot groups in a row that declare loss of
       pilot. [15:8] pilot_min, the lowest pilot level of a valid group
     - lop_limit 8, pilot_min 0

The offsets 0 and 1 are loaded into the active set as 2, while OFFSETk still
reads the value written. CONTROL restart is not cleared by the hardware, and
each apply with it set restarts the estimator. STATUS bits [2:0], [4] and
[15:8] are a copy returned from the core domain, and bit [3] comes from the ring
side. The active set takes the reset values of this table after a core reset,
and keeps its values through a ring reset.

LOP_LIMIT[15:8] was reserved in release 1.2. Software written for that release
must write it as 0, which keeps release 1.2's behaviour bit for bit, because
with ``pilot_min`` 0 no group is ever low. The pilot level and its scale are
those of the specification, Pilot level qualifier.

STATUS pilot_low is sticky and is reset by the core reset. It is set at the
first edge at which ``ph4`` becomes 1 after a low group, that is a valid group
whose level is below ``pilot_min``. It is cleared by the load of the next apply,
unless a low group is reported at the same edge, in which case it stays set.

Apply and reload
----------------

The configuration exists in three sets. The shadows are written by the ring.
The held set is copied from the shadows when an apply starts and is the only
set ever sent to the core. The active set is loaded from the held set in the
core domain. The two domains exchange a four-phase request (``req``, ring side)
and acknowledge (``ack``, core side), each crossing through a two-stage
synchronizer.

On the ring side a write to APPLY sets a pending apply. The protocol is idle
when ``req`` is 0 and the synchronized ``ack`` is 0. At a ring edge at which it
is idle:

* with an apply pending, the held set takes the shadows, ``req`` rises and the
  pending apply clears,
* else, with the core's reload request set, ``req`` rises and the held set is
  kept as it is.

``req`` falls at the first ring edge that finds the synchronized ``ack`` high.
STATUS apply_busy is ``req``, the synchronized ``ack`` or a pending apply.

On the core side a rising edge of the synchronized ``req`` sets a pending load.
At the next edge at which ``ph4`` becomes 1, or is forced to 1 by a sync, with
a load pending, the active set takes the held set with the offsets clamped to
[2, 127], the configuration becomes valid, the reload request and the pending
load clear and ``ack`` rises. ``ack`` falls once the synchronized ``req`` is 0
and no load is pending. Each core reset sets the core's reload request, and the
core then asks for the held set again.

For an APPLY taken at ring edge q with the protocol idle, ``req`` rises at ring
edge q+1. Counting the first core edge after ring edge q+1 as the first, the
core loads the active set at the fourth to seventh core edge, depending on
``ph4``. With the clocks at 1.0 GHz and 100 MHz, apply_busy reads 0 again about
six ring cycles after the APPLY write.

The new active set takes effect as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - From
   * - OFFSETk
     - The load edge. Reads from then on use the new offset.
   * - CONTROL enable
     - The load edge. The partition ``sample_valid`` ports follow it in the
       same cycle, and halves already inside a partition still reach its lane.
   * - RATIOk, TIMING_SCALE
     - The second ``clk_d4`` edge after the load edge, at the scaler.
   * - LOOP_GAIN, LOP_LIMIT lop_limit
     - The second ``clk_d4`` edge after the load edge, at the loop filter.
   * - LOP_LIMIT pilot_min
     - The next ``clk_d4`` edge, which compares the group then in the CORDIC's
       third stage with the new value.
   * - PRESET_FREQ
     - The first restart from the second ``clk_d4`` edge after the load edge.
   * - CONTROL restart
     - A restart of the estimator at the second ``clk_d4`` edge after the load
       edge.

A restart request comes from every load of the active set whose held CONTROL
restart is set, by an apply or a reload, from the load that ends the core's
reload request whatever CONTROL restart is, and from each phase move of the top
divider. The request is set at an edge at which ``ph4`` becomes 1, or is forced
to 1 by a sync, and held until the next such edge. The ``clk_d4`` edge between
them samples it into the estimator's settings copy, and the loop filter
restarts at the second ``clk_d4`` edge after the edge that set it.
``restart_count`` counts the edges at which a phase move, or a load whose held
CONTROL restart is set, sets the request. A restart that the end of a reload
request alone raises is not counted.

After a core reset the loop therefore restarts with the reloaded PRESET_FREQ
and then acquires as it does after an apply. The copy of the request has no
reset and takes it even while the ``clk_d4`` logic is still in reset.

Status return
-------------

The core's status word is 12 bits wide, {pilot_low, restart_count,
loss_of_pilot, acquiring, config_valid}. When the status channel is idle and
the word differs from the last one sent, the core registers the word and raises
its status request. On the ring side a rising edge of the synchronized status
request loads the status copy read in STATUS and raises the status acknowledge,
which falls once the request is seen low. The core takes its word only at
edges at which ``ph4`` becomes 1. The status word register has no reset and
loads only when a transfer starts, with the channel idle, so it is stable from
the core's request until the ring has taken it. A status change that occurs
during a transfer is sent by the next transfer. Outside resets, STATUS shows a
change of the core's word within 12 ring cycles and 12 core cycles.

A core reset clears neither the status request nor the status word register.
While ``rst_core_n`` is asserted, a transfer in flight completes and no
transfer starts, so STATUS keeps the last word taken and shows only words that
the core held. After the release the core sends its word at the first idle edge
at which ``ph4`` becomes 1 if the word differs from the last one sent or the
ring's status request flag is seen.

A ring reset clears the status copy and sets a status request flag in the ring
node, which is synchronized into the core. While the flag is seen, the core
sends its word at the next idle edge at which ``ph4`` becomes 1 even if the word
has not changed, and the ring clears the flag when it takes the word. A
transfer in flight across a ring reset completes after the release, and the
next transfer brings the current word. STATUS therefore reads the core's
current state a few ring cycles after a ring reset ends.

The ring node's reset reaches the core through a two-stage synchronizer.
While it is seen there the core starts no status transfer. The core's status
request is cleared only when the core reset and the ring node's reset are
asserted together, as at power-on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SRAM read and write on one address
     - Cannot occur, because offsets are clamped to [2, 127] when they are
       loaded. The SRAM wrapper asserts that the read and write addresses
       differ whenever both enables are high.
   * - Apply against sample traffic
     - The new offsets take effect at the load edge. A larger offset repeats
       samples and a smaller one skips them, all marked valid. Words already in
       the partitions are not affected.
   * - Apply against pilot traffic
     - The estimator reads its settings from ``clk_d4`` copies that load at
       every ``clk_d4`` edge, so the scaler uses the new ratios and timing scale,
       and the loop filter the new gains, preset and loss-of-pilot limit, from
       the second ``clk_d4`` edge after the load edge. A restart request reaches
       the loop filter through the same copy, one ``clk_d4`` period after it is
       raised. The new ``pilot_min`` is compared from the first ``clk_d4`` edge
       after the load edge. Phase words already handed off are not affected.
   * - Low group and the load of an apply at one edge
     - pilot_low is set, or stays set. The next load at an edge without a low
       group clears it. An apply that lowers ``pilot_min`` below the pilot's
       level therefore leaves the flag set, because its load meets the last
       group compared with the old value.
   * - Apply during a handshake
     - Remembered as a pending apply and started when the protocol is idle,
       with the shadows as they are then. Several APPLY writes during one
       handshake give one further apply.
   * - Apply and reload both waiting
     - The apply starts first. Its load also ends the reload request.
   * - Reload against a ring write
     - The write reaches the shadows only. The reload sends the held set
       unchanged, and the write takes effect at the next apply.
   * - APPLY and other writes in consecutive ring cycles
     - The apply copies the shadows as they are at the ring edge at which its
       handshake starts. A write taken at that edge or later waits for the next
       apply.
   * - Two writes to one register
     - The later one wins.
   * - Write then read of one register
     - The read returns the written value.
   * - Restart from a load and from a phase move
     - The request register is set at every edge at which ``ph4`` becomes 1 (or
       is forced to 1) with any cause present. Causes at one edge count once
       and give one restart. Causes at two such edges before one ``clk_d4``
       edge count twice and give one restart.
   * - Status change during a status transfer
     - Sent by the next transfer.
   * - ``rst_ring_n`` during a handshake
     - The reset acts on every ring node register at one ring edge, so an
       APPLY that meets it is either dropped or started with the whole set
       written before it, and the core is sent either the whole held set or
       no request. An apply that starts at one of the two ring edges before
       that edge is sent whole and lands. The pending apply and the status
       copy are cleared, and the active set is kept. A load already
       pending in the core completes with the held set, because the held set
       takes its reset values only once ``req`` is low.
   * - ``rst_core_n`` during a handshake, or an apply while the core is in
       reset
     - The core's pending load, ``ack`` and the active set are reset. A request
       that is still high after release is taken as new, and its load also
       serves as the reload. Otherwise the reload starts once the protocol is
       idle. Either way the held set is loaded.
   * - Phase move against lane traffic
     - The partition's gearbox is flushed at the move edge. The word in the
       lane registers is delivered once.
