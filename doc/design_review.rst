Design review
=============

The plan was reviewed once before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported faults they could show. The plan was fixed as
below, and no requirement was eased. The last column names the testbench run
or flow step that covers each finding. A run that is listed here but does not
pass yet is listed as open in *OnshoreBreeze-ACQ*, section Closed and open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``rpt_ready`` registered, a report on the pins with ready high at two
       edges is taken twice, and the report shown before ready falls is lost.
     - serious
     - ``rpt_ready`` drives the load enable of the 65 output registers and the
       read pointer directly, and the queue sits at the east pins (about 1.2 ns
       of the 3.58 ns left inside the block).
     - ``backpressure`` run (random ready, every report once and in order);
       port timing at sign-off
   * - R2
     - Two locked lanes request in one cycle. The hold stops every lane's root
       gate, the winner's too, so its request flop never clears and the pair
       wins in turn for ever while the writer overruns the window.
     - serious
     - Request flags live in the arbiter outside every held clock, are set only
       in cycles in which the lanes advance and are cleared by the grant.
     - ``contention`` run (all lanes locked in phase; ``PASS_COUNT`` advances,
       reports match the model)
   * - R3
     - A hold freezes the capture register while the 2P macro reads the next
       address, so one sample is lost and another doubled, and results depend
       on contention.
     - serious
     - Capture registers at the SRAM pins never hold. A two-word skid buffer
       keeps the words already read, so the hold never reaches an SRAM pin.
     - ``contention`` run compared bit-exactly with the model, whose results
       do not depend on holds
   * - R4
     - A hold during the table prefetch drops a staging load, and a lane then
       runs one candidate from another candidate's state.
     - serious
     - The hold also freezes the table sequencer and the staging loads.
     - ``contention`` run with holds during prefetch, reports compared with the
       model
   * - R5
     - A toggle handshake replays the last access after a core reset alone,
       makes a false request after a cfg reset alone, and acknowledges an
       access that a core reset swallowed.
     - serious
     - Four-phase level handshake with both levels reset to 0. A core reset
       drops ``cfg_ack`` and serves a pending request once after release. A
       cfg reset withdraws the request. (Since S4 an acknowledged access keeps
       ``cfg_ack`` up through a core reset.)
     - ``reset_core`` and ``reset_cfg`` runs, each in mid-traffic and
       mid-access with an access in the first cycle after release
   * - R6
     - A half-symbol period of 4.0 puts 16 symbols in a window, so the 32-symbol
       word is never found, and the history carries decisions of another rate
       and channel.
     - serious
     - Rates are clamped to 1.0 to 2.0 samples per half-symbol (now 1.0625 to
       1.5, see S1 and S2). The history is cleared at pass start and requests
       start after 32 decisions of the pass.
     - ``limits`` run (both ends of the rate range); ``registers`` run (a rate
       out of range)
   * - R7
     - At a rate of 1.0 with a negative loop correction, two interpolants fall
       between the same two samples, the lane makes one, and the on-time and
       mid-symbol order slips against the model.
     - serious
     - The NCO step saturates at 1.0 sample in the model and the RTL. Since S1
       the rate clamp and the correction limit keep the step at 1.0 or more, so
       it never needs to saturate.
     - ``limits`` run (steps of exactly 1.0 sample), compared with the model
   * - R8
     - ``LANE_ENABLE`` written in mid-visit changes the lane count after the
       next pass was prefetched, and with only lane 3 enabled candidates 3 to
       18 are assigned.
     - serious
     - Channel and ``LANE_ENABLE`` are latched at the visit's selection and held
       to its last write-back. Candidates go by rank among the enabled lanes.
     - ``registers`` run (``LANE_ENABLE`` written mid-visit); ``partial`` run
       (highest lane alone)
   * - R9
     - The only enabled channel is disabled and enabled again in mid-visit. Its
       staged states wait for a next window, its clear waits for that
       write-back, and it never becomes eligible again.
     - serious
     - Staged final states are written back right after the swap, whether or
       not another pass follows.
     - ``limits`` run (disable and enable the only channel mid-visit; it is
       visited again)
   * - R10
     - Partial load keeps the channelizer, read side and pass control fully
       busy, so by cell count it is already about 64% of full load, and more
       if a lane cell draws less than a channelizer cell.
     - serious
     - Delay line, FFT feedback and reorder are addressed banks with a gate per
       word, and a disabled channel's slot skips reorder, rounding, output and
       buffer write. The ratio is measured on the first placed netlist. After
       route-3 missed the target, the banks' write data were also kept away
       from the words not being written, because a scan flop draws power on
       every change at its D pin even with its clock gated.
     - power script on the placed netlist with the ``workload``, ``partial`` and
       ``idle`` activities
   * - R11
     - The south edge cannot hold buffer 0 (685 um), the table (784 um) and 83
       cfg pins (80 um) below a core width of about 1,550 um.
     - serious
     - Both buffer pairs stand in the west column with pair 0/1 lifted 60 um for
       a cfg band under it, and the table sits against the south edge east of
       the column.
     - floorplan check in CI (pin sides, macro places and orientation)
   * - R12
     - A 7.5 ns stage budget leaves out the scan flop's 0.36 ns clock-to-output
       and 0.33 ns setup, and a detector stage sized to it misses by up to
       0.6 ns.
     - serious
     - The budget is 6.9 ns (6.8 ns between units), and ``early - late`` is formed
       in the interpolant stage.
     - placed timing at the slow corner with scan flops, clock gates, derates
       and uncertainty
   * - R13
     - SRAM input hold is 1.02 ns on data and 0.89 ns on address at the slow
       corner, so a register beside the pin misses by about 0.75 ns on some
       260 inputs.
     - minor
     - About 0.8 ns of hold delay is budgeted beside every SRAM input.
     - sign-off hold at the slow and fast corners
   * - R14
     - A correlator result lands two or three cycles after the last grant of a
       pass and takes the next pass's channel.
     - minor
     - Channel, timestamp, threshold and a pass tag are latched with the grant.
     - ``workload`` and ``contention`` reports compared field by field with the
       model
   * - R15
     - The chip grid's drop adds to the block's 3%.
     - not changed
     - The hand-off is one flat level with 3% per rail. The feed points at the
       assumed TopMetal2 crossings are its boundary, and the integration notes
       state the assumption.
     - sign-off ``ir`` with those feed points

Second review
-------------

A second reading of the plan against the requirements worked five more cases
through it. Four held and changed the design, and the fifth changed how a
target is measured. The rows R6 and R7 above were superseded by S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A lane at a rate of 1.0 starts late on a carrier of that rate. The
       detector asks for a shorter step, but the step saturates at 1.0, so the
       phase never moves while the integrator winds up and is written back.
       Late starts never lock, and a model written from the plan agrees.
     - serious
     - The rate clamp starts at 1.0625 and the correction and integrator are
       held to 1/16 sample either way, so the step never has to saturate and
       the loop corrects both ways at every rate.
     - ``lane_range`` check of the reference model (fails on the old rules);
       ``contention`` run (reports after late and early starts at 0x11000);
       ``limits`` run (steps of exactly 1.0 sample, integrators at the limit)
   * - S2
     - At a rate of 2.0 a window holds 32 symbols, so a lane requests the
       correlator at most once, with a history that starts at the window's first
       symbol. A word one symbol later is cut off, and the next pass clears the
       history.
     - serious
     - The rate clamp ends at 1.5, which gives 42 decisions a window: one to
       settle, the 32 of the word and 8 start positions with one spare.
     - ``lane_range`` check (every start decision from 2 to 9 at both ends and
       the middle of the range); ``contention`` run (reports at 0x18000 at a
       dozen word positions)
   * - S3
     - A cfg reset arrives while a write's request is in the core's
       synchronizer. If the cfg side's address and data registers were reset,
       the core could store a mixture of old and cleared bits, possibly at
       another address. Zero-delay simulation and static timing hide it.
     - serious
     - Already in the design: the holding registers have no reset and load
       only when a new request is taken, with the request level, the
       acknowledge and its synchronized copy all low.
     - ``reset_cfg`` run (old or new value after cfg resets around a write);
       ``cfg-port`` bench of the port alone under random resets, which fails
       on a copy whose holding registers take the reset
   * - S4
     - The host holds ``cfg_req`` after ``cfg_ack`` and the core is reset. The
       core's acknowledge resets, ``cfg_ack`` falls while ``cfg_req`` is still
       high, and the core takes the standing request level as a new access and
       makes it again after the reset.
     - serious
     - The cfg side drops its request level on the first synchronized
       acknowledge and holds ``cfg_ack`` until ``cfg_req`` falls. After its
       reset the core waits 8 cycles before it takes a request, so an
       acknowledge in flight lands first while ``clk_cfg`` runs at 30 MHz
       or faster. Release 1.1 also counts four ``clk_cfg`` edges (Review of
       ECO 1).
     - ``reset_core`` run (core resets with ``cfg_req`` held after
       ``cfg_ack``, and while the acknowledge is in flight); ``cfg-port``
       bench
   * - S5
     - The power targets are set at the slow corner (1.08 V, 125 C), but the
       plan measures them at the typical corner, where a layout can pass that
       misses at the specified corner.
     - serious
     - The power script reports all three loads and both ratios at the slow
       corner, with extracted parasitics after routing and estimated ones on
       the placed netlist, and gives typical figures only beside them.
     - ``scripts/power`` in ``make power`` and ``make signoff``

Review of ECO 1
---------------

The register port change of release 1.1 was reviewed by a reviewer who had no
part in it and was given only the Resets section of the interface and the
proposed change. The reviewer worked core and cfg resets through the port
cycle by cycle at ``clk_cfg`` of 5 and 50 MHz, and ran a simulation of the
port whose synchronizer first stages take a random value when their input
moves within 40 ps of the edge: 140 runs of each kind (seven ``clk_cfg``
periods from 200 to 20 ns, 20 seeds), with core resets aimed at an
acknowledge in flight, random resets of both clocks, ``clk_cfg`` stopped at
random, and the host holding ``cfg_req`` through cfg resets. No access was
lost, repeated or torn in any of them, and the same simulation fails every
seed of release 1.0 from 5 to 20 MHz. The notes below changed the interface.
Gate-level simulation with delays and reset-domain analysis were not run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The core counts four edges of the ``clk_cfg`` level, and the first may
       be seen at once after the 8 core cycles, so the wait after them lasts
       3 to 4 ``clk_cfg`` periods (675 ns after the release at 5 MHz, where
       "four cycles" reads 867 ns). Safety holds, since the edge that drops
       the request level comes at least two periods before the wait ends.
     - note
     - The interface gives the wait as four edges, 3 to 4 periods, and the
       latency rule leaves out 16 core cycles and 5 ``clk_cfg`` cycles after
       a core reset.
     - ``reset_port`` run (write in the first ``clk_cfg`` cycle after a core
       reset, acknowledged within the stated bound)
   * - E2
     - While ``rst_cfg_n`` is held the level stops, so a core reset during a
       cfg reset waits until the cfg reset ends. No request can stand then,
       so nothing is lost, and the wait adds about one ``clk_cfg`` cycle.
     - note
     - The interface names ``rst_cfg_n`` released beside ``clk_cfg`` running.
     - port bench (``make cfg-port``) (random resets of both clocks)
   * - E3
     - A cfg reset asserted while the level is 1 forces it to 0, which the
       core counts as an edge.
     - note
     - None: the same reset clears the request level and the acknowledge
       synchronizer, so no acknowledge in flight can be taken, and a new
       request waits for the release and four cycles.
     - port bench (``make cfg-port``); the reviewer's random sweeps
   * - E4
     - A reset asserted inside a clock gate's aperture (``rst_cfg_n`` just
       after the edge that takes a request, or ``rst_core_n`` at the access
       edge) can leave a runt pulse on a request or acknowledge level or a
       gated clock. Present in release 1.0 as well, and not added by the ECO.
     - risk
     - Harmless at the handshake since release 1.4, and no RTL change. A
       runt on a level is either taken by the other side or not. Each reset
       reaches its level's flop before the change that it starts in the
       other registers of its domain can reach the holding registers' gate,
       the register file's gate or the held read data, with 0.1 ns asked
       and at least 0.141 ns found at the fast corner of release 1.4's
       layout. A request or acknowledge that rises therefore always goes
       with whole held data, and the core writes a whole access or nothing.
       Away from the handshake, the gate-level runs find setup violations
       at clock gates and at registers without reset just after the core
       reset's assertion. They are harmless too: every register without
       reset that a core reset can upset, and every word of the table
       SRAM, is loaded again before it is read. The held read data is the
       one register read without a load after a core reset, and its gate
       opens on ``access`` alone, so a reset can pulse it only in the
       access cycle, whose acknowledge the reset then takes away.
     - ``make reset-domains`` (every crossing listed, two of class
       reset-race-timed), ``make reset-races`` on the final layout, the
       testbench's ``resets`` run (each reset alone at every handshake
       step, ``clk_cfg`` at 5, 20 and 50 MHz with its phase swept), and
       ``make gate-sdf`` (the same runs with routed delays, run
       release-1.4), ``make reset-corrupt`` (arbitrary values deposited in
       every core reset, with its two known-bad runs) and ``make
       gate-sdf-x`` (the gate-level runs with notifiers, on release 1.4's
       layout)
   * - E5
     - The list of what ``rst_cfg_n`` resets left out the request level's
       release count.
     - note
     - Added to the Resets section.
     - none needed

Review of the power changes of release 1.2
------------------------------------------

The RTL changes of release 1.2 (*Specification*, Clocking, gating and power)
were reviewed in two parts, each by a reviewer who had no part in them and was
given only the specification's sections of the changed units and the change:
first the reorder buffer's write isolation and valid-flag gate, the slot at 0
while invalid, the held bin and the skid buffer's isolation and the table's
clear-state gate, then the polyphase filter's row gates, the reorder buffer's
bank gate and valid read select and the pass control's block register. Each
reviewer worked every point through by hand and ran the old and new modules
side by side in an event-driven simulator on random stimulus (channel
enables toggled, sample gaps, holds, resets): no output differed in the first
part (3 seeds, about 85,000 valid channel samples each) or in the second (8
seeds of up to 400,000 cycles for the channelizer units, 7 of 300,000 for
the pass control). Each bench of the second part was seen to catch a planted
fault. The stand-ins for the units outside each part were the reviewers'
own. The second part was measured and left out of the release, because it
put partial load over the specification's 65% of full load (run power-1), so
its rows below stand for the record of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With ``scan_en`` raised for one edge in an RTL simulation that models
       no scan chain, and traffic then resuming without a reset, the reorder
       buffer's 14 unwritten words load 0 where they used to load the bin,
       and the next samples of those channels differ.
     - note
     - None: a real scan shift overwrites every flop, the old design's
       output was wrong in that case too, and a reset after the pulse brings
       both back in step. The delay line isolates its write data in the same
       way.
     - none needed
   * - P2
     - (second part, not released) A word gate now sits below a row or bank gate, so its latch closes a
       gate delay after the clock edge, while its enable is launched from
       that edge. That tightens the hold check on the lower gate's enable.
     - note
     - None in the RTL. The gate-to-gate checks are timed like any other.
     - sign-off ``slack`` (hold at the fast corner)
   * - P3
     - (second part, not released) The lower gates' latches follow their
       enables while the gate above is closed, and the block register's gate
       adds a 24-bit comparison.
     - note
     - None: their inputs change once a step or once a block, which is small
       against what the gates save.
     - ``make power-final``

Review of the FFT's channel sets of release 1.3
-----------------------------------------------

The FFT of release 1.3 computes only what the channel set of each block needs
(*Specification*, Output and FFT work). One reviewer who had no part in the
change was given only the specification's sections on the channelizer and
its output, the interface's text and rows on ``CHANNEL_ENABLE`` and the
change itself. The reviewer traced every FFT position by hand, ran the FFT
alone against a model of the specification's stage formulas (66,000 blocks,
every one of the 65,536 sets, a random enable in every other step, 527,986
computed bins bit-exact, four-state runs with no unknown on an enable), ran
the channelizer from its pins with a stand-in polyphase filter of the
reviewer's own (2.1 million cycles with random gaps and enable changes), and
saw twelve planted faults in the pruning caught. Static timing, gate-level
simulation and scan were not looked at. No fault was found in the RTL. The
findings on the text and comments were taken up before release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The example of the enable rule said that release 1.2 showed block
       ``m`` for most channels; it showed it for all 16.
     - fault (text)
     - The example says every channel.
     - none needed
   * - F2
     - "Shown from the first block whose sample ``x[16m+16]`` arrives after
       the write" was a cycle off the rule itself at its edge.
     - risk (text)
     - The specification and the interface state it once, in the rule's
       terms: from the first block whose set has the bit.
     - ``acq_sets_tb`` (window around each write)
   * - F3
     - The list of work done before a block's set is known left out the
       twiddle loads of elements 0 to 2, the loads of elements 0 and 1 after
       the twiddle stage and stage C's store of element 0, and the rule named
       only outputs, products and differences.
     - remark
     - The specification's FFT work section names every stored word and
       pipeline register, and the whole list.
     - FFT unit bench (counts per block)
   * - F4
     - The text said operands are held still, while the RTL holds the adder
       operands and stage outputs at 0.
     - remark
     - The text says held at 0.
     - none needed
   * - F5
     - The twiddle stage's turn flag stays on the step clock with a hold.
     - remark
     - None: one flop, and a gate of its own would draw as much. The
       specification says so.
     - ``make power-final``
   * - F6
     - The FFT marks the bins of the block before block 0 as computed, from
       words that no reset clears.
     - remark
     - None: the output stage's load also needs the fill flag, and a comment
       there says why.
     - testbench, every run
   * - F7
     - "Stops at once" for a cleared channel is loose: a sample already in
       the reorder bank can still leave up to 17 cycles later, as in release
       1.2.
     - remark
     - The specification (Output) gives the step at which each channel's
       enable is read, and the interface refers to it.
     - testbench ``enables``

Review of the read port gates of release 1.5
--------------------------------------------

The 140 MHz grade needs each buffer SRAM's read clock about 0.7 ns ahead of
its capture registers, so the read port gates of ``acq_buffers`` now take
``clk_core`` above the read side's root gate, with the root's enable ANDed
into their own. One reviewer who had no part in the change was given only
the specification's sections on the sample buffers and on clocking, gating
and power, the change itself and the clock gate's cell model. The reviewer
proved with SymbiYosys (PDR and a bounded check to depth 40) that the old
pair of gates and the new gate give the same pulses for any enables and
``scan_en`` in either clock phase, proved the same on the two whole modules
side by side from reset and from any state, saw two wrong enables fail both
proofs, and compared the two modules in 2.8 million random checks in
Verilator with no difference. Static timing, power and four-state
simulation were not looked at by the reviewer. No fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The specification put every SRAM clock below its unit's root gate,
       which the read ports no longer are.
     - remark
     - The specification's clocking section names the read ports as the one
       exception and says why the pulses are the same.
     - none needed
   * - R2
     - While the read side sleeps the four gates now see the free clock in
       every cycle, which may raise idle power.
     - risk
     - Idle, partial and full load are measured on both grades' layouts.
     - ``make power-final``, ``make release-targets``
   * - R3
     - The early read clock costs as much setup on the macro's inputs and on
       the new gates' enables, and tightens hold from ``B_DOUT`` to the
       capture registers.
     - risk
     - None in the RTL. Both grades are timed at every corner and mode.
     - sign-off ``slack`` of ``acq`` and ``acq140``
   * - R4
     - The RTL alone makes no lead; the clock tree would balance the gates
       like any sink.
     - remark
     - The flow settings give the read clock pins their lead by grade, and
       the clock report of each stage shows it.
     - ``clocks_final.rpt`` of each grade
   * - R5
     - The comment gave no reason why the pulses are unchanged and no place
       where the lead is set.
     - remark
     - The comment says both.
     - none needed
