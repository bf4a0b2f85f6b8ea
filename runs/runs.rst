Runs
====

One row per run that reached a stage worth recording. Setup and hold are at
the slow and fast corners with the derates and uncertainty of the
constraints, from the flow up to detailed placement and from the sign-off
command after routing. Before the clock tree the clocks are ideal, so hold is not yet
meaningful. Area is the placed standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - trial-1
     - 2602214
     - detailed placement
     - +0.812
     - 0.000
     - -0.690 (ideal clocks)
     - not routed
     - not routed
     - 636,838
   * - route-1
     - f4ffb9c
     - GDS, whole sign-off
     - -6.056 (scan_in[0] crossing)
     - -6.056
     - +0.068
     - 0
     - 0 (router and deck)
     - 661,140
   * - route-2
     - fcde830
     - GDS, sign-off without DRC
     - met
     - 0.000
     - met
     - 0
     - 0 (router)
     - 666,725 (flow)
   * - route-3
     - a24b9c2
     - GDS, whole sign-off
     - +0.459
     - 0.000
     - +0.068
     - 0
     - 0
     - 670,065
   * - route-4
     - 8d790f6
     - GDS, whole sign-off
     - +0.417
     - 0.000
     - +0.043
     - 0
     - 0
     - 672,453
   * - clean-1
     - 10fa202
     - ``make signoff`` from a clean checkout
     - +0.417
     - 0.000
     - +0.043
     - 0
     - 0
     - 672,453
   * - readback-1
     - bbbfc41
     - hand-off views of the clean-1 layout read back
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - equivalence-1
     - a0002d0
     - final netlist proved equal to the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 672,453
   * - release-1.0
     - e25b92e
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.417
     - 0.000
     - +0.043
     - 0
     - 0
     - 672,453
   * - eco-1
     - 29ef56e
     - GDS, whole sign-off, own checks and hand-off from a clean clone (ECO
       of release 1.1)
     - +0.372
     - 0.000
     - +0.043
     - 0
     - 0
     - 672,752
   * - base-1
     - 275917c
     - GDS; sign-off slack, clocks and electrical (release 1.1's function
       laid out afresh)
     - +0.461
     - 0.000
     - +0.054
     - 0
     - 0
     - not measured
   * - power-1 (cand1)
     - working copy of ddc46aa with sizing recovery
     - GDS; sign-off slack, clocks and electrical
     - +0.165
     - 0.000
     - +0.058
     - 0
     - 0
     - not measured
   * - power-1 (rel12)
     - 23658e6
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.679
     - 0.000
     - +0.055
     - 0
     - 0
     - 683,203
   * - power-1 (cand2)
     - working copy of 23658e6 with the second round of RTL changes
     - GDS; sign-off slack, clocks and electrical
     - +0.462
     - 0.000
     - +0.094
     - 0
     - 0
     - not measured
   * - power-1 (c4)
     - 23658e6 with the tree of 4581059
     - GDS; sign-off slack, clocks and electrical
     - +0.548
     - 0.000
     - +0.066
     - 0
     - 0
     - not measured
   * - release-1.2
     - c234a11
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.640
     - 0.000
     - +0.046
     - 0
     - 0
     - 683,347
   * - cts-1
     - working copy of 23658e6
     - detailed routing of clock tree trials; sign-off clocks
     - flow +0.557 (no ``buf_16``)
     - 0.000
     - flow +0.066
     - 0
     - 0 (router)
     - not measured
   * - power-2 (r13b)
     - working copy of 7dc4a43
     - GDS; sign-off slack, clocks and electrical (electrical failed)
     - +0.434
     - 0.000
     - +0.070
     - 0
     - 0
     - not measured
   * - power-2 (c2)
     - 84d8b11
     - GDS; sign-off slack, clocks and electrical
     - +0.538
     - 0.000
     - +0.063
     - 0
     - 0
     - not measured
   * - release-1.3 (first candidate)
     - 843df06
     - GDS, whole sign-off and own checks from a clean clone; read-back
       failed
     - +0.538
     - 0.000
     - +0.063
     - 0
     - 0
     - 690,210
   * - power-2 (c6)
     - working copy of a971f82
     - GDS; sign-off slack, clocks and electrical
     - +0.631
     - 0.000
     - +0.056
     - 0
     - 0
     - not measured
   * - power-2 (c9)
     - working copy of a971f82
     - GDS; sign-off slack, clocks and electrical
     - +0.554
     - 0.000
     - +0.071
     - 0
     - 0
     - not measured
   * - power-2 (c14)
     - working copy of d066787, as 6602410
     - GDS; sign-off slack, clocks and electrical; read-back
     - +0.518
     - 0.000
     - +0.057
     - 0
     - 0
     - not measured
   * - release-1.3
     - 6602410
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.518
     - 0.000
     - +0.057
     - 0
     - 0
     - 690,506
   * - layout-1.4 (L1)
     - working copy of 9d32509
     - GDS; sign-off slack, clocks and electrical; power
     - +0.540
     - 0.000
     - +0.035
     - 0
     - 0
     - not measured
   * - layout-1.4 (L2)
     - working copy of 9d32509, hold margin 0.15 ns
     - GDS; sign-off slack, clocks and electrical; power
     - +0.538
     - 0.000
     - +0.101
     - 0
     - 0
     - not measured
   * - layout-1.4 (L3)
     - working copy of a035439
     - GDS; sign-off slack, clocks and electrical; power
     - +0.442
     - 0.000
     - +0.091
     - 0
     - 0
     - not measured
   * - layout-1.4 (L9)
     - working copy of 259a436, as 1856d08
     - GDS; sign-off slack, clocks and electrical; power; spare check
     - +0.591
     - 0.000
     - +0.065
     - 0
     - 0
     - not measured
   * - layout-1.4 (L6)
     - working copy of c2f256a, tree bound 0.05 ns
     - GDS; sign-off slack, clocks and electrical; power
     - +0.525
     - 0.000
     - +0.073
     - 0
     - 0
     - not measured
   * - release-1.4
     - 1856d08
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.591
     - 0.000
     - +0.065
     - 0
     - 0
     - 706,673
   * - grade-140 (gap)
     - 1856d08, timed at 7.142 ns
     - release 1.4's layout with the sign-off command's parasitics
     - -0.600
     - -42.232
     - +0.065
     - 0
     - 0
     - 706,673
   * - grade-140 (A5, ``acq``)
     - 94b54fd
     - GDS; sign-off timing; power
     - +0.530
     - 0.000
     - +0.108
     - 0
     - 0 (router)
     - not measured
   * - grade-140 (A7, ``acq140``)
     - 7f5c8b5
     - GDS; sign-off timing; power
     - +0.127
     - 0.000
     - +0.111
     - 0
     - 0 (router)
     - not measured
   * - release-1.5 (``acq``)
     - 0057516
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.545
     - 0.000
     - +0.072
     - 0
     - 0
     - 702,891
   * - release-1.5 (``acq140``)
     - 0057516
     - GDS, whole sign-off, own checks and hand-off from a clean clone
     - +0.125
     - 0.000
     - +0.111
     - 0
     - 0
     - 718,161

Records
-------

Each run that decided something has a record beside this table, under the
run's name. *Releases* names the run of record of every release.

- trial-1: first full-size synthesis, the choice of ``LANES`` and the
  first placement.
- route-1: first routed design and whole sign-off run, stopped by a
  name clash in the netlist and an unbounded scan crossing.
- route-2: the flow's timing against sign-off's, and chains that ended
  on unreset flops.
- route-3: the first whole sign-off run that passed, with partial-load
  power still over its target.
- route-4: the second review's fixes and the partial-load power cut.
- clean-1: ``make signoff`` in one go from a clean checkout; the sign-off
  run of record before release 1.0.
- readback-1: the abstract and the Liberty views read into a top with two
  copies, against the final layout's pins and port timing at every corner.
- equivalence-1: the final netlist proved equal to the RTL through the
  stitched netlist, with every point decided.
- release-1.0: ``make signoff`` of the release commit in one go from a clean
  clone, and the sign-off command's release run; the run of record, with
  the proofs that the surviving mutants change no output.
- eco-1: release 1.1, the register port ECO on the routed 1.0 database,
  with the fault it removes, its stages and figures, ``make signoff`` of the
  release commit from a clean clone and the release run; the run of record.
- base-1: release 1.1's function folded into the RTL and laid out afresh;
  the baseline of release 1.2's power work.
- power-1: where the power goes by unit, kind and clock-gate domain, the
  clock events of the registers against their data changes, what the
  targets need, and the changes tried, with their figures.
- cts-1: where the clock tree's power goes, and trees with other buffers,
  clusters and gate places.
- release-1.2: ``make signoff`` of release 1.2's commit in one go from a
  clean clone, and the sign-off command's release run; the run of record,
  with the before-and-after table against release 1.1.
- power-2: the FFT computing only what the channel sets need, the work per
  block, the layouts that missed in sign-off and the settings that followed,
  and the power of four loads with the FFT by stage.
- release-1.3: ``make signoff`` of release 1.3's commit in one go from a
  clean clone, and the sign-off command's release run; the run of record,
  with the first candidate's failed read-back, the before-and-after table
  against release 1.2 and the first gate-level runs, made on its layout
  after the release.
- layout-1.4: the register port band kept through detailed placement, the
  keep-out margin in global placement, the hold margin, the spare cells and
  the trials on the clock tree's skew, with their figures.
- release-1.4: ``make signoff`` of release 1.4's commit in one go from a
  clean clone, the sign-off command's release run and the gate-level runs;
  the run of record, with the before-and-after table against release 1.3,
  and the notifier and corruption runs that showed the gate-level faults
  harmless.
- grade-140: release 1.4's layout timed at 7.142 ns by unit and cause, and
  the 140 MHz grade's trials from the read lead to the repair on the routed
  layout and the reset-race repair, with both grades' figures.
- release-1.5: ``make signoff`` of release 1.5's candidate in one go from a
  clean clone, with both grades, and the sign-off command's release runs;
  the before-and-after table against release 1.4, and the reset races that
  failed there.
