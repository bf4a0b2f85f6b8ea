Interface of the acquisition engine
===================================

This is what the block shows at its ports and registers. The arithmetic and
the timing of passes behind them are in *OnshoreBreeze-ACQ specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, equal to the sample rate: 120 MHz (``acq``) or 140 MHz
       (``acq140``)
   * - ``clk_cfg``
     - in
     - 1
     -
     - west
     - register port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - west
     - core reset, active low, asserted asynchronously
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - west
     - register port reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a valid input sample is on ``smp_i``, ``smp_q``
   * - ``smp_i``, ``smp_q``
     - in
     - 10 each
     - ``clk_core``
     - west
     - complex input sample
   * - ``chn_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a channel sample is on ``chn_index``, ``chn_i``, ``chn_q``
   * - ``chn_index``
     - out
     - 4
     - ``clk_core``
     - east
     - channel of the sample
   * - ``chn_i``, ``chn_q``
     - out
     - 12 each
     - ``clk_core``
     - east
     - channel sample
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a report is on ``rpt_data``
   * - ``rpt_data``
     - out
     - 64
     - ``clk_core``
     - east
     - report, format in the specification, section Report format
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the receiver takes the report at the end of this cycle
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - south
     - access request level
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - south
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - south
     - access acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - south
     - read data, valid while ``cfg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - shift
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - west
     - scan chain outputs, 0 until the chains are stitched

In functional use ``scan_en`` and ``scan_mode`` are 0. Every functional input
is registered at its pin and every output comes from a register at its pin,
except ``rpt_ready``, which drives the load enable of the report output
registers and the queue's read pointer directly.

Sample and channel streams
--------------------------

Samples are taken in every cycle in which ``smp_valid`` is 1. There is no
back-pressure. The channel stream has no back-pressure either: ``chn_valid``
is 1 for one cycle per channel sample. For each block of 16 valid input
samples the channels shown come out in ascending order of ``chn_index``.

A block is computed for the channels enabled one valid input step after its
last sample, in the cycle after the first sample of the next block is at the
pins, and a channel is shown only if it is still enabled when its bin enters
the output stage. So a bit that is set takes effect from the first block
whose set has it, and a bit that is cleared takes effect with its channel's
next bin that enters the output stage. The specification (Output) gives that
step for each channel.

Report stream
-------------

``rpt_valid`` and ``rpt_data`` follow the usual valid/ready rule: a report is
taken at the end of a cycle in which both ``rpt_valid`` and ``rpt_ready`` are 1,
and ``rpt_data`` is stable while ``rpt_valid`` is 1 and ``rpt_ready`` is 0.
Every report is presented exactly once and in the order it was made. The queue
holds 4 reports. A report that finds it full is dropped and counted in
``REPORT_DROPS``, so the engine never waits for the receiver.

Register port
-------------

The port is a four-phase level handshake on ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable and holds all four.
2. The block makes the access in the core and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack`` at the second rising edge of ``clk_cfg`` at
   which ``cfg_req`` is 0. The host may raise ``cfg_req`` for the next access
   once it sees ``cfg_ack`` at 0.

For a write, ``cfg_rdata`` returns the register's value before the write.

The block registers ``cfg_req`` and, when it takes a request, loads the
direction, address and write data into holding registers and raises its
request level. The level crosses into ``clk_core`` through a two-stage
synchronizer, the core captures the held access in the cycle the synchronized
level is first seen at 1, and the register file is written or read in the next
cycle. The acknowledge level crosses back through another two-stage
synchronizer, and ``cfg_rdata`` is captured from the core's held read data in
the ``clk_cfg`` cycle in which the synchronized acknowledge is first seen.
With both clocks at their nominal rates ``cfg_ack`` rises about 120 ns after
``cfg_req`` (about 5 ``clk_cfg`` and 4 ``clk_core`` cycles), and back-to-back
accesses take 10 ``clk_cfg`` cycles (200 ns) each for a host that changes
``cfg_req`` in the ``clk_cfg`` cycle after it sees ``cfg_ack`` change. Outside
the first 16 ``clk_core`` cycles and 5 ``clk_cfg`` cycles after a core reset
and the first 8 ``clk_cfg`` cycles after a cfg reset, ``cfg_ack`` rises within
5 ``clk_cfg`` periods plus 4 ``clk_core`` periods of the rise of ``cfg_req``,
or of the fall of the previous ``cfg_ack`` for a request raised before it,
which is 7 ``clk_cfg`` cycles at the nominal rates.

The request level falls as soon as the synchronized acknowledge is seen, so
the core makes each access once. ``cfg_ack`` then stays at 1 until the host
drops ``cfg_req``, whatever the core does meanwhile. The block takes a new
request only after the synchronized acknowledge has fallen and its request
level has been low for four ``clk_cfg`` cycles, so a request raised sooner
simply waits. The direction, address and write data are loaded into the
holding registers only when a request is taken, and those registers have no
reset, so they never change while the core may be capturing them.

Addresses are byte addresses of 32-bit registers. An address that is not
listed, or not a multiple of 4, reads 0 and ignores writes, and is still
acknowledged. Bits that a register does not have read 0 and ignore writes.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x41435101
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - 0
     - ``run``: new visits may start
   * - 0x0008
     - ``CHANNEL_ENABLE``
     - RW
     - 15:0
     - 0
     - one bit per channel
   * - 0x000C
     - ``LANE_ENABLE``
     - RW
     - ``LANES``-1:0
     - 0
     - one bit per lane
   * - 0x0010
     - ``LOCK_THRESHOLD``
     - RW
     - 15:0
     - 0x0040
     - signed lock metric threshold
   * - 0x0014
     - ``UW_THRESHOLD``
     - RW
     - 6:0
     - 28
     - least unique-word agreement count that makes a report
   * - 0x0018
     - ``STATUS``
     - RO
     - 4:0
     - 0b00001
     - bit 0 ``sweep_busy`` (table clearing in progress), bit 1 ``visit_active``
       (a visit is selected and its last write-back is not done), bits 4:2
       queue level (0 to 4). ``sweep_busy`` falls 256 cycles after the core
       leaves reset. ``visit_active`` is 1 from the cycle after the selection
       through the cycle of the visit's last write-back
   * - 0x001C
     - ``REPORT_DROPS``
     - RO, write clears
     - 15:0
     - 0
     - reports dropped on a full queue, saturating at 0xFFFF
   * - 0x0020
     - ``PASS_COUNT``
     - RO
     - 31:0
     - 0
     - passes started since the core reset, wrapping
   * - 0x0040 + 4r
     - ``RATE[r]``, r = 0..15
     - RW
     - 17:0
     - 0x11000 + r * 0x700
     - half-symbol period of candidate ``r`` in samples, 2 integer and 16
       fraction bits, clamped to 1.0625 to 1.5 where it is used

A write to ``REPORT_DROPS`` clears it, whatever the data. A drop in the same
cycle as the clear is counted after it, so the register then reads 1.

Resets
------

``rst_core_n`` resets everything in ``clk_core``: every register, the
channelizer's delay line and pipeline, the block counter, the pass engine, the
request flags, the report queue and the core half of the register port. After
its release the table is swept clear (256 cycles) before the first visit, and
the sample numbering starts again at 0 (the specification's Input gives the
edge at which the core leaves reset and the first sample). While the core is
in reset ``chn_valid`` and ``rpt_valid`` are 0, samples are dropped and the register
port does not acknowledge. A request that is pending when the core reset ends
is served on the reset values. A core reset never repeats an access that was
made before it. If the host still holds ``cfg_req`` after ``cfg_ack`` rose,
``cfg_ack`` stays at 1 until ``cfg_req`` falls, and the access is not made
again, so the register keeps its reset value. If the core is reset after it
made an access but before the acknowledge reached the ``clk_cfg`` side, either
the acknowledge still arrives, with the read data of that access, and the
access is not made again, or it is lost with the reset and the access is made
again on the reset values.

After its reset ends the core takes no request for 8 ``clk_core`` cycles and
then until it has seen four edges of ``clk_cfg``, which it counts from a level
that the ``clk_cfg`` side inverts at every edge. The first edge may be seen at
once, so the wait after the 8 cycles lasts between 3 and 4 ``clk_cfg``
periods. An acknowledge that was in flight has by then been taken on the
``clk_cfg`` side, which has dropped the request level, or has been lost, so
the rules above hold at any ``clk_cfg`` up to 50 MHz. The count needs
``clk_cfg`` running and ``rst_cfg_n`` released, and ``clk_cfg`` at most half
the frequency of ``clk_core`` so that the core sees every level. A request
raised during the wait is taken when it ends. Release 1.0 waited the 8 cycles
alone, which covers the trip only while ``clk_cfg`` runs at 30 MHz or faster.

``rst_cfg_n`` resets only the ``clk_cfg`` side of the port: the ``cfg_req``
input register, the request level and its release count, the acknowledge
synchronizer, ``cfg_ack`` and the level that the core counts. The holding
registers of direction, address and data are not reset, so a cfg reset in
mid-access cannot change what the core is capturing, and the core writes
either the whole access or nothing. A cfg reset never
changes a register. It withdraws the request, so the core drops its
acknowledge, and if the host still holds ``cfg_req`` after the release the
access is taken again as a new request. The host must repeat an access that a
reset interrupted.

The table gives what each reset alone does to the other side of the port at
each step of an access. The steps are those of the handshake: the request
rises (the ``clk_cfg`` side takes ``cfg_req``, loads the holding registers and
raises its request level), the core sees it and captures the access, the core
makes the access (the register file is written or read and the read data is
held), the acknowledge rises (the core's level, then ``cfg_ack`` with
``cfg_rdata``), the request falls (the request level falls as the
acknowledge is seen, and the host drops ``cfg_req``), and the acknowledge
falls.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_cfg_n`` alone, seen by the core
     - ``rst_core_n`` alone, seen by the ``clk_cfg`` side
   * - request rises
     - the request level falls. If the core saw it, the access is made whole,
       at the latest at the fourth rising edge of ``clk_core`` after
       ``rst_cfg_n`` falls, from the holding registers and acknowledged into
       the reset, otherwise it is not made. Holding registers loaded at the
       edge of the reset may be left torn, and are loaded whole again before
       any later capture
     - the request level stays at 1, the core takes it after its wait and
       makes the access on the reset values
   * - request seen
     - the access is made whole, its acknowledge is lost, and the core drops
       it once the request level has fallen
     - the captured access is dropped before it is made, and is made after
       the wait on the reset values
   * - access made
     - as for request seen
     - the registers take their reset values whether or not the access was
       made at that edge, the acknowledge is lost, and the access is made
       again after the wait on the reset values
   * - acknowledge rises
     - the acknowledge is lost on the ``clk_cfg`` side, ``cfg_ack`` stays 0 and
       ``cfg_rdata`` may be torn, which a host never reads while ``cfg_ack``
       is 0. The core drops its acknowledge
     - either the acknowledge still arrives, with the held read data of the
       access (that register has no reset and its clock stays closed), and
       the access is not made again, or it is lost, and the access is made
       again after the wait on the reset values
   * - request falls
     - ``cfg_ack`` falls with the reset, nothing changes in the core
     - nothing changes: ``cfg_ack`` follows ``cfg_req`` alone from here
   * - acknowledge falls
     - nothing changes in the core
     - the core's acknowledge level falls at once. A next request waits for
       the end of the wait

A reset is asserted at any moment, so it can change a clock gate's enable
inside the gate's aperture and leave a runt pulse on the gated clock. In the
port this happens only on the gates of the holding registers and of
``cfg_rdata`` (a cfg reset), and on those of the captured access and of the
register file (a core reset). Every register behind such a gate is either
held by the same reset or loaded whole again before it is read, as the table
shows. The register file's gate opens in the access cycle alone, so a core
reset can pulse it only in that cycle, whose acknowledge it then takes away,
and the held read data of an acknowledge that outlives a core reset is never
touched. Elsewhere in the core, every register without reset that a core
reset can upset, and every word of the table SRAM, is loaded again before
it is read after the release.

A reset asserted just after the edge that raises the request level or the
core's acknowledge level leaves a runt on that level, which the other side
may or may not take. The reset reaches the level's flop before the change
that it starts in the other registers of its domain can reach the enable of
the holding registers' gate, the register file's gate or the held read data,
with at least 0.1 ns to spare at either corner. A level that rises is
therefore always followed by whole holding registers or whole read data, and
a runt request is made whole or not at all. The reset-race check times this
on the final layout (*Integration notes*, section Resets).

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock. With ``scan_mode`` at 1 the synchronizers are
bypassed, so every flop's reset follows its reset port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``RATE``, ``LOCK_THRESHOLD`` or ``UW_THRESHOLD`` written during a pass
     - the running pass keeps the values sampled at its step 0; the next pass
       takes the new ones
   * - ``LANE_ENABLE`` written during a visit
     - the visit keeps the lane set latched at its selection; the next visit
       takes the new one
   * - ``CHANNEL_ENABLE`` bit set while samples arrive
     - the channel is shown from the first block whose set has its bit,
       taken in the cycle after the first sample of the next block is at the
       pins; a block whose set was taken before is not shown for it
   * - ``CHANNEL_ENABLE`` bit cleared during a visit of that channel
     - the channel stops appearing on ``chn_`` and being written with its
       next bin that enters the output stage (specification, Output); the
       visit runs to its end on the buffer as it stands, and the channel is
       not selected again while disabled
   * - ``CHANNEL_ENABLE`` bit cleared and set again during a visit of that
       channel
     - the channel's table words are cleared after the visit's last
       write-back, and it becomes eligible after 128 new samples
   * - ``CONTROL.run`` cleared or ``LANE_ENABLE`` set to 0 during a visit
     - the visit runs to its end; no new visit is selected
   * - several lanes request the correlator in one cycle
     - one grant per cycle in round-robin order; the others hold every lane
       for at most ``LANES - 1`` cycles; results do not change
   * - a report finds the queue full
     - it is dropped and ``REPORT_DROPS`` counts it
   * - ``REPORT_DROPS`` cleared in a cycle with a drop
     - the register reads 1 afterwards
   * - a register read while the engine changes it (``STATUS``,
       ``PASS_COUNT``, ``REPORT_DROPS``)
     - the value of the core cycle in which the access is made
   * - a core reset during an access
     - no acknowledge while in reset; an access not yet acknowledged is made
       after the release if ``cfg_req`` is still 1; an acknowledged access is
       never made again, and ``cfg_ack`` stays 1 until ``cfg_req`` falls
   * - a cfg reset during an access
     - the core writes the whole access or nothing; the host repeats it

A write that leaves a ``CHANNEL_ENABLE`` bit at 1 changes nothing for its
channel.
