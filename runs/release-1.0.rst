release-1.0: make signoff of the release commit
===============================================

A fresh clone of the release commit e25b92e, with an empty
build folder and the lock folder beside it, ran
``make signoff HANDOFF_RUN=release-1.0`` in one go, in 60 minutes: synthesis
to the GDS, the sign-off command with ``--record``, every own check and the
hand-off views. The final netlist and DEF are the same files as those of
route-4 and clean-1 (netlist sha256 ``3ca2eebc...``), because no input of the
layout changed since. ``runs/signoff.csv`` came out unchanged.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 574 s
            note: not a full proof: 293 of 18160 compare points rest on
            20000 random cycles
    PASS  mutants      2 of 2 items passed, 826 s
            note: survivor 4 (all), survivor 31 (all), survivor 105 (control)
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    Verdict: EQUIVALENT (exit 0) ... mode replace        (stitched netlist against the RTL)
    Verdict: EQUIVALENT (exit 0) ... mode strict         (final netlist against the stitched one)
    PASS equivalence-bad: the proof finds the inverted gate
    PASS bench-lanes: 20 runs at LANES = 4 5
    PASS mutant proof operand-swap: no output of the unit changes, from reset
    PASS mutant proof visit-channel: no output of the unit changes, from reset
    PASS mutant proof filter-valid: no output of the unit changes, from reset
    PASS idle and partial load within their limits at the slow corner
    PASS floorplan check
    PASS signoff: the sign-off command, every own check and the hand-off views

Every check of the sign-off command passed, the outline goal on
``die_area_um2`` included (1,942,950 um2), and every own check passed on
the same layout. The record check was not applicable because the run wrote
the figures. ``make handoff`` built the 13 views and the manifest, which
names this run and the commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - release-1.0
   * - setup slack, ``func`` slow / ``shift`` slow
     - +0.417 / +2.331 ns
     - +0.417 / +2.331 ns
   * - hold slack, fast
     - +0.043 ns
     - +0.043 ns
   * - static IR drop
     - 0.10%
     - 0.10% (1.155 mV)
   * - coverage, lines and branches
     - 100%, 98.2%
     - 100%, 98.2%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - partial and idle over full load, slow corner
     - 0.645, 0.029
     - 0.645, 0.029
   * - placed cells, cell area
     - 39,870, 672,453 um2
     - 39,870, 672,453 um2

No change of this release moved the layout, so no margin was given away or
gained. Partial load still passes with 0.005 to spare and hold with 43 ps.

Power of the three loads
------------------------

The hand-off's power report, full load at the slow corner with extracted
parasitics (partial and idle follow it in the report):

::

    Full load (workload run): 16 channels, every lane, bench PASS, 100.0% of pins annotated
    ---------------------------------------------------------------------------------------
                                                    cells       slow mW    typical mW
      standard cells by kind
        clock tree: buffers, inverters, gates        1828         4.098         5.050
        registers                                    5498        10.251        11.764
        logic                                       32544         8.405        10.308
      standard cells by unit
        g_lane[0]                                    4440         2.488         2.963
        g_lane[1]                                    4395         2.095         2.494
        g_lane[2]                                    4432         2.047         2.439
        u_arbiter                                     439         0.099         0.113
        u_buffers                                    2407         1.043         1.232
        u_cfg_port, other cells                       143         0.034         0.042
        u_cfg_port.u_regfile                          973         0.010         0.011
        u_cfg_reset_sync                                2         0.004         0.004
        u_channelizer, other cells                    153         0.545         0.629
        u_channelizer.u_fft                          5139         3.261         3.911
        u_channelizer.u_polyphase                    6161         3.427         4.118
        u_channelizer.u_reorder                       725         1.420         1.556
        u_core_reset_sync                               2         0.008         0.011
        u_correlator                                  816         0.060         0.070
        u_pass_control, other cells                  1065         0.355         0.425
        u_pass_control.u_table                        793         0.196         0.243
        u_report_queue                                576         0.006         0.006
        no unit prefix (layout flow cells)           7209         5.655         6.854
      standard cells, total                         39870        22.754        27.122
      SRAM macros, estimate                             5         0.785         1.000
      block with SRAM, estimate                                  23.538        28.122

    Ratios of standard-cell power to full load
                                  slow   typical   limit  verdict
      partial / workload         0.645     0.648    0.65  PASS at the slow corner
      idle / workload            0.029     0.028    0.15  PASS at the slow corner

Release bars
------------

In the same clone and build, ``signoff run signoff/acq.toml --release -j 8``
then ran every check under the release bars, in 17 minutes, and passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  drc          3 of 3 items passed, 922 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  lvs          11 of 11 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

No release bar failed and nothing is pending. The release run leaves the
kit's extra DRC rules out at this size, and the ``make signoff`` run above
ran them and passed. Not applicable in both runs: ``frozen`` (the
configuration freezes no start database), ``rebuilt`` (no view is
committed), ``levels`` (the block has no hardened sub-block) and ``faults``
(no fault of the project's own is listed). The record check passed against
the committed ``runs/signoff.csv``.

Surviving mutants
-----------------

The mutant check lists survivors 4, 31 and 105, and ``make mutant-proofs``
proves that none of them changes an output from reset (the three PASS lines
above). Release 1.2's draw has the same numbers. Release 1.3's draw calls
the first 3 and the last 106, and no longer holds 31 (run release-1.3).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - mutant
     - job
     - why no output changes
   * - 4: ``swap`` stuck at 0 in ``swap || !nco_after[16]`` of lane 1
     - ``operand-swap``
     - The term only matters when a broadcast sample arrives in the swap
       cycle. A swap comes at step 137 or between passes, and the window
       holds steps 3 to 130.
   * - 31: ``visit_channel`` never reset
     - ``visit-channel``
     - Every use waits for a selection, which writes it. The newest-block
       registers that it steers before then are written at the selection
       too.
   * - 105: ``filter_valid`` of lane 1 never reset
     - ``filter-valid``
     - It acts only at the lane's first clock edge after reset, which is
       always a swap. The integrator then loads from staging, and the
       correction it may have changed is reloaded at the pass start before
       it is read.

A plain miter of the two copies of a unit did not close when the proofs
were written: PDR ran more than half an hour on mutant 31 without an answer.
Each register of the mutated copy is therefore merged with its twin in the
original, and its next value is checked in every cycle. Only the mutated
register and the few it can disturb stay apart, so a pass still proves the
full miter. Mutants 4 and 105 also lean on an invariant of the original
core, which the same job proves first with the same reset and power-up rules
and which the miter then assumes:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - invariant
     - checker
     - statement
   * - ``swap-window``
     - ``swap_window.sv``
     - A swap never meets a broadcast sample. It comes at step 137 or
       between passes, and the window holds ticks 0 to 127 in steps 3 to
       130. Proved with the lanes and the arbiter cut, so for any hold.
   * - ``first-edge``
     - ``first_edge.sv``
     - The first clock edge of lane 1 after reset is a swap.

Without them PDR gave no answer for mutant 4 in 17 minutes, and for mutant
105 it took 3 minutes in one run and gave none in 40 in another. With them,
``make mutant-proofs`` takes about 1.5 minutes:

.. list-table::
   :header-rows: 1

   * - job
     - result
     - PDR time
   * - ``swap-window``, then ``operand-swap``
     - proved
     - 3 s, then 12 s
   * - ``visit-channel``
     - proved
     - 6 s
   * - ``first-edge``, then ``filter-valid``
     - proved
     - 15 to 70 s, then 14 s
