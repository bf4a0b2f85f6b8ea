Design review
=============

The plan was reviewed once before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported faults they could show. The plan was fixed as
below, and no requirement was eased. The last column names the testbench run
or flow step that covers each finding. A run that is listed here but does not
pass yet is listed as a miss in the README.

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
       cfg reset withdraws the request.
     - ``reset_core`` and ``reset_cfg`` runs, each in mid-traffic and
       mid-access with an access in the first cycle after release
   * - R6
     - A half-symbol period of 4.0 puts 16 symbols in a window, so the 32-symbol
       word is never found, and the history carries decisions of another rate
       and channel.
     - serious
     - Rates are clamped to 1.0 to 2.0 samples per half-symbol. The history is
       cleared at pass start and requests start after 32 decisions of the pass.
     - ``limits`` run (both ends of the rate range); ``registers`` run (a rate
       out of range)
   * - R7
     - At a rate of 1.0 with a negative loop correction, two interpolants fall
       between the same two samples, the lane makes one, and the on-time and
       mid-symbol order slips against the model.
     - serious
     - The NCO step saturates at 1.0 sample in the model and the RTL.
     - ``limits`` run (rate 1.0 with a fast symbol clock), compared with the
       model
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
       buffer write. The ratio is measured on the first placed netlist.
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
